// Control package

package tsd_control_pkg;

  import tsd_pkg::*;

  // output queue and header queue
  // A vector is written into the queue 141 cycles after its issue: 8 to the
  // level 7 input, 16 in each of the eight stages and LLR_LATENCY = 5 in the
  // LLR unit. That is 18 slots of vectors in flight; four more cover short
  // llr_ready bursts, and 24 rounds 22 up to a multiple of eight.
  localparam int OUTPUT_DEPTH = 24;
  localparam int OUTPUT_COUNT_W = $clog2(OUTPUT_DEPTH + 1);
  localparam int HEADER_DEPTH = 4;
  localparam int HEADER_POINTER_W = $clog2(HEADER_DEPTH);
  localparam int HEADER_COUNT_W = $clog2(HEADER_DEPTH + 1);

  // cycles per issue slot
  localparam int SLOT = 8;

  // read latency of the buffers, request to data
  localparam int READ_LATENCY = 3;

  // R reals in layer-major order: d_k, then Re r_kj, Im r_kj for j > k
  localparam int R_REALS = 16;
  localparam int R_LAYER_ORDER [R_REALS] = '{0, 4, 5, 6, 7, 8, 9, 1, 10, 11, 12, 13, 2, 14, 15, 3};

  // pass header, llr_data[47:0]
  typedef struct packed {
    errors_t               errors;
    logic [RESTART_W-1:0]  restart;
    logic [6:0]            clip;
    logic                  half;
    logic [3:0]            shift;
    logic [LEN_W-1:0]      vectors;
    logic [LEN_W-1:0]      length;
    logic [PASS_W-1:0]     passes;
    logic [PASS_W-1:0]     pass;
    logic [WINDOW_W-1:0]   window;
  } header_t;

  // pass header as held, without the three low bits of the length, which are
  // always zero
  localparam int HELD_HEADER_W = $bits(header_t) - 3;

  function automatic logic [HELD_HEADER_W-1:0] hold_header(header_t value);
    return {value.errors, value.restart, value.clip, value.half, value.shift, value.vectors,
            value.length[LEN_W-1:3], value.passes, value.pass, value.window};
  endfunction

  function automatic header_t release_header(logic [HELD_HEADER_W-1:0] held);
    header_t value;
    {value.errors, value.restart, value.clip, value.half, value.shift, value.vectors,
     value.length[LEN_W-1:3], value.passes, value.pass, value.window} = held;
    value.length[2:0] = 3'd0;
    return value;
  endfunction

  // tags that travel with a vector, shift at the lowest bits
  typedef struct packed {
    logic       last;
    logic       first;
    logic [6:0] clip;
    logic       half;
    logic [3:0] shift;
  } vector_tags_t;

endpackage
