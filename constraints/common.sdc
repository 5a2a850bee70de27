# Tallapoosa-SD constraints common to all modes

# Mode settings
if {![info exists tsd_mode]} {
  error "common.sdc: source it from func.sdc, bist.sdc, shift.sdc or flow.sdc"
}
if {![info exists tsd_free_test_pins]} {
  set tsd_free_test_pins 0
}
switch -- $tsd_mode {
  func  { set period 714  ; set static_pins {test_mode 0 scan_en 0 bist_mode 0} }
  bist  { set period 714  ; set static_pins {test_mode 0 scan_en 0 bist_mode 1} }
  shift { set period 5000 ; set static_pins {test_mode 1 scan_en 1 bist_mode 0} }
  default { error "common.sdc: unknown mode $tsd_mode" }
}

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delay arcs get twice the cell derate, and their setup and hold
# checks are widened by 10%. The timer scales a hold check by the early factor, so that factor is 1.10 here, not 0.90.
foreach macro {fakeram_256x64 fakeram7_128x64} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_check $macro_cells
    set_timing_derate -early 1.10 -cell_check $macro_cells
  }
}

# Test pins
# The layout SDC leaves them free, so that shift and BIST paths are placed, buffered and repaired for hold too.
if {!$tsd_free_test_pins} {
  foreach {pin value} $static_pins {
    # Each mode holds test_mode, scan_en and bist_mode at one value, so they are constants there.
    set_case_analysis $value [get_ports $pin]
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# QR stream
set qr_inputs [get_ports {qr_valid qr_data[*]}]
set qr_outputs [get_ports qr_ready]
set_input_delay {*}$outside -max 250 $qr_inputs
set_input_delay {*}$outside -min 0 $qr_inputs
set_output_delay {*}$outside -max 250 $qr_outputs
set_output_delay {*}$outside -min 0 $qr_outputs

# Prior port
set prior_inputs [get_ports {pri_valid pri_data[*] pri_first pri_tag[*]}]
set prior_outputs [get_ports pri_ready]
set_input_delay {*}$outside -max 360 $prior_inputs
set_input_delay {*}$outside -min 0 $prior_inputs
set_output_delay {*}$outside -max 360 $prior_outputs
set_output_delay {*}$outside -min 0 $prior_outputs

# LLR port
set llr_inputs [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_data[*] llr_echo llr_last}]
set_input_delay {*}$outside -max 360 $llr_inputs
set_input_delay {*}$outside -min 0 $llr_inputs
set_output_delay {*}$outside -max 360 $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

# BIST status
# The test controller reads bist_done and bist_fail from flops in the south band; 250 ps leaves it
# most of a functional cycle, as the qr_ port of the same distance does.
set bist_outputs [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -max 250 $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Scan ports
# The tester shifts at 200 MHz and takes 1.5 ns of each 5 ns cycle for its pads and skew. In the 714 ps modes
# the ports are idle but still wired to the chain ends, so 150 ps keeps those ends beside their pins.
set scan_inputs [get_ports -quiet {scan_in[*]}]
set scan_outputs [get_ports -quiet {scan_out[*]}]
if {$tsd_mode eq "shift"} {
  set scan_budget 1500
} else {
  set scan_budget 150
}
if {[llength $scan_inputs]} {
  set_input_delay {*}$outside -max $scan_budget $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
}
if {[llength $scan_outputs]} {
  set_output_delay {*}$outside -max $scan_budget $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}

# Asynchronous inputs
set async_inputs [get_ports {rst_n bist_start}]
# rst_n and bist_start enter two-flop synchronizers, so only the wire to the first stage needs a bound; 400 ps keeps it short whatever the clock.
set_max_delay 400 -ignore_clock_latency -from $async_inputs
# Hold against clk means nothing for an input that no clock launches.
set_false_path -hold -from $async_inputs

# Free test pins
if {$tsd_free_test_pins} {
  set test_inputs [get_ports {test_mode scan_en bist_mode}]
  # The test pins settle long before they are used, so 2.5 ns lets their buffer trees grow without steering the functional paths.
  set_max_delay 2500 -ignore_clock_latency -from $test_inputs
  # They change only between test steps, never against a clock edge.
  set_false_path -hold -from $test_inputs
}
