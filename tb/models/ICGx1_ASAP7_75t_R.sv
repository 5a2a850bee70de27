// Clock gate cell model

// The kit's own Verilog model of this cell only drives its latch through timing
// checks, so the project's own simulations use this one. The sign-off tool
// brings its own model of kit cells and does not read this file.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
