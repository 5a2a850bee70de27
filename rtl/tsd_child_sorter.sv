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

  entries_t numbered;
  entries_t first_step;
  entries_t second_step;
  entries_t sorted;
  entries_t held [2];
  logic     valid_held [2];

  // number the children
  for (genvar i = 0; i < 8; i++) begin : source
    assign numbered[i] = {in_score[i], SYMBOL_W'(i)};
  end

  // two layers a cycle
  assign first_step = exchange(exchange(numbered, 0), 1);
  assign second_step = exchange(exchange(held[0], 2), 3);
  assign sorted = exchange(exchange(held[1], 4), 5);

  always_ff @(posedge clk) begin
    held[0] <= first_step;
    held[1] <= second_step;
    valid_held[0] <= in_valid;
    valid_held[1] <= valid_held[0];
    out_valid <= valid_held[1];
    for (int i = 0; i < 8; i++) begin
      out_score[i] <= sorted[i].score;
      out_child[i] <= sorted[i].child;
    end
  end

endmodule
