# Placed design: DEF and slow-corner timing

# Environment: TSD_PLACED_ODB, TSD_SDC (one mode's SDC), TSD_REPORT (appended to), FLOW_HOME, and TSD_DEF if the DEF is to be written.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Libraries of the slow corner
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Design
read_db $::env(TSD_PLACED_ODB)
if {[info exists ::env(TSD_DEF)]} {
  write_def $::env(TSD_DEF)
  puts "place_report: wrote $::env(TSD_DEF)"
}
read_sdc $::env(TSD_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Reports
set sdc [file tail $::env(TSD_SDC)]
set worst [sta::format_time [sta::worst_slack_cmd max] 1]
set total [sta::format_time [sta::total_negative_slack_cmd max] 1]
set report [open $::env(TSD_REPORT) a]
puts $report "# Placed design at the slow corner, $sdc, ideal clock"
puts $report "worst setup slack $worst ps"
puts $report "total negative slack $total ps"
close $report
# The list merge, the one recurrence that cannot be pipelined
set merge_pins [get_pins -quiet {stage*u_list_merge.list_*/D}]
if {[llength $merge_pins]} {
  set merge_path [find_timing_paths -path_delay max -to $merge_pins -group_path_count 1]
  set merge_slack [sta::format_time [$merge_path slack] 1]
  set report [open $::env(TSD_REPORT) a]
  puts $report "list merge worst setup slack $merge_slack ps"
  close $report
  puts "place_report: $sdc list merge worst setup slack $merge_slack ps"
  report_checks -path_delay max -to $merge_pins -fields {fanout} >> $::env(TSD_REPORT)
}
report_checks -path_delay max -group_path_count 10 -format end >> $::env(TSD_REPORT)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $::env(TSD_REPORT)
puts "place_report: $sdc worst setup slack $worst ps, total negative slack $total ps"
