`verilator_config

// The pin record is read by the bench's pin check, which the lint of the
// RTL leaves out, so there its arrays and the name search look unused.
lint_off -rule UNUSEDSIGNAL -file "*tb/models/tsd_fault_pkg.sv" -match "*edge_*"
lint_off -rule UNUSEDLOOP -file "*tb/models/tsd_fault_pkg.sv"
