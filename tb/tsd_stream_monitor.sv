// Stream hold check

module tsd_stream_monitor #(
  parameter int    WIDTH = 8,
  parameter string NAME = "stream"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               violations
);

  logic             held;
  logic [WIDTH-1:0] held_payload;

  initial begin
    violations = 0;
    held = 1'b0;
  end

  // check a beat that was offered and not taken
  always @(posedge clk) begin
    if (enable !== 1'b1) begin
      held = 1'b0;
    end else begin
      if (held && valid !== 1'b1) begin
        violations = violations + 1;
        $display("[%m] FAIL %s: valid fell before the beat was taken", NAME);
      end else if (held && payload !== held_payload) begin
        violations = violations + 1;
        $display("[%m] FAIL %s: beat changed before it was taken, %h then %h", NAME, held_payload, payload);
      end
      held = valid === 1'b1 && ready !== 1'b1;
      held_payload = payload;
    end
  end

endmodule
