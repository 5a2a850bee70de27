# Floorplan and scan check

# Reads the placed DEF named by TSD_DEF and holds it, and the layout settings, to the floorplan plan.
# Utilization may lie 3 points either side of 66%: the core is sized from the synthesized netlist,
# and placement adds port and repair buffers, about 5% of the cell area or 2 points at this macro share.
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/plan.tcl
if {![info exists ::env(TSD_DEF)] || ![file exists $::env(TSD_DEF)]} {
  puts "check_floorplan: FAIL, no placed DEF (set TSD_DEF)"
  exit 1
}
source $root/scripts/kit_path.tcl
set platform [kit_platform check_floorplan]

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(TSD_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Results
set failures 0
set items 0
proc item {name passed detail} {
  global failures items
  incr items
  if {$passed} {
    puts [format "  PASS  %-22s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-22s %s" $name $detail]
    incr failures
  }
}
proc plain {name} {
  string map {\\ {}} $name
}
puts "check_floorplan: $::env(TSD_DEF)"

# Utilization: cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($unit * $unit)}]
set utilization [expr {100.0 * $area / $core_area}]
item utilization [expr {abs($utilization - $::plan(utilization)) <= $::plan(utilization_tolerance)}] \
  [format "%.1f%% of %.0f um2 (target %.0f%% +-%.0f)" $utilization $core_area $::plan(utilization) $::plan(utilization_tolerance)]

# Outline: 3:2, wide east-west
set ratio [expr {double([$core dx]) / [$core dy]}]
lassign $::plan(core) frozen_width frozen_height
set width [expr {[$core dx] / $unit}]
set height [expr {[$core dy] / $unit}]
item outline [expr {abs($ratio - 1.5) <= 0.02 && abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] \
  [format "core %.2f x %.2f um, %.3f:1 (frozen %.2f x %.2f um)" $width $height $ratio $frozen_width $frozen_height]

# Halos and keep-outs
set without {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < round($::plan(halo) * $unit) - 1} {
    lappend without [plain [$inst getName]]
  }
}
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
item halos [expr {![llength $without] && [llength $macros] == 34}] \
  "[expr {[llength $macros] - [llength $without]}] of [llength $macros] macros with a $::plan(halo) um halo[expr {[llength $without] ? ", not [lindex $without 0]" : ""}]"
item keep-outs [expr {$hard > 0 && $soft > 0}] "$hard hard and $soft soft placement blockages"

# Macros: column and orientation
set misplaced {}
foreach inst $macros {
  set name [plain [$inst getName]]
  set slot [plan_macro_slot $name]
  if {![llength $slot]} {
    lappend misplaced "$name has no column"
    continue
  }
  lassign $slot column row orientation
  set x [expr {([lindex [$inst getLocation] 0] - [$core xMin]) / $unit}]
  set planned [plan_column_x $column]
  if {abs($x - $planned) > $::plan(column_tolerance)} {
    lappend misplaced [format "%s at x %.2f, column %d at %.2f" $name $x $column $planned]
  }
  set y [expr {([lindex [$inst getLocation] 1] - [$core yMin]) / $unit}]
  set planned_y [plan_macro_y $row [expr {double([[$inst getMaster] getHeight]) / $unit}]]
  if {abs($y - $planned_y) > $::plan(column_tolerance)} {
    lappend misplaced [format "%s at y %.2f, slot %d at %.2f" $name $y $row $planned_y]
  }
  if {[$inst getOrient] ne $orientation} {
    lappend misplaced "$name is [$inst getOrient], not $orientation"
  }
}
item macros [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] faults: [lindex $misplaced 0]" : "[llength $macros] macros in their columns, slots and orientations"}]

# Pins on their planned edges
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr counted
  set name [$bterm getName]
  set planned [plan_pin_edge $name]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  if {$planned eq "" || $edge ne $planned} {
    lappend wrong "$name on $edge, planned [expr {$planned eq "" ? "nowhere" : $planned}]"
  }
}
item pins [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] faults: [lindex $wrong 0]" : "$counted ports on their planned edges"}]

# Routing layers: the flow's settings and the pins
set config [open $root/flow/config.mk]
set settings [read $config]
close $config
set low ""
set high ""
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> low
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> high
set tech [ord::get_db_tech]
set low_level [[$tech findLayer $::plan(min_routing_layer)] getRoutingLevel]
set high_level [[$tech findLayer $::plan(max_routing_layer)] getRoutingLevel]
set outside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low_level || $level > $high_level} {
        lappend outside "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
item routing-layers [expr {$low eq $::plan(min_routing_layer) && $high eq $::plan(max_routing_layer) && ![llength $outside]}] \
  "settings $low to $high, [expr {[llength $outside] ? "[llength $outside] pins outside, such as [lindex $outside 0]" : "signal pins within $::plan(min_routing_layer) to $::plan(max_routing_layer)"}]"

# Scan chains: from each scan_in through buffers and SI pins to a scan_out
proc is_scan_flop {inst} {
  regexp {^SDFH} [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
# The next scan flop after a net, and the scan_out port if the chain ends there
proc next_link {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[} [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  list $flops $ports
}

set lengths {}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < $::plan(chains)} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set first ""
  set last ""
  while {1} {
    lassign [next_link $net] flops ports
    if {[llength $flops] > 1} {
      lappend chain_faults "chain $chain branches after $length flops"
      break
    }
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      if {$first eq ""} {
        set first [plain [$flop getName]]
      }
      set last [plain [$flop getName]]
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL" || $length > 1000000} {
        lappend chain_faults "chain $chain stops at $last"
        break
      }
      continue
    }
    if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]"} {
      lappend chain_faults "chain $chain ends at [expr {[llength $ports] ? [lindex $ports 0] : "nothing"}] after $length flops"
    }
    break
  }
  foreach end [list $first $last] {
    if {[regexp {^(u_reset_sync|u_bist_start_sync)\.stage1} $end]} {
      lappend chain_faults "chain $chain ends on the synchronizer stage $end"
    }
  }
  lappend lengths $length
  incr chained $length
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flop_count
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
item chains [expr {[llength $lengths] == $::plan(chains) && ![llength $chain_faults] && $chained == $flop_count && !$plain_flops}] \
  "[llength $lengths] chains over $chained of $flop_count scan flops, $plain_flops plain flops[expr {[llength $chain_faults] ? ", [lindex $chain_faults 0]" : ""}]"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  item chain-lengths [expr {$longest > 0 && ($longest - $shortest) <= $::plan(chain_spread) * $longest}] \
    "$shortest to $longest flops (spread within [expr {round(100 * $::plan(chain_spread))}]%)"
}

# Scan enable: its own tree of buffers and inverter pairs, ending only on SE pins
set scan_enable [$block findBTerm scan_en]
set foreign {}
set enables 0
if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
  set pending [list [list [$scan_enable getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SE" && !$inverted} {
        incr enables
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      } else {
        lappend foreign "[plain [$inst getName]]/$pin[expr {$inverted ? " (inverted)" : ""}]"
      }
    }
  }
}
item scan-enable [expr {$enables >= $flop_count && ![llength $foreign]}] \
  "$enables SE pins[expr {[llength $foreign] ? ", also [llength $foreign] other loads such as [lindex $foreign 0]" : " and nothing else behind scan_en"}]"

# Threshold mix: SLVT cells among the logic cells
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr logic
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
item slvt-share [expr {$logic > 0 && $share <= $::plan(slvt_share)}] \
  [format "%d of %d logic cells, %.1f%% (at most %.0f%%)" $slvt $logic $share $::plan(slvt_share)]

# Routed design: supplies and wires
if {[info exists ::env(TSD_ROUTED)] && $::env(TSD_ROUTED)} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
        lappend loose "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  item supplies [expr {![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] supply pins unconnected, such as [lindex $loose 0]" : "every supply pin on its supply net"}]
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [plain [$net getName]]
    } else {
      incr routed
    }
  }
  item routed-nets [expr {![llength $unrouted]}] \
    [expr {[llength $unrouted] ? "[llength $unrouted] nets without wires, such as [lindex $unrouted 0]" : "$routed signal nets routed"}]
}

# Verdict
if {$failures} {
  puts "check_floorplan: FAIL, $failures of $items items failed"
  exit 1
}
puts "check_floorplan: PASS, $items items"
