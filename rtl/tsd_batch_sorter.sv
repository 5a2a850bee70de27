// Batch sorter

module tsd_batch_sorter
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
(
  input  logic                   clk,

  // the children of every lane, in child order
  input  logic                   in_valid [LANES],
  input  logic [SCORE_W-1:0]     in_score [LANES][8],

  // the batch sorted by (invalid, score), stable in lane-major order
  output logic [K-1:0]           out_valid,
  output logic [SCORE_W-1:0]     out_score [K],
  output logic [POSITION_W-1:0]  out_position [K]
);

  logic                 sorted_valid [LANES];
  logic [SCORE_W-1:0]   sorted_score [LANES][8];
  logic [SYMBOL_W-1:0]  sorted_child [LANES][8];

  // sort each lane's children
  for (genvar n = 0; n < LANES; n++) begin : lane
    tsd_child_sorter u_child_sorter (
      .clk       (clk),
      .in_valid  (in_valid[n]),
      .in_score  (in_score[n]),
      .out_valid (sorted_valid[n]),
      .out_score (sorted_score[n]),
      .out_child (sorted_child[n])
    );
  end

  // merge the lanes
  if (LANES == 1) begin : single
    assign out_valid = {K{sorted_valid[0]}};
    assign out_score = sorted_score[0];
    assign out_position = sorted_child[0];
  end else begin : groups
    tsd_group_merge u_group_merge (
      .clk          (clk),
      .in_valid     (sorted_valid),
      .in_score     (sorted_score),
      .in_child     (sorted_child),
      .out_valid    (out_valid),
      .out_score    (out_score),
      .out_position (out_position)
    );
  end

endmodule
