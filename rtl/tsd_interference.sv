// Interference cancellation

module tsd_interference
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
#(
  parameter int LEVEL = 0,
  localparam int TERMS = interference_terms(LEVEL),
  localparam int BASE_BITS = base_bits(LEVEL)
) (
  input  logic                             clk,
  input  logic                             capture_clk,

  // row of the level, loaded with the vector, and the same row as held after it
  input  logic signed [R_W-1:0]            row [TERMS],
  input  logic signed [R_W-1:0]            held_row [TERMS],
  input  logic signed [Y_W-1:0]            y,

  // decided symbols of each lane's parent, one cycle before the base
  input  logic [SYMBOL_W*TERMS-1:0]        symbols [LANES],
  output logic signed [BASE_W-1:0]         base [LANES]
);

  multiples_t                   held_multiples [TERMS];
  logic signed [MULTIPLE_W-1:0] multiple1 [TERMS];
  logic signed [MULTIPLE_W-1:0] multiple3 [TERMS];
  logic signed [MULTIPLE_W-1:0] multiple5 [TERMS];
  logic signed [MULTIPLE_W-1:0] multiple7 [TERMS];
  logic [3:0]                   held_select [LANES][TERMS];
  logic                         held_negate [LANES][TERMS];

  // form the odd multiples of the row
  always_ff @(posedge capture_clk) begin
    for (int m = 0; m < TERMS; m++) begin
      held_multiples[m] <= hold_multiples(row[m]);
    end
  end

  for (genvar m = 0; m < TERMS; m++) begin : multiples
    assign multiple1[m] = multiple_of(held_row[m], held_multiples[m], 1);
    assign multiple3[m] = multiple_of(held_row[m], held_multiples[m], 3);
    assign multiple5[m] = multiple_of(held_row[m], held_multiples[m], 5);
    assign multiple7[m] = multiple_of(held_row[m], held_multiples[m], 7);
  end

  for (genvar n = 0; n < LANES; n++) begin : lane
    logic signed [BASE_W-1:0]    sum;
    logic signed [BASE_BITS-1:0] base_held;

    // decode the parent symbols into one-hot magnitudes and signs
    // The decode is registered, so the sum's cycle starts at the select.
    always_ff @(posedge clk) begin
      for (int m = 0; m < TERMS; m++) begin
        logic [SYMBOL_W-1:0] symbol;
        logic [1:0]          magnitude;
        symbol = symbols[n][SYMBOL_W*m +: SYMBOL_W];
        magnitude = symbol[1:0] ^ {2{~symbol[2]}};
        held_select[n][m] <= 4'b0001 << magnitude;
        held_negate[n][m] <= symbol[2] ^ ((LEVEL % 2 == 0) && (m % 2 == 1));
      end
    end

    // subtract the selected multiple of every decided amplitude
    // A negated term adds its complement and a one, so the sum needs no
    // separate negation; on an even level Im r enters the row negated.
    always_comb begin
      sum = BASE_W'(y);
      for (int m = 0; m < TERMS; m++) begin
        logic signed [MULTIPLE_W-1:0] term;
        term = ({MULTIPLE_W{held_select[n][m][0]}} & multiple1[m])
             | ({MULTIPLE_W{held_select[n][m][1]}} & multiple3[m])
             | ({MULTIPLE_W{held_select[n][m][2]}} & multiple5[m])
             | ({MULTIPLE_W{held_select[n][m][3]}} & multiple7[m]);
        sum = sum + (held_negate[n][m] ? ~BASE_W'(term) : BASE_W'(term)) + BASE_W'(held_negate[n][m]);
      end
    end

    // register the base
    // The bits above BASE_BITS repeat its sign and are not held.
    always_ff @(posedge clk) begin
      base_held <= BASE_BITS'(sum);
    end

    assign base[n] = BASE_W'(base_held);
  end

endmodule
