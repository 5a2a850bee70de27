// Output queue

module tsd_output_queue
  import tsd_pkg::*;
  import tsd_control_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  bist_mode,

  // pass headers
  input  logic                  header_push,
  input  header_t               header,
  output logic                  header_room,

  // LLR unit
  input  logic                  write_valid,
  input  logic [LLR_BUS_W-1:0]  write_llr,
  input  logic                  write_first,
  input  logic                  write_last,

  // LLR port
  output logic                  llr_valid,
  output logic [LLR_BUS_W-1:0]  llr_data,
  output logic                  llr_echo,
  output logic                  llr_last,
  input  logic                  llr_ready,

  // output credits
  output logic                  credit_return
);

  localparam int ENTRY_W = LLR_BUS_W + 2;

  // data entries
  logic [ENTRY_W-1:0]          entries [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0]     write_select;
  logic [OUTPUT_DEPTH-1:0]     read_select;
  logic [OUTPUT_COUNT_W-1:0]   data_count;
  logic [OUTPUT_COUNT_W-1:0]   count_kept;
  logic [OUTPUT_COUNT_W-1:0]   count_sent;
  logic [ENTRY_W-1:0]          head_entry;
  logic [LLR_BUS_W-1:0]        head_llr;
  logic                        head_first;
  logic                        head_last;

  // header entries
  logic [HELD_HEADER_W-1:0]    headers [HEADER_DEPTH];
  logic [HEADER_POINTER_W-1:0] header_write_pointer;
  logic [HEADER_POINTER_W-1:0] header_read_pointer;
  logic [HEADER_COUNT_W-1:0]   header_count;
  logic                        pass_open;
  logic                        first_due;
  logic                        write_clk;

  // output register
  logic                        header_ready;
  logic                        data_ready;
  logic                        beat_ready;
  logic [LLR_BUS_W-1:0]        beat_data;
  logic                        load;
  logic                        send_header;
  logic                        send_data;

  // write the data entries
  // Each 194-bit entry has its own clock gate, opened only for its write.
  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    tsd_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write_valid & write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_last, write_first, write_llr};
    end

    assign entries[i] = stored;
  end

  // read the oldest entry
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      head_entry = head_entry | (entries[i] & {ENTRY_W{read_select[i]}});
    end
  end

  assign {head_last, head_first, head_llr} = head_entry;

  // write the header entries
  for (genvar h = 0; h < HEADER_DEPTH; h++) begin : header_entry
    logic                     header_clk;
    logic [HELD_HEADER_W-1:0] stored;

    tsd_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (header_push & (header_write_pointer == HEADER_POINTER_W'(h))),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk) begin
      stored <= hold_header(header);
    end

    assign headers[h] = stored;
  end

  assign header_room = header_count != HEADER_COUNT_W'(HEADER_DEPTH);

  // choose the next beat
  // The next pass's header leaves as soon as the last data beat of the pass
  // before it has left, so it never delays that pass's first data beat. The
  // choice uses state alone; llr_ready, which arrives late, only loads it.
  assign header_ready = ~pass_open & (header_count != '0);
  assign data_ready = pass_open & (data_count != '0);
  assign beat_ready = header_ready | data_ready;
  assign beat_data = header_ready
                   ? {{(LLR_BUS_W - $bits(header_t)){1'b0}}, release_header(headers[header_read_pointer])}
                   : head_llr;
  assign load = ~llr_valid | llr_ready;
  assign send_header = load & header_ready;
  assign send_data = load & data_ready;

  // form both next counts ahead of llr_ready
  // llr_ready arrives 360 ps into the cycle, so it only selects between
  // counts that state alone has already formed.
  assign count_kept = data_count + OUTPUT_COUNT_W'(write_valid);
  assign count_sent = count_kept - OUTPUT_COUNT_W'(1);

  // move the data pointers
  // The write pointer's gate is also open in reset, because the reset must
  // reach the pointer while no LLR is written.
  tsd_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_select <= OUTPUT_DEPTH'(1);
    end else begin
      write_select <= {write_select[OUTPUT_DEPTH-2:0], write_select[OUTPUT_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= OUTPUT_DEPTH'(1);
      data_count <= '0;
    end else begin
      if (send_data) begin
        read_select <= {read_select[OUTPUT_DEPTH-2:0], read_select[OUTPUT_DEPTH-1]};
        data_count <= count_sent;
      end else begin
        data_count <= count_kept;
      end
    end
  end

  // move the header pointers and track the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_pointer <= '0;
      header_read_pointer <= '0;
      header_count <= '0;
      pass_open <= 1'b0;
      first_due <= 1'b0;
    end else begin
      if (header_push) begin
        header_write_pointer <= header_write_pointer + 1'b1;
      end
      if (send_header) begin
        header_read_pointer <= header_read_pointer + 1'b1;
        header_count <= header_count + HEADER_COUNT_W'(header_push) - HEADER_COUNT_W'(1);
      end else begin
        header_count <= header_count + HEADER_COUNT_W'(header_push);
      end
      if (send_header) begin
        pass_open <= 1'b1;
        first_due <= 1'b1;
      end else if (send_data) begin
        pass_open <= ~head_last;
        first_due <= 1'b0;
      end
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_echo <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      if (bist_mode) begin
        llr_valid <= 1'b0;
      end else if (load) begin
        llr_valid <= beat_ready;
      end
      if (load && beat_ready) begin
        llr_echo <= header_ready;
        llr_last <= data_ready & head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && beat_ready) begin
      llr_data <= beat_data;
    end
  end

  // return a credit for each data beat taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= llr_valid & llr_ready & ~llr_echo;
    end
  end

`ifndef SYNTHESIS
  // hold the checks off until a reset
  // Shift loads every register, and this region's reset copy falls only some
  // edges after rst_n, so after power-up and after any edge in shift the
  // checks wait for an edge with the region's reset low.
  logic stale_state;
  logic checks_off;

  initial stale_state = 1'b1;

  always @(posedge clk) begin
    stale_state <= scan_en === 1'b1 || test_mode === 1'b1 || (stale_state && rst_n !== 1'b0);
  end

  assign checks_off = stale_state || rst_n !== 1'b1 || scan_en === 1'b1 || test_mode === 1'b1;

  // check the credits and the pass order
  assert property (@(posedge clk) disable iff (checks_off)
    !(write_valid && data_count == OUTPUT_COUNT_W'(OUTPUT_DEPTH)));

  assert property (@(posedge clk) disable iff (checks_off)
    !send_data || head_first == first_due);
`endif

endmodule
