// Child terms of a vector

module tsd_child_terms
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
(
  input  logic                              capture_clk,
  input  logic                              child_clk,
  input  logic                              penalty_clk,

  // diagonal entry, loaded with the vector, and the same entry as held after it
  input  logic signed [R_W-1:0]             diagonal,
  input  logic signed [R_W-1:0]             held_diagonal,

  // vector fields, read from the held payload
  input  logic [3:0]                        shift,
  input  logic                              half,
  input  logic signed [LLR_W-1:0]           priors [3],

  // scaled diagonal multiples for |a| = 1, 3, 5, 7 and their rounding bits
  output logic signed [MULTIPLE_W-1:0]      term [4],
  output logic [3:0]                        round,

  // prior penalty of each child and the half-step bit
  output logic [PENALTY_W-1:0]              penalty [8],
  output logic                              half_step
);

  multiples_t                   held_multiples;
  logic signed [MULTIPLE_W-1:0] multiple [4];
  logic signed [MULTIPLE_W-1:0] scaled [4];
  logic signed [R_W-1:0]        term_one;
  logic [R_W:0]                 term_three;
  logic [R_W+1:0]               term_five;
  logic signed [MULTIPLE_W-1:0] term_seven;
  logic [LLR_W-2:0]             cost_one [3];
  logic [LLR_W-1:0]             cost_zero [3];

  // form the odd multiples of the diagonal
  always_ff @(posedge capture_clk) begin
    held_multiples <= hold_multiples(diagonal);
  end

  for (genvar i = 0; i < 4; i++) begin : multiples
    assign multiple[i] = multiple_of(held_diagonal, held_multiples, 2 * i + 1);
    assign scaled[i] = multiple[i] >>> shift;
  end

  // scale the multiples and note the bits shifted out
  // A negative amplitude uses floor(-x / 2^sh) = -(floor(x / 2^sh) + r),
  // where r is set when x has ones below the shift. The top bits of the
  // scaled 1x, 3x and 5x repeat the sign of the diagonal and are not held.
  always_ff @(posedge child_clk) begin
    term_one <= scaled[0][R_W-1:0];
    term_three <= scaled[1][R_W:0];
    term_five <= scaled[2][R_W+1:0];
    term_seven <= scaled[3];
    for (int i = 0; i < 4; i++) begin
      round[i] <= |(multiple[i] & ~({MULTIPLE_W{1'b1}} << shift));
    end
  end

  assign term[0] = MULTIPLE_W'(term_one);
  assign term[1] = {{2{term_one[R_W-1]}}, term_three};
  assign term[2] = {term_one[R_W-1], term_five};
  assign term[3] = term_seven;

  // split each prior into the cost of a one and of a zero
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      cost_one[j] = priors[j][LLR_W-1] ? '0 : priors[j][LLR_W-2:0];
      cost_zero[j] = priors[j][LLR_W-1] ? LLR_W'(-priors[j]) : '0;
    end
  end

  // add the costs of each child's Gray bits
  always_ff @(posedge penalty_clk) begin
    for (int c = 0; c < 8; c++) begin
      logic [2:0] code;
      code = 3'(c ^ (c >> 1));
      penalty[c] <= PENALTY_W'(code[0] ? cost_one[0] : cost_zero[0])
                  + PENALTY_W'(code[1] ? cost_one[1] : cost_zero[1])
                  + PENALTY_W'(code[2] ? cost_one[2] : cost_zero[2]);
    end
    half_step <= half;
  end

endmodule
