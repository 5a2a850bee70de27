// Skid buffer

module tsd_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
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
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
