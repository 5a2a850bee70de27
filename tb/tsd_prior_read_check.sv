// Prior read check

module tsd_prior_read_check #(
  parameter int DATA_W = 192,
  parameter int VECTOR_W = 10
) (
  input logic                clk,
  input logic                rst_n,
  input logic                bist_mode,

  // write port
  input logic                wr_en,
  input logic [VECTOR_W-1:0] wr_vector,
  input logic [DATA_W-1:0]   wr_data,
  input logic                wr_done,

  // read port
  input logic                rd_en,
  input logic [VECTOR_W-1:0] rd_vector,
  input logic [DATA_W-1:0]   rd_data
);

  localparam int VECTORS = 1 << VECTOR_W;
  localparam int FAILURES_SHOWN = 20;

  // Read data comes three cycles after the read: the collar's input flops,
  // the macro, then the collar's read register with the row select.
  localparam int READ_LATENCY = 3;

  typedef struct {
    bit                  valid;
    bit                  meeting;
    logic [VECTOR_W-1:0] vector;
    logic [DATA_W-1:0]   data;
  } read_t;

  logic [DATA_W-1:0] shadow [VECTORS];
  bit                written [VECTORS];
  read_t             pending [READ_LATENCY];

  longint reads;
  longint meetings;
  longint meeting_reads;
  int     violations;

  initial begin
    reads = 0;
    meetings = 0;
    meeting_reads = 0;
    violations = 0;
    for (int i = 0; i < VECTORS; i++) begin
      written[i] = 1'b0;
    end
    for (int i = 0; i < READ_LATENCY; i++) begin
      pending[i].valid = 1'b0;
    end
  end

  function automatic void violation(string message);
    violations = violations + 1;
    if (violations <= FAILURES_SHOWN) begin
      $display("[cycle %0d] FAIL prior read: %s", tsd_check_pkg::cycle, message);
    end else if (violations == FAILURES_SHOWN + 1) begin
      $display("[cycle %0d] further prior read failures are counted, not shown", tsd_check_pkg::cycle);
    end
  endfunction

  // Keep a copy of the buffer and check every pass read against it
  // A read sees the prior written before its cycle. When a write meets the
  // read on the read's row, the write waits, so the read sees the old prior.
  always @(negedge clk) begin
    read_t read;

    // read data of the read three cycles back
    if (pending[READ_LATENCY - 1].valid) begin
      read = pending[READ_LATENCY - 1];
      if (rd_data !== read.data) begin
        violation($sformatf("read of vector %0d%s returned %h, expected %h", read.vector,
                            read.meeting ? " (write deferred)" : "", rd_data, read.data));
      end
      meeting_reads = meeting_reads + longint'(read.meeting);
    end
    for (int i = READ_LATENCY - 1; i > 0; i--) begin
      pending[i] = pending[i - 1];
    end
    pending[0].valid = 1'b0;

    // a reset drops the reads in flight
    if (rst_n !== 1'b1) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        pending[i].valid = 1'b0;
      end
    end else if (bist_mode !== 1'b0) begin
      // BIST leaves the contents undefined
      for (int i = 0; i < VECTORS; i++) begin
        written[i] = 1'b0;
      end
    end else begin
      if (rd_en === 1'b1) begin
        reads = reads + 1;
        if (!written[rd_vector]) begin
          violation($sformatf("pass read of vector %0d, whose prior was never written", rd_vector));
        end else begin
          pending[0].valid = 1'b1;
          pending[0].meeting = wr_en === 1'b1 && wr_vector[VECTOR_W-1:VECTOR_W-2] == rd_vector[VECTOR_W-1:VECTOR_W-2];
          pending[0].vector = rd_vector;
          pending[0].data = shadow[rd_vector];
          meetings = meetings + longint'(pending[0].meeting);
          if (pending[0].meeting && wr_done !== 1'b0) begin
            violation($sformatf("the write of vector %0d is done in the cycle of a read of vector %0d on its row",
                                wr_vector, rd_vector));
          end
        end
      end
      if (wr_done === 1'b1) begin
        shadow[wr_vector] = wr_data;
        written[wr_vector] = 1'b1;
      end
    end
  end

  // Print the counts and return the failures
  function automatic int report();
    $display("prior read check: %0d pass reads, %0d met by a write on their row, %0d of those read back", reads,
             meetings, meeting_reads);
    $display("prior read check: %0d violations", violations);
    return violations;
  endfunction

  // report once on the bench's request
  initial begin
    tsd_check_pkg::attach("prior read");
    wait (tsd_check_pkg::report_now);
    tsd_check_pkg::report_result(report());
  end

endmodule
