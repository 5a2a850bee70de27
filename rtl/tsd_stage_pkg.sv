// Detection stage package

package tsd_stage_pkg;

  import tsd_pkg::*;

  // fixed latencies, in_valid to out_valid
  localparam int STAGE_LATENCY = 16;
  localparam int LLR_LATENCY = 5;

  // datapath widths
  localparam int BASE_W = 18;
  localparam int MULTIPLE_W = 15;
  localparam int RESIDUAL_SUM_W = 19;
  localparam int PENALTY_W = 9;
  localparam int KEY_W = SCORE_W + 1;
  localparam int POSITION_W = $clog2(K);

  // stage pipeline
  // One lane leaves a cycle spare before the list merge, which splits the
  // residual step in two; more lanes spend that cycle merging their groups.
  localparam bit SPLIT_RESIDUAL = LANES == 1;
  localparam int SHIFT_AGE = 1;
  localparam int CHILD_AGE = 1 + int'(SPLIT_RESIDUAL);
  localparam int PENALTY_AGE = 2 + int'(SPLIT_RESIDUAL);

  // vector tags at the top of the payload
  localparam int PAYLOAD_TAG_W = 14;
  localparam int TAG_SHIFT = 0;
  localparam int TAG_HALF = 4;
  localparam int TAG_CLIP = 5;
  localparam int TAG_FIRST = 12;
  localparam int TAG_LAST = 13;

  // R layers still carried with a number of receive levels
  function automatic int r_layers(int levels);
    return (levels + 1) / 2;
  endfunction

  // entries of layer k: d_k, then Re r_kj and Im r_kj for j > k
  function automatic int r_layer_entries(int layer);
    return 7 - 2 * layer;
  endfunction

  // first entry of a layer in the layer-major R part
  function automatic int r_layer_base(int layer);
    return layer * (8 - layer);
  endfunction

  function automatic int r_entries(int levels);
    return r_layer_base(r_layers(levels));
  endfunction

  // field offsets, LSB first: y, R, prior, tags
  // verilator lint_off UNUSEDSIGNAL
  function automatic int y_offset(int levels);
    return 0;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic int r_offset(int levels);
    return Y_W * levels;
  endfunction

  function automatic int r_entry_offset(int levels, int layer, int entry);
    return r_offset(levels) + R_W * (r_layer_base(layer) + entry);
  endfunction

  function automatic int prior_offset(int levels);
    return r_offset(levels) + R_W * r_entries(levels);
  endfunction

  function automatic int tag_offset(int levels);
    return prior_offset(levels) + LLR_BUS_W;
  endfunction

  function automatic int payload_width(int levels);
    return tag_offset(levels) + PAYLOAD_TAG_W;
  endfunction

  // input bit that carries a bit of the payload a stage passes on
  function automatic int kept_payload_bit(int level, int position);
    if (position < r_offset(level)) begin
      return position;
    end
    if (position < prior_offset(level)) begin
      return position - r_offset(level) + r_offset(level + 1);
    end
    return position - prior_offset(level) + prior_offset(level + 1);
  endfunction

  // decided symbols at the input and output of the stage for a level
  function automatic int hist_in_width(int level);
    return (level == 7) ? 1 : SYMBOL_W * (7 - level);
  endfunction

  function automatic int hist_out_width(int level);
    return SYMBOL_W * (8 - level);
  endfunction

  // interference terms of a level: the decided symbols of the higher layers
  function automatic int interference_terms(int level);
    return 2 * (3 - level / 2);
  endfunction

  // bits that a registered residual base holds; the bits above repeat its sign
  // y alone has Y_W bits, and y less two terms of at most 7 x 2048 has 17.
  function automatic int base_bits(int level);
    case (interference_terms(level))
      0: return Y_W;
      2: return BASE_W - 1;
      default: return BASE_W;
    endcase
  endfunction

  // odd multiples of an R entry x as held
  // The low bits of 3x, 5x and 7x repeat those of x and 3x, and the top bits
  // of 3x and 5x the sign of x, so only the bits between are held.
  typedef struct packed {
    logic [R_W-1:0] three;
    logic [R_W-1:0] five;
    logic [R_W:0]   seven;
  } multiples_t;

  function automatic multiples_t hold_multiples(logic signed [R_W-1:0] x);
    logic signed [MULTIPLE_W-1:0] wide;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [MULTIPLE_W-1:0] three;
    logic signed [MULTIPLE_W-1:0] five;
    logic signed [MULTIPLE_W-1:0] seven;
    // verilator lint_on UNUSEDSIGNAL
    wide = MULTIPLE_W'(x);
    three = wide + (wide <<< 1);
    five = wide + (wide <<< 2);
    seven = (wide <<< 3) - wide;
    return '{three: three[R_W:1], five: five[R_W+1:2], seven: seven[MULTIPLE_W-1:2]};
  endfunction

  // rebuild one odd multiple (1, 3, 5 or 7) of x from x and the held bits
  function automatic logic signed [MULTIPLE_W-1:0] multiple_of(logic signed [R_W-1:0] x, multiples_t held,
                                                               int factor);
    case (factor)
      1: return MULTIPLE_W'(x);
      3: return {{2{x[R_W-1]}}, held.three, x[0]};
      5: return {x[R_W-1], held.five, x[1:0]};
      default: return {held.seven, held.three[0], x[0]};
    endcase
  endfunction

endpackage
