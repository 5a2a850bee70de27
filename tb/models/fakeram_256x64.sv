// Model of the fakeram_256x64 macro

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  string       switch_seen;
  string       verdict;
  logic        stuck;
  int          index;

  // follow the fault switch
  always @(posedge clk) begin
    if (verdict == "" || tsd_fault_pkg::fault_instance != switch_seen) begin
      switch_seen <= tsd_fault_pkg::fault_instance;
      verdict <= tsd_fault_pkg::is_faulty($sformatf("%m")) ? "stuck" : "good";
    end
  end

  assign stuck = verdict == "stuck";

  // report the pins to the bench's macro check
  initial begin
    index = tsd_fault_pkg::macro_index($sformatf("%m"));
  end

  always @(posedge clk) begin
    tsd_fault_pkg::record_edge(index, ce_in, we_in, addr_in);
  end

  // read before write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | 64'(stuck);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
