// LLR unit

module tsd_llr_unit
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,

  // final list and payload, valid in the in_valid cycle only
  input  logic                          in_valid,
  input  logic [K-1:0]                  in_list_valid,
  input  logic [K-1:0][15:0]            in_list_score,
  input  logic [K-1:0][23:0]            in_list_hist,
  input  logic [payload_width(0)-1:0]   in_payload,

  // extrinsic LLRs, LLR_LATENCY cycles after in_valid
  output logic                          out_valid,
  output logic [LLR_BUS_W-1:0]          out_llr,
  output logic                          out_first,
  output logic                          out_last
);

  localparam int PARTS = 4;
  localparam int PART_LLRS = 24 / PARTS;
  localparam int PART_W = LLR_W * PART_LLRS;
  localparam int MARGIN_W = 7;

  logic [PARTS:0]          busy;
  logic                    capture_clk;
  logic [MARGIN_W-1:0]     clip;
  logic [MARGIN_W-1:0]     margin [1:K-1];
  logic [23:0]             differ [1:K-1];
  logic [23:0]             best_bits;
  logic [23:0]             entry_bits [K];
  logic [PART_LLRS-1:0]    part_differ [1:K-1];
  logic [PART_LLRS-1:0]    part_best;
  logic [PART_W-1:0]       part_prior;
  logic [PART_W-1:0]       part_llr;

  // time the parts
  // The list is captured in the in_valid cycle, the four parts of two
  // levels each follow one a cycle, and out_valid comes after the last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= {busy[PARTS-1:0], in_valid};
    end
  end

  assign out_valid = busy[PARTS];

  tsd_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // turn each entry's symbols into Gray bits, LLR 3l + j at bit 3l + j
  for (genvar e = 0; e < K; e++) begin : entry
    for (genvar l = 0; l < 8; l++) begin : level
      logic [SYMBOL_W-1:0] child;
      assign child = in_list_hist[e][SYMBOL_W*l +: SYMBOL_W];
      assign entry_bits[e][SYMBOL_W*l +: SYMBOL_W] = child ^ (child >> 1);
    end
  end

  // capture the score margins and the bits that differ from the best path
  // The list is sorted, so a valid entry's margin is never negative; it is
  // clipped here already, since every LLR clips it.
  always_ff @(posedge capture_clk) begin
    clip <= in_payload[tag_offset(0) + TAG_CLIP +: MARGIN_W];
    out_first <= in_payload[tag_offset(0) + TAG_FIRST];
    out_last <= in_payload[tag_offset(0) + TAG_LAST];
    best_bits <= entry_bits[0];
    for (int e = 1; e < K; e++) begin
      logic [SCORE_W-1:0] delta;
      delta = in_list_score[e] - in_list_score[0];
      margin[e] <= (delta >= SCORE_W'(in_payload[tag_offset(0) + TAG_CLIP +: MARGIN_W]))
                 ? in_payload[tag_offset(0) + TAG_CLIP +: MARGIN_W]
                 : delta[MARGIN_W-1:0];
      differ[e] <= {24{in_list_valid[e]}} & (entry_bits[e] ^ entry_bits[0]);
    end
  end

  // select the part of this cycle
  always_comb begin
    part_best = '0;
    part_prior = '0;
    for (int p = 0; p < PARTS; p++) begin
      part_best = part_best | ({PART_LLRS{busy[p]}} & best_bits[PART_LLRS*p +: PART_LLRS]);
      part_prior = part_prior | ({PART_W{busy[p]}} & out_llr[PART_W*p +: PART_W]);
    end
    for (int e = 1; e < K; e++) begin
      part_differ[e] = '0;
      for (int p = 0; p < PARTS; p++) begin
        part_differ[e] = part_differ[e] | ({PART_LLRS{busy[p]}} & differ[e][PART_LLRS*p +: PART_LLRS]);
      end
    end
  end

  // take the first differing valid entry, or the clip without one
  for (genvar q = 0; q < PART_LLRS; q++) begin : llr
    logic                      seen;
    logic [MARGIN_W-1:0]       magnitude;
    logic signed [LLR_W:0]     clipped;
    logic signed [LLR_W+1:0]   extrinsic;

    always_comb begin
      seen = 1'b0;
      magnitude = '0;
      for (int e = 1; e < K; e++) begin
        magnitude = magnitude | ({MARGIN_W{part_differ[e][q] && !seen}} & margin[e]);
        seen = seen || part_differ[e][q];
      end
      magnitude = magnitude | ({MARGIN_W{!seen}} & clip);
    end

    // sign by the best bit and subtract the prior
    assign clipped = part_best[q] ? -(LLR_W+1)'(magnitude) : (LLR_W+1)'(magnitude);
    assign extrinsic = (LLR_W+2)'(clipped) - (LLR_W+2)'(signed'(part_prior[LLR_W*q +: LLR_W]));
    assign part_llr[LLR_W*q +: LLR_W] = (extrinsic > 127) ? 8'sd127
                                       : (extrinsic < -128) ? -8'sd128
                                       : extrinsic[LLR_W-1:0];
  end

  // load the priors with the list, then overwrite each part with its LLRs
  for (genvar p = 0; p < PARTS; p++) begin : part
    logic              part_clk;
    logic [PART_W-1:0] value;

    tsd_clock_gate u_part_gate (
      .clk        (clk),
      .enable     (in_valid | busy[p]),
      .test_enable(scan_en),
      .gated_clk  (part_clk)
    );

    always_ff @(posedge part_clk) begin
      value <= in_valid ? in_payload[prior_offset(0) + PART_W*p +: PART_W] : part_llr;
    end

    assign out_llr[PART_W*p +: PART_W] = value;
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

  // check the latency
  assert property (@(posedge clk) disable iff (checks_off)
    !out_valid || $past(in_valid, LLR_LATENCY));
`endif

endmodule
