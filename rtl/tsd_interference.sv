// Interference cancellation

module tsd_interference
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
#(
  parameter int LEVEL = 0,
  localparam int TERMS = interference_terms(LEVEL)
) (
  input  logic                             clk,
  input  logic                             capture_clk,

  // row of the level, loaded with the vector
  input  logic signed [R_W-1:0]            row [TERMS],
  input  logic signed [Y_W-1:0]            y,

  // decided symbols of each lane's parent, one cycle before the base
  input  logic [SYMBOL_W*TERMS-1:0]        symbols [LANES],
  output logic signed [BASE_W-1:0]         base [LANES]
);

  logic signed [R_W-1:0]        multiple1 [TERMS];
  logic signed [R_W+1:0]        multiple3 [TERMS];
  logic signed [MULTIPLE_W-1:0] multiple5 [TERMS];
  logic signed [MULTIPLE_W-1:0] multiple7 [TERMS];
  logic [SYMBOL_W*TERMS-1:0]    held_symbols [LANES];

  // form the odd multiples of the row
  always_ff @(posedge capture_clk) begin
    for (int m = 0; m < TERMS; m++) begin
      multiple1[m] <= row[m];
      multiple3[m] <= (R_W+2)'(row[m]) + ((R_W+2)'(row[m]) <<< 1);
      multiple5[m] <= MULTIPLE_W'(row[m]) + (MULTIPLE_W'(row[m]) <<< 2);
      multiple7[m] <= (MULTIPLE_W'(row[m]) <<< 3) - MULTIPLE_W'(row[m]);
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : lane
    logic signed [BASE_W-1:0] sum;

    // hold the parent symbols
    always_ff @(posedge clk) begin
      held_symbols[n] <= symbols[n];
    end

    // subtract the selected multiple of every decided amplitude
    // A negated term adds its complement and a one, so the sum needs no
    // separate negation; on an even level Im r enters the row negated.
    always_comb begin
      sum = BASE_W'(y);
      for (int m = 0; m < TERMS; m++) begin
        logic [SYMBOL_W-1:0]          symbol;
        logic [1:0]                   magnitude;
        logic                         negate;
        logic signed [MULTIPLE_W-1:0] term;
        symbol = held_symbols[n][SYMBOL_W*m +: SYMBOL_W];
        magnitude = symbol[1:0] ^ {2{~symbol[2]}};
        negate = symbol[2] ^ ((LEVEL % 2 == 0) && (m % 2 == 1));
        case (magnitude)
          2'd0: term = MULTIPLE_W'(multiple1[m]);
          2'd1: term = MULTIPLE_W'(multiple3[m]);
          2'd2: term = multiple5[m];
          default: term = multiple7[m];
        endcase
        sum = sum + (negate ? ~BASE_W'(term) : BASE_W'(term)) + BASE_W'(negate);
      end
    end

    always_ff @(posedge clk) begin
      base[n] <= sum;
    end
  end

endmodule
