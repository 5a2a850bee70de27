// Expansion lane

module tsd_expansion_lane
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
#(
  // parents of the root list, which score 0 when valid and 65535 when not
  parameter bit ROOT = 1'b0,
  // bits of the residual base that are not copies of its sign
  parameter int BASE_BITS = BASE_W
) (
  input  logic                          clk,

  // parent, one cycle before its interference is cancelled
  input  logic                          parent_valid,
  input  logic [SCORE_W-1:0]            parent_score,

  // residual base of the parent, two cycles later
  input  logic signed [BASE_W-1:0]      base,

  // vector constants
  input  logic [3:0]                    shift,
  input  logic signed [MULTIPLE_W-1:0]  term [4],
  input  logic [3:0]                    round,
  input  logic [PENALTY_W-1:0]          penalty [8],
  input  logic                          half,

  // the eight children of the parent
  output logic                          child_valid,
  output logic [SCORE_W-1:0]            child_score [8]
);

  logic                         valid_read;
  logic                         valid_base;
  logic signed [BASE_W-1:0]     residual_base;
  logic                         valid_residual;
  logic [RESIDUAL_W-1:0]        residual [8];
  logic                         valid_distance;
  logic [SCORE_W-1:0]           score_distance;
  logic [RESIDUAL_W-1:0]        distance_residual [8];

  // carry the parent alongside the cancellation
  always_ff @(posedge clk) begin
    valid_read <= parent_valid;
    valid_base <= valid_read;
  end

  // scale the base, and register it where a lane has a cycle to spare
  // The bits above BASE_BITS repeat its sign and are not held.
  if (SPLIT_RESIDUAL) begin : split
    logic signed [BASE_BITS-1:0] base_held;

    always_ff @(posedge clk) begin
      base_held <= BASE_BITS'(base >>> shift);
      valid_residual <= valid_base;
    end

    assign residual_base = BASE_W'(base_held);
  end else begin : direct
    assign residual_base = base >>> shift;
    assign valid_residual = valid_base;
  end

  // take each child's residual magnitude, saturated to 8 bits
  // A child with c < 4 has a negative amplitude, so its term enters with the
  // opposite sign and the rounding bit of the shift.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [1:0]                       index;
      logic signed [RESIDUAL_SUM_W-1:0] error;
      logic [RESIDUAL_W-1:0]            inverted;
      logic [RESIDUAL_W:0]              negated;
      index = 2'(c >= 4 ? c - 4 : 3 - c);
      if (c >= 4) begin
        error = RESIDUAL_SUM_W'(residual_base) - RESIDUAL_SUM_W'(term[index]);
      end else begin
        error = RESIDUAL_SUM_W'(residual_base) + RESIDUAL_SUM_W'(term[index]) + RESIDUAL_SUM_W'(round[index]);
      end
      inverted = ~error[RESIDUAL_W-1:0];
      negated = {1'b0, inverted} + 1'b1;
      if (!error[RESIDUAL_SUM_W-1]) begin
        residual[c] = (|error[RESIDUAL_SUM_W-2:RESIDUAL_W]) ? '1 : error[RESIDUAL_W-1:0];
      end else begin
        residual[c] = (&error[RESIDUAL_SUM_W-2:RESIDUAL_W] && !negated[RESIDUAL_W]) ? negated[RESIDUAL_W-1:0] : '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    distance_residual <= residual;
    valid_distance <= valid_residual;
  end

  // carry the parent score
  // A root parent's score follows from its valid bit, so a root lane carries
  // the valid bit alone.
  if (ROOT) begin : root
    // verilator lint_off UNUSEDSIGNAL
    logic [SCORE_W-1:0] unused_score;
    // verilator lint_on UNUSEDSIGNAL

    assign unused_score = parent_score;
    assign score_distance = {SCORE_W{~valid_distance}};
  end else begin : scored
    logic [SCORE_W-1:0] score_read;
    logic [SCORE_W-1:0] score_base;
    logic [SCORE_W-1:0] score_residual;

    always_ff @(posedge clk) begin
      score_read <= parent_score;
      score_base <= score_read;
      score_distance <= score_residual;
    end

    if (SPLIT_RESIDUAL) begin : split
      always_ff @(posedge clk) begin
        score_residual <= score_base;
      end
    end else begin : direct
      assign score_residual = score_base;
    end
  end

  // add the scaled distance and the penalty to the parent score
  for (genvar c = 0; c < 8; c++) begin : child
    logic [2*RESIDUAL_W-1:0] square;
    logic [SCORE_W+1:0]      total;

    assign square = distance_residual[c] * distance_residual[c];
    assign total = (SCORE_W+2)'(score_distance)
                 + (SCORE_W+2)'(penalty[c])
                 + (SCORE_W+2)'(square)
                 + (half ? (SCORE_W+2)'(square >> 1) : '0);

    always_ff @(posedge clk) begin
      child_score[c] <= (|total[SCORE_W+1:SCORE_W]) ? '1 : total[SCORE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    child_valid <= valid_distance;
  end

endmodule
