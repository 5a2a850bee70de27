# Hand-off views of one corner and mode

# Environment: TSD_ROUTED_ODB, TSD_CORNER (slow or fast), TSD_SPEF, TSD_SDC, TSD_LIB, TSD_LIBRARY, FLOW_HOME,
# and TSD_LEF if the abstract is to be written.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(TSD_CORNER)
switch -- $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { error "handoff: unknown corner $corner" }
}

# Libraries of the corner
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

# Design, routed wires and the views' SDC
read_db $::env(TSD_ROUTED_ODB)
read_spef $::env(TSD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TSD_SDC)
set_propagated_clock [all_clocks]

# Asynchronous inputs, which the SDC bounds by a maximum delay from the pin and nothing else
# The model gets no setup arc for them: the writer would time them against clk, which the block never does,
# and the bound lies wholly inside the block.
set in [open $::env(TSD_SDC)]
set sdc [string map [list "\\\n" ""] [read $in]]
close $in
set asynchronous {}
foreach {line from} [regexp -all -inline -line {^set_max_delay -ignore_clock_latency\s+-from (.*) [\d.]+$} $sdc] {
  foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
    lappend asynchronous $port
  }
}
if {![llength $asynchronous]} {
  puts "handoff: FAIL, $::env(TSD_SDC) bounds no asynchronous input"
  exit 1
}
set_false_path -setup -from [get_ports $asynchronous]
puts "handoff: no arcs from [join [lsort $asynchronous] {, }]"

# Views
write_timing_model -library_name $::env(TSD_LIBRARY) $::env(TSD_LIB)
puts "handoff: wrote $::env(TSD_LIB), library $::env(TSD_LIBRARY)"
if {[info exists ::env(TSD_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(TSD_LEF)
  puts "handoff: wrote $::env(TSD_LEF)"
}
