// Prior ingress

module tsd_prior_ingress
  import tsd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  bist_mode,

  // prior port
  input  logic                  pri_valid,
  input  logic [LLR_BUS_W-1:0]  pri_data,
  input  logic                  pri_first,
  input  logic [PRI_TAG_W-1:0]  pri_tag,
  output logic                  pri_ready,

  // running window and issue position
  input  logic [PASS_W-1:0]     run_passes,
  input  logic [LEN_W-1:0]      run_vectors,
  input  logic [RESTART_W-1:0]  run_restart,
  input  logic [WINDOW_W-1:0]   run_window,
  input  logic [PASS_W-1:0]     issue_pass,
  input  logic [VEC_W-1:0]      issue_vector,
  input  logic                  window_done,

  // prior status
  output logic [PASS_W-1:0]     written_pass,
  output logic [VEC_W-1:0]      written_count,

  // prior buffer write
  output logic                  wr_en,
  output logic [VEC_W-1:0]      wr_vector,
  output logic [LLR_BUS_W-1:0]  wr_data,
  input  logic                  wr_done
);

  localparam int BEAT_W = LLR_BUS_W + 1 + PRI_TAG_W;

  // skid buffer output
  logic                 beat_valid;
  logic [BEAT_W-1:0]    beat;
  logic [LLR_BUS_W-1:0] beat_data;
  logic                 beat_first;
  logic [PRI_TAG_W-1:0] beat_tag;
  logic                 beat_taken;

  // target pass
  logic [PASS_W-1:0]    taken_pass;
  logic [VEC_W-1:0]     taken_count;
  logic [PASS_W-1:0]    taken_pass_next;
  logic [VEC_W-1:0]     taken_count_next;
  logic                 target_valid;
  logic                 producer_read;
  logic [PRI_TAG_W-1:0] target_tag;
  logic                 target_first;
  logic                 beat_wanted;
  logic                 take;
  logic                 discard;

  // write pipeline
  logic                 carry_valid;
  logic [VEC_W-1:0]     carry_vector;
  logic [LLR_BUS_W-1:0] carry_data;
  logic                 carry_move;

  // register the port
  tsd_skid_buffer #(
    .WIDTH(BEAT_W)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (~bist_mode),
    .in_valid (pri_valid),
    .in_data  ({pri_tag, pri_first, pri_data}),
    .in_ready (pri_ready),
    .out_valid(beat_valid),
    .out_data (beat),
    .out_ready(beat_taken)
  );

  assign {beat_tag, beat_first, beat_data} = beat;

  // check the beat
  // A beat for the target waits until the producing pass has read its
  // vector, because the write lands on the prior that read still needs.
  assign beat_wanted = target_valid & (beat_tag == target_tag) & (beat_first == target_first);
  assign take = beat_valid & beat_wanted & producer_read & (~carry_valid | ~wr_en);
  assign discard = beat_valid & ~beat_wanted;
  assign beat_taken = take | discard;

  // count the taken priors
  // taken_pass is the last pass whose priors are all taken, so the target is
  // the pass after it, and taken_pass itself is the producing pass.
  always_comb begin
    taken_pass_next = taken_pass;
    taken_count_next = taken_count;
    if (window_done) begin
      taken_pass_next = 2'd1;
      taken_count_next = '0;
    end else if (take && {1'b0, taken_count} + 11'd1 == run_vectors) begin
      taken_pass_next = taken_pass + 2'd1;
      taken_count_next = '0;
    end else if (take) begin
      taken_count_next = taken_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_pass <= 2'd1;
      taken_count <= '0;
    end else begin
      taken_pass <= taken_pass_next;
      taken_count <= taken_count_next;
    end
  end

  // find the target for the next cycle
  // The target is registered to keep the window control's wires off the path
  // to the skid buffer. Its issue position is then a cycle old, which only
  // delays a beat: the producing pass moves forward within a window, and
  // across a window change there is no target on either side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      producer_read <= 1'b0;
    end else begin
      target_valid <= (taken_pass_next < run_passes)
                    & ((issue_pass > taken_pass_next)
                       | ((issue_pass == taken_pass_next) & (issue_vector != '0)));
      producer_read <= (issue_pass > taken_pass_next) | (issue_vector > taken_count_next);
    end
  end

  always_ff @(posedge clk) begin
    target_tag <= {run_restart, run_window, taken_pass_next};
    target_first <= taken_count_next == '0;
  end

  // carry the prior across the die
  // Two registers stand between the port side and the prior buffer; the
  // second holds its write until the buffer is free of a pass read.
  assign carry_move = carry_valid & (~wr_en | wr_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      if (take) begin
        carry_valid <= 1'b1;
      end else if (carry_move) begin
        carry_valid <= 1'b0;
      end
      if (carry_move) begin
        wr_en <= 1'b1;
      end else if (wr_done) begin
        wr_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      carry_vector <= taken_count;
      carry_data <= beat_data;
    end
    if (carry_move) begin
      wr_vector <= carry_vector;
      wr_data <= carry_data;
    end
  end

  // count the written priors
  always_ff @(posedge clk) begin
    if (!rst_n || window_done) begin
      written_pass <= 2'd1;
      written_count <= '0;
    end else if (wr_done) begin
      if ({1'b0, written_count} + 11'd1 == run_vectors) begin
        written_pass <= written_pass + 2'd1;
        written_count <= '0;
      end else begin
        written_count <= written_count + 10'd1;
      end
    end
  end

endmodule
