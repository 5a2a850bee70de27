// Top-level bench

module tallapoosa_sd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // case store sizes
  localparam int QR_DEPTH = 8192;
  localparam int OUT_DEPTH = 16384;
  localparam int PRI_DEPTH = 8192;

  // figures of the interface description
  localparam int MACROS = 34;
  localparam int FAULT_MACRO = 27;
  localparam int RESET_MIN = 4;
  localparam longint BIST_OPERATIONS = 5120;
  localparam longint BIST_LIMIT = 20000;
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam real VECTOR_CYCLES_LIMIT = 8.0;

  // bench timing
  localparam int IDLE_LIMIT = 3000;
  localparam int TAIL_CYCLES = 400;
  localparam int MODE_SETTLE = 4;
  localparam int BIST_HOLD = 5;
  localparam int BIST_HOLD_MIN = 3;
  localparam int FAILURES_SHOWN = 20;
  localparam int PRIOR_DELAY = 40;
  localparam int WORKLOAD_TAIL = 16;
  localparam int WINDOWS_SHOWN = 16;
  localparam int HELD_START_WATCH = 6000;

  // The first LLR of a pass enters the output queue 139 cycles after its
  // header has been taken at once, so shift starts five cycles before that.
  localparam int SHIFT_ENTRY = 134;

  // shift_exit stops the clock seven times, once in each span of ten cycles
  // from 130 to 199 cycles after the first QR beat is offered, since the
  // state that shift leaves depends on where the traffic stood. Each time it
  // shifts for 60 cycles, and rst_n falls 200 ps after llr_ready rises with
  // the clock stopped.
  localparam int SHIFT_EXITS = 7;
  localparam int SHIFT_EXIT_STOP_MIN = 130;
  localparam int SHIFT_EXIT_STOP_STEP = 10;
  localparam int SHIFT_EXIT_CYCLES = 60;
  localparam real SHIFT_EXIT_RESET_NS = 0.2;

  // The write pipeline refuses a beat for one cycle, two with a deferred
  // write, so a longer refusal can only be a wait for the producing read.
  localparam int LONG_REFUSAL = 3;

  // ports
  logic                clk;
  logic                rst_n;
  logic                qr_valid;
  logic [127:0]        qr_data;
  logic                qr_ready;
  logic                pri_valid;
  logic [191:0]        pri_data;
  logic                pri_first;
  logic [7:0]          pri_tag;
  logic                pri_ready;
  logic                llr_valid;
  logic [191:0]        llr_data;
  logic                llr_echo;
  logic                llr_last;
  logic                llr_ready;
  logic                test_mode;
  logic                scan_en;
  logic [23:0]         scan_in;
  logic [23:0]         scan_out;
  logic                bist_mode;
  logic                bist_start;
  logic                bist_done;
  logic [MACROS-1:0]   bist_fail;

  tallapoosa_sd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .qr_valid   (qr_valid),
    .qr_data    (qr_data),
    .qr_ready   (qr_ready),
    .pri_valid  (pri_valid),
    .pri_data   (pri_data),
    .pri_first  (pri_first),
    .pri_tag    (pri_tag),
    .pri_ready  (pri_ready),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_echo   (llr_echo),
    .llr_last   (llr_last),
    .llr_ready  (llr_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // run settings
  string       test_name;
  string       case_dir;
  string       other_case;
  int unsigned seed;
  real         period_ns;
  real         clock_period;
  bit          clock_running;
  real         input_delay;
  real         drive_point;
  longint      watchdog_cycles;
  string       prior_return;
  int          prior_delay = -1;
  int          prior_spacing;

  // run state
  longint cycle = 0;
  int     errors;
  bit     finished;
  int     total_qr_taken;
  int     total_beats_checked;
  int     total_pri_taken;
  int     qr_violations;
  int     pri_violations;
  int     llr_violations;
  longint pri_refused;
  int     refused_run;
  longint long_refusals;
  bit     require_long_refusal;
  longint drive_changes;
  int     drive_failures;
  realtime last_rise;
  bit     rise_seen;

  // loaded case
  string        case_name;
  int           qr_total;
  int           out_total;
  int           pri_total;
  logic [31:0]  count_words [3];
  logic [127:0] qr_words [QR_DEPTH];
  logic [195:0] out_words [OUT_DEPTH];
  logic [203:0] pri_words [PRI_DEPTH];

  // QR sender
  bit          qr_enable;
  int          qr_gap_percent;
  int          qr_gap_max;
  int          qr_next;
  int          qr_taken;
  int          qr_gap;
  longint      qr_first_ready;
  longint      qr_first_take;
  int unsigned qr_random;

  // output checker
  bit          checking;
  int          out_index;
  int          data_beats;
  int          headers_seen;
  longint      first_data_cycle;
  longint      last_data_cycle;
  bit          producing;
  int          window_count;
  int          window_beats [WINDOWS_SHOWN];
  longint      window_first [WINDOWS_SHOWN];
  longint      window_last [WINDOWS_SHOWN];

  // llr_ready pattern
  bit          ready_hold;
  int          ready_low_min;
  int          ready_low_max;
  int          ready_high_min;
  int          ready_high_max;
  int          ready_tail;
  bit          ready_phase;
  int          ready_count;
  int unsigned llr_random;

  // prior sender, bit 204 of a queue entry marks a stale beat
  bit           pri_enable;
  int           pri_delay_min;
  int           pri_delay_max;
  int           prior_index;
  logic [204:0] pri_queue [$];
  longint       pri_due [$];
  longint       pri_last_due;
  longint       pri_next_send;
  bit           pri_front_stale;
  bit           pri_ahead;
  int           ahead_sent;
  int           pri_taken;
  int           stale_taken;
  int           stale_expected;
  int unsigned  pri_random;

  // reset and mode watch
  int          low_edges;
  int          high_edges;
  bit          reset_seen;
  bit          scan_state;
  int          mode_edges;
  int unsigned test_random;

  // static pins
  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    qr_valid = 1'b0;
    qr_data = '0;
    pri_valid = 1'b0;
    pri_data = '0;
    pri_first = 1'b0;
    pri_tag = '0;
    llr_ready = 1'b0;
  end

  // Drive the block's inputs an eighth of a period after the clock edge, as
  // an input delay would. Driven on the edge itself, the block took some new
  // values in that same edge under Verilator.
  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_point = period_ns / 8.0;
    input_delay = drive_point;
    void'($value$plusargs("drive_ns=%f", input_delay));
    clock_period = period_ns;
    clock_running = 1'b1;
    clk = 1'b0;

    // The clock stops low while clock_running is 0 and then restarts at
    // clock_period, half a period after it is set.
    forever begin
      #(clock_period / 2.0);
      if (clk) begin
        clk = 1'b0;
      end else if (clock_running) begin
        clk = 1'b1;
      end else begin
        wait (clock_running);
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tsd_check_pkg::cycle <= cycle + 1;
    last_rise = $realtime;
    rise_seen = 1'b1;
  end

  // Hold the drive to an eighth of a period after the rising edge
  // Every change of a driven stream input must come at that point, so a
  // drive moved onto the edge, where it races with the block's flops, fails.
  // Changes made while the clock is stopped for a mode change follow no edge
  // and are not checked.
  always @(qr_valid or qr_data or pri_valid or pri_data or pri_first or pri_tag or llr_ready) begin
    realtime offset;
    if (rise_seen && clock_running) begin
      offset = $realtime - last_rise;
      drive_changes = drive_changes + 1;
      if (offset < drive_point - 0.001 || offset > drive_point + 0.001) begin
        drive_failures = drive_failures + 1;
        if (drive_failures <= FAILURES_SHOWN) begin
          $display("[cycle %0d] FAIL drive: a stream input changed %0.3f ns after the rising edge, not at %0.3f ns",
                   cycle, offset, drive_point);
        end
      end
    end
  end

  // protocol checks on the three streams
  // The block holds scan data from shift entry until a reset has acted, and
  // the hold rule is off for that time.
  tsd_stream_monitor #(.WIDTH(128), .NAME("qr")) qr_monitor (
    .clk        (clk),
    .enable     (rst_n & ~scan_state),
    .valid      (qr_valid),
    .ready      (qr_ready),
    .payload    (qr_data),
    .violations (qr_violations)
  );

  tsd_stream_monitor #(.WIDTH(201), .NAME("pri")) pri_monitor (
    .clk        (clk),
    .enable     (rst_n & ~scan_state),
    .valid      (pri_valid),
    .ready      (pri_ready),
    .payload    ({pri_first, pri_tag, pri_data}),
    .violations (pri_violations)
  );

  tsd_stream_monitor #(.WIDTH(194), .NAME("llr")) llr_monitor (
    .clk        (clk),
    .enable     (rst_n & ~scan_state),
    .valid      (llr_valid),
    .ready      (llr_ready),
    .payload    ({llr_echo, llr_last, llr_data}),
    .violations (llr_violations)
  );

  // Check the pins that every macro takes at its clock edges
  tsd_macro_pin_check pin_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_mode (bist_mode),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cycle     (cycle)
  );

  // Draw from a xorshift generator; every agent keeps its own state so that
  // one seed gives the same traffic in both simulators.
  function automatic int draw(inout int unsigned state, input int low, input int high);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return low + int'(state % unsigned'(high - low + 1));
  endfunction

  function automatic void note(string message);
    if (!finished) begin
      $display("[cycle %0d] %s", cycle, message);
    end
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    if (finished) begin
      return;
    end
    if (errors <= FAILURES_SHOWN) begin
      $display("[cycle %0d] FAIL %s", cycle, message);
    end else if (errors == FAILURES_SHOWN + 1) begin
      $display("[cycle %0d] further failures are counted, not shown", cycle);
    end
  endfunction

  function automatic string header_text(logic [191:0] header);
    string counts;
    string settings;
    counts = $sformatf("window %0d pass %0d of %0d, length %0d, vectors %0d", header[1:0], header[3:2],
                       header[5:4], header[16:6], header[27:17]);
    settings = $sformatf("shift %0d, half %0d, clip %0d, restart %0d, short %0d long %0d frame %0d orphan %0d",
                         header[31:28], header[32], header[39:33], header[43:40], header[44], header[45],
                         header[46], header[47]);
    return {counts, ", ", settings};
  endfunction

  function automatic string beat_text(logic [193:0] beat);
    return $sformatf("echo %b last %b data %h", beat[193], beat[192], beat[191:0]);
  endfunction

  // End the run with its verdict line
  task automatic finish_run(bit complete);
    int failures;
    if (!finished) begin
      failures = errors + qr_violations + pri_violations + llr_violations + drive_failures;

      // the port-level counts
      note($sformatf("drive: %0d stream input changes, %0d off the point %0.3f ns after the rising edge",
                     drive_changes, drive_failures, drive_point));
      if (drive_changes == 0) begin
        note("FAIL drive: no stream input change was seen, so the drive point was not checked");
        failures = failures + 1;
      end
      note($sformatf("prior port: %0d cycles with pri_valid high and pri_ready low after reset, %0d refusals of %0d %s",
                     pri_refused, long_refusals, LONG_REFUSAL, "cycles or more"));
      if (tsd_check_pkg::require_skid_fill && pri_refused == 0) begin
        note("FAIL prior port: this run must fill the skid entry, and pri_ready never fell with a beat offered");
        failures = failures + 1;
      end
      if (require_long_refusal && long_refusals == 0) begin
        note($sformatf("FAIL prior port: %s, and no refusal lasted %0d cycles",
                       "this run must hold a beat for the producing pass's read", LONG_REFUSAL));
        failures = failures + 1;
      end

      // the checks bound into the block and the macro models
      tsd_check_pkg::report_now = 1'b1;
      wait (tsd_check_pkg::reported == tsd_check_pkg::attached);
      failures = failures + tsd_check_pkg::failures;
      note($sformatf("checks attached: %0d (%s)", tsd_check_pkg::attached, tsd_check_pkg::names));
      note($sformatf("totals: %0d QR beats taken, %0d output beats checked, %0d prior beats taken, %0d failures",
                     total_qr_taken + qr_taken, total_beats_checked + out_index, total_pri_taken + pri_taken,
                     failures));
      finished = 1'b1;
      if (complete && failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
    wait (1'b0);
  endtask

  // QR sender
  always @(posedge clk) begin
    if (qr_ready === 1'b1 && qr_first_ready < 0) begin
      qr_first_ready = cycle;
    end
    if (qr_valid && qr_ready === 1'b1) begin
      qr_taken = qr_taken + 1;
      if (qr_first_take < 0) begin
        qr_first_take = cycle;
      end
    end
    if (!qr_enable) begin
      qr_valid <= #(input_delay) 1'b0;
    end else if (!(qr_valid && qr_ready !== 1'b1)) begin
      if (qr_gap > 0) begin
        qr_valid <= #(input_delay) 1'b0;
        qr_gap = qr_gap - 1;
      end else if (qr_next < qr_total) begin
        qr_valid <= #(input_delay) 1'b1;
        qr_data <= #(input_delay) qr_words[qr_next];
        qr_next = qr_next + 1;
        if (qr_gap_max > 0 && draw(qr_random, 0, 99) < qr_gap_percent) begin
          qr_gap = draw(qr_random, 1, qr_gap_max);
        end
      end else begin
        qr_valid <= #(input_delay) 1'b0;
      end
    end
  end

  // Queue the prior that an LLR beat of a non-final pass earns
  function automatic void schedule_prior();
    longint due;
    if (prior_index >= pri_total) begin
      fail($sformatf("%s: output beat %0d needs prior beat %0d, but the case has %0d", case_name, out_index,
                     prior_index, pri_total));
    end else begin
      due = cycle + longint'(draw(pri_random, pri_delay_min, pri_delay_max));
      if (due < pri_last_due) begin
        due = pri_last_due;
      end
      pri_last_due = due;
      pri_queue.push_back({1'b0, pri_words[prior_index]});
      pri_due.push_back(due);
      prior_index = prior_index + 1;
    end
  endfunction

  // Queue every prior that the pass of this header will earn
  // The decoder stand-in sends them at once, ahead of the pass's LLR beats,
  // so most of them reach the port before the pass has read their vectors.
  function automatic void send_ahead();
    int count;
    count = 0;
    for (int i = out_index + 1; i < out_total && !out_words[i][193]; i++) begin
      count = count + 1;
    end
    if (prior_index + count > pri_total) begin
      fail($sformatf("%s: the pass at output beat %0d needs prior beats %0d to %0d, but the case has %0d", case_name,
                     out_index, prior_index, prior_index + count - 1, pri_total));
      return;
    end
    for (int i = 0; i < count; i++) begin
      pri_queue.push_back({1'b0, pri_words[prior_index]});
      pri_due.push_back(cycle);
      prior_index = prior_index + 1;
    end
    ahead_sent = ahead_sent + count;
    note($sformatf("%s: %0d priors sent ahead of their pass's LLR beats", case_name, count));
  endfunction

  // Compare an output beat with the next expected one
  function automatic void take_output();
    logic [193:0] actual;
    logic [193:0] expected;
    actual = {llr_echo, llr_last, llr_data};
    if (!checking) begin
      fail($sformatf("output beat while none is expected: %s", beat_text(actual)));
    end else if (out_index >= out_total) begin
      fail($sformatf("%s: extra output beat %0d after all %0d: %s", case_name, out_index, out_total,
                     beat_text(actual)));
    end else begin
      expected = out_words[out_index][193:0];
      if (actual !== expected) begin
        fail($sformatf("%s beat %0d: expected %s, actual %s", case_name, out_index, beat_text(expected),
                       beat_text(actual)));
      end
      if (llr_echo) begin
        headers_seen = headers_seen + 1;
        producing = llr_data[3:2] < llr_data[5:4];
        if (llr_data[3:2] == 2'd1 && window_count < WINDOWS_SHOWN) begin
          window_beats[window_count] = 0;
          window_count = window_count + 1;
        end
        note($sformatf("%s header at beat %0d: %s", case_name, out_index, header_text(llr_data)));
        if (producing && pri_enable && pri_ahead) begin
          send_ahead();
        end
      end else begin
        if (data_beats == 0) begin
          first_data_cycle = cycle;
        end
        last_data_cycle = cycle;
        data_beats = data_beats + 1;
        if (window_count > 0) begin
          if (window_beats[window_count - 1] == 0) begin
            window_first[window_count - 1] = cycle;
          end
          window_last[window_count - 1] = cycle;
          window_beats[window_count - 1] = window_beats[window_count - 1] + 1;
        end
        if (producing && pri_enable && !pri_ahead) begin
          schedule_prior();
        end
      end
      out_index = out_index + 1;
    end
  endfunction

  // Choose llr_ready for the next cycle
  function automatic logic next_ready();
    if (ready_hold) begin
      return 1'b0;
    end
    if (ready_low_max == 0) begin
      return 1'b1;
    end
    if (ready_tail > 0 && out_total - out_index <= ready_tail) begin
      return 1'b1;
    end
    if (ready_count == 0) begin
      ready_phase = !ready_phase;
      if (ready_phase) begin
        ready_count = draw(llr_random, ready_high_min, ready_high_max);
      end else begin
        ready_count = draw(llr_random, ready_low_min, ready_low_max);
      end
    end
    ready_count = ready_count - 1;
    return ready_phase;
  endfunction

  // Take LLR beats and return priors; the port is left alone until the
  // first reset has acted, since the block may start in any state, and
  // from shift entry until the next reset has acted, since it holds scan
  // data then.
  always @(posedge clk) begin
    if (reset_seen && !scan_state && llr_valid === 1'b1 && llr_ready) begin
      take_output();
    end
    llr_ready <= #(input_delay) reset_seen && next_ready();

    if (reset_seen && high_edges > RESET_MIN && !bist_mode && pri_valid && pri_ready === 1'b0) begin
      pri_refused = pri_refused + 1;
      refused_run = refused_run + 1;
      if (refused_run == LONG_REFUSAL) begin
        long_refusals = long_refusals + 1;
      end
    end else begin
      refused_run = 0;
    end
    if (pri_valid && pri_ready === 1'b1) begin
      pri_taken = pri_taken + 1;
      if (pri_front_stale) begin
        stale_taken = stale_taken + 1;
      end
    end
    if (!pri_enable) begin
      pri_valid <= #(input_delay) 1'b0;
    end else if (!(pri_valid && pri_ready !== 1'b1)) begin
      if (pri_queue.size() > 0 && pri_due[0] <= cycle && pri_next_send <= cycle) begin
        pri_next_send = cycle + longint'(prior_spacing);
        pri_front_stale = pri_queue[0][204];
        pri_first <= #(input_delay) pri_queue[0][200];
        pri_tag <= #(input_delay) pri_queue[0][199:192];
        pri_data <= #(input_delay) pri_queue[0][191:0];
        pri_valid <= #(input_delay) 1'b1;
        void'(pri_queue.pop_front());
        void'(pri_due.pop_front());
      end else begin
        pri_valid <= #(input_delay) 1'b0;
      end
    end
  end

  // The internal reset has acted once rst_n was low on four edges; from then
  // until the next edge the ready, valid and BIST outputs must be low.
  // reset_seen is set with a nonblocking assignment, so the LLR process of
  // the same edge reads the value of the edge before, whatever the order.
  // The same reset ends the scan state.
  always @(posedge clk) begin
    if (low_edges >= RESET_MIN) begin
      reset_seen <= 1'b1;
      scan_state <= 1'b0;
      if (qr_ready !== 1'b0 || pri_ready !== 1'b0 || llr_valid !== 1'b0 || bist_done !== 1'b0 ||
          bist_fail !== '0) begin
        fail($sformatf("internal reset: qr_ready %b pri_ready %b llr_valid %b bist_done %b bist_fail %h",
                       qr_ready, pri_ready, llr_valid, bist_done, bist_fail));
      end
    end
    if ((reset_seen || low_edges >= RESET_MIN) &&
        $isunknown({qr_ready, pri_ready, llr_valid, llr_echo, llr_last, bist_done, bist_fail})) begin
      fail($sformatf("unknown control output: qr_ready %b pri_ready %b llr_valid %b llr_echo %b llr_last %b",
                     qr_ready, pri_ready, llr_valid, llr_echo, llr_last));
      fail($sformatf("unknown control output: bist_done %b bist_fail %b", bist_done, bist_fail));
    end
    low_edges = rst_n ? 0 : low_edges + 1;
    high_edges = rst_n ? high_edges + 1 : 0;

    if (bist_mode && mode_edges > MODE_SETTLE &&
        (qr_ready !== 1'b0 || pri_ready !== 1'b0 || llr_valid !== 1'b0)) begin
      fail($sformatf("bist_mode high: qr_ready %b pri_ready %b llr_valid %b", qr_ready, pri_ready, llr_valid));
    end
    mode_edges = bist_mode ? mode_edges + 1 : 0;
  end

  // watchdog
  initial begin
    wait (watchdog_cycles > 0);
    wait (cycle >= watchdog_cycles);
    @(negedge clk);
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    finish_run(1'b0);
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Open a case file for reading, or fail
  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("missing case file %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load a case into the store
  task automatic load_case(string name);
    string base;
    int    pass_number;
    int    pass_count;
    int    producing_beats;
    base = {case_dir, "/", name};
    case_name = name;
    if (!file_present({base, ".count"})) begin
      finish_run(1'b0);
      return;
    end
    $readmemh({base, ".count"}, count_words);
    qr_total = int'(count_words[0]);
    out_total = int'(count_words[1]);
    pri_total = int'(count_words[2]);
    if (qr_total > QR_DEPTH || out_total > OUT_DEPTH || pri_total > PRI_DEPTH) begin
      fail($sformatf("case %s is larger than the bench's store", name));
      finish_run(1'b0);
      return;
    end
    if (qr_total > 0) begin
      if (!file_present({base, ".qr"})) begin
        finish_run(1'b0);
        return;
      end
      $readmemh({base, ".qr"}, qr_words, 0, qr_total - 1);
    end
    if (out_total > 0) begin
      if (!file_present({base, ".out"})) begin
        finish_run(1'b0);
        return;
      end
      $readmemh({base, ".out"}, out_words, 0, out_total - 1);
    end
    if (pri_total > 0) begin
      if (!file_present({base, ".pri"})) begin
        finish_run(1'b0);
        return;
      end
      $readmemh({base, ".pri"}, pri_words, 0, pri_total - 1);
    end

    // check that the prior list fits the expected output
    producing_beats = 0;
    pass_number = 0;
    pass_count = 0;
    for (int i = 0; i < out_total; i++) begin
      if (out_words[i][193]) begin
        pass_number = int'(out_words[i][3:2]);
        pass_count = int'(out_words[i][5:4]);
      end else if (pass_number < pass_count) begin
        producing_beats = producing_beats + 1;
      end
    end
    if (out_total > 0 && producing_beats != pri_total) begin
      fail($sformatf("case %s: %0d LLR beats of non-final passes but %0d prior beats", name, producing_beats,
                     pri_total));
      finish_run(1'b0);
    end
    note($sformatf("case %s loaded: %0d QR beats, %0d output beats, %0d prior beats", name, qr_total, out_total,
                   pri_total));
  endtask

  // Set the traffic pattern
  task automatic set_traffic(int gap_percent, int gap_max, int low_min, int low_max, int high_min, int high_max,
                             int tail, int delay_min, int delay_max);
    qr_gap_percent = gap_percent;
    qr_gap_max = gap_max;
    ready_low_min = low_min;
    ready_low_max = low_max;
    ready_high_min = high_min;
    ready_high_max = high_max;
    ready_tail = tail;
    ready_count = 0;
    ready_phase = 1'b0;
    pri_delay_min = prior_delay >= 0 ? prior_delay : delay_min;
    pri_delay_max = prior_delay >= 0 ? prior_delay : delay_max;
  endtask

  task automatic light_traffic();
    set_traffic(30, 6, 1, 8, 8, 60, 0, PRIOR_DELAY, PRIOR_DELAY);
  endtask

  // Start sending a loaded case and checking its output
  task automatic start_case(string name);
    load_case(name);
    total_qr_taken = total_qr_taken + qr_taken;
    total_beats_checked = total_beats_checked + out_index;
    out_index = 0;
    data_beats = 0;
    headers_seen = 0;
    window_count = 0;
    producing = 1'b0;
    prior_index = 0;
    qr_next = 0;
    qr_taken = 0;
    qr_gap = 0;
    qr_first_ready = -1;
    qr_first_take = -1;
    checking = 1'b1;
    qr_enable = 1'b1;
    pri_enable = 1'b1;
    note($sformatf("case %s started", name));
  endtask

  // Stop the QR unit and the decoder stand-in as a system reset does
  task automatic stop_traffic();
    qr_enable = 1'b0;
    pri_enable = 1'b0;
    pri_queue.delete();
    pri_due.delete();
    pri_last_due = 0;
    total_pri_taken = total_pri_taken + pri_taken;
    pri_taken = 0;
  endtask

  // Pulse rst_n low; beats taken before the internal reset acts still belong
  // to the case that was running, so checking stops only after four edges.
  task automatic reset_pulse(int length);
    note($sformatf("rst_n low for %0d cycles", length));
    rst_n = 1'b0;
    cycles(RESET_MIN);
    checking = 1'b0;
    cycles(length - RESET_MIN);
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  task automatic system_reset(int length);
    stop_traffic();
    reset_pulse(length);
  endtask

  // Release the power-up reset, low from time zero
  task automatic power_up(int length);
    cycles(length);
    rst_n = 1'b1;
    note($sformatf("reset done, rst_n was low for %0d cycles", length));
  endtask

  // Wait for every expected beat and for all traffic to drain
  task automatic wait_case_done();
    longint signature;
    longint last_signature;
    int     idle;
    idle = 0;
    last_signature = -1;
    while (out_index < out_total || qr_taken < qr_total || pri_queue.size() > 0 || pri_valid) begin
      cycles(1);
      signature = longint'(out_index) + longint'(qr_taken) * 65536 + longint'(pri_taken) * 65536 * 65536;
      if (signature != last_signature) begin
        idle = 0;
        last_signature = signature;
      end else begin
        idle = idle + 1;
      end
      if (idle >= IDLE_LIMIT) begin
        fail($sformatf("%s: no progress for %0d cycles: %0d of %0d output beats, %0d of %0d QR beats taken",
                       case_name, IDLE_LIMIT, out_index, out_total, qr_taken, qr_total));
        fail($sformatf("%s: %0d prior beats waiting, pri_valid %b pri_ready %b", case_name, pri_queue.size(),
                       pri_valid, pri_ready));
        finish_run(1'b0);
      end
    end
    cycles(TAIL_CYCLES);
    if (prior_index != pri_total) begin
      fail($sformatf("%s: %0d of %0d prior beats were earned", case_name, prior_index, pri_total));
    end
    note($sformatf("case %s done: %0d output beats checked, %0d headers, %0d QR beats taken, %0d prior beats sent",
                   case_name, out_index, headers_seen, qr_taken, prior_index));
  endtask

  // Run one case from start to end
  task automatic run_case(string name);
    start_case(name);
    wait_case_done();
  endtask

  // test workload: throughput over three back-to-back windows of three passes each
  task automatic test_workload();
    real cycles_per_vector;
    set_traffic(0, 0, 1, 16, 1, 50, WORKLOAD_TAIL, PRIOR_DELAY, PRIOR_DELAY);
    tsd_check_pkg::require_every_macro = 1'b1;
    power_up(16);
    run_case("workload");
    if (data_beats < 2) begin
      fail("workload: fewer than two LLR data beats, no figure");
      finish_run(1'b0);
    end

    // show each window's share and the gap at each window switch
    for (int w = 0; w < window_count; w++) begin
      if (window_beats[w] > 1) begin
        note($sformatf("workload window %0d: %0d LLR data beats in %0d cycles, %0.3f cycles per vector", w,
                       window_beats[w], window_last[w] - window_first[w],
                       real'(window_last[w] - window_first[w]) / real'(window_beats[w] - 1)));
      end
      if (w > 0 && window_beats[w] > 0 && window_beats[w - 1] > 0) begin
        note($sformatf("workload window switch %0d to %0d: %0d cycles from the last data beat to the next", w - 1, w,
                       window_first[w] - window_last[w - 1]));
      end
    end

    // The figure spans the whole run, window switches included.
    cycles_per_vector = real'(last_data_cycle - first_data_cycle) / real'(data_beats - 1);
    note($sformatf("workload: %0d windows, %0d LLR data beats from cycle %0d to %0d", window_count, data_beats,
                   first_data_cycle, last_data_cycle));
    $display("FIGURE cycles_per_vector %0.3f", cycles_per_vector);
    if (cycles_per_vector > VECTOR_CYCLES_LIMIT) begin
      fail($sformatf("cycles_per_vector %0.3f is over %0.1f", cycles_per_vector, VECTOR_CYCLES_LIMIT));
    end
  endtask

  // test reset_traffic: reset of the block alone in pass 1, decoder running
  task automatic test_reset_traffic();
    int trigger;
    bit reached;
    light_traffic();
    power_up(10);
    start_case("reset_pre");

    // wait for a point in pass 1 with priors owed
    trigger = draw(test_random, 8, 200);
    note($sformatf("reset after %0d output beats of reset_pre", trigger));
    reached = 1'b0;
    while (!reached) begin
      cycles(1);
      reached = out_index > trigger && pri_queue.size() > 0;
      if (out_index >= out_total / 2) begin
        fail("reset_pre: pass 1 ended before the reset point");
        finish_run(1'b0);
      end
    end

    // reset the block alone; the QR unit restarts, the decoder runs on
    qr_enable = 1'b0;
    reset_pulse(RESET_MIN);
    note($sformatf("%0d output beats of reset_pre checked before the reset", out_index));

    // mark the priors still owed as stale and add the stale list
    foreach (pri_queue[i]) begin
      pri_queue[i][204] = 1'b1;
    end
    stale_expected = pri_queue.size();
    if (pri_valid) begin
      pri_front_stale = 1'b1;
      stale_expected = stale_expected + 1;
    end
    stale_taken = 0;
    load_case("reset_stale");
    for (int i = 0; i < pri_total; i++) begin
      pri_queue.push_back({1'b1, pri_words[i]});
      pri_due.push_back(cycle);
    end
    stale_expected = stale_expected + pri_total;
    note($sformatf("%0d stale prior beats queued", stale_expected));

    // reset_post from the first cycle that qr_ready is high
    start_case("reset_post");
    wait_case_done();
    if (stale_taken != stale_expected) begin
      fail($sformatf("%0d of %0d stale prior beats were taken", stale_taken, stale_expected));
    end
    if (qr_first_take != qr_first_ready) begin
      fail($sformatf("first QR beat after reset taken at cycle %0d, qr_ready first high at %0d", qr_first_take,
                     qr_first_ready));
    end
    note($sformatf("first QR beat after reset taken at cycle %0d, the first cycle with qr_ready high",
                   qr_first_take));
  endtask

  // test reset_repeat: system resets at awkward times, each followed by a clean window
  task automatic test_reset_repeat();
    int wait_for;
    light_traffic();
    power_up(12);

    // reset while the first window loads
    start_case("reset_post");
    wait_for = draw(test_random, 3, 30);
    while (qr_taken < wait_for) begin
      cycles(1);
    end
    note($sformatf("reset while loading, after %0d QR beats", qr_taken));
    system_reset(RESET_MIN);
    run_case("reset_post");

    // reset while idle, then during an LLR burst with llr_ready low
    cycles(draw(test_random, 1, 40));
    note("reset while idle");
    system_reset(RESET_MIN);
    start_case("reset_post");
    wait_for = draw(test_random, 2, 20);
    while (out_index < wait_for) begin
      cycles(1);
    end
    ready_hold = 1'b1;
    while (!(llr_valid === 1'b1 && !llr_ready)) begin
      cycles(1);
    end
    cycles(draw(test_random, 1, 8));
    note($sformatf("reset during an LLR burst, llr_valid %b llr_ready %b", llr_valid, llr_ready));
    system_reset(RESET_MIN);
    ready_hold = 1'b0;
    run_case("reset_post");

    // long reset at a random time, then a second one a cycle after it ends
    note("reset while idle");
    system_reset(RESET_MIN);
    start_case("reset_post");
    cycles(draw(test_random, 20, 900));
    note("long reset at a random time");
    system_reset(draw(test_random, 30, 60));
    cycles(1);
    note("second reset one cycle after the first");
    reset_pulse(RESET_MIN);
    run_case("reset_post");

    // minimum reset at a random time
    note("reset while idle");
    system_reset(RESET_MIN);
    start_case("reset_post");
    cycles(draw(test_random, 20, 1200));
    note("reset at a random time");
    system_reset(RESET_MIN);
    run_case("reset_post");
  endtask

  // Run BIST with a start edge while bist_mode is low and one while it runs
  task automatic run_bist(logic [MACROS-1:0] expected_fail);
    // a start while bist_mode is low is ignored
    note("bist_start pulse with bist_mode low");
    bist_start = 1'b1;
    cycles(BIST_HOLD);
    bist_start = 1'b0;
    cycles(300);
    if (bist_done !== 1'b0) begin
      fail("bist_done rose after a start with bist_mode low");
    end

    bist_mode = 1'b1;
    cycles(8);
    bist_run(expected_fail, BIST_HOLD);
  endtask

  // Start BIST with a pulse of the given cycles, check the run, then reset
  // bist_mode must be high and bist_start low. A second start edge during
  // the run must be ignored.
  task automatic bist_run(logic [MACROS-1:0] expected_fail, int hold);
    longint first_edge;
    longint second_edge;
    longint done_cycle;
    longint bist_cycles;
    bit     second_sent;

    note($sformatf("bist_start raised with bist_mode high for %0d cycles", hold));
    first_edge = cycle;
    bist_start = 1'b1;
    cycles(hold);
    bist_start = 1'b0;
    second_sent = 1'b0;
    second_edge = 0;
    while (bist_done !== 1'b1) begin
      cycles(1);
      if (!second_sent && cycle >= first_edge + 1500) begin
        note("bist_start raised again while BIST runs");
        second_sent = 1'b1;
        second_edge = cycle;
        bist_start = 1'b1;
        cycles(BIST_HOLD);
        bist_start = 1'b0;
      end
      if (cycle > first_edge + BIST_LIMIT + 100) begin
        fail($sformatf("bist_done did not rise within %0d cycles", BIST_LIMIT + 100));
        finish_run(1'b0);
      end
    end
    done_cycle = cycle;
    bist_cycles = done_cycle - first_edge;
    $display("FIGURE bist_cycles %0d", bist_cycles);
    note($sformatf("bist_done after %0d cycles, bist_fail %h", bist_cycles, bist_fail));

    // checks of the run
    if (bist_cycles > BIST_LIMIT) begin
      fail($sformatf("bist_cycles %0d is over %0d", bist_cycles, BIST_LIMIT));
    end
    if (bist_cycles < BIST_OPERATIONS) begin
      fail($sformatf("bist_cycles %0d is under the %0d operations of March C-", bist_cycles, BIST_OPERATIONS));
    end
    if (!second_sent || done_cycle >= second_edge + BIST_OPERATIONS) begin
      fail("the start edge during the run was not ignored");
    end
    if (bist_fail !== expected_fail) begin
      fail($sformatf("bist_fail %h, expected %h", bist_fail, expected_fail));
    end

    // done and fail bits hold
    for (int i = 0; i < 200; i++) begin
      cycles(1);
      if (bist_done !== 1'b1 || bist_fail !== expected_fail) begin
        fail($sformatf("bist_done %b bist_fail %h did not hold after the run", bist_done, bist_fail));
        break;
      end
    end

    // a reset clears them
    bist_mode = 1'b0;
    cycles(2);
    system_reset(RESET_MIN);
    cycles(RESET_MIN + 1);
    for (int i = 0; i < 50; i++) begin
      cycles(1);
      if (bist_done !== 1'b0 || bist_fail !== '0) begin
        fail($sformatf("after reset bist_done %b bist_fail %h", bist_done, bist_fail));
        break;
      end
    end
    note("reset cleared bist_done and bist_fail");
  endtask

  task automatic test_bist_pass();
    power_up(10);
    cycles(10);
    run_bist('0);
    light_traffic();
    run_case("reset_post");
  endtask

  task automatic test_bist_fail();
    logic [MACROS-1:0] expected_fail;
    expected_fail = '0;
    expected_fail[FAULT_MACRO] = 1'b1;
    power_up(10);
    cycles(10);
    run_bist(expected_fail);
  endtask

  // test bist_start_held: a reset with bist_start held high starts no run
  task automatic test_bist_start_held();
    int wait_cycles;
    int reset_cycles;
    int watched;
    power_up(10);
    cycles(10);

    // start a run and hold bist_start high
    bist_mode = 1'b1;
    cycles(8);
    wait_cycles = draw(test_random, 10, 3000);
    reset_cycles = draw(test_random, 4, 8);
    note($sformatf("bist_start raised with bist_mode high and held, reset after %0d cycles", wait_cycles));
    bist_start = 1'b1;
    cycles(wait_cycles);
    reset_pulse(reset_cycles);

    // watch for longer than a run: without a new edge nothing may start
    watched = 0;
    while (watched < HELD_START_WATCH) begin
      cycles(1);
      watched = watched + 1;
      if (bist_done !== 1'b0 || bist_fail !== '0) begin
        fail($sformatf("bist_start_held: bist_done %b bist_fail %h %0d cycles after rst_n rose, %s", bist_done,
                       bist_fail, watched, "with bist_start held high and no new edge"));
        break;
      end
    end
    note($sformatf("bist_start_held: bist_done watched for %0d cycles with bist_start held high", watched));

    // a new edge of the shortest pulse starts a run
    bist_start = 1'b0;
    cycles(BIST_HOLD);
    bist_run('0, BIST_HOLD_MIN);
  endtask

  // Stop the clock low after the falling edge just passed
  // The wait covers the rising edge that the clock would have made.
  task automatic stop_clock();
    clock_running = 1'b0;
    #(SHIFT_PERIOD_NS);
  endtask

  task automatic start_clock(real period);
    clock_period = period;
    clock_running = 1'b1;
  endtask

  // Stop the clock, idle the functional inputs and enter shift
  task automatic enter_shift();
    stop_clock();
    scan_state = 1'b1;
    checking = 1'b0;
    stop_traffic();
    ready_hold = 1'b1;
    qr_valid = 1'b0;
    pri_valid = 1'b0;
    llr_ready = 1'b0;
    #(SHIFT_PERIOD_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD_NS);
  endtask

  // Shift random scan data at the shift period
  task automatic shift_random(int count);
    note($sformatf("shift for %0d cycles of %0.1f ns with random scan_in", count, SHIFT_PERIOD_NS));
    scan_in = 24'(draw(test_random, 0, 24'hff_ffff));
    start_clock(SHIFT_PERIOD_NS);
    repeat (count) begin
      cycles(1);
      scan_in = 24'(draw(test_random, 0, 24'hff_ffff));
    end
  endtask

  // test shift_entry: scan shift entered with traffic in flight, then a reset and a clean case
  task automatic test_shift_entry();
    string  name;
    int     shift_cycles;
    longint first_offer;
    name = tsd_pkg::K == 8 ? "reset_post" : $sformatf("k%0d", tsd_pkg::K);
    set_traffic(30, 6, 0, 0, 0, 0, 0, PRIOR_DELAY, PRIOR_DELAY);
    power_up(10);

    // run traffic with llr_ready high until the first LLRs are about to enter the output queue
    start_case(name);
    while (qr_valid !== 1'b1) begin
      cycles(1);
    end
    first_offer = cycle;
    while (out_index == 0) begin
      cycles(1);
    end
    cycles(SHIFT_ENTRY);
    note($sformatf("shift entry %0d cycles after the first QR beat was offered, %0d output beats checked",
                   cycle - first_offer, out_index));

    enter_shift();
    shift_cycles = draw(test_random, 200, 400);
    shift_random(shift_cycles);

    // leave shift, restart the clock at its period and reset the block
    stop_clock();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #(SHIFT_PERIOD_NS);
    start_clock(period_ns);
    note("shift left, clock back at its period");
    system_reset(RESET_MIN);
    ready_hold = 1'b0;
    light_traffic();
    run_case(name);
  endtask

  // test shift_exit: shift left with llr_ready high and rst_n falling before the clock restarts
  // The internal reset takes hold only some edges after rst_n falls, so the
  // first functional edges see the state that shift left.
  task automatic test_shift_exit();
    string  name;
    int     stop_delay;
    longint first_offer;
    name = tsd_pkg::K == 8 ? "reset_post" : $sformatf("k%0d", tsd_pkg::K);
    set_traffic(30, 6, 0, 0, 0, 0, 0, PRIOR_DELAY, PRIOR_DELAY);
    power_up(10);

    for (int exit_number = 1; exit_number <= SHIFT_EXITS; exit_number++) begin
      // run traffic with llr_ready high up to the stop
      start_case(name);
      while (qr_valid !== 1'b1) begin
        cycles(1);
      end
      first_offer = cycle;
      stop_delay = SHIFT_EXIT_STOP_MIN + SHIFT_EXIT_STOP_STEP * (exit_number - 1) +
                   draw(test_random, 0, SHIFT_EXIT_STOP_STEP - 1);
      cycles(stop_delay);
      note($sformatf("shift exit %0d: clock stopped %0d cycles after the first QR beat offer, %0d output beats checked",
                     exit_number, cycle - first_offer, out_index));

      enter_shift();
      shift_random(SHIFT_EXIT_CYCLES);

      // leave shift with the decoder ready, then drop rst_n before the clock restarts
      stop_clock();
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      ready_hold = 1'b0;
      llr_ready = 1'b1;
      #(SHIFT_EXIT_RESET_NS);
      rst_n = 1'b0;
      note("shift left with llr_ready high, rst_n low, clock back at its period");
      start_clock(period_ns);
      reset_pulse(RESET_MIN);
    end

    // check a whole case after the last reset
    light_traffic();
    run_case(name);
  endtask

  // test prior_ahead: priors sent ahead of the producing pass's reads
  task automatic test_prior_ahead();
    light_traffic();
    pri_ahead = prior_return == "ahead";
    tsd_check_pkg::require_skid_fill = 1'b1;
    tsd_check_pkg::require_read_wait = 1'b1;
    tsd_check_pkg::require_meeting = 1'b1;
    require_long_refusal = 1'b1;
    power_up(10);
    run_case("windows");
    note($sformatf("prior_ahead: %0d of %0d priors sent ahead (decoder stand-in returns priors %s)", ahead_sent,
                   prior_index, prior_return));
    if (ahead_sent == 0) begin
      fail("prior_ahead: no prior was sent ahead of its pass");
    end
  endtask

  // test kother: a case made for the K of this build
  task automatic test_kother();
    if (other_case != $sformatf("k%0d", tsd_pkg::K)) begin
      fail($sformatf("case %s does not fit this build, which has K = %0d", other_case, tsd_pkg::K));
      finish_run(1'b0);
    end
    light_traffic();
    power_up(10);
    run_case(other_case);
  endtask

  // run
  initial begin
    errors = 0;
    finished = 1'b0;
    total_qr_taken = 0;
    total_beats_checked = 0;
    total_pri_taken = 0;
    qr_total = 0;
    out_total = 0;
    pri_total = 0;
    qr_enable = 1'b0;
    qr_next = 0;
    qr_taken = 0;
    qr_gap = 0;
    qr_first_ready = -1;
    qr_first_take = -1;
    checking = 1'b0;
    out_index = 0;
    data_beats = 0;
    headers_seen = 0;
    window_count = 0;
    producing = 1'b0;
    ready_hold = 1'b0;
    pri_enable = 1'b0;
    prior_index = 0;
    pri_last_due = 0;
    pri_next_send = 0;
    pri_front_stale = 1'b0;
    pri_ahead = 1'b0;
    ahead_sent = 0;
    pri_refused = 0;
    refused_run = 0;
    long_refusals = 0;
    require_long_refusal = 1'b0;
    drive_changes = 0;
    drive_failures = 0;
    rise_seen = 1'b0;
    pri_taken = 0;
    stale_taken = 0;
    stale_expected = 0;
    low_edges = 0;
    high_edges = 0;
    reset_seen = 1'b0;
    scan_state = 1'b0;
    mode_edges = 0;
    set_traffic(0, 0, 0, 0, 0, 0, 0, PRIOR_DELAY, PRIOR_DELAY);

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("case=%s", other_case)) begin
      other_case = "k16";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("prior_delay=%d", prior_delay)) begin
      prior_delay = -1;
    end
    if (!$value$plusargs("prior_spacing=%d", prior_spacing)) begin
      prior_spacing = 0;
    end
    if (!$value$plusargs("prior_return=%s", prior_return)) begin
      prior_return = test_name == "prior_ahead" ? "ahead" : "after";
    end
    if (prior_return != "ahead" && prior_return != "after") begin
      fail($sformatf("unknown prior return %s", prior_return));
    end
    watchdog_cycles = 0;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = test_name == "workload" ? 120000 : test_name == "backpressure" ? 80000 : 40000;
    end

    // seed each agent's generator
    qr_random = seed * 32'h9e3779b9 + 32'h1;
    llr_random = seed * 32'h85ebca6b + 32'h2;
    pri_random = seed * 32'hc2b2ae35 + 32'h3;
    test_random = seed * 32'h27d4eb2f + 32'h4;

    // fault switch before reset
    if (test_name == "bist_fail") begin
      tsd_fault_pkg::fault_instance = "u_prior_buffer.row[1].word[2].u_sram.u_macro";
    end
    @(negedge clk);
    note($sformatf("run started: test %s, seed %0d, period %0.3f ns, drive %0.3f ns after the edge, K %0d",
                   test_name, seed, period_ns, input_delay, tsd_pkg::K));

    case (test_name)
      "workload": test_workload();
      "windows": begin
        light_traffic();
        power_up(10);
        run_case("windows");
      end
      "framing": begin
        light_traffic();
        power_up(10);
        run_case("framing");
      end
      "saturate": begin
        light_traffic();
        power_up(10);
        run_case("saturate");
      end
      "single": begin
        light_traffic();
        power_up(10);
        run_case("short_single");
      end
      "reset_traffic": test_reset_traffic();
      "reset_repeat": test_reset_repeat();
      "backpressure": begin
        set_traffic(40, 8, 100, 600, 20, 200, 0, 1, 300);
        tsd_check_pkg::require_skid_fill = 1'b1;
        power_up(10);
        run_case("windows");
      end
      "close_children": begin
        light_traffic();
        power_up(10);
        run_case("close_children");
      end
      "prior_ahead": test_prior_ahead();
      "bist_pass": test_bist_pass();
      "bist_fail": test_bist_fail();
      "bist_start_held": test_bist_start_held();
      "shift_entry": test_shift_entry();
      "shift_exit": test_shift_exit();
      "kother": test_kother();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run(1'b1);
  end

endmodule
