// Child sorter

module tsd_child_sorter
  import tsd_pkg::*;
(
  input  logic                 clk,

  // the eight children of one parent, in child order
  input  logic                 in_valid,
  input  logic [SCORE_W-1:0]   in_score [8],

  // the same children sorted by score, three cycles later
  output logic                 out_valid,
  output logic [SCORE_W-1:0]   out_score [8],
  output logic [SYMBOL_W-1:0]  out_child [8]
);

  typedef struct packed {
    logic [SCORE_W-1:0]  score;
    logic [SYMBOL_W-1:0] child;
  } entry_t;

  typedef entry_t [7:0] entries_t;

  // Batcher's odd-even merge sort of eight: the partner of each place
  function automatic int partner(int layer, int place);
    case (layer)
      0: return place ^ 1;
      1: return place ^ 2;
      2: return (place == 1 || place == 5) ? place + 1 : (place == 2 || place == 6) ? place - 1 : place;
      3: return place ^ 4;
      4: return (place == 2 || place == 3) ? place + 2 : (place == 4 || place == 5) ? place - 2 : place;
      default: return (place == 0 || place == 7) ? place : (place % 2 == 1) ? place + 1 : place - 1;
    endcase
  endfunction

  // compare and exchange every pair of one layer
  // The child index breaks ties, so the network orders the children exactly
  // as a stable sort by score would.
  function automatic entries_t exchange(entries_t entries, int layer);
    entries_t result;
    result = entries;
    for (int i = 0; i < 8; i++) begin
      int p;
      p = partner(layer, i);
      if (p > i && entries[p] < entries[i]) begin
        result[i] = entries[p];
        result[p] = entries[i];
      end
    end
    return result;
  endfunction

  entries_t           numbered;
  entries_t           first_step;
  entries_t           second_step;
  entries_t           sorted;
  entries_t           held [2];
  logic               valid_held [2];
  logic [SCORE_W-1:0] first_score [8];
  logic [7:0]         first_low;
  logic [3:0]         first_pair;
  logic [SCORE_W-1:0] second_score [8];
  logic [1:0]         second_low [8];
  logic [3:0]         second_half;

  // number the children
  for (genvar i = 0; i < 8; i++) begin : source
    assign numbered[i] = {in_score[i], SYMBOL_W'(i)};
  end

  // two layers a cycle
  assign first_step = exchange(exchange(numbered, 0), 1);
  assign second_step = exchange(exchange(held[0], 2), 3);
  assign sorted = exchange(exchange(held[1], 4), 5);

  // hold each step's scores and the child bits that its place leaves open
  // After the first step the children of places 0 to 3 are 0 to 3 and those
  // of places 4 to 7 are 4 to 7, and places 2 and 3 of each half hold the
  // other pair than places 0 and 1. After the second step place i + 4 holds
  // the other half than place i. The child bits that follow are rebuilt.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      first_score[i] <= first_step[i].score;
      first_low[i] <= first_step[i].child[0];
      second_score[i] <= second_step[i].score;
      second_low[i] <= second_step[i].child[1:0];
    end
    for (int i = 0; i < 4; i++) begin
      first_pair[i] <= first_step[(i % 2) + 4 * (i / 2)].child[1];
      second_half[i] <= second_step[i].child[2];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : place
    assign held[0][i] = {first_score[i], 1'(i / 4), first_pair[(i % 2) + 2 * (i / 4)] ^ 1'((i / 2) % 2),
                         first_low[i]};
    assign held[1][i] = {second_score[i], second_half[i % 4] ^ 1'(i / 4), second_low[i]};
  end

  always_ff @(posedge clk) begin
    valid_held[0] <= in_valid;
    valid_held[1] <= valid_held[0];
    out_valid <= valid_held[1];
    for (int i = 0; i < 8; i++) begin
      out_score[i] <= sorted[i].score;
      out_child[i] <= sorted[i].child;
    end
  end

endmodule
