# Mode SDC with the port budgets resolved

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {TSD_DEF TSD_SPEF TSD_MODE TSD_SDC_OUT TSD_LAYOUT} {
  if {![info exists ::env($name)]} {
    puts "handoff_sdc: FAIL, $name is not set"
    exit 1
  }
}
set mode $::env(TSD_MODE)
source $root/scripts/read_kit.tcl

# Routed design at the slow corner
read_kit slow 1
read_def $::env(TSD_DEF)
read_spef $::env(TSD_SPEF)

# Mode constraints against the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set at [lsearch -exact $outside -reference_pin]
if {$at < 0} {
  puts "handoff_sdc: FAIL, the budgets of $mode name no reference pin"
  exit 1
}
set reference [get_full_name [lindex $outside [expr {$at + 1}]]]
set arrival [format %.1f [mean_clock_arrival clk]]

# Write the constraints, less the writer's own comment lines
set written $::env(TSD_SDC_OUT).written
write_sdc -no_timestamp -digits 4 $written
set in [open $written]
set body {}
foreach line [split [string trimright [read $in] \n] \n] {
  if {![regexp {^# (generated-by|libraries):} $line]} {
    lappend body $line
  }
}
close $in
file delete $written

# Title above them
set layout $::env(TSD_LAYOUT)
set out [open $::env(TSD_SDC_OUT) w]
puts $out "# Tallapoosa-SD, $mode mode, routed block"
puts $out "# Written by make handoff (scripts/handoff_sdc.tcl) from constraints/$mode.sdc at the slow corner, on the layout $layout."
puts $out "# Port budgets count from the clock at $reference, the register nearest the mean arrival ($arrival ps)."
puts $out [join $body \n]
close $out
puts "handoff_sdc: wrote $::env(TSD_SDC_OUT), reference $reference, mean arrival $arrival ps"

# Views' SDC: the same without the input drivers
# The timing model would count a driving cell into every arc, and the top brings its own drivers.
if {[info exists ::env(TSD_VIEWS_OUT)]} {
  set out [open $::env(TSD_VIEWS_OUT) w]
  puts $out "# Tallapoosa-SD, timing views, routed block"
  puts $out "# Written by make handoff (scripts/handoff_sdc.tcl) from constraints/$mode.sdc, on the layout $layout, without set_driving_cell."
  set dropped 0
  foreach line $body {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
    } else {
      puts $out $line
    }
  }
  close $out
  puts "handoff_sdc: wrote $::env(TSD_VIEWS_OUT), $dropped driving cells left out"
}
