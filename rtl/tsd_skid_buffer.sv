// Skid buffer

module tsd_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  // port side
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // internal side
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             stall;
  logic             skid_next;
  logic             skid_clk;

  assign take = in_valid & in_ready;
  assign stall = out_valid & ~out_ready;
  assign skid_next = stall & (skid_valid | take);

  // track the two entries
  // Ready is a flop, so a beat taken in the cycle the output stalls lands in
  // the skid entry; ready then stays low until that entry drains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (!stall) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_next;
      in_ready <= enable & ~skid_next;
    end
  end

  // move the data
  always_ff @(posedge clk) begin
    if (!stall) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // fill the skid entry only while it is empty
  tsd_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (~skid_valid),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
