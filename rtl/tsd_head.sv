// Detection head

module tsd_head
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
  import tsd_control_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // issue and read data
  input  logic                              read_en,
  input  logic                              prior_read_en,
  input  vector_tags_t                      read_tags,
  input  logic [8*Y_W-1:0]                  vector_data,
  input  logic [R_REALS*R_W-1:0]            rmatrix_data,
  input  logic [LLR_BUS_W-1:0]              prior_data,

  // level 7 input
  output logic                              out_valid,
  output logic [K-1:0]                      out_list_valid,
  output logic [K-1:0][SCORE_W-1:0]         out_list_score,
  output logic [K-1:0][hist_in_width(7)-1:0] out_list_hist,
  output logic [payload_width(8)-1:0]       out_payload
);

  logic [SLOT-1:0]          issue_delay;
  logic                     capture;
  logic                     capture_clk;
  logic                     prior_used;
  vector_tags_t             tags;
  logic [8*Y_W-1:0]         receive;
  logic [R_REALS*R_W-1:0]   rmatrix;
  logic [LLR_BUS_W-1:0]     prior;

  // time the read data and the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[SLOT-2:0], read_en};
    end
  end

  assign capture = issue_delay[READ_LATENCY-1];
  assign out_valid = issue_delay[SLOT-1];

  // register the read payload
  // The read data comes a long way from the macros, so it is registered
  // with no logic in front; pass 1 reads no prior and clears it afterwards.
  always_ff @(posedge clk) begin
    if (read_en) begin
      prior_used <= prior_read_en;
    end
  end

  tsd_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    tags <= read_tags;
    receive <= vector_data;
    prior <= prior_data;
    for (int i = 0; i < R_REALS; i++) begin
      rmatrix[R_W*i +: R_W] <= rmatrix_data[R_W*R_LAYER_ORDER[i] +: R_W];
    end
  end

  // build the level 7 payload
  always_comb begin
    out_payload[y_offset(8) +: 8*Y_W] = receive;
    out_payload[r_offset(8) +: R_REALS*R_W] = rmatrix;
    out_payload[prior_offset(8) +: LLR_BUS_W] = prior & {LLR_BUS_W{prior_used}};
    out_payload[tag_offset(8) +: PAYLOAD_TAG_W] = tags;
  end

  // start from the root
  always_comb begin
    out_list_valid = '0;
    out_list_valid[0] = 1'b1;
    out_list_score = '1;
    out_list_score[0] = '0;
    out_list_hist = '0;
  end

endmodule
