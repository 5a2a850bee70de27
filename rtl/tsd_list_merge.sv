// List merge

module tsd_list_merge
  import tsd_pkg::*;
  import tsd_stage_pkg::*;
(
  input  logic                 clk,

  // sorted batch; first starts the list of a new vector
  input  logic                 first,
  input  logic [K-1:0]         batch_valid,
  input  logic [SCORE_W-1:0]   batch_score [K],
  input  logic [TAG_W-1:0]     batch_tag [K],

  // running list of the K best, sorted by (invalid, score)
  output logic [K-1:0]         list_valid,
  output logic [SCORE_W-1:0]   list_score [K],
  output logic [TAG_W-1:0]     list_tag [K]
);

  logic [KEY_W-1:0]    list_key [K];
  logic [KEY_W-1:0]    batch_key [K];
  logic [K-1:0]        below [K];
  logic [K-1:0]        merged_valid;
  logic [SCORE_W-1:0]  merged_score [K];
  logic [TAG_W-1:0]    merged_tag [K];

  // sort invalid entries last
  for (genvar i = 0; i < K; i++) begin : key
    assign list_key[i] = {~list_valid[i], list_score[i]};
    assign batch_key[i] = {~batch_valid[i], batch_score[i]};
  end

  // compare running entry i with batch entry j where i + j < K
  // below[i][j] is set when batch entry j goes ahead of running entry i;
  // ties keep the running entry first. A first batch goes ahead of the
  // whole list, which is the empty list of the new vector.
  always_comb begin
    for (int i = 0; i < K; i++) begin
      below[i] = '0;
      for (int j = 0; j < K - i; j++) begin
        below[i][j] = first || (batch_key[j] < list_key[i]);
      end
    end
  end

  // decode each new position from two neighbouring bits and select it
  // Running entry i lands at i + r, where r is the edge of row i; batch
  // entry j lands at j + s, where s is the edge of column j.
  always_comb begin
    for (int p = 0; p < K; p++) begin
      merged_valid[p] = 1'b0;
      merged_score[p] = '0;
      merged_tag[p] = '0;
      for (int i = 0; i <= p; i++) begin
        logic keep;
        keep = !below[i][p - i];
        if (p > i) begin
          keep = keep && below[i][p - i - 1];
        end
        merged_valid[p] = merged_valid[p] | (keep & list_valid[i]);
        merged_score[p] = merged_score[p] | ({SCORE_W{keep}} & list_score[i]);
        merged_tag[p] = merged_tag[p] | ({TAG_W{keep}} & list_tag[i]);
      end
      for (int j = 0; j <= p; j++) begin
        logic take;
        take = below[p - j][j];
        if (p > j) begin
          take = take && !below[p - j - 1][j];
        end
        merged_valid[p] = merged_valid[p] | (take & batch_valid[j]);
        merged_score[p] = merged_score[p] | ({SCORE_W{take}} & batch_score[j]);
        merged_tag[p] = merged_tag[p] | ({TAG_W{take}} & batch_tag[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    list_valid <= merged_valid;
    list_score <= merged_score;
    list_tag <= merged_tag;
  end

endmodule
