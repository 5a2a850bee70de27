# Timing after the clock tree

source [file join [file dirname [info script]] macro_clock.tcl]
set clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt
file delete $clock_report

# Hang the macros on the tree
# The macros need 55 ps of hold on every input, their view's 50 ps with the 10% check derate. Clocked ahead
# of the registers that launch into them, they meet most of it by that offset and not by delay buffers. The
# aim is the check's 55 ps on the estimated wires; the extracted offsets of R08 read up to 14 ps larger.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tsd_hang_macro_clocks clk 55

# Stitch the chains again by clock leaf
source [file join [file dirname [info script]] scan_restitch.tcl]

# Repair with the tree built
# The port budgets count from the mean clock arrival at the registers, which the SDC finds only once
# the tree is built; so the SDC is read again here and the repair that the flow skipped runs now.
read_sdc $::env(TSD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper
detailed_placement

# Count the hold buffers
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

# Give the trunk double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk 0
foreach net [tsd_open_tree_nets [[ord::get_db_block] findNet clk]] {
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [tsd_tree_cell_kind [$iterm getInst]] ne ""} {
      set drives_tree 1
    }
  }
  if {$drives_tree} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}

# Report the tree and the timing
estimate_parasitics -placement
set registers [all_registers -edge_triggered -clock_pins]
set report [open $clock_report a]
puts $report "# Clock tree after repair, estimated wires"
puts $report "cells added by repair: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
puts $report "hold buffers: $hold_buffers"
puts $report "trunk nets with the double rule: $trunk"
foreach which {max min} corner {slow fast} {
  set arrivals {}
  foreach pin $registers {
    set value [tsd_arrival $pin $which]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  set arrivals [lsort -real $arrivals]
  set line [format "%s corner: %d register clock pins, insertion %.1f to %.1f ps, spread %.1f ps" $corner \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  puts $report $line
  puts "post_cts: $line"
}
close $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5 >> $clock_report
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 >> $clock_report
}
report_tns -max >> $clock_report
report_clock_skew -setup >> $clock_report
report_clock_skew -hold >> $clock_report
tsd_report_macro_offsets $clock_report
puts "post_cts: $hold_buffers hold buffers, $trunk trunk nets, report in $clock_report"
