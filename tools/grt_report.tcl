# Globally routed design: DEF, net lengths and slow-corner timing

# Environment: TSD_GRT_ODB, TSD_SDC (one mode's SDC), TSD_REPORT (appended to), FLOW_HOME, and if they are to be
# written TSD_DEF, TSD_SPEF (the wires estimated from the global routes) and TSD_WIRES (each net's routed length).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Libraries of the slow corner
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set file $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib
    if {[file exists $file.gz]} {
      set file $file.gz
    }
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Design
read_db $::env(TSD_GRT_ODB)
if {[info exists ::env(TSD_DEF)]} {
  write_def $::env(TSD_DEF)
  puts "grt_report: wrote $::env(TSD_DEF)"
}
if {[info exists ::env(TSD_WIRES)]} {
  report_wire_length -net [get_nets *] -global_route -file $::env(TSD_WIRES)
  puts "grt_report: wrote $::env(TSD_WIRES)"
}
source $platform/setRC.tcl

# Wires from the global routes, ahead of the SDC
# The port budgets pick the register at the mean clock arrival when the SDC is read, so the wires must be there.
if {[info exists ::env(TSD_SPEF)]} {
  estimate_parasitics -global_routing -spef_file $::env(TSD_SPEF)
  puts "grt_report: wrote $::env(TSD_SPEF)"
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(TSD_SDC)
set_propagated_clock [all_clocks]

# Reports
set sdc [file tail $::env(TSD_SDC)]
set worst [sta::format_time [sta::worst_slack_cmd max] 1]
set total [sta::format_time [sta::total_negative_slack_cmd max] 1]
set report [open $::env(TSD_REPORT) a]
puts $report "# Globally routed design at the slow corner, $sdc, wires estimated from the global routes, propagated clock"
puts $report "worst setup slack $worst ps"
puts $report "total negative slack $total ps"
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $::env(TSD_REPORT)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $::env(TSD_REPORT)
puts "grt_report: $sdc worst setup slack $worst ps, total negative slack $total ps"
