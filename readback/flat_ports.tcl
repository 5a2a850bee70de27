# Port slack of the flat netlist

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {TSD_NETLIST TSD_SPEF TSD_SDC TSD_VIEWS_SDC TSD_CORNER TSD_OUT} {
  if {![info exists ::env($name)]} {
    puts "flat_ports: FAIL, $name is not set"
    exit 1
  }
}
source $root/scripts/read_kit.tcl

# Routed netlist at one corner, with the mode's SDC less its input drivers, as the timing model was written
set corner $::env(TSD_CORNER)
read_kit $corner
read_verilog $::env(TSD_NETLIST)
link_design tallapoosa_sd
read_spef $::env(TSD_SPEF)
read_sdc $::env(TSD_VIEWS_SDC)
puts "flat_ports: read $::env(TSD_NETLIST), $::env(TSD_SPEF) and $::env(TSD_VIEWS_SDC) at the $corner corner"

# Clock gates held open by the mode
# The kit's clock gate has a conditional falling arc from CLK to GCLK beside its plain arc. Once the test enable is
# constant 1, the timer drops the plain arc, so no rising edge passes and every register behind the gate goes
# untimed. Such an enable is held at 0 here instead, which lets the gate pass the clock as in the functional modes.
set held {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held $pin
  }
}
if {[llength $held]} {
  set_case_analysis 0 $held
}
puts "flat_ports: [llength $held] clock gates whose test enable the mode holds at 1, timed with it at 0"

# Reference register of the budgets, as the mode SDC names it
set in [open $::env(TSD_SDC)]
set mode_sdc [read $in]
close $in
if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $mode_sdc -> reference]} {
  puts "flat_ports: FAIL, $::env(TSD_SDC) names no reference pin"
  exit 1
}
sta::with_output_to_variable report [list report_arrival -digits 4 [get_pins $reference]]
if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
  puts "flat_ports: FAIL, no rising clock arrival at $reference"
  exit 1
}
puts "flat_ports: reference $reference, clock arrival $early ps early, $late ps late"

# Worst slack of every port but the clock, first as the model was written
set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] eq "clk"} continue
  get_full_name $port
}]]
foreach port $ports {
  set object [get_ports $port]
  set views($port) [list [get_property $object slack_max] [get_property $object slack_min]]
}
puts "flat_ports: timed [llength $ports] ports without input drivers"

# Then with the mode SDC's input drivers, which the model leaves to the top
set drivers 0
foreach line [split $mode_sdc \n] {
  if {[string match "set_driving_cell *" $line]} {
    eval $line
    incr drivers
  }
}
foreach port $ports {
  set object [get_ports $port]
  set mode($port) [list [get_property $object slack_max] [get_property $object slack_min]]
}
puts "flat_ports: timed [llength $ports] ports with the $drivers input drivers of $::env(TSD_SDC)"

# Ports that no path times
# Without a driver, the timer gives such a port minus its arrival instead of INF, so the driven pass decides.
foreach port $ports {
  foreach index {0 1} {
    if {[lindex $mode($port) $index] eq "INF"} {
      lset views($port) $index INF
    }
  }
}

# Table
set out [open $::env(TSD_OUT) w]
puts $out "# reference,$reference,$early,$late"
puts $out "port,direction,setup,hold,setup_driven,hold_driven"
foreach port $ports {
  set direction [get_property [get_ports $port] direction]
  puts $out [join [concat $port $direction $views($port) $mode($port)] ,]
}
close $out
puts "flat_ports: wrote $::env(TSD_OUT)"
