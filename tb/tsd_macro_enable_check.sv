// Macro enable check

module tsd_macro_enable_check (
  input logic clk
);

  // BIST indexes of the specification
  localparam int MACROS = 34;
  localparam int RMATRIX_BASE = 16;
  localparam int PRIOR_BASE = 22;
  localparam int FAILURES_SHOWN = 20;
  localparam int RESET_STAGES = 3;

  typedef enum int {VECTOR, RMATRIX, PRIOR} buffer_t;

  // one cycle's access at a buffer's ports
  typedef struct {
    logic       rst_n;
    logic       test_mode;
    logic       bist_mode;
    logic       bist_ce;
    logic       bist_we;
    logic [7:0] bist_addr;
    logic       wr_en;
    logic       wr_bank;
    logic [9:0] wr_vector;
    logic       rd_en;
    logic       rd_bank;
    logic [9:0] rd_vector;
  } request_t;

  // macro pins by BIST index
  logic [MACROS-1:0] pin_ce;
  logic [MACROS-1:0] pin_we;
  logic [7:0]        pin_addr [MACROS];

  request_t now [3];
  request_t last [3];
  bit       armed [3];
  longint   checked [3];
  longint   active [3];
  longint   reads [MACROS];
  longint   writes [MACROS];
  int       violations;
  int       reset_edges;

  // macro clock edges by BIST index
  bit       edges_armed [3];
  longint   edges [MACROS];
  longint   enabled_edges [MACROS];
  longint   bad_edges [MACROS];

  for (genvar b = 0; b < 2; b++) begin : vector_bank
    for (genvar r = 0; r < 4; r++) begin : vector_row
      for (genvar w = 0; w < 2; w++) begin : vector_word
        localparam int INDEX = 8 * b + 2 * r + w;
        assign pin_ce[INDEX] = tallapoosa_sd_tb.dut.u_vector_buffer.bank[b].row[r].word[w].u_sram.u_macro.ce_in;
        assign pin_we[INDEX] = tallapoosa_sd_tb.dut.u_vector_buffer.bank[b].row[r].word[w].u_sram.u_macro.we_in;
        assign pin_addr[INDEX] = tallapoosa_sd_tb.dut.u_vector_buffer.bank[b].row[r].word[w].u_sram.u_macro.addr_in;

        always @(posedge tallapoosa_sd_tb.dut.u_vector_buffer.bank[b].row[r].word[w].u_sram.u_macro.clk) begin
          clock_edge(INDEX, tallapoosa_sd_tb.dut.u_vector_buffer.bank[b].row[r].word[w].u_sram.u_macro.ce_in,
                     tallapoosa_sd_tb.dut.u_vector_buffer.bank[b].row[r].word[w].u_sram.scan_en,
                     tallapoosa_sd_tb.dut.u_vector_buffer.bank[b].row[r].word[w].u_sram.test_mode);
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : rmatrix_bank
    for (genvar w = 0; w < 3; w++) begin : rmatrix_word
      localparam int INDEX = RMATRIX_BASE + 3 * b + w;
      assign pin_ce[INDEX] = tallapoosa_sd_tb.dut.u_rmatrix_buffer.bank[b].word[w].u_sram.u_macro.ce_in;
      assign pin_we[INDEX] = tallapoosa_sd_tb.dut.u_rmatrix_buffer.bank[b].word[w].u_sram.u_macro.we_in;
      assign pin_addr[INDEX] = {1'b0, tallapoosa_sd_tb.dut.u_rmatrix_buffer.bank[b].word[w].u_sram.u_macro.addr_in};

      always @(posedge tallapoosa_sd_tb.dut.u_rmatrix_buffer.bank[b].word[w].u_sram.u_macro.clk) begin
        clock_edge(INDEX, tallapoosa_sd_tb.dut.u_rmatrix_buffer.bank[b].word[w].u_sram.u_macro.ce_in,
                   tallapoosa_sd_tb.dut.u_rmatrix_buffer.bank[b].word[w].u_sram.scan_en,
                   tallapoosa_sd_tb.dut.u_rmatrix_buffer.bank[b].word[w].u_sram.test_mode);
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : prior_row
    for (genvar w = 0; w < 3; w++) begin : prior_word
      localparam int INDEX = PRIOR_BASE + 3 * r + w;
      assign pin_ce[INDEX] = tallapoosa_sd_tb.dut.u_prior_buffer.row[r].word[w].u_sram.u_macro.ce_in;
      assign pin_we[INDEX] = tallapoosa_sd_tb.dut.u_prior_buffer.row[r].word[w].u_sram.u_macro.we_in;
      assign pin_addr[INDEX] = tallapoosa_sd_tb.dut.u_prior_buffer.row[r].word[w].u_sram.u_macro.addr_in;

      always @(posedge tallapoosa_sd_tb.dut.u_prior_buffer.row[r].word[w].u_sram.u_macro.clk) begin
        clock_edge(INDEX, tallapoosa_sd_tb.dut.u_prior_buffer.row[r].word[w].u_sram.u_macro.ce_in,
                   tallapoosa_sd_tb.dut.u_prior_buffer.row[r].word[w].u_sram.scan_en,
                   tallapoosa_sd_tb.dut.u_prior_buffer.row[r].word[w].u_sram.test_mode);
      end
    end
  end

  // sample the buffer ports
  always_comb begin
    now[VECTOR].rst_n = tallapoosa_sd_tb.dut.u_vector_buffer.rst_n;
    now[VECTOR].test_mode = tallapoosa_sd_tb.dut.u_vector_buffer.test_mode;
    now[VECTOR].bist_mode = tallapoosa_sd_tb.dut.u_vector_buffer.bist_mode;
    now[VECTOR].bist_ce = tallapoosa_sd_tb.dut.u_vector_buffer.bist_ce;
    now[VECTOR].bist_we = tallapoosa_sd_tb.dut.u_vector_buffer.bist_we;
    now[VECTOR].bist_addr = tallapoosa_sd_tb.dut.u_vector_buffer.bist_addr;
    now[VECTOR].wr_en = tallapoosa_sd_tb.dut.u_vector_buffer.wr_en;
    now[VECTOR].wr_bank = tallapoosa_sd_tb.dut.u_vector_buffer.wr_bank;
    now[VECTOR].wr_vector = tallapoosa_sd_tb.dut.u_vector_buffer.wr_vector;
    now[VECTOR].rd_en = tallapoosa_sd_tb.dut.u_vector_buffer.rd_en;
    now[VECTOR].rd_bank = tallapoosa_sd_tb.dut.u_vector_buffer.rd_bank;
    now[VECTOR].rd_vector = tallapoosa_sd_tb.dut.u_vector_buffer.rd_vector;

    now[RMATRIX].rst_n = tallapoosa_sd_tb.dut.u_rmatrix_buffer.rst_n;
    now[RMATRIX].test_mode = tallapoosa_sd_tb.dut.u_rmatrix_buffer.test_mode;
    now[RMATRIX].bist_mode = tallapoosa_sd_tb.dut.u_rmatrix_buffer.bist_mode;
    now[RMATRIX].bist_ce = tallapoosa_sd_tb.dut.u_rmatrix_buffer.bist_ce;
    now[RMATRIX].bist_we = tallapoosa_sd_tb.dut.u_rmatrix_buffer.bist_we;
    now[RMATRIX].bist_addr = tallapoosa_sd_tb.dut.u_rmatrix_buffer.bist_addr;
    now[RMATRIX].wr_en = tallapoosa_sd_tb.dut.u_rmatrix_buffer.wr_en;
    now[RMATRIX].wr_bank = tallapoosa_sd_tb.dut.u_rmatrix_buffer.wr_bank;
    now[RMATRIX].wr_vector = {3'b000, tallapoosa_sd_tb.dut.u_rmatrix_buffer.wr_group};
    now[RMATRIX].rd_en = tallapoosa_sd_tb.dut.u_rmatrix_buffer.rd_en;
    now[RMATRIX].rd_bank = tallapoosa_sd_tb.dut.u_rmatrix_buffer.rd_bank;
    now[RMATRIX].rd_vector = {3'b000, tallapoosa_sd_tb.dut.u_rmatrix_buffer.rd_group};

    now[PRIOR].rst_n = tallapoosa_sd_tb.dut.u_prior_buffer.rst_n;
    now[PRIOR].test_mode = tallapoosa_sd_tb.dut.u_prior_buffer.test_mode;
    now[PRIOR].bist_mode = tallapoosa_sd_tb.dut.u_prior_buffer.bist_mode;
    now[PRIOR].bist_ce = tallapoosa_sd_tb.dut.u_prior_buffer.bist_ce;
    now[PRIOR].bist_we = tallapoosa_sd_tb.dut.u_prior_buffer.bist_we;
    now[PRIOR].bist_addr = tallapoosa_sd_tb.dut.u_prior_buffer.bist_addr;
    now[PRIOR].wr_en = tallapoosa_sd_tb.dut.u_prior_buffer.wr_en;
    now[PRIOR].wr_bank = 1'b0;
    now[PRIOR].wr_vector = tallapoosa_sd_tb.dut.u_prior_buffer.wr_vector;
    now[PRIOR].rd_en = tallapoosa_sd_tb.dut.u_prior_buffer.rd_en;
    now[PRIOR].rd_bank = 1'b0;
    now[PRIOR].rd_vector = tallapoosa_sd_tb.dut.u_prior_buffer.rd_vector;
  end

  initial begin
    violations = 0;
    reset_edges = 0;
    for (int index = 0; index < MACROS; index++) begin
      reads[index] = 0;
      writes[index] = 0;
      edges[index] = 0;
      enabled_edges[index] = 0;
      bad_edges[index] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      armed[i] = 1'b0;
      edges_armed[i] = 1'b0;
      checked[i] = 0;
      active[i] = 0;
    end
  end

  function automatic buffer_t buffer_of(int index);
    return index < RMATRIX_BASE ? VECTOR : index < PRIOR_BASE ? RMATRIX : PRIOR;
  endfunction

  function automatic string macro_text(int index);
    case (buffer_of(index))
      VECTOR: return $sformatf("macro %0d (vector bank %0d row %0d word %0d)", index, index / 8, (index / 2) % 4,
                               index % 2);
      RMATRIX: return $sformatf("macro %0d (R bank %0d word %0d)", index, (index - RMATRIX_BASE) / 3,
                                (index - RMATRIX_BASE) % 3);
      default: return $sformatf("macro %0d (prior row %0d word %0d)", index, (index - PRIOR_BASE) / 3,
                                (index - PRIOR_BASE) % 3);
    endcase
  endfunction

  // Describe the access that a request makes
  function automatic string access_text(buffer_t buffer, request_t request);
    string text;
    string place;
    if (request.rst_n !== 1'b1) begin
      return $sformatf("reset (rst_n %b)", request.rst_n);
    end
    if (request.bist_mode !== 1'b0) begin
      return $sformatf("BIST (bist_mode %b) ce %b we %b address %0d", request.bist_mode, request.bist_ce,
                       request.bist_we, request.bist_addr);
    end
    text = "";
    if (request.wr_en !== 1'b0) begin
      place = buffer == VECTOR ? $sformatf("bank %0d vector %0d", request.wr_bank, request.wr_vector)
            : buffer == RMATRIX ? $sformatf("bank %0d group %0d", request.wr_bank, request.wr_vector)
            : $sformatf("vector %0d", request.wr_vector);
      text = $sformatf("write (wr_en %b) %s", request.wr_en, place);
    end
    if (request.rd_en !== 1'b0) begin
      place = buffer == VECTOR ? $sformatf("bank %0d vector %0d", request.rd_bank, request.rd_vector)
            : buffer == RMATRIX ? $sformatf("bank %0d group %0d", request.rd_bank, request.rd_vector)
            : $sformatf("vector %0d", request.rd_vector);
      text = {text, text == "" ? "" : " and ", $sformatf("read (rd_en %b) %s", request.rd_en, place)};
    end
    return text == "" ? "idle" : text;
  endfunction

  // Apply the specification's rule to one macro
  function automatic void rule(int index, request_t request, output logic ce, output logic we,
                               output logic [7:0] addr, output logic clash);
    int   place;
    logic write;
    logic read;
    ce = 1'b0;
    we = 1'b0;
    addr = 'x;
    clash = 1'b0;
    place = index - (buffer_of(index) == VECTOR ? 0 : buffer_of(index) == RMATRIX ? RMATRIX_BASE : PRIOR_BASE);

    // reset clears the enables, BIST drives every macro
    if (request.rst_n === 1'b0) begin
      return;
    end
    if (request.rst_n !== 1'b1 || $isunknown(request.bist_mode)) begin
      ce = 1'bx;
      return;
    end
    if (request.bist_mode) begin
      ce = request.bist_ce;
      we = request.bist_we;
      addr = request.bist_addr;
      if (buffer_of(index) == RMATRIX) begin
        ce = request.bist_ce & ~request.bist_addr[7];
        addr = {1'b0, request.bist_addr[6:0]};
      end
      return;
    end

    // functional accesses
    case (buffer_of(index))
      VECTOR: begin
        write = request.wr_en & (request.wr_bank == 1'(place / 8)) & (request.wr_vector[9:8] == 2'((place / 2) % 4));
        read = request.rd_en & (request.rd_bank == 1'(place / 8)) & (request.rd_vector[9:8] == 2'((place / 2) % 4));
        addr = write ? request.wr_vector[7:0] : request.rd_vector[7:0];
        clash = write & read;
      end
      RMATRIX: begin
        write = request.wr_en & (request.wr_bank == 1'(place / 3));
        read = request.rd_en & (request.rd_bank == 1'(place / 3));
        addr = write ? request.wr_vector[7:0] : request.rd_vector[7:0];
        clash = write & read;
      end
      default: begin
        read = request.rd_en & (request.rd_vector[9:8] == 2'(place / 3));
        write = request.wr_en & (request.wr_vector[9:8] == 2'(place / 3)) &
                ~(request.rd_en & (request.rd_vector[9:8] == request.wr_vector[9:8]));
        addr = read ? request.rd_vector[7:0] : request.wr_vector[7:0];
      end
    endcase
    ce = write | read;
    we = write;
  endfunction

  function automatic void violation(int index, string message, request_t request);
    violations = violations + 1;
    if (violations <= FAILURES_SHOWN) begin
      $display("[cycle %0d] FAIL enable: %s %s; access of the cycle before: %s", tsd_check_pkg::cycle,
               macro_text(index), message, access_text(buffer_of(index), request));
    end else if (violations == FAILURES_SHOWN + 1) begin
      $display("[cycle %0d] further enable failures are counted, not shown", tsd_check_pkg::cycle);
    end
  endfunction

  // Count one edge at a macro's clock pin
  // The macro samples its chip enable at this edge, so the value read here is the one it takes. An edge is
  // exempt only while the wrapper's scan_en or test_mode is 1, and an unknown test input counts as functional.
  function automatic void clock_edge(int index, logic ce, logic scan_en, logic test_mode);
    if (!edges_armed[buffer_of(index)]) begin
      return;
    end
    edges[index] = edges[index] + 1;
    if (ce === 1'b1) begin
      enabled_edges[index] = enabled_edges[index] + 1;
    end else if (scan_en !== 1'b1 && test_mode !== 1'b1) begin
      bad_edges[index] = bad_edges[index] + 1;
      violations = violations + 1;
      if (violations <= FAILURES_SHOWN) begin
        $display("[cycle %0d] FAIL enable: %s has a clock edge with chip enable %b outside shift %s",
                 tsd_check_pkg::cycle, macro_text(index), ce,
                 $sformatf("(scan_en %b, test_mode %b)", scan_en, test_mode));
      end else if (violations == FAILURES_SHOWN + 1) begin
        $display("[cycle %0d] further enable failures are counted, not shown", tsd_check_pkg::cycle);
      end
    end
  endfunction

  // Count the rising edges since rst_n went low
  always @(posedge clk) begin
    reset_edges <= tallapoosa_sd_tb.dut.rst_n === 1'b0 ? reset_edges + 1 : 0;
  end

  // Compare each macro's pins with the access of the cycle before
  always @(negedge clk) begin
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       clash;
    logic       expected_ce;
    bit         access [3];
    for (int i = 0; i < 3; i++) begin
      access[i] = 1'b0;
    end

    for (int index = 0; index < MACROS; index++) begin
      buffer_t buffer;
      buffer = buffer_of(index);
      if (armed[buffer]) begin
        rule(index, last[buffer], ce, we, addr, clash);
        expected_ce = ce & ~now[buffer].test_mode;
        if (clash === 1'b1) begin
          violation(index, "has a read and a write in one cycle", last[buffer]);
        end
        if ($isunknown(expected_ce)) begin
          violation(index, $sformatf("has chip enable %b, but the access is unknown", pin_ce[index]), last[buffer]);
        end else if (pin_ce[index] !== expected_ce) begin
          violation(index, $sformatf("has chip enable %b, expected %b", pin_ce[index], expected_ce), last[buffer]);
        end else if (expected_ce && pin_we[index] !== we) begin
          violation(index, $sformatf("has write enable %b, expected %b", pin_we[index], we), last[buffer]);
        end else if (expected_ce && pin_addr[index] !== addr) begin
          violation(index, $sformatf("has address %0d, expected %0d", pin_addr[index], addr), last[buffer]);
        end
        if (expected_ce === 1'b1) begin
          access[buffer] = 1'b1;
          if (last[buffer].bist_mode === 1'b0) begin
            reads[index] = reads[index] + (we ? 0 : 1);
            writes[index] = writes[index] + (we ? 1 : 0);
          end
        end
      end
    end

    // count the cycles, then keep this cycle's access
    // Clock edges count from one cycle after arming, the first edge after the collar's enable flop took the reset.
    for (int i = 0; i < 3; i++) begin
      if (armed[i]) begin
        edges_armed[i] = 1'b1;
        checked[i] = checked[i] + 1;
        active[i] = active[i] + longint'(access[i]);
      end
      // Arm only once rst_n has been low on the three edges of the synchronizer and the region copy. Before
      // that the copy's 0 is the start value of a two-state simulator, which a four-state one shows as X.
      if (now[i].rst_n === 1'b0 && reset_edges >= RESET_STAGES) begin
        armed[i] = 1'b1;
      end
      last[i] = now[i];
    end
  end

  function automatic string list_text(ref longint counts [MACROS], input int first, input int count);
    string text;
    text = "";
    for (int index = first; index < first + count; index++) begin
      if (counts[index] == 0) begin
        text = {text, text == "" ? "" : " ", $sformatf("%0d", index)};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  // Print the counts and return the failures
  function automatic int report();
    string names [3];
    int    firsts [3];
    int    counts [3];
    int    failures;
    string unused;
    longint bad_total;
    names = '{"vector", "R", "prior"};
    firsts = '{0, RMATRIX_BASE, PRIOR_BASE};
    counts = '{RMATRIX_BASE, PRIOR_BASE - RMATRIX_BASE, MACROS - PRIOR_BASE};
    failures = violations;
    for (int i = 0; i < 3; i++) begin
      $display("enable check: %s buffer, %0d macros, %0d cycles checked, %0d with an access", names[i], counts[i],
               checked[i], active[i]);
      $display("enable check: %s buffer, macros never read: %s, never written: %s", names[i],
               list_text(reads, firsts[i], counts[i]), list_text(writes, firsts[i], counts[i]));
      if (checked[i] == 0) begin
        $display("enable check: FAIL, no cycle of the %s buffer was checked", names[i]);
        failures = failures + 1;
      end
    end

    // functional reads and writes of each macro, BIST cycles left out
    for (int index = 0; index < MACROS; index++) begin
      $display("enable check: %s, %0d functional reads, %0d functional writes", macro_text(index), reads[index],
               writes[index]);
    end

    // clock edges at each macro pin, from the first cycle after reset
    bad_total = 0;
    for (int index = 0; index < MACROS; index++) begin
      $display("enable check: %s, %0d clock edges, %0d enabled, %0d at a low chip enable outside shift",
               macro_text(index), edges[index], enabled_edges[index], bad_edges[index]);
      bad_total = bad_total + bad_edges[index];
    end
    if (bad_total != 0) begin
      $display("enable check: FAIL, %0d macro clock edges met a low or unknown chip enable outside shift", bad_total);
    end
    if (tsd_check_pkg::require_every_macro) begin
      unused = "";
      for (int index = 0; index < MACROS; index++) begin
        if (reads[index] == 0 || writes[index] == 0) begin
          unused = {unused, unused == "" ? "" : " ", $sformatf("%0d", index)};
        end
      end
      if (unused != "") begin
        $display("enable check: FAIL, this run must read and write every macro, but macros %s were not", unused);
        failures = failures + 1;
      end else begin
        $display("enable check: every macro was read and written in functional mode");
      end
    end
    $display("enable check: %0d violations", violations);
    return failures;
  endfunction

  // Report once on the bench's request
  initial begin
    tsd_check_pkg::attach("enable");
    wait (tsd_check_pkg::report_now);
    tsd_check_pkg::report_result(report());
  end

endmodule
