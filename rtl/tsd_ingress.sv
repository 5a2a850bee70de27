// QR ingress

module tsd_ingress
  import tsd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_mode,

  // QR port
  input  logic                 qr_valid,
  input  logic [QR_W-1:0]      qr_data,
  output logic                 qr_ready,

  // bank status and configuration
  input  logic [1:0]           bank_ready,
  output config_t [1:0]        bank_config,

  // window close
  output logic                 close_valid,
  output logic                 close_bank,
  output logic [LEN_W-1:0]     close_vectors,
  output errors_t              close_errors,
  output logic [WINDOW_W-1:0]  close_window,

  // buffer writes into the loading bank
  output logic                 wr_bank,
  output logic                 vector_wr_en,
  output logic [VEC_W-1:0]     vector_wr_vector,
  output logic [111:0]         vector_wr_data,
  output logic                 rmatrix_wr_en,
  output logic [6:0]           rmatrix_wr_group,
  output logic [191:0]         rmatrix_wr_data
);

  // skid buffer output
  logic                beat_valid;
  logic [QR_W-1:0]     beat;
  logic                beat_taken;

  // beat decode
  logic [3:0]          beat_type;
  logic                is_config;
  logic                is_start;
  logic                is_first;
  logic                is_second;
  logic                is_vector;
  logic                is_other;

  // window state
  logic [HELD_CONFIG_W-1:0] next_config;
  logic [1:0][HELD_CONFIG_W-1:0] bank_config_held;
  config_t             packet_config;
  logic                window_open;
  logic                load_bank;
  logic [LEN_W-1:0]    vector_count;
  logic [LEN_W-1:0]    count_next;
  logic [LEN_W-1:0]    window_length;
  logic                final_vector;
  logic                group_has_r;
  logic                first_held;
  logic [95:0]         first_half;
  errors_t             window_errors;
  logic                pending_orphan;
  logic                pending_long;
  logic                closed_full;
  logic [WINDOW_W-1:0] window_number;

  // beat actions
  logic                open_window;
  logic                restart_window;
  logic                close_short;
  logic                close_full;
  logic                hold_first;
  logic                write_r;
  logic                write_vector;
  logic                frame_error;
  logic                orphan_error;
  logic                long_error;
  errors_t             errors_next;

  // gated clocks
  logic                close_clk;
  logic                vector_clk;
  logic                rmatrix_clk;

  // register the port
  tsd_skid_buffer #(
    .WIDTH(QR_W)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (~bist_mode),
    .in_valid (qr_valid),
    .in_data  (qr_data),
    .in_ready (qr_ready),
    .out_valid(beat_valid),
    .out_data (beat),
    .out_ready(beat_taken)
  );

  // decode the beat
  assign beat_type = beat[127:124];
  assign is_config = beat_type == BEAT_CONFIG;
  assign is_start = (beat_type == BEAT_R_FIRST) & beat[START_BIT];
  assign is_first = (beat_type == BEAT_R_FIRST) & ~beat[START_BIT];
  assign is_second = beat_type == BEAT_R_SECOND;
  assign is_vector = beat_type == BEAT_VECTOR;
  assign is_other = ~(is_config | (beat_type == BEAT_R_FIRST) | is_second | is_vector);

  // clamp a configuration packet
  always_comb begin
    packet_config.passes = (beat[1:0] == 2'd0) ? 2'd1 : beat[1:0];
    if (beat[14:4] < 11'd8) begin
      packet_config.length = 11'd8;
    end else if (beat[14:4] > LEN_W'(MAX_L)) begin
      packet_config.length = LEN_W'(MAX_L);
    end else begin
      packet_config.length = {beat[14:7], 3'd0};
    end
    packet_config.shift = (beat[19:16] > MAX_SHIFT) ? MAX_SHIFT : beat[19:16];
    packet_config.half = beat[20];
    packet_config.clip = (beat[30:24] == 7'd0) ? 7'd1 : beat[30:24];
    packet_config.restart = beat[35:32];
  end

  // decide the start
  // A start closes a window that holds vectors and stays at the head; the
  // next cycle it opens the other bank once that bank is free.
  assign window_length = bank_config[load_bank].length;
  assign bank_config = {release_config(bank_config_held[1]), release_config(bank_config_held[0])};
  assign close_short = beat_valid & is_start & window_open & (vector_count != '0);
  assign restart_window = beat_valid & is_start & window_open & (vector_count == '0);
  assign open_window = beat_valid & is_start & ~window_open & ~bank_ready[load_bank];
  assign beat_taken = beat_valid & (~is_start | restart_window | open_window);

  // decide the other beats
  assign hold_first = beat_valid & is_first & window_open & (vector_count[2:0] == 3'd0);
  assign write_r = beat_valid & is_second & window_open & first_held;
  assign write_vector = beat_valid & is_vector & window_open & group_has_r;
  assign count_next = vector_count + 11'd1;
  assign close_full = write_vector & final_vector;

  // classify the errors
  always_comb begin
    frame_error = 1'b0;
    orphan_error = 1'b0;
    long_error = 1'b0;
    if (beat_valid && !window_open && !is_start && !is_config) begin
      long_error = is_vector & closed_full;
      orphan_error = ~(is_vector & closed_full);
    end
    if (beat_valid && window_open) begin
      frame_error = (is_first & ((vector_count[2:0] != 3'd0) | first_held))
                  | (is_second & (~first_held | group_has_r))
                  | (is_vector & (first_held | ~group_has_r))
                  | is_other;
    end
  end

  always_comb begin
    errors_next = window_errors;
    errors_next.frame = window_errors.frame | frame_error;
    errors_next.short_window = close_short;
  end

  // track the open window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_config <= hold_config('{restart: DEFAULT_RESTART, clip: DEFAULT_CLIP, half: DEFAULT_HALF,
                                   shift: DEFAULT_SHIFT, length: DEFAULT_LENGTH, passes: DEFAULT_PASSES});
      bank_config_held <= '0;
      window_open <= 1'b0;
      load_bank <= 1'b0;
      vector_count <= '0;
      final_vector <= 1'b0;
      group_has_r <= 1'b0;
      first_held <= 1'b0;
      window_errors <= '0;
      pending_orphan <= 1'b0;
      pending_long <= 1'b0;
      closed_full <= 1'b0;
      window_number <= '0;
    end else begin
      if (beat_valid && is_config) begin
        next_config <= hold_config(packet_config);
      end

      // open or restart a window
      if (open_window || restart_window) begin
        bank_config_held[load_bank] <= next_config;
        window_open <= 1'b1;
        vector_count <= '0;
        final_vector <= 1'b0;
        group_has_r <= 1'b0;
        first_held <= 1'b1;
        closed_full <= 1'b0;
      end
      if (open_window) begin
        window_errors <= '{orphan: pending_orphan, frame: 1'b0, long_window: pending_long,
                           short_window: 1'b0};
        pending_orphan <= 1'b0;
        pending_long <= 1'b0;
      end else begin
        window_errors <= errors_next;
        pending_orphan <= pending_orphan | orphan_error;
        pending_long <= pending_long | long_error;
      end

      // load groups and vectors
      if (hold_first) begin
        first_held <= 1'b1;
      end
      if (write_r) begin
        first_held <= 1'b0;
        group_has_r <= 1'b1;
      end
      if (beat_valid && is_vector && window_open) begin
        first_held <= 1'b0;
      end

      // The next vector's closing compare is made here, one beat early, to
      // keep the adder off the path from the beat to the window state.
      if (write_vector) begin
        vector_count <= count_next;
        final_vector <= vector_count + 11'd2 == window_length;
        if (count_next[2:0] == 3'd0) begin
          group_has_r <= 1'b0;
        end
      end

      // close the window
      if (close_full || close_short) begin
        window_open <= 1'b0;
        load_bank <= ~load_bank;
        window_number <= window_number + 2'd1;
      end
      if (close_full) begin
        closed_full <= 1'b1;
      end
    end
  end

  // hold the first half
  always_ff @(posedge clk) begin
    if (open_window || restart_window || hold_first) begin
      first_half <= beat[95:0];
    end
  end

  // hand the closed window over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_full | close_short;
    end
  end

  // load the close registers on every beat of an open window
  // The gate then sees flops alone. A close shuts the window at the edge that
  // loads it, so the registers hold through the close_valid cycle, the only
  // one in which the window control reads them.
  tsd_clock_gate u_close_gate (
    .clk        (clk),
    .enable     (beat_valid & window_open),
    .test_enable(scan_en),
    .gated_clk  (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_bank <= load_bank;
    close_vectors <= close_full ? count_next : vector_count;
    close_errors <= errors_next;
    close_window <= window_number;
  end

  // write the loading bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_wr_en <= 1'b0;
      rmatrix_wr_en <= 1'b0;
    end else begin
      vector_wr_en <= write_vector;
      rmatrix_wr_en <= write_r;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank <= load_bank;
  end

  // load the write data on every beat that the window state lets write
  // The beat type is left out of both enables, so the gates see flops alone.
  // The buffers read these registers only with their write enable, which
  // keeps the full condition.
  tsd_clock_gate u_vector_gate (
    .clk        (clk),
    .enable     (beat_valid & window_open & group_has_r),
    .test_enable(scan_en),
    .gated_clk  (vector_clk)
  );

  tsd_clock_gate u_rmatrix_gate (
    .clk        (clk),
    .enable     (beat_valid & window_open & first_held),
    .test_enable(scan_en),
    .gated_clk  (rmatrix_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_wr_vector <= vector_count[VEC_W-1:0];
    vector_wr_data <= beat[111:0];
  end

  always_ff @(posedge rmatrix_clk) begin
    rmatrix_wr_group <= vector_count[9:3];
    rmatrix_wr_data <= {beat[95:0], first_half};
  end

endmodule
