// SRAM 128x64 with BIST collar

module tsd_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,

  // functional port
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST broadcast
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_checker,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_expect_checker,
  input  logic        bist_expect_addr0,
  input  logic        bist_clear,
  output logic        fail
);

  logic        pattern_even;
  logic        pattern_odd;
  logic        request_ce;
  logic        request_we;
  logic [6:0]  request_addr;
  logic [63:0] request_wdata;

  logic        macro_ce;
  logic        macro_enable;
  logic        macro_clk;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  logic        upper_issued;
  logic        upper_read;
  logic        compare_valid;
  logic        expect_even;
  logic        expect_odd;
  logic        mismatch;

  // expand the write pattern
  assign pattern_even = bist_value ^ (bist_checker & bist_addr[0]);
  assign pattern_odd = bist_value ^ (bist_checker & ~bist_addr[0]);

  // select the request
  always_comb begin
    if (bist_mode) begin
      request_ce = bist_ce & ~bist_addr[7];
      request_we = bist_we;
      request_addr = bist_addr[6:0];
      request_wdata = {32{pattern_odd, pattern_even}};
    end else begin
      request_ce = ce;
      request_we = we;
      request_addr = addr;
      request_wdata = wdata;
    end
  end

  // register the macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= request_ce;
      macro_we <= request_we;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= request_addr;
    macro_wdata <= request_wdata;
  end

  // Gate the chip enable after its flop, because in scan shift that flop is
  // part of a chain and its shifted value must not reach the macro.
  assign macro_enable = macro_ce & ~test_mode;

  // Gate the macro clock on the chip-enable flop, ahead of the test_mode force. The flop holds the value
  // that the macro samples at its next edge, so the gate passes exactly the enabled edges. An enable from
  // one flop earlier would pass the edge before the access and block the access itself.
  tsd_clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (macro_ce),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  // macro
  fakeram7_128x64 u_macro (
    .rd_out (macro_rdata),
    .addr_in(macro_addr),
    .we_in  (macro_we),
    .wd_in  (macro_wdata),
    .clk    (macro_clk),
    .ce_in  (macro_enable)
  );

  // register the read data
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // track addresses above the macro
  // The compare broadcast trails the operation by two cycles, so bit 7 of the
  // operation address is delayed by two cycles to drop compares up there.
  always_ff @(posedge clk) begin
    upper_issued <= bist_addr[7];
    upper_read <= upper_issued;
  end

  // register the compare request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bist_compare & ~upper_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= bist_expect ^ (bist_expect_checker & bist_expect_addr0);
    expect_odd <= bist_expect ^ (bist_expect_checker & ~bist_expect_addr0);
  end

  // compare the read data
  assign mismatch = |(rdata ^ {32{expect_odd, expect_even}});

  // hold the failure
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fail <= 1'b0;
    end else if (compare_valid && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
