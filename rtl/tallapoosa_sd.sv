// Tallapoosa-SD top

module tallapoosa_sd
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
  import tsd_control_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // QR stream
  input  logic                    qr_valid,
  input  logic [QR_W-1:0]         qr_data,
  output logic                    qr_ready,

  // priors
  input  logic                    pri_valid,
  input  logic [LLR_BUS_W-1:0]    pri_data,
  input  logic                    pri_first,
  input  logic [PRI_TAG_W-1:0]    pri_tag,
  output logic                    pri_ready,

  // LLRs
  output logic                    llr_valid,
  output logic [LLR_BUS_W-1:0]    llr_data,
  output logic                    llr_echo,
  output logic                    llr_last,
  input  logic                    llr_ready,

  // test
  input  logic                    test_mode,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out,
  input  logic                    bist_mode,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic [MACROS-1:0]       bist_fail
);

  // reset copies
  logic                    reset_sync_n;
  logic                    ingress_rst_n;
  logic                    prior_rst_n;
  logic                    control_rst_n;
  logic                    stage_rst_n;
  logic                    output_rst_n;
  logic                    bist_rst_n;
  logic                    bist_start_sync;

  // ingress to window control and buffers
  config_t [1:0]           bank_config;
  logic [1:0]              bank_ready;
  logic                    close_valid;
  logic                    close_bank;
  logic [LEN_W-1:0]        close_vectors;
  errors_t                 close_errors;
  logic [WINDOW_W-1:0]     close_window;
  logic                    wr_bank;
  logic                    vector_wr_en;
  logic [VEC_W-1:0]        vector_wr_vector;
  logic [111:0]            vector_wr_data;
  logic                    rmatrix_wr_en;
  logic [6:0]              rmatrix_wr_group;
  logic [191:0]            rmatrix_wr_data;

  // window control to prior ingress
  logic [PASS_W-1:0]       run_passes;
  logic [LEN_W-1:0]        run_vectors;
  logic [RESTART_W-1:0]    run_restart;
  logic [WINDOW_W-1:0]     run_window;
  logic [PASS_W-1:0]       issue_pass;
  logic [VEC_W-1:0]        issue_vector;
  logic                    window_done;
  logic [PASS_W-1:0]       written_pass;
  logic [VEC_W-1:0]        written_count;

  // prior writes
  logic                    prior_wr_en;
  logic [VEC_W-1:0]        prior_wr_vector;
  logic [LLR_BUS_W-1:0]    prior_wr_data;
  logic                    prior_wr_done;

  // reads
  logic                    read_en;
  logic                    read_bank;
  logic [VEC_W-1:0]        read_vector;
  logic                    prior_read_en;
  vector_tags_t            read_tags;
  logic [111:0]            vector_rd_data;
  logic                    read_bank_delayed;
  logic [191:0]            rmatrix_rd_data;
  logic [LLR_BUS_W-1:0]    prior_rd_data;

  // headers and credits
  logic                    header_push;
  header_t                 header;
  logic                    header_room;
  logic                    credit_return;

  // level 7 input
  logic                    head_valid;
  logic [K-1:0]            head_list_valid;
  logic [K-1:0][SCORE_W-1:0] head_list_score;
  logic [K-1:0][hist_in_width(7)-1:0] head_list_hist;
  logic [payload_width(8)-1:0] head_payload;

  // LLR unit output
  logic                    llr_unit_valid;
  logic [LLR_BUS_W-1:0]    llr_unit_llr;
  logic                    llr_unit_first;
  logic                    llr_unit_last;

  // BIST broadcast
  logic                    bist_ce;
  logic                    bist_we;
  logic [7:0]              bist_addr;
  logic                    bist_value;
  logic                    bist_checker;
  logic                    bist_compare;
  logic                    bist_expect;
  logic                    bist_expect_checker;
  logic                    bist_expect_addr0;
  logic                    bist_clear;

  // synchronize the reset and the BIST start
  tsd_sync u_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (reset_sync_n)
  );

  tsd_sync u_bist_start_sync (
    .clk(clk),
    .d  (bist_start),
    .q  (bist_start_sync)
  );

  // copy the reset per region
  // Each region gets its own flop, so the synchronous reset reaches it
  // within one cycle; synchronizer, copy and clearing edge fit the four
  // cycles that reset may take to act.
  always_ff @(posedge clk) begin
    ingress_rst_n <= reset_sync_n;
    prior_rst_n <= reset_sync_n;
    control_rst_n <= reset_sync_n;
    stage_rst_n <= reset_sync_n;
    output_rst_n <= reset_sync_n;
    bist_rst_n <= reset_sync_n;
  end

  // tie off the scan outputs
  // The layout stitches the chains and drives scan_out from their last flops.
  assign scan_out = '0;

  // QR ingress
  tsd_ingress u_ingress (
    .clk             (clk),
    .rst_n           (ingress_rst_n),
    .scan_en         (scan_en),
    .bist_mode       (bist_mode),
    .qr_valid        (qr_valid),
    .qr_data         (qr_data),
    .qr_ready        (qr_ready),
    .bank_ready      (bank_ready),
    .bank_config     (bank_config),
    .close_valid     (close_valid),
    .close_bank      (close_bank),
    .close_vectors   (close_vectors),
    .close_errors    (close_errors),
    .close_window    (close_window),
    .wr_bank         (wr_bank),
    .vector_wr_en    (vector_wr_en),
    .vector_wr_vector(vector_wr_vector),
    .vector_wr_data  (vector_wr_data),
    .rmatrix_wr_en   (rmatrix_wr_en),
    .rmatrix_wr_group(rmatrix_wr_group),
    .rmatrix_wr_data (rmatrix_wr_data)
  );

  // prior ingress
  tsd_prior_ingress u_prior_ingress (
    .clk          (clk),
    .rst_n        (prior_rst_n),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .pri_valid    (pri_valid),
    .pri_data     (pri_data),
    .pri_first    (pri_first),
    .pri_tag      (pri_tag),
    .pri_ready    (pri_ready),
    .run_passes   (run_passes),
    .run_vectors  (run_vectors),
    .run_restart  (run_restart),
    .run_window   (run_window),
    .issue_pass   (issue_pass),
    .issue_vector (issue_vector),
    .window_done  (window_done),
    .written_pass (written_pass),
    .written_count(written_count),
    .wr_en        (prior_wr_en),
    .wr_vector    (prior_wr_vector),
    .wr_data      (prior_wr_data),
    .wr_done      (prior_wr_done)
  );

  // window control
  tsd_window_ctrl u_window_ctrl (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .scan_en      (scan_en),
    .close_valid  (close_valid),
    .close_bank   (close_bank),
    .close_vectors(close_vectors),
    .close_errors (close_errors),
    .close_window (close_window),
    .bank_config  (bank_config),
    .bank_ready   (bank_ready),
    .written_pass (written_pass),
    .written_count(written_count),
    .run_passes   (run_passes),
    .run_vectors  (run_vectors),
    .run_restart  (run_restart),
    .run_window   (run_window),
    .issue_pass   (issue_pass),
    .issue_vector (issue_vector),
    .window_done  (window_done),
    .read_en      (read_en),
    .read_bank    (read_bank),
    .read_vector  (read_vector),
    .prior_read_en(prior_read_en),
    .read_tags    (read_tags),
    .header_push  (header_push),
    .header       (header),
    .header_room  (header_room),
    .credit_return(credit_return)
  );

  // buffers
  tsd_vector_buffer u_vector_buffer (
    .clk                (clk),
    .rst_n              (bist_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .bist_mode          (bist_mode),
    .wr_en              (vector_wr_en),
    .wr_bank            (wr_bank),
    .wr_vector          (vector_wr_vector),
    .wr_data            (vector_wr_data),
    .rd_en              (read_en),
    .rd_bank            (read_bank),
    .rd_vector          (read_vector),
    .rd_data            (vector_rd_data),
    .rd_bank_delayed    (read_bank_delayed),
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
    .fail               (bist_fail[BIST_RMATRIX_BASE-1:BIST_VECTOR_BASE])
  );

  tsd_rmatrix_buffer u_rmatrix_buffer (
    .clk                (clk),
    .rst_n              (bist_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .bist_mode          (bist_mode),
    .wr_en              (rmatrix_wr_en),
    .wr_bank            (wr_bank),
    .wr_group           (rmatrix_wr_group),
    .wr_data            (rmatrix_wr_data),
    .rd_en              (read_en),
    .rd_bank            (read_bank),
    .rd_group           (read_vector[9:3]),
    .rd_data            (rmatrix_rd_data),
    .rd_bank_delayed    (read_bank_delayed),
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
    .fail               (bist_fail[BIST_PRIOR_BASE-1:BIST_RMATRIX_BASE])
  );

  tsd_prior_buffer u_prior_buffer (
    .clk                (clk),
    .rst_n              (bist_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .bist_mode          (bist_mode),
    .wr_en              (prior_wr_en),
    .wr_vector          (prior_wr_vector),
    .wr_data            (prior_wr_data),
    .wr_done            (prior_wr_done),
    .rd_en              (prior_read_en),
    .rd_vector          (read_vector),
    .rd_data            (prior_rd_data),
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
    .fail               (bist_fail[MACROS-1:BIST_PRIOR_BASE])
  );

  // detection head
  tsd_head u_head (
    .clk           (clk),
    .rst_n         (control_rst_n),
    .scan_en       (scan_en),
    .read_en       (read_en),
    .prior_read_en (prior_read_en),
    .read_tags     (read_tags),
    .vector_data   (vector_rd_data),
    .rmatrix_data  (rmatrix_rd_data),
    .prior_data    (prior_rd_data),
    .out_valid     (head_valid),
    .out_list_valid(head_list_valid),
    .out_list_score(head_list_score),
    .out_list_hist (head_list_hist),
    .out_payload   (head_payload)
  );

  // level stages, level 7 first
  for (genvar s = 0; s < 8; s++) begin : stage
    localparam int LEVEL = 7 - s;

    logic                                in_valid;
    logic [K-1:0]                        in_list_valid;
    logic [K-1:0][SCORE_W-1:0]           in_list_score;
    logic [K-1:0][hist_in_width(LEVEL)-1:0] in_list_hist;
    logic [payload_width(LEVEL+1)-1:0]   in_payload;
    logic                                out_valid;
    logic [K-1:0]                        out_list_valid;
    logic [K-1:0][SCORE_W-1:0]           out_list_score;
    logic [K-1:0][hist_out_width(LEVEL)-1:0] out_list_hist;
    logic [payload_width(LEVEL)-1:0]     out_payload;

    if (s == 0) begin : from_head
      assign in_valid = head_valid;
      assign in_list_valid = head_list_valid;
      assign in_list_score = head_list_score;
      assign in_list_hist = head_list_hist;
      assign in_payload = head_payload;
    end else begin : from_stage
      assign in_valid = stage[s-1].out_valid;
      assign in_list_valid = stage[s-1].out_list_valid;
      assign in_list_score = stage[s-1].out_list_score;
      assign in_list_hist = stage[s-1].out_list_hist;
      assign in_payload = stage[s-1].out_payload;
    end

    tsd_level_stage #(
      .LEVEL(LEVEL)
    ) u_stage (
      .clk           (clk),
      .rst_n         (stage_rst_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .in_valid      (in_valid),
      .in_list_valid (in_list_valid),
      .in_list_score (in_list_score),
      .in_list_hist  (in_list_hist),
      .in_payload    (in_payload),
      .out_valid     (out_valid),
      .out_list_valid(out_list_valid),
      .out_list_score(out_list_score),
      .out_list_hist (out_list_hist),
      .out_payload   (out_payload)
    );
  end

  // LLR unit
  tsd_llr_unit u_llr_unit (
    .clk          (clk),
    .rst_n        (stage_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .in_valid     (stage[7].out_valid),
    .in_list_valid(stage[7].out_list_valid),
    .in_list_score(stage[7].out_list_score),
    .in_list_hist (stage[7].out_list_hist),
    .in_payload   (stage[7].out_payload),
    .out_valid    (llr_unit_valid),
    .out_llr      (llr_unit_llr),
    .out_first    (llr_unit_first),
    .out_last     (llr_unit_last)
  );

  // output queue
  tsd_output_queue u_output_queue (
    .clk          (clk),
    .rst_n        (output_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .header_push  (header_push),
    .header       (header),
    .header_room  (header_room),
    .write_valid  (llr_unit_valid),
    .write_llr    (llr_unit_llr),
    .write_first  (llr_unit_first),
    .write_last   (llr_unit_last),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_echo     (llr_echo),
    .llr_last     (llr_last),
    .llr_ready    (llr_ready),
    .credit_return(credit_return)
  );

  // BIST controller
  tsd_bist_ctrl u_bist_ctrl (
    .clk                (clk),
    .rst_n              (bist_rst_n),
    .bist_mode          (bist_mode),
    .start              (bist_start_sync),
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
    .done               (bist_done)
  );

endmodule
