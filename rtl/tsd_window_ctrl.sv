// Window control

module tsd_window_ctrl
  import tsd_pkg::*;
  import tsd_control_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // window close and bank configuration
  input  logic                  close_valid,
  input  logic                  close_bank,
  input  logic [LEN_W-1:0]      close_vectors,
  input  errors_t               close_errors,
  input  logic [WINDOW_W-1:0]   close_window,
  input  config_t [1:0]         bank_config,
  output logic [1:0]            bank_ready,

  // prior status
  input  logic [PASS_W-1:0]     written_pass,
  input  logic [VEC_W-1:0]      written_count,

  // running window and issue position
  output logic [PASS_W-1:0]     run_passes,
  output logic [LEN_W-1:0]      run_vectors,
  output logic [RESTART_W-1:0]  run_restart,
  output logic [WINDOW_W-1:0]   run_window,
  output logic [PASS_W-1:0]     issue_pass,
  output logic [VEC_W-1:0]      issue_vector,
  output logic                  window_done,

  // buffer reads
  output logic                  read_en,
  output logic                  read_bank,
  output logic [VEC_W-1:0]      read_vector,
  output logic                  prior_read_en,

  // vector tags for the head
  output vector_tags_t          read_tags,

  // output queue
  output logic                  header_push,
  output header_t               header,
  input  logic                  header_room,
  input  logic                  credit_return
);

  // bank state
  logic [LEN_W-1:0]    bank_vectors [2];
  errors_t             bank_errors [2];
  logic [WINDOW_W-1:0] bank_window [2];

  // issue state
  logic [2:0]          phase;
  logic                run_bank;
  logic [OUTPUT_COUNT_W-1:0] credits;
  config_t             run_config;

  // pass header as held
  logic [HELD_HEADER_W-1:0] header_held;

  // issue decision
  logic                prior_ok;
  logic                first_vector;
  logic                last_vector;
  logic                last_pass;
  logic                issue;
  logic                decision_clk;

  // select the running bank
  assign run_config = bank_config[run_bank];
  assign run_passes = run_config.passes;
  assign run_vectors = bank_vectors[run_bank];
  assign run_restart = run_config.restart;
  assign run_window = bank_window[run_bank];

  // decide the issue one cycle before the slot starts
  // The decision is taken in phase 7 and registered, so the reads, the
  // header push and the tags all leave flops in phase 0 of the slot.
  // written_pass is the last pass whose priors are all written, and
  // written_count counts those of the pass after it.
  assign first_vector = issue_vector == '0;
  assign last_vector = {1'b0, issue_vector} + 11'd1 == run_vectors;
  assign last_pass = issue_pass == run_passes;
  assign prior_ok = (issue_pass == 2'd1) | (written_pass >= issue_pass) | (issue_vector < written_count);
  assign issue = (phase == 3'd7) & bank_ready[run_bank] & prior_ok & (credits != '0)
               & (~first_vector | header_room);

  // count the slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // keep the closed windows
  for (genvar b = 0; b < 2; b++) begin : bank
    logic                close_clk;
    logic [LEN_W-1:0]    vectors;
    errors_t             errors;
    logic [WINDOW_W-1:0] window;

    tsd_clock_gate u_close_gate (
      .clk        (clk),
      .enable     (close_valid & (close_bank == 1'(b))),
      .test_enable(scan_en),
      .gated_clk  (close_clk)
    );

    always_ff @(posedge close_clk) begin
      vectors <= close_vectors;
      errors <= close_errors;
      window <= close_window;
    end

    assign bank_vectors[b] = vectors;
    assign bank_errors[b] = errors;
    assign bank_window[b] = window;
  end

  // step through vectors, passes and banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready <= '0;
      run_bank <= 1'b0;
      issue_pass <= 2'd1;
      issue_vector <= '0;
      window_done <= 1'b0;
    end else begin
      window_done <= issue & last_vector & last_pass;
      if (close_valid) begin
        bank_ready[close_bank] <= 1'b1;
      end
      if (issue) begin
        if (!last_vector) begin
          issue_vector <= issue_vector + 10'd1;
        end else if (!last_pass) begin
          issue_vector <= '0;
          issue_pass <= issue_pass + 2'd1;
        end else begin
          issue_vector <= '0;
          issue_pass <= 2'd1;
          bank_ready[run_bank] <= 1'b0;
          run_bank <= ~run_bank;
        end
      end
    end
  end

  // count the output credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= OUTPUT_COUNT_W'(OUTPUT_DEPTH);
    end else begin
      credits <= credits - OUTPUT_COUNT_W'(issue) + OUTPUT_COUNT_W'(credit_return);
    end
  end

  // issue the reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      prior_read_en <= 1'b0;
      header_push <= 1'b0;
    end else begin
      read_en <= issue;
      prior_read_en <= issue & (issue_pass != 2'd1);
      header_push <= issue & first_vector;
    end
  end

  // load the read request and the header in phase 7
  // The issue term is too deep for a gate enable, so these registers load at
  // every decision, whether or not a vector issues. The buffers read them
  // only with read_en and the output queue only with header_push, and the
  // head takes read_tags three cycles later, all before the next phase 7.
  tsd_clock_gate u_decision_gate (
    .clk        (clk),
    .enable     (phase == 3'd7),
    .test_enable(scan_en),
    .gated_clk  (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    read_bank <= run_bank;
    read_vector <= issue_vector;
    read_tags <= '{last: last_vector, first: first_vector, clip: run_config.clip,
                   half: run_config.half, shift: run_config.shift};
  end

  // build the pass header
  always_ff @(posedge decision_clk) begin
    header_held <= hold_header('{errors: bank_errors[run_bank], restart: run_config.restart,
                                 clip: run_config.clip, half: run_config.half, shift: run_config.shift,
                                 vectors: run_vectors, length: run_config.length,
                                 passes: run_config.passes, pass: issue_pass, window: run_window});
  end

  assign header = release_header(header_held);

endmodule
