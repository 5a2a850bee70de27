// Prior buffer

module tsd_prior_buffer
  import tsd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  bist_mode,

  // write port
  input  logic                  wr_en,
  input  logic [VEC_W-1:0]      wr_vector,
  input  logic [LLR_BUS_W-1:0]  wr_data,
  output logic                  wr_done,

  // read port
  input  logic                  rd_en,
  input  logic [VEC_W-1:0]      rd_vector,
  output logic [LLR_BUS_W-1:0]  rd_data,

  // BIST broadcast
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_value,
  input  logic                  bist_checker,
  input  logic                  bist_compare,
  input  logic                  bist_expect,
  input  logic                  bist_expect_checker,
  input  logic                  bist_expect_addr0,
  input  logic                  bist_clear,
  output logic [MACROS-BIST_PRIOR_BASE-1:0] fail
);

  logic [LLR_BUS_W-1:0] row_words [4];
  logic [1:0]           select_issued;
  logic [1:0]           select_macro;
  logic [3:0]           select_read;

  // take the write unless a read holds its row
  assign wr_done = wr_en & ~(rd_en & (rd_vector[9:8] == wr_vector[9:8]));

  // rows and words
  for (genvar r = 0; r < 4; r++) begin : row
    logic       row_write;
    logic       row_read;
    logic [7:0] row_addr;

    // decode the row
    assign row_read = rd_en & (rd_vector[9:8] == 2'(r));
    assign row_write = wr_done & (wr_vector[9:8] == 2'(r));
    assign row_addr = row_read ? rd_vector[7:0] : wr_vector[7:0];

    for (genvar w = 0; w < 3; w++) begin : word
      tsd_sram_256x64 u_sram (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .bist_mode          (bist_mode),
        .ce                 (row_write | row_read),
        .we                 (row_write),
        .addr               (row_addr),
        .wdata              (wr_data[64*w+:64]),
        .rdata              (row_words[r][64*w+:64]),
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
        .fail               (fail[3*r+w])
      );
    end
  end

  // delay the read select to the read data
  always_ff @(posedge clk) begin
    if (rd_en) begin
      select_issued <= rd_vector[9:8];
    end
    select_macro <= select_issued;
    select_read <= 4'd1 << select_macro;
  end

  // select the read row
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < 4; i++) begin
      if (select_read[i]) begin
        rd_data = rd_data | row_words[i];
      end
    end
  end

endmodule
