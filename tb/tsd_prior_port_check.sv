// Prior port check

module tsd_prior_port_check #(
  parameter int DATA_W = 192,
  parameter int VECTOR_W = 10
) (
  input logic                clk,
  input logic                rst_n,
  input logic                bist_mode,

  // port and skid buffer
  input logic                pri_valid,
  input logic                pri_ready,
  input logic                beat_valid,
  input logic                skid_valid,

  // beat decision
  input logic                beat_wanted,
  input logic                producer_read,
  input logic                take,
  input logic [VECTOR_W-1:0] taken_count,
  input logic [DATA_W-1:0]   beat_data,

  // prior buffer write
  input logic                wr_en,
  input logic                wr_done,
  input logic [VECTOR_W-1:0] wr_vector,
  input logic [DATA_W-1:0]   wr_data
);

  localparam int FAILURES_SHOWN = 20;
  localparam int PIPELINE_PRIORS = 2;

  typedef struct {
    logic [VECTOR_W-1:0] vector;
    logic [DATA_W-1:0]   data;
  } prior_t;

  prior_t queue [$];
  prior_t deferred;
  bit     was_deferred;

  longint cycles;
  longint skid_full_cycles;
  longint skid_fills;
  longint read_waits;
  longint write_waits;
  longint takes;
  longint writes;
  longint meetings;
  longint meetings_waiting;
  longint meetings_second;
  int     violations;
  bit     skid_was_full;

  initial begin
    cycles = 0;
    skid_full_cycles = 0;
    skid_fills = 0;
    read_waits = 0;
    write_waits = 0;
    takes = 0;
    writes = 0;
    meetings = 0;
    meetings_waiting = 0;
    meetings_second = 0;
    violations = 0;
    skid_was_full = 1'b0;
    was_deferred = 1'b0;
  end

  function automatic void violation(string message);
    violations = violations + 1;
    if (violations <= FAILURES_SHOWN) begin
      $display("[cycle %0d] FAIL prior port: %s", tsd_check_pkg::cycle, message);
    end else if (violations == FAILURES_SHOWN + 1) begin
      $display("[cycle %0d] further prior port failures are counted, not shown", tsd_check_pkg::cycle);
    end
  endfunction

  // Follow every beat from the skid buffer's output to its write
  // A taken beat must be written exactly once, in order, at its vector, and
  // a write that a pass read defers must land in the next cycle unchanged.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      queue.delete();
      was_deferred = 1'b0;
      skid_was_full = 1'b0;
    end else if (bist_mode === 1'b0) begin
      cycles = cycles + 1;

      // skid entry and ready
      if (beat_valid === 1'b1 && skid_valid === 1'b1) begin
        skid_full_cycles = skid_full_cycles + 1;
        if (!skid_was_full) begin
          skid_fills = skid_fills + 1;
        end
        if (pri_ready !== 1'b0) begin
          violation($sformatf("pri_ready is %b while the skid buffer holds two beats", pri_ready));
        end
      end
      skid_was_full = beat_valid === 1'b1 && skid_valid === 1'b1;

      // why a wanted beat waits
      if (beat_valid === 1'b1 && beat_wanted === 1'b1 && take !== 1'b1) begin
        if (producer_read !== 1'b1) begin
          read_waits = read_waits + 1;
        end else begin
          write_waits = write_waits + 1;
        end
      end

      // a deferred write lands one cycle later
      if (was_deferred) begin
        if (wr_en !== 1'b1 || wr_done !== 1'b1) begin
          violation($sformatf("the write of vector %0d deferred in the last cycle is not done (wr_en %b wr_done %b)",
                              deferred.vector, wr_en, wr_done));
        end else if (wr_vector !== deferred.vector || wr_data !== deferred.data) begin
          violation($sformatf("the deferred write of vector %0d changed to vector %0d before it was done",
                              deferred.vector, wr_vector));
        end
      end
      was_deferred = wr_en === 1'b1 && wr_done !== 1'b1;
      if (was_deferred) begin
        meetings = meetings + 1;
        meetings_waiting = meetings_waiting + longint'(beat_valid === 1'b1);
        meetings_second = meetings_second + longint'(beat_valid === 1'b1 && skid_valid === 1'b1);
        deferred.vector = wr_vector;
        deferred.data = wr_data;
      end

      // writes leave in the order the beats were taken
      if (wr_done === 1'b1) begin
        writes = writes + 1;
        if (queue.size() == 0) begin
          violation($sformatf("vector %0d is written with no beat taken for it", wr_vector));
        end else begin
          if (wr_vector !== queue[0].vector || wr_data !== queue[0].data) begin
            violation($sformatf("the write of vector %0d is not the next taken beat, vector %0d", wr_vector,
                                queue[0].vector));
          end
          void'(queue.pop_front());
        end
      end
      if (take === 1'b1) begin
        prior_t beat;
        beat.vector = taken_count;
        beat.data = beat_data;
        queue.push_back(beat);
        takes = takes + 1;
      end
      if (queue.size() > PIPELINE_PRIORS) begin
        violation($sformatf("%0d taken beats wait for their write, more than the pipeline's %0d", queue.size(),
                            PIPELINE_PRIORS));
      end
    end
  end

  // Print the counts and return the failures
  function automatic int report();
    int failures;
    failures = violations;
    $display("prior port check: %0d cycles, %0d beats taken, %0d written, %0d still in the pipeline", cycles, takes,
             writes, queue.size());
    $display("prior port check: skid entry filled %0d times, %0d cycles with two beats held", skid_fills,
             skid_full_cycles);
    $display("prior port check: a wanted beat waited %0d cycles for the producing pass's read and %0d for %s",
             read_waits, write_waits, "the write pipeline");
    $display("prior port check: %0d writes deferred by a pass read, %0d with a beat waiting, %0d with two beats held",
             meetings, meetings_waiting, meetings_second);
    if (tsd_check_pkg::require_skid_fill && skid_fills == 0) begin
      $display("prior port check: FAIL, this run must fill the skid entry, and it never filled");
      failures = failures + 1;
    end
    if (tsd_check_pkg::require_read_wait && read_waits == 0) begin
      $display("prior port check: FAIL, this run must hold a beat for the producing pass's read, and none waited");
      failures = failures + 1;
    end
    if (tsd_check_pkg::require_meeting && meetings_waiting == 0) begin
      $display("prior port check: FAIL, this run must defer a write by a pass read while a beat waits, and none did");
      failures = failures + 1;
    end
    $display("prior port check: %0d violations", violations);
    return failures;
  endfunction

  // report once on the bench's request
  initial begin
    tsd_check_pkg::attach("prior port");
    wait (tsd_check_pkg::report_now);
    tsd_check_pkg::report_result(report());
  end

endmodule
