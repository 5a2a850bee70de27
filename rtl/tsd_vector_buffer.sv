// Vector buffer

module tsd_vector_buffer
  import tsd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              bist_mode,

  // write port
  input  logic              wr_en,
  input  logic              wr_bank,
  input  logic [VEC_W-1:0]  wr_vector,
  input  logic [111:0]      wr_data,

  // read port
  input  logic              rd_en,
  input  logic              rd_bank,
  input  logic [VEC_W-1:0]  rd_vector,
  output logic [111:0]      rd_data,
  output logic              rd_bank_delayed,

  // BIST broadcast
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_value,
  input  logic              bist_checker,
  input  logic              bist_compare,
  input  logic              bist_expect,
  input  logic              bist_expect_checker,
  input  logic              bist_expect_addr0,
  input  logic              bist_clear,
  output logic [BIST_RMATRIX_BASE-BIST_VECTOR_BASE-1:0] fail
);

  logic [1:0][63:0] write_words;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0]     row_words [8];
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]       select_issued;
  logic [2:0]       select_macro;
  logic [7:0]       select_read;

  // split the write data into words
  assign write_words = {16'd0, wr_data};

  // banks, rows and words
  for (genvar b = 0; b < 2; b++) begin : bank
    for (genvar r = 0; r < 4; r++) begin : row
      logic       row_write;
      logic       row_read;
      logic [7:0] row_addr;

      // decode the row
      assign row_write = wr_en & (wr_bank == 1'(b)) & (wr_vector[9:8] == 2'(r));
      assign row_read = rd_en & (rd_bank == 1'(b)) & (rd_vector[9:8] == 2'(r));
      assign row_addr = row_write ? wr_vector[7:0] : rd_vector[7:0];

      for (genvar w = 0; w < 2; w++) begin : word
        tsd_sram_256x64 u_sram (
          .clk                (clk),
          .rst_n              (rst_n),
          .test_mode          (test_mode),
          .scan_en            (scan_en),
          .bist_mode          (bist_mode),
          .ce                 (row_write | row_read),
          .we                 (row_write),
          .addr               (row_addr),
          .wdata              (write_words[w]),
          .rdata              (row_words[4*b+r][64*w+:64]),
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
          .fail               (fail[8*b+2*r+w])
        );
      end
    end
  end

  // delay the read select to the read data
  always_ff @(posedge clk) begin
    if (rd_en) begin
      select_issued <= {rd_bank, rd_vector[9:8]};
    end
    select_macro <= select_issued;
    select_read <= 8'd1 << select_macro;
  end

  // The R buffer takes its read select from this pipeline.
  assign rd_bank_delayed = select_macro[2];

  // select the read row
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < 8; i++) begin
      if (select_read[i]) begin
        rd_data = rd_data | row_words[i][111:0];
      end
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

  // check port use
  // Both ports on one row in one cycle would let the write take the macro.
  assert property (@(posedge clk) disable iff (checks_off)
    !(wr_en && rd_en && wr_bank == rd_bank && wr_vector[9:8] == rd_vector[9:8]));
`endif

endmodule
