// BIST controller

module tsd_bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       start,

  // operation broadcast
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_value,
  output logic       bist_checker,

  // compare broadcast
  output logic       bist_compare,
  output logic       bist_expect,
  output logic       bist_expect_checker,
  output logic       bist_expect_addr0,
  output logic       bist_clear,

  output logic       done
);

  logic       start_seen;
  logic       start_edge;
  logic       running;
  logic       draining;

  // March position
  logic       checkerboard;
  logic [2:0] element;
  logic [7:0] count;
  logic       phase;

  // current operation
  logic       single;
  logic       read_step;
  logic       descending;
  logic       element_end;
  logic       test_end;

  // compare pipeline
  logic       last_issued;
  logic       compare_delayed;
  logic       expect_delayed;
  logic       checker_delayed;
  logic       addr0_delayed;
  logic       last_delayed;
  logic       last_compare;
  logic       last_checked;

  // detect the start
  assign draining = last_issued | last_delayed | last_compare | last_checked;
  assign start_edge = start & ~start_seen & bist_mode & ~running & ~draining;

  // decode the March element
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0); phase 0 is the read of a two-step element.
  assign single = (element == 3'd0) | (element == 3'd5);
  assign read_step = (element == 3'd5) | ((element != 3'd0) & ~phase);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = (single | phase) & (count == 8'd255);
  assign test_end = element_end & (element == 3'd5) & checkerboard;

  // sequence the run
  // start_seen follows the start in reset as well, so that a start held high
  // across a reset is not taken for a rising edge.
  always_ff @(posedge clk) begin
    start_seen <= start;
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start_edge) begin
      running <= 1'b1;
    end else if (!bist_mode || test_end) begin
      running <= 1'b0;
    end
  end

  // step through the March
  always_ff @(posedge clk) begin
    if (start_edge) begin
      checkerboard <= 1'b0;
      element <= 3'd0;
      count <= 8'd0;
      phase <= 1'b0;
    end else if (running) begin
      if (single || phase) begin
        count <= count + 8'd1;
        phase <= 1'b0;
      end else begin
        phase <= 1'b1;
      end
      if (element_end && element == 3'd5) begin
        checkerboard <= 1'b1;
        element <= 3'd0;
      end else if (element_end) begin
        element <= element + 3'd1;
      end
    end
  end

  // issue the operation
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      last_issued <= 1'b0;
    end else begin
      bist_ce <= running;
      bist_we <= running & ~read_step;
      last_issued <= running & test_end;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= descending ? ~count : count;
    bist_value <= element[0] ^ read_step;
    bist_checker <= checkerboard;
  end

  // delay the compare to the read latency
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      compare_delayed <= 1'b0;
      last_delayed <= 1'b0;
      bist_compare <= 1'b0;
      last_compare <= 1'b0;
      last_checked <= 1'b0;
    end else begin
      compare_delayed <= bist_ce & ~bist_we;
      last_delayed <= last_issued;
      bist_compare <= compare_delayed;
      last_compare <= last_delayed;
      last_checked <= last_compare;
    end
  end

  always_ff @(posedge clk) begin
    expect_delayed <= bist_value;
    checker_delayed <= bist_checker;
    addr0_delayed <= bist_addr[0];
    bist_expect <= expect_delayed;
    bist_expect_checker <= checker_delayed;
    bist_expect_addr0 <= addr0_delayed;
  end

  // clear the failures and report the end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_clear <= 1'b0;
      done <= 1'b0;
    end else begin
      bist_clear <= start_edge;
      if (start_edge) begin
        done <= 1'b0;
      end else if (last_checked) begin
        done <= 1'b1;
      end
    end
  end

endmodule
