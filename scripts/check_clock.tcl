# Clock tree check

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/plan.tcl
foreach name {TSD_DEF TSD_SPEF TSD_CORNER} {
  if {![info exists ::env($name)]} {
    puts "check_clock: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(TSD_DEF)]} {
  puts "check_clock: FAIL, no DEF $::env(TSD_DEF)"
  exit 1
}
source $root/scripts/kit_path.tcl
set platform [kit_platform check_clock]
set corner $::env(TSD_CORNER)
switch -- $corner {
  slow { set tag SS }
  fast { set tag FF }
  default {
    puts "check_clock: FAIL, unknown corner $corner"
    exit 1
  }
}

# Libraries and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib
    if {[file exists $file.gz]} {
      set file $file.gz
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(TSD_DEF)
if {[file exists $::env(TSD_SPEF)]} {
  read_spef $::env(TSD_SPEF)
  set wires "extracted wires"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
puts "check_clock: $::env(TSD_DEF), $corner corner, $wires"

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

# Late rising arrival at a clock pin, in ps; empty where no clock arrives
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return {}
  }
  return $value
}

# Register clock pins, macros and clock gates aside
set arrivals {}
set untimed 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(fakeram|ICG)} [get_property $cell ref_name]]} {
    continue
  }
  set value [arrival $pin]
  if {$value eq ""} {
    incr untimed
  } else {
    lappend arrivals $value
  }
}

# Buffers and inverters between the clock port and the registers
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_cells
      break
    }
  }
}
item tree [expr {$tree_cells > 0 && !$untimed && [llength $arrivals]}] \
  "$tree_cells buffers and inverters drive clock nets, [llength $arrivals] register clock pins timed, $untimed without a clock"

# Insertion delay and skew at the registers
if {[llength $arrivals]} {
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set limit [dict get $::plan(insertion_max) $corner]
  item insertion [expr {$high <= $limit}] [format "%.1f to %.1f ps, mean %.1f ps (at most %.0f ps)" $low $high $mean $limit]
  set skew [expr {$high - $low}]
  set limit [dict get $::plan(skew_max) $corner]
  item skew [expr {$skew <= $limit}] [format "%.1f ps over %d register clock pins (at most %.0f ps)" $skew [llength $arrivals] $limit]
}

# SRAM clock offset: the mean arrival at the registers that launch into a macro, less the macro's own
set offsets {}
set faults {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [get_full_name [get_cells [$inst getName]]]
  set clock [get_pins $name/clk]
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$name/clk"} {
      lappend inputs $pin
    }
  }
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[string match ICG* [get_property $start ref_name]]} {
      continue
    }
    set pin [get_pins -quiet [get_full_name $start]/CLK]
    if {[llength $pin] && [arrival $pin] ne ""} {
      lappend launch [arrival $pin]
    }
  }
  set macro [arrival $clock]
  if {![llength $launch] || $macro eq ""} {
    lappend faults "$name has no timed clock or collar"
    continue
  }
  set offset [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $macro}]
  lappend offsets $offset
  if {$corner eq "slow" && ($offset < $::plan(macro_offset_min) || $offset > $::plan(macro_offset_max))} {
    lappend faults [format "%s %.1f ps" $name $offset]
  }
}
if {[llength $offsets]} {
  set sorted [lsort -real $offsets]
  set range [format "%.1f to %.1f ps" [lindex $sorted 0] [lindex $sorted end]]
} else {
  set range "none measured"
}
if {$corner eq "slow"} {
  item macro-offset [expr {[llength $offsets] == 34 && ![llength $faults]}] \
    "34 macros, $range ahead of their collars (bounds $::plan(macro_offset_min) to $::plan(macro_offset_max) ps)[expr {[llength $faults] ? ", [llength $faults] outside, such as [lindex $faults 0]" : ""}]"
} else {
  item macro-offset [expr {[llength $offsets] == 34 && ![llength $faults]}] "34 macros, $range ahead of their collars (reported only)"
}

# Verdict
if {$failures} {
  puts "check_clock: FAIL, $failures of $items items failed"
  exit 1
}
puts "check_clock: PASS, $items items"
