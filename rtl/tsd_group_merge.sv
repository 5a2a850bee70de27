// Group merge

module tsd_group_merge
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
(
  input  logic                   clk,

  // the sorted children of each lane
  input  logic                   in_valid [LANES],
  input  logic [SCORE_W-1:0]     in_score [LANES][8],
  input  logic [SYMBOL_W-1:0]    in_child [LANES][8],

  // one sorted batch, a cycle later
  output logic [K-1:0]           out_valid,
  output logic [SCORE_W-1:0]     out_score [K],
  output logic [POSITION_W-1:0]  out_position [K]
);

  logic [KEY_W-1:0]       key [LANES][8];
  logic [7:0]             precedes [LANES][LANES][8];
  logic [K-1:0]           place [LANES][8];
  logic [K-1:0]           merged_valid;
  logic [SCORE_W-1:0]     merged_score [K];
  logic [POSITION_W-1:0]  merged_position [K];

  // sort invalid children last
  for (genvar g = 0; g < LANES; g++) begin : group
    for (genvar i = 0; i < 8; i++) begin : entry
      assign key[g][i] = {~in_valid[g], in_score[g][i]};
    end
  end

  // compare every pair of entries of two lanes once
  // precedes[g][h][i][x] is set when entry x of lane h goes ahead of entry i
  // of the lower lane g; ties keep the lower lane first.
  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      for (int h = 0; h < LANES; h++) begin
        for (int i = 0; i < 8; i++) begin
          precedes[g][h][i] = '0;
          for (int x = 0; x < 8; x++) begin
            if (h > g) begin
              precedes[g][h][i][x] = key[h][x] < key[g][i];
            end
          end
        end
      end
    end
  end

  // place each entry after the entries of the other lanes that go ahead
  // Both lanes are sorted, so those entries form a thermometer code whose
  // edge gives the count; the counts of the other lanes shift a one-hot
  // position.
  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      for (int i = 0; i < 8; i++) begin
        logic [K-1:0] position;
        position = K'(1) << i;
        for (int h = 0; h < LANES; h++) begin
          if (h != g) begin
            logic [7:0]   ahead;
            logic [8:0]   count;
            logic [K-1:0] shifted;
            for (int x = 0; x < 8; x++) begin
              ahead[x] = (h > g) ? precedes[g][h][i][x] : !precedes[h][g][x][i];
            end
            count[0] = !ahead[0];
            for (int v = 1; v < 8; v++) begin
              count[v] = ahead[v - 1] && !ahead[v];
            end
            count[8] = ahead[7];
            shifted = '0;
            for (int v = 0; v <= 8; v++) begin
              shifted = shifted | ({K{count[v]}} & (position << v));
            end
            position = shifted;
          end
        end
        place[g][i] = position;
      end
    end
  end

  // write each position from the one entry placed there
  always_comb begin
    for (int p = 0; p < K; p++) begin
      merged_valid[p] = 1'b0;
      merged_score[p] = '0;
      merged_position[p] = '0;
      for (int g = 0; g < LANES; g++) begin
        for (int i = 0; i < 8; i++) begin
          merged_valid[p] = merged_valid[p] | (place[g][i][p] & in_valid[g]);
          merged_score[p] = merged_score[p] | ({SCORE_W{place[g][i][p]}} & in_score[g][i]);
          merged_position[p] = merged_position[p] | ({POSITION_W{place[g][i][p]}} & POSITION_W'(8 * g + int'(in_child[g][i])));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= merged_valid;
    out_score <= merged_score;
    out_position <= merged_position;
  end

endmodule
