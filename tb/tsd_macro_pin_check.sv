// Macro pin check

module tsd_macro_pin_check (
  input logic   clk,
  input logic   rst_n,
  input logic   bist_mode,
  input logic   test_mode,
  input logic   scan_en,
  input longint cycle
);

  localparam int MACROS = 34;
  localparam int RMATRIX_BASE = 16;
  localparam int PRIOR_BASE = 22;
  localparam int RESET_STAGES = 3;
  localparam int FAILURES_SHOWN = 20;

  int     reset_edges;
  bit     armed;
  bit     counting;
  longint checked;
  longint edges [MACROS];
  longint low_edges;
  longint vector_reads;
  longint vector_writes;
  longint rmatrix_reads;
  longint rmatrix_writes;
  longint prior_reads;
  longint prior_writes;
  int     violations;

  initial begin
    reset_edges = 0;
    armed = 1'b0;
    counting = 1'b0;
    checked = 0;
    low_edges = 0;
    vector_reads = 0;
    vector_writes = 0;
    rmatrix_reads = 0;
    rmatrix_writes = 0;
    prior_reads = 0;
    prior_writes = 0;
    violations = 0;
    for (int index = 0; index < MACROS; index++) begin
      edges[index] = 0;
      tsd_fault_pkg::edge_seen[index] = 1'b0;
    end
  end

  function automatic void violation(string message);
    violations = violations + 1;
    if (violations <= FAILURES_SHOWN) begin
      $display("[cycle %0d] FAIL macro pins: %s", cycle, message);
    end else if (violations == FAILURES_SHOWN + 1) begin
      $display("[cycle %0d] further macro pin failures are counted, not shown", cycle);
    end
  endfunction

  // Check one access kind of one buffer in one cycle
  // The enabled macros of one kind must be exactly the words of one group
  // (vector bank and row, R bank, or prior row), at one address. The group
  // is returned, or -1 for none.
  function automatic int group_of(string buffer, string kind, int base, int groups, int words, bit want_write);
    int group;
    int count;
    logic [7:0] addr;
    group = -1;
    count = 0;
    addr = '0;
    for (int place = 0; place < groups * words; place++) begin
      int index;
      index = base + place;
      if (tsd_fault_pkg::edge_seen[index] && tsd_fault_pkg::edge_ce[index] === 1'b1 &&
          tsd_fault_pkg::edge_we[index] === want_write) begin
        if (group < 0) begin
          group = place / words;
          addr = tsd_fault_pkg::edge_addr[index];
        end else if (place / words != group) begin
          violation($sformatf("%s buffer %s enables macro %0d outside group %0d of this cycle", buffer, kind, index,
                              group));
        end else if (tsd_fault_pkg::edge_addr[index] !== addr) begin
          violation($sformatf("%s buffer %s has address %0d at macro %0d and %0d at the group's first word", buffer,
                              kind, tsd_fault_pkg::edge_addr[index], index, addr));
        end
        count = count + 1;
      end
    end
    if (group >= 0 && count != words) begin
      violation($sformatf("%s buffer %s enables %0d macros, not the %0d words of one group", buffer, kind, count,
                          words));
    end
    return group;
  endfunction

  // Count the rising edges with rst_n low
  always @(posedge clk) begin
    reset_edges <= rst_n === 1'b0 ? reset_edges + 1 : 0;
  end

  // Check the pins that the macros took at the last edge
  always @(negedge clk) begin
    int vector_read;
    int vector_write;
    int rmatrix_read;
    int rmatrix_write;
    int prior_read;
    int prior_write;
    bit shift;
    shift = scan_en === 1'b1 || test_mode === 1'b1;
    if (counting && !shift) begin
      checked = checked + 1;

      // every edge must meet a high chip enable
      for (int index = 0; index < MACROS; index++) begin
        if (tsd_fault_pkg::edge_seen[index]) begin
          edges[index] = edges[index] + 1;
          if (tsd_fault_pkg::edge_ce[index] !== 1'b1) begin
            low_edges = low_edges + 1;
            violation($sformatf("macro %0d has a clock edge with chip enable %b outside shift", index,
                                tsd_fault_pkg::edge_ce[index]));
          end else if ($isunknown(tsd_fault_pkg::edge_we[index]) || $isunknown(tsd_fault_pkg::edge_addr[index])) begin
            violation($sformatf("macro %0d is enabled with write enable %b and address %b", index,
                                tsd_fault_pkg::edge_we[index], tsd_fault_pkg::edge_addr[index]));
          end
        end
      end

      if (bist_mode === 1'b0) begin
        // one access of each kind per buffer, on whole groups
        vector_read = group_of("vector", "read", 0, 8, 2, 1'b0);
        vector_write = group_of("vector", "write", 0, 8, 2, 1'b1);
        rmatrix_read = group_of("R", "read", RMATRIX_BASE, 2, 3, 1'b0);
        rmatrix_write = group_of("R", "write", RMATRIX_BASE, 2, 3, 1'b1);
        prior_read = group_of("prior", "read", PRIOR_BASE, 4, 3, 1'b0);
        prior_write = group_of("prior", "write", PRIOR_BASE, 4, 3, 1'b1);

        // ingress loads one bank while the passes read the other
        if (vector_read >= 0 && vector_write >= 0 && vector_read / 4 == vector_write / 4) begin
          violation($sformatf("vector bank %0d is read and written in one cycle", vector_read / 4));
        end
        if (rmatrix_read >= 0 && rmatrix_write >= 0 && rmatrix_read == rmatrix_write) begin
          violation($sformatf("R bank %0d is read and written in one cycle", rmatrix_read));
        end
        vector_reads = vector_reads + longint'(vector_read >= 0);
        vector_writes = vector_writes + longint'(vector_write >= 0);
        rmatrix_reads = rmatrix_reads + longint'(rmatrix_read >= 0);
        rmatrix_writes = rmatrix_writes + longint'(rmatrix_write >= 0);
        prior_reads = prior_reads + longint'(prior_read >= 0);
        prior_writes = prior_writes + longint'(prior_write >= 0);
      end
    end

    // Arm once rst_n has been low on the edges of the synchronizer and the
    // region copy, and count from the cycle after, when the collars' enable
    // flops have taken the reset. Shift leaves scan data in those flops, so
    // it disarms the check until the next reset.
    if (shift) begin
      armed = 1'b0;
      counting = 1'b0;
    end
    if (armed) begin
      counting = 1'b1;
    end
    if (rst_n === 1'b0 && reset_edges >= RESET_STAGES) begin
      armed = 1'b1;
    end
    for (int index = 0; index < MACROS; index++) begin
      tsd_fault_pkg::edge_seen[index] = 1'b0;
    end
  end

  // Print the counts and return the failures
  function automatic int report();
    longint total;
    int     failures;
    failures = violations;
    total = 0;
    for (int index = 0; index < MACROS; index++) begin
      total = total + edges[index];
    end
    $display("macro pin check: %0d cycles checked, %0d macro clock edges, %0d at a low chip enable", checked, total,
             low_edges);
    $display("macro pin check: functional accesses: vector %0d reads %0d writes, R %0d reads %0d writes, %s",
             vector_reads, vector_writes, rmatrix_reads, rmatrix_writes,
             $sformatf("prior %0d reads %0d writes", prior_reads, prior_writes));
    if (tsd_fault_pkg::unnamed_edges != 0) begin
      $display("macro pin check: FAIL, %0d clock edges came from a macro whose name gives no BIST index",
               tsd_fault_pkg::unnamed_edges);
      failures = failures + 1;
    end
    if (checked == 0 || total == 0) begin
      $display("macro pin check: FAIL, no cycle or no macro clock edge was checked");
      failures = failures + 1;
    end
    $display("macro pin check: %0d violations", violations);
    return failures;
  endfunction

  // report once on the bench's request
  initial begin
    tsd_check_pkg::attach("macro pins");
    wait (tsd_check_pkg::report_now);
    tsd_check_pkg::report_result(report());
  end

endmodule
