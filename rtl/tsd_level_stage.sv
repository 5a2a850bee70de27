// Level stage

module tsd_level_stage
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
#(
  parameter int LEVEL = 7
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,
  input  logic                                        scan_en,

  // parent list and payload, valid in the in_valid cycle only
  input  logic                                        in_valid,
  input  logic [K-1:0]                                in_list_valid,
  input  logic [K-1:0][SCORE_W-1:0]                   in_list_score,
  input  logic [K-1:0][hist_in_width(LEVEL)-1:0]      in_list_hist,
  input  logic [payload_width(LEVEL+1)-1:0]           in_payload,

  // list of the K best, valid in the out_valid cycle only
  output logic                                        out_valid,
  output logic [K-1:0]                                out_list_valid,
  output logic [K-1:0][SCORE_W-1:0]                   out_list_score,
  output logic [K-1:0][hist_out_width(LEVEL)-1:0]     out_list_hist,
  output logic [payload_width(LEVEL)-1:0]             out_payload
);

  localparam int LAYER = LEVEL / 2;
  localparam int TERMS = interference_terms(LEVEL);
  localparam int DECIDED_W = SYMBOL_W * (7 - LEVEL);
  localparam int SYMBOL_BASE = (LEVEL % 2 == 0) ? 1 : 0;
  localparam int IN_LEVELS = LEVEL + 1;
  localparam int OUT_W = payload_width(LEVEL);

  logic [2:0]                  phase;
  logic [1:0]                  held;
  logic [2:0]                  read_index;
  logic                        age_shift;
  logic                        age_child;
  logic                        age_penalty;
  logic                        age_slot;

  logic                        capture_clk;
  logic                        shift_clk;
  logic                        child_clk;
  logic                        penalty_clk;
  logic                        slot_clk;

  logic [OUT_W-1:0]            kept_payload;
  logic [OUT_W-1:0]            payload_held;
  logic                        parent_valid [LANES:K-1];
  logic [SCORE_W-1:0]          parent_score [LANES:K-1];
  logic signed [Y_W-1:0]       y_value;
  logic signed [R_W-1:0]       row_held [TERMS+1];
  logic [3:0]                  shift_value;

  logic signed [BASE_W-1:0]    base [LANES];
  logic signed [MULTIPLE_W-1:0] child_term [4];
  logic [3:0]                  child_round;
  logic [PENALTY_W-1:0]        penalty [8];
  logic                        half_step;
  logic signed [LLR_W-1:0]     level_priors [3];

  logic                        lane_valid [LANES];
  logic [SCORE_W-1:0]          lane_score [LANES];
  logic                        child_valid [LANES];
  logic [SCORE_W-1:0]          child_score [LANES][8];

  logic [K-1:0]                batch_valid;
  logic [SCORE_W-1:0]          batch_score [K];
  logic [POSITION_W-1:0]       batch_position [K];
  logic [TAG_W-1:0]            batch_tag [K];
  logic [K-1:0]                list_valid;
  logic [SCORE_W-1:0]          list_score [K];
  logic [TAG_W-1:0]            list_tag [K];

  // count the slot and track the two vectors held
  // held[0] covers ages 1 to 8 of a vector and held[1] ages 9 to 16; a new
  // vector restarts the phase, which then equals the age modulo 8.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      held <= '0;
    end else begin
      phase <= in_valid ? 3'd1 : phase + 3'd1;
      if (in_valid) begin
        held[0] <= 1'b1;
      end else if (phase == 3'd0) begin
        held[0] <= 1'b0;
      end
      if (phase == 3'd0) begin
        held[1] <= held[0];
      end
    end
  end

  // decode the ages that load the vector constants
  assign age_shift = held[0] && phase == 3'(SHIFT_AGE);
  assign age_child = held[0] && phase == 3'(CHILD_AGE);
  assign age_penalty = held[0] && phase == 3'(PENALTY_AGE);
  assign age_slot = held[0] && phase == 3'd0;
  assign out_valid = held[1] && phase == 3'd0;

  // gate the banks that load once a slot
  tsd_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  tsd_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (age_shift),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  tsd_clock_gate u_child_gate (
    .clk        (clk),
    .enable     (age_child),
    .test_enable(scan_en),
    .gated_clk  (child_clk)
  );

  tsd_clock_gate u_penalty_gate (
    .clk        (clk),
    .enable     (age_penalty),
    .test_enable(scan_en),
    .gated_clk  (penalty_clk)
  );

  tsd_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (age_slot),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  // drop the level's own receive real and, on an even level, its R row
  for (genvar b = 0; b < OUT_W; b++) begin : keep
    assign kept_payload[b] = in_payload[kept_payload_bit(LEVEL, b)];
  end

  // capture the vector
  always_ff @(posedge capture_clk) begin
    payload_held <= kept_payload;
    y_value <= in_payload[y_offset(IN_LEVELS) + Y_W*LEVEL +: Y_W];
  end

  // hold the later parents
  // Parents 0 to LANES-1 are read straight from the input in the capture
  // cycle, so only the later parents' scores are held. Level 7 reads all of
  // its parents from the input, because the root list is constant.
  if (LEVEL == 7) begin : root_parents
    for (genvar p = LANES; p < K; p++) begin : parent
      assign parent_valid[p] = in_list_valid[p];
      assign parent_score[p] = in_list_score[p];
    end
  end else begin : held_parents
    always_ff @(posedge capture_clk) begin
      for (int p = LANES; p < K; p++) begin
        parent_valid[p] <= in_list_valid[p];
        parent_score[p] <= in_list_score[p];
      end
    end
  end

  // hold the level's R row, diagonal first, for the multiples
  // An odd level passes its layer's row on, so the held payload has it
  // already; an even level drops the row and keeps a copy of its own.
  if (LEVEL % 2 == 1) begin : row_in_payload
    for (genvar e = 0; e <= TERMS; e++) begin : entry
      assign row_held[e] = payload_held[r_entry_offset(LEVEL, LAYER, e) +: R_W];
    end
  end else begin : row_copy
    always_ff @(posedge capture_clk) begin
      for (int e = 0; e <= TERMS; e++) begin
        row_held[e] <= in_payload[r_entry_offset(IN_LEVELS, LAYER, e) +: R_W];
      end
    end
  end

  // pass the payload on with the list
  always_ff @(posedge slot_clk) begin
    out_payload <= payload_held;
  end

  // hold the noise shift for the lanes
  always_ff @(posedge shift_clk) begin
    shift_value <= payload_held[tag_offset(LEVEL) + TAG_SHIFT +: 4];
  end

  // take the level's priors from the held payload
  for (genvar j = 0; j < 3; j++) begin : prior
    assign level_priors[j] = payload_held[prior_offset(LEVEL) + LLR_W*(3*LEVEL + j) +: LLR_W];
  end

  // child terms and penalties
  tsd_child_terms u_child_terms (
    .capture_clk (capture_clk),
    .child_clk   (child_clk),
    .penalty_clk (penalty_clk),
    .diagonal    (in_payload[r_entry_offset(IN_LEVELS, LAYER, 0) +: R_W]),
    .held_diagonal(row_held[0]),
    .shift       (payload_held[tag_offset(LEVEL) + TAG_SHIFT +: 4]),
    .half        (payload_held[tag_offset(LEVEL) + TAG_HALF]),
    .priors      (level_priors),
    .term        (child_term),
    .round       (child_round),
    .penalty     (penalty),
    .half_step   (half_step)
  );

  // select each lane's parent by the age
  assign read_index = in_valid ? 3'd0 : phase;

  for (genvar n = 0; n < LANES; n++) begin : read
    logic                 valid_choice [8];
    logic [SCORE_W-1:0]   score_choice [8];

    assign valid_choice[0] = in_list_valid[n];
    assign score_choice[0] = in_list_score[n];
    for (genvar t = 1; t < 8; t++) begin : slot
      assign valid_choice[t] = parent_valid[LANES*t + n];
      assign score_choice[t] = parent_score[LANES*t + n];
    end

    assign lane_valid[n] = valid_choice[read_index];
    assign lane_score[n] = score_choice[read_index];
  end

  // a level with no higher layer has nothing to cancel
  // The base still takes one register, as the cancelled one does, because
  // the last parent reads it after the next vector has replaced y_value.
  if (TERMS == 0) begin : uncancelled
    logic signed [Y_W-1:0] y_base;

    always_ff @(posedge clk) begin
      y_base <= y_value;
    end

    for (genvar n = 0; n < LANES; n++) begin : lane
      assign base[n] = BASE_W'(y_base);
    end
  end

  // expand every parent into its eight children
  for (genvar n = 0; n < LANES; n++) begin : lane
    tsd_expansion_lane #(
      .ROOT     (LEVEL == 7),
      .BASE_BITS(base_bits(LEVEL))
    ) u_lane (
      .clk          (clk),
      .parent_valid (lane_valid[n]),
      .parent_score (lane_score[n]),
      .base         (base[n]),
      .shift        (shift_value),
      .term         (child_term),
      .round        (child_round),
      .penalty      (penalty),
      .half         (half_step),
      .child_valid  (child_valid[n]),
      .child_score  (child_score[n])
    );
  end

  // sort each cycle's children
  tsd_batch_sorter u_batch_sorter (
    .clk          (clk),
    .in_valid     (child_valid),
    .in_score     (child_score),
    .out_valid    (batch_valid),
    .out_score    (batch_score),
    .out_position (batch_position)
  );

  // tag each child with its parent, which the phase gives at the merge
  for (genvar j = 0; j < K; j++) begin : tag
    assign batch_tag[j] = {PARENT_W'(LANES * int'(phase) + (int'(batch_position[j]) >> SYMBOL_W)),
                           batch_position[j][SYMBOL_W-1:0]};
  end

  // merge each batch into the running list
  tsd_list_merge u_list_merge (
    .clk         (clk),
    .first       (age_slot),
    .batch_valid (batch_valid),
    .batch_score (batch_score),
    .batch_tag   (batch_tag),
    .list_valid  (list_valid),
    .list_score  (list_score),
    .list_tag    (list_tag)
  );

  // the list is final in the cycle after the last merge
  for (genvar i = 0; i < K; i++) begin : result
    assign out_list_valid[i] = list_valid[i];
    assign out_list_score[i] = list_score[i];
  end

  // resolve the decided symbols of each kept path from its tag
  // The output histories are a select from the latched copy by the list's
  // tags, so no snapshot register holds them; the next stage captures them.
  if (LEVEL < 7) begin : decided
    logic [DECIDED_W-1:0] entered [K];
    logic [DECIDED_W-1:0] resolved [K];

    // latch the parent histories; the copy outlives the next vector's capture
    always_ff @(posedge capture_clk) begin
      for (int p = 0; p < K; p++) begin
        entered[p] <= in_list_hist[p];
      end
    end

    always_ff @(posedge slot_clk) begin
      resolved <= entered;
    end

    for (genvar i = 0; i < K; i++) begin : result
      assign out_list_hist[i] = {resolved[list_tag[i][TAG_W-1:SYMBOL_W]], list_tag[i][SYMBOL_W-1:0]};
    end

    // cancel the interference of the decided symbols
    if (TERMS > 0) begin : cancel
      logic signed [R_W-1:0]       row [TERMS];
      logic signed [R_W-1:0]       held_row [TERMS];
      logic [SYMBOL_W*TERMS-1:0]   lane_symbols [LANES];

      // take the row in term order: Re, Im of each higher layer on an even
      // level, Im, Re on an odd one
      for (genvar m = 0; m < TERMS; m++) begin : term
        localparam int ENTRY = 1 + ((LEVEL % 2 == 0) ? m : (m ^ 1));
        assign row[m] = in_payload[r_entry_offset(IN_LEVELS, LAYER, ENTRY) +: R_W];
        assign held_row[m] = row_held[ENTRY];
      end

      for (genvar n = 0; n < LANES; n++) begin : read
        logic [SYMBOL_W*TERMS-1:0] symbol_choice [8];

        assign symbol_choice[0] = in_list_hist[n][SYMBOL_W*SYMBOL_BASE +: SYMBOL_W*TERMS];
        for (genvar t = 1; t < 8; t++) begin : slot
          assign symbol_choice[t] = entered[LANES*t + n][SYMBOL_W*SYMBOL_BASE +: SYMBOL_W*TERMS];
        end

        assign lane_symbols[n] = symbol_choice[read_index];
      end

      tsd_interference #(
        .LEVEL(LEVEL)
      ) u_interference (
        .clk         (clk),
        .capture_clk (capture_clk),
        .row         (row),
        .held_row    (held_row),
        .y           (y_value),
        .symbols     (lane_symbols),
        .base        (base)
      );
    end
  end else begin : root
    // verilator lint_off UNUSEDSIGNAL
    logic [K-1:0] unused_hist;
    // verilator lint_on UNUSEDSIGNAL

    // level 7 parents have no history
    for (genvar i = 0; i < K; i++) begin : result
      assign unused_hist[i] = in_list_hist[i][0];
      assign out_list_hist[i] = list_tag[i][SYMBOL_W-1:0];
    end
  end

`ifndef SYNTHESIS
  // hold the checks off until a reset
  // Shift loads every register, and this region's reset copy falls only some
  // edges after rst_n, so after power-up and after any edge in shift the
  // checks wait for an edge with the region's reset low.
  logic stale_state;
  logic checks_off;

  initial stale_state = 1'b1;

  always @(posedge clk) begin
    stale_state <= scan_en === 1'b1 || test_mode === 1'b1 || (stale_state && rst_n !== 1'b0);
  end

  assign checks_off = stale_state || rst_n !== 1'b1 || scan_en === 1'b1 || test_mode === 1'b1;

  // check the root list
  if (LEVEL == 7) begin : root_check
    assert property (@(posedge clk) disable iff (checks_off)
      in_list_valid == K'(1) && in_list_score == {{(K-1)*SCORE_W{1'b1}}, {SCORE_W{1'b0}}});
  end

  // check the slot timing
  // A vector that enters off the slot of one still held would share lanes.
  assert property (@(posedge clk) disable iff (checks_off)
    !(in_valid && held != 2'b00) || phase == 3'd0);

  // verilator lint_off TICKCOUNT
  assert property (@(posedge clk) disable iff (checks_off)
    !out_valid || $past(in_valid, STAGE_LATENCY));
  // verilator lint_on TICKCOUNT
`endif

endmodule
