// R matrix buffer

module tsd_rmatrix_buffer
  import tsd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          bist_mode,

  // write port
  input  logic          wr_en,
  input  logic          wr_bank,
  input  logic [6:0]    wr_group,
  input  logic [191:0]  wr_data,

  // read port
  input  logic          rd_en,
  input  logic          rd_bank,
  input  logic [6:0]    rd_group,
  output logic [191:0]  rd_data,

  // read bank two cycles after the read, from the vector buffer's select
  input  logic          rd_bank_delayed,

  // BIST broadcast
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_value,
  input  logic          bist_checker,
  input  logic          bist_compare,
  input  logic          bist_expect,
  input  logic          bist_expect_checker,
  input  logic          bist_expect_addr0,
  input  logic          bist_clear,
  output logic [BIST_PRIOR_BASE-BIST_RMATRIX_BASE-1:0] fail
);

  logic [191:0] bank_words [2];
  logic         select_read;

  // banks and words
  for (genvar b = 0; b < 2; b++) begin : bank
    logic       bank_write;
    logic       bank_read;
    logic [6:0] bank_addr;

    // decode the bank
    assign bank_write = wr_en & (wr_bank == 1'(b));
    assign bank_read = rd_en & (rd_bank == 1'(b));
    assign bank_addr = bank_write ? wr_group : rd_group;

    for (genvar w = 0; w < 3; w++) begin : word
      tsd_sram_128x64 u_sram (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .bist_mode          (bist_mode),
        .ce                 (bank_write | bank_read),
        .we                 (bank_write),
        .addr               (bank_addr),
        .wdata              (wr_data[64*w+:64]),
        .rdata              (bank_words[b][64*w+:64]),
        .bist_ce            (bist_ce),
        .bist_we            (bist_we),
        .bist_addr          (bist_addr),
        .bist_value         (bist_value),
        .bist_checker       (bist_checker),
        .bist_compare       (bist_compare),
        .bist_expect        (bist_expect),
        .bist_expect_checker(bist_expect_checker),
        .bist_expect_addr0  (bist_expect_addr0),
        .bist_clear         (bist_clear),
        .fail               (fail[3*b+w])
      );
    end
  end

  // delay the read select to the read data
  // The first two stages of the select are the vector buffer's, which every
  // pass read reaches as well.
  always_ff @(posedge clk) begin
    select_read <= rd_bank_delayed;
  end

  // select the read bank
  assign rd_data = bank_words[select_read];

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

  // check port use
  // Both ports on one bank in one cycle would let the write take the macros.
  assert property (@(posedge clk) disable iff (checks_off)
    !(wr_en && rd_en && wr_bank == rd_bank));
`endif

endmodule
