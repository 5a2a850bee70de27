# Clock arrival extremes

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {TSD_DEF TSD_SPEF TSD_CORNER} {
  if {![info exists ::env($name)]} {
    puts "clock_extremes: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(TSD_DEF)]} {
  puts "clock_extremes: FAIL, no DEF $::env(TSD_DEF)"
  exit 1
}
source $root/scripts/kit_path.tcl
set platform [kit_platform clock_extremes]
set corner $::env(TSD_CORNER)
switch -- $corner {
  slow { set tag SS }
  fast { set tag FF }
  default {
    puts "clock_extremes: FAIL, unknown corner $corner"
    exit 1
  }
}
set count [expr {[info exists ::env(TSD_COUNT)] ? $::env(TSD_COUNT) : 5}]
set bin [expr {[info exists ::env(TSD_BIN)] ? double($::env(TSD_BIN)) : 5.0}]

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
puts "clock_extremes: $::env(TSD_DEF), $corner corner, $wires"
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} {
  string map {\\ {}} $name
}

# Late rising arrival at a pin, in ps; empty where no clock arrives
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return {}
  }
  return $value
}

# Location of a pin in um
proc where {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {$x / $::unit}] [expr {$y / $::unit}]
}

# Gates of RTL freeze 2, one per macro and 14 on enable registers
proc gate_kind {name} {
  set name [plain $name]
  if {[regexp {\.u_macro_gate\.u_icg$} $name]} {
    return macro
  }
  if {[regexp {^(u_head\.u_capture_gate|u_ingress\.u_(close|vector|rmatrix)_gate|u_(prior_)?ingress\.u_skid\.u_skid_gate|u_output_queue\.(header_entry\[[0-9]+\]\.u_clock_gate|u_write_gate)|u_window_ctrl\.(bank\[[0-9]+\]\.u_close_gate|u_decision_gate))\.u_icg$} $name]} {
    return freeze2
  }
  return older
}

# Clock path from the port down to a net, as the output pins of its cells
# A cell other than a buffer, inverter or clock gate ends the walk, and the path then starts there.
set paths [dict create]
proc path_to {net} {
  global paths
  set key [$net getId]
  if {[dict exists $paths $key]} {
    return [dict get $paths $key]
  }
  set path {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input NULL
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input [$inst findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set path [path_to [$input getNet]]
    }
    lappend path $iterm
    break
  }
  dict set paths $key $path
  return $path
}

# Register clock pins, macros and clock gates aside
set records {}
set untimed 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(fakeram|ICG)} [get_property $cell ref_name]]} {
    continue
  }
  set value [arrival $pin]
  if {$value eq ""} {
    incr untimed
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set path [expr {$net eq "NULL" ? {} : [path_to $net]}]
  set levels 0
  set gate ""
  foreach step $path {
    set master [[[$step getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      incr levels
    } elseif {[string match ICG* $master]} {
      set gate [[$step getInst] getName]
    }
  }
  lappend records [list $value $iterm $path $levels $gate]
}

# Buffers and inverters on the clock
set tree_cells 0
foreach inst [$block getInsts] {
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
set buffered 0
foreach record $records {
  if {[lindex $record 3] > 0} {
    incr buffered
  }
}
puts "clock_extremes: [llength $records] register clock pins timed, $untimed without a clock, $tree_cells clock buffers and inverters, $buffered pins behind them"
if {![llength $records]} {
  puts "clock_extremes: FAIL, no register clock pin is timed"
  exit 1
}
if {!$tree_cells || !$buffered} {
  puts "clock_extremes: FAIL, no clock tree: no register is clocked through a buffer"
  exit 1
}
if {$untimed} {
  puts "clock_extremes: FAIL, $untimed register clock pins have no clock"
  exit 1
}

# Spread and percentiles
set records [lsort -real -index 0 $records]
set values [lmap record $records {lindex $record 0}]
set total [llength $values]
set low [lindex $values 0]
set high [lindex $values end]
set mean [expr {[tcl::mathop::+ {*}$values] / $total}]
puts [format "clock_extremes: %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $low $high $mean [expr {$high - $low}]]
set line "  percentiles:"
foreach percent {0 1 5 25 50 75 95 99 100} {
  set value [lindex $values [expr {int(round($percent / 100.0 * ($total - 1)))}]]
  append line [format " p%d %.1f" $percent $value]
}
puts $line

# Histogram
puts [format "clock_extremes: arrivals in %.0f ps bins" $bin]
set start [expr {floor($low / $bin) * $bin}]
set bins [dict create]
foreach value $values {
  dict incr bins [expr {int(floor(($value - $start) / $bin))}]
}
set widest [tcl::mathfunc::max {*}[dict values $bins]]
for {set index 0} {$start + $index * $bin <= $high} {incr index} {
  set number [expr {[dict exists $bins $index] ? [dict get $bins $index] : 0}]
  set from [expr {$start + $index * $bin}]
  puts [format "  %6.1f to %6.1f ps %7d  %s" $from [expr {$from + $bin}] $number \
    [string repeat # [expr {int(ceil(50.0 * $number / $widest))}]]]
}

# Pins by gate kind and by buffer levels
proc summary {label list} {
  set sorted [lsort -real [lmap record $list {lindex $record 0}]]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  puts [format "  %-34s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
    $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
set groups [dict create]
set depths [dict create]
set gates [dict create]
foreach record $records {
  lassign $record value iterm path levels gate
  set kind [expr {$gate eq "" ? "ungated" : "behind [gate_kind $gate] gates"}]
  dict lappend groups $kind $record
  dict lappend depths "$levels levels, [expr {$gate eq "" ? "ungated" : "gated"}]" $record
  if {$gate ne ""} {
    dict lappend gates $gate $record
  }
}
puts "clock_extremes: by clock gate"
puts [format "  %-34s %6s %8s %8s %8s %8s" group pins earliest latest mean spread]
foreach kind [lsort [dict keys $groups]] {
  summary $kind [dict get $groups $kind]
}
puts "clock_extremes: by buffer levels from the port"
puts [format "  %-34s %6s %8s %8s %8s %8s" group pins earliest latest mean spread]
foreach depth [lsort -dictionary [dict keys $depths]] {
  summary $depth [dict get $depths $depth]
}

# Units of the earliest and the latest 5%
proc unit_of {iterm} {
  set parts [split [plain [[$iterm getInst] getName]] .]
  join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .
}
set tail [expr {max(1, $total / 20)}]
foreach {label list} [list earliest [lrange $records 0 [expr {$tail - 1}]] latest [lrange $records end-[expr {$tail - 1}] end]] {
  set units [dict create]
  foreach record $list {
    lassign $record value iterm path levels gate
    lassign [where $iterm] x y
    dict lappend units [unit_of $iterm] [list $x $y [expr {$gate ne ""}] $levels]
  }
  puts "clock_extremes: units of the $label $tail pins, by count"
  puts [format "  %-40s %6s %6s %8s %8s %7s" unit pins gated "mean x" "mean y" levels]
  set rows {}
  dict for {name entries} $units {
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set gated [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]]
    set depth [lsort -integer -unique [lmap entry $entries {lindex $entry 3}]]
    lappend rows [list $name [llength $entries] $gated [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [join $depth ,]]
  }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 9] {
    puts [format "  %-40s %6d %6d %8.1f %8.1f %7s" {*}$row]
  }
}

# Gates with the latest and the earliest registers
set ranked {}
dict for {gate list} $gates {
  set sorted [lsort -real [lmap record $list {lindex $record 0}]]
  lappend ranked [list $gate [lindex $sorted 0] [lindex $sorted end] [llength $sorted]]
}
puts "clock_extremes: [dict size $gates] gates drive registers; the $count with the latest and the earliest"
puts [format "  %-58s %-7s %6s %8s %8s %8s" gate kind pins "gate CLK" earliest latest]
set shown {}
foreach entry [concat [lrange [lsort -real -decreasing -index 2 $ranked] 0 [expr {$count - 1}]] \
    [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]]] {
  lassign $entry gate earliest latest pins
  if {$gate in $shown} {
    continue
  }
  lappend shown $gate
  set pin [get_pins -quiet $gate/CLK]
  set clock [expr {[llength $pin] ? [arrival $pin] : ""}]
  puts [format "  %-58s %-7s %6d %8s %8.1f %8.1f" [plain $gate] [gate_kind $gate] $pins \
    [expr {$clock eq "" ? "-" : [format %.1f $clock]}] $earliest $latest]
}

# Clock port
set port_xy {}
foreach bterm [[$block findNet clk] getBTerms] {
  set box [$bterm getBBox]
  set port_xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}
if {[llength $port_xy]} {
  puts [format "clock_extremes: clock port clk at (%.1f, %.1f) um" {*}$port_xy]
}

# The earliest and the latest pins with their clock paths
proc show {record} {
  lassign $record value iterm path levels gate
  set leaf [lindex $path end]
  lassign [where $iterm] x y
  puts [format "  %.1f ps  %s" $value [plain [$iterm getName]]]
  puts [format "      at (%.1f, %.1f) um, %d buffer levels, %s, leaf net %s" $x $y $levels \
    [expr {$gate eq "" ? "ungated" : "behind [plain $gate] ([gate_kind $gate])"}] \
    [expr {[$iterm getNet] eq "NULL" ? "none" : [plain [[$iterm getNet] getName]]}]]
  if {$leaf ne ""} {
    lassign [where $leaf] leaf_x leaf_y
    set net [$iterm getNet]
    puts [format "      leaf driver %s at (%.1f, %.1f) um, %.1f um away, %d pins on the leaf" \
      [plain [[$leaf getInst] getName]] $leaf_x $leaf_y [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] \
      [expr {[llength [$net getITerms]] - 1}]]
  }
  set steps {}
  foreach step $path {
    set pin [get_pins -quiet [$step getName]]
    set time [expr {[llength $pin] ? [arrival $pin] : ""}]
    lassign [where $step] step_x step_y
    lappend steps [format "%s %s %s (%.0f, %.0f)" [plain [[$step getInst] getName]] \
      [regsub {_ASAP7_75t_} [[[$step getInst] getMaster] getName] _] [expr {$time eq "" ? "-" : [format %.1f $time]}] \
      $step_x $step_y]
  }
  foreach step $steps {
    puts "        $step"
  }
}
puts "clock_extremes: the $count earliest register clock pins (cells from the port: name, master, arrival ps, place um)"
foreach record [lrange $records 0 [expr {$count - 1}]] {
  show $record
}
puts "clock_extremes: the $count latest register clock pins"
foreach record [lrange $records end-[expr {$count - 1}] end] {
  show $record
}

# Common path of the two extremes
set early [lindex $records 0 2]
set late [lindex $records end 2]
set shared 0
while {$shared < [llength $early] && $shared < [llength $late] && [lindex $early $shared] eq [lindex $late $shared]} {
  incr shared
}
if {$shared} {
  set split [[lindex $early [expr {$shared - 1}]] getInst]
  puts "clock_extremes: the extremes share $shared cells from the port, down to [plain [$split getName]]"
} else {
  puts "clock_extremes: the extremes share no cell below the port"
}
puts "clock_extremes: done"
