// Scan shift bench

module scan_shift_bench;

  localparam int CHAINS = 24;
  localparam realtime PERIOD = 5.0;
  localparam int MAX_CYCLES = 8192;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [MAX_CYCLES];
  string             pattern_file;
  string             out_file;
  int                cycles;
  int                out;

  tallapoosa_sd dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .qr_valid   (1'b0),
    .qr_data    ('0),
    .qr_ready   (),
    .pri_valid  (1'b0),
    .pri_data   ('0),
    .pri_first  (1'b0),
    .pri_tag    ('0),
    .pri_ready  (),
    .llr_valid  (),
    .llr_data   (),
    .llr_echo   (),
    .llr_last   (),
    .llr_ready  (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_mode  (1'b0),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("out=%s", out_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_bench: needs +patterns=FILE +out=FILE +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_bench: at most %0d cycles", MAX_CYCLES);
    end
    $readmemb(pattern_file, patterns);
    out = $fopen(out_file, "w");
    if (out == 0) begin
      $fatal(1, "scan_shift_bench: cannot write %s", out_file);
    end
    $display("scan_shift_bench: shifting %0d cycles at %0.1f ns", cycles, PERIOD);

    // Drive each word a while before the rising edge, and sample scan_out before the edge shifts it
    clk = 1'b0;
    scan_in = '0;
    #(PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = patterns[cycle];
      #(PERIOD / 5);
      $fdisplay(out, "%b", scan_out);
      #(PERIOD * 3 / 10);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan_shift_bench: %0d cycles shifted", cycle + 1);
      end
    end
    $fclose(out);
    $display("scan_shift_bench: done");
    $finish;
  end

endmodule
