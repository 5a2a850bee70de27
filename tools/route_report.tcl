# Routed design: DEF and timing at one corner

# Environment: TSD_ROUTED_ODB, TSD_CORNER (slow or fast), TSD_SDC, TSD_REPORT (appended to), FLOW_HOME, and TSD_DEF if the DEF is to be written.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(TSD_CORNER)
switch -- $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { error "route_report: unknown corner $corner" }
}

# Libraries of the corner, of the dates that the platform reads
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib
    if {[file exists $file.gz]} {
      set file $file.gz
    }
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Design
read_db $::env(TSD_ROUTED_ODB)
if {[info exists ::env(TSD_DEF)]} {
  write_def $::env(TSD_DEF)
  puts "route_report: wrote $::env(TSD_DEF)"
}
source $platform/setRC.tcl

# Extract the routed wires once, and read them before the SDC
# The port budgets pick the register at the mean clock arrival when the SDC is read, so the wires must be there.
set spef $::env(TSD_SPEF)
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "route_report: extracted the routed wires into $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TSD_SDC)
set_propagated_clock [all_clocks]

# Constraint gaps: unconstrained endpoints by name, and every other warning of check_setup
check_setup -verbose > $::env(TSD_REPORT).check
set fid [open $::env(TSD_REPORT).check]
set check_lines [split [read $fid] "\n"]
close $fid
file delete $::env(TSD_REPORT).check
set warnings {}
foreach line $check_lines {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    lappend warnings [list $text {}]
  } elseif {[llength $warnings] && [regexp {^\s+(\S+)$} $line -> name]} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list $name]]
  }
}

# Reports
set sdc [file tail $::env(TSD_SDC)]
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
set total [sta::format_time [sta::total_negative_slack_cmd max] 1]
set report [open $::env(TSD_REPORT) a]
puts $report "# Routed design at the $corner corner, $sdc, extracted wires, propagated clock"
puts $report "worst setup slack $setup ps"
puts $report "worst hold slack $hold ps"
puts $report "total negative setup slack $total ps"
puts $report "check_setup warnings [llength $warnings]"
foreach warning $warnings {
  puts $report "check_setup: [lindex $warning 0] [join [lindex $warning 1]]"
}
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(TSD_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(TSD_REPORT)
report_clock_skew -setup >> $::env(TSD_REPORT)
report_clock_skew -hold >> $::env(TSD_REPORT)
puts "route_report: $corner $sdc setup $setup ps, hold $hold ps, total negative slack $total ps"
