// Checks bound into the RTL

// These modules exist only in the RTL, so a netlist build of the bench has
// none of these checks, and the bench reports which ones were attached.
bind tsd_bist_ctrl tsd_macro_enable_check enable_check (
  .clk (clk)
);

bind tsd_prior_ingress tsd_prior_port_check #(
  .DATA_W   (tsd_pkg::LLR_BUS_W),
  .VECTOR_W (tsd_pkg::VEC_W)
) prior_port_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .bist_mode     (bist_mode),
  .pri_valid     (pri_valid),
  .pri_ready     (pri_ready),
  .beat_valid    (beat_valid),
  .skid_valid    (u_skid.skid_valid),
  .beat_wanted   (beat_wanted),
  .producer_read (producer_read),
  .take          (take),
  .taken_count   (taken_count),
  .beat_data     (beat_data),
  .wr_en         (wr_en),
  .wr_done       (wr_done),
  .wr_vector     (wr_vector),
  .wr_data       (wr_data)
);

bind tsd_prior_buffer tsd_prior_read_check #(
  .DATA_W   (tsd_pkg::LLR_BUS_W),
  .VECTOR_W (tsd_pkg::VEC_W)
) prior_read_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .bist_mode (bist_mode),
  .wr_en     (wr_en),
  .wr_vector (wr_vector),
  .wr_data   (wr_data),
  .wr_done   (wr_done),
  .rd_en     (rd_en),
  .rd_vector (rd_vector),
  .rd_data   (rd_data)
);
