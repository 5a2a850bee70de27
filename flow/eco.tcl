# Post-route ECO

set block [ord::get_db_block]
set ::eco_report $::env(REPORTS_DIR)/5_3_eco.rpt
file delete $::eco_report

# Margins of the check in ps; larger ones plant misses that exercise the repair on a clean layout
# Hold has 3 ps by default, because the routed report read an endpoint 2 ps worse than this stage did
# (run R20: +1.0 ps here, -1.0 ps there, at a skid entry on the prior port).
set ::eco_setup_margin [expr {[info exists ::env(TSD_ECO_SETUP_MARGIN)] ? $::env(TSD_ECO_SETUP_MARGIN) : 0}]
set ::eco_hold_margin [expr {[info exists ::env(TSD_ECO_HOLD_MARGIN)] ? $::env(TSD_ECO_HOLD_MARGIN) : 3}]

# Time the routed wires at both corners
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_3_eco_$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_$name.spef
  }
}

# Worst slacks and violating endpoints over both corners
proc eco_report {label} {
  set line [format "%s: setup %s ps, hold %s ps, setup violations %d, hold violations %d" $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  foreach {kind delay margin} [list setup max $::eco_setup_margin hold min $::eco_hold_margin] {
    if {$margin != 0} {
      set under [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
      append line ", $kind under $margin ps [llength $under]"
    }
  }
  set report [open $::eco_report a]
  puts $report $line
  close $report
  puts "eco: $line"
}

# Read the SDC again on the extracted wires
# The port budgets pick the register at the mean clock arrival as the SDC is read, so the wires come first.
define_process_corner -ext_model_index 0 X
eco_extract before
set ::clock_tree_built 1
read_sdc $::env(TSD_SDC_FILE)
set_propagated_clock [all_clocks]

# Time input hold from the pin
# The hand-off models carry no input drivers, so no input's hold may rest on the driver's delay. Each functional
# input's minimum delay is lowered by its driver's delay, the larger of the two corners, so that the repair below
# covers it; the mode SDCs keep their drivers. With the delay counted from the clock's ideal edge for a moment,
# the arrival at the port is the driver's delay alone.
set functional_inputs [get_ports {qr_valid qr_data[*] pri_valid pri_data[*] pri_first pri_tag[*] llr_ready}]
set_input_delay -clock clk -min 0 $functional_inputs
set drivers {}
set unloaded 0
foreach port $functional_inputs {
  if {![llength [get_fanout -from $port -endpoints_only -flat]]} {
    incr unloaded
    continue
  }
  set driver 0.0
  foreach corner {slow fast} {
    set paths [find_timing_paths -from $port -path_delay min -corner $corner]
    if {![llength $paths]} {
      error "eco: no minimum path from input [get_full_name $port] at corner $corner"
    }
    set driver [expr {max($driver, [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival])}]
  }
  dict set drivers [get_full_name $port] $driver
}
dict for {name driver} $drivers {
  set_input_delay {*}$::outside -min [expr {-$driver}] [get_ports $name]
}
set widest [tcl::mathfunc::max {*}[dict values $drivers]]
set report [open $::eco_report a]
puts $report [format "input hold from the pin: minimum delay lowered at %d inputs, by up to %.1f ps; %d inputs reach no register" [dict size $drivers] $widest $unloaded]
close $report
puts [format "eco: minimum input delay lowered at %d inputs, by up to %.1f ps; %d inputs reach no register" [dict size $drivers] $widest $unloaded]
eco_report before

# Leave a clean routed design alone
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= [sta::time_ui_sta $::eco_setup_margin] && $hold_slack >= [sta::time_ui_sta $::eco_hold_margin]} {
  set report [open $::eco_report a]
  puts $report "no violation: nothing repaired"
  close $report
  puts "eco: no violation, nothing repaired"
  write_db $::env(RESULTS_DIR)/5_3_eco.odb
  return
}

# Note every cell's master and place
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair hold, then setup, on the extracted wires
# The fill step sets no barred cells, and without them the hold repair took HB1xp67 and HB2xp67.
# Only new and resized cells may move in legalization, so the rest of the routing stays valid.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Repair hold through the flow's hook where it names one
# The router's own repair also pads ends that meet the margin narrowly (2,825 buffers for 29 planted misses in
# R13), and the hook keeps it to the ends under the margin.
if {[info exists ::env(TSD_ECO_HOLD_TCL)]} {
  source $::env(TSD_ECO_HOLD_TCL)
} else {
  repair_timing -hold -hold_margin [expr {max(2, $::eco_hold_margin)}] -setup_margin 0
}
repair_timing -setup -setup_margin [expr {max(2, $::eco_setup_margin)}]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net at a new, resized or moved cell
set changed {}
set added {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list $master {*}[$inst getLocation]]
  if {![dict exists $cells_before $name]} {
    dict incr added $master
  } elseif {[dict get $cells_before $name] eq $now} {
    continue
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    incr resized
  } else {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set new_cells [tcl::mathop::+ 0 {*}[dict values $added]]
set removed [expr {[dict size $cells_before] + $new_cells - [llength [$block getInsts]]}]
puts "eco: $new_cells new cells, $resized resized, $moved moved, $removed removed, [dict size $changed] nets to route again"
set report [open $::eco_report a]
puts $report "new cells: $new_cells"
foreach master [lsort [dict keys $added]] {
  puts $report "  $master [dict get $added $master]"
}
puts $report "resized cells: $resized"
puts $report "moved cells: $moved"
puts $report "removed cells: $removed"
puts $report "nets routed again: [dict size $changed]"
close $report

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
eco_extract after
eco_report after
write_db $::env(RESULTS_DIR)/5_3_eco.odb
