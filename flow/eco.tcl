# Post-route ECO

set block [ord::get_db_block]
set ::eco_report $::env(REPORTS_DIR)/5_3_eco.rpt
file delete $::eco_report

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
eco_report before

# Leave a clean routed design alone
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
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
# Only new and resized cells may move in legalization, so the rest of the routing stays valid.
global_route -start_incremental
repair_timing -hold -hold_margin 2 -setup_margin 0
repair_timing -setup -setup_margin 2
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: $new_cells new cells, [dict size $changed] nets to route again"
set report [open $::eco_report a]
puts $report "new cells: $new_cells"
puts $report "nets routed again: [dict size $changed]"
close $report

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
eco_extract after
eco_report after
write_db $::env(RESULTS_DIR)/5_3_eco.odb
