# SRAM input checks

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {TSD_DEF TSD_SPEF TSD_MODE TSD_CORNER TSD_PATHS} {
  if {![info exists ::env($name)]} {
    puts "macro_checks: FAIL, $name is not set"
    exit 1
  }
}
set mode $::env(TSD_MODE)
set corner $::env(TSD_CORNER)
set constraints $root/constraints
if {[info exists ::env(TSD_CONSTRAINTS)]} {
  set constraints [file normalize $::env(TSD_CONSTRAINTS)]
}
foreach file [list $::env(TSD_DEF) $::env(TSD_SPEF) $constraints/$mode.sdc] {
  if {![file exists $file]} {
    puts "macro_checks: FAIL, no $file"
    exit 1
  }
}
if {$corner ni {slow fast}} {
  puts "macro_checks: FAIL, unknown corner $corner"
  exit 1
}
source $root/scripts/read_kit.tcl

# Routed design at one corner
read_kit $corner 1
read_def $::env(TSD_DEF)
read_spef $::env(TSD_SPEF)
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "macro_checks: $mode mode, $corner corner, $::env(TSD_DEF), extracted wires, $constraints/$mode.sdc"

# Results
set failures 0
set items 0
proc item {name passed detail} {
  global failures items
  incr items
  if {$passed} {
    puts [format "  PASS  %-24s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

# Macro inputs, clock pins aside
set macro_types {fakeram_256x64 fakeram7_128x64}
set macros 0
set inputs {}
set untimed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set type [get_property $cell ref_name]
  if {$type ni $macro_types} {
    continue
  }
  incr macros
  foreach pin [get_pins [get_full_name $cell]/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup] && [string is double -strict $hold]} {
      lappend inputs [list $pin $type $setup $hold]
    } else {
      incr untimed
    }
  }
}
item macros [expr {$macros >= 34 && [llength $inputs]}] \
  "$macros macros, [llength $inputs] inputs timed for setup and hold, $untimed not (at least 34 macros and one timed input)"
if {![llength $inputs]} {
  puts "macro_checks: FAIL, no macro input is timed"
  exit 1
}

# Worst setup and hold slack at the macro inputs
foreach {check index path_delay} {setup 2 max hold 3 min} {
  set worst [lindex [lsort -real -index $index $inputs] 0]
  set pin [lindex $worst 0]
  set slack [lindex $worst $index]
  set path [find_timing_paths -to $pin -path_delay $path_delay]
  if {[llength $path] != 1} {
    item $check 0 "no $check path to [get_full_name $pin]"
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  item $check [expr {$slack >= 0}] [format "worst %.1f ps at %s, from %s" $slack [get_full_name $pin] $start]
}

# Derated checks against the Liberty arcs
# The check value comes from a full path report and the Liberty value from the check arc itself, which the derate leaves alone.
set report_file $::env(TSD_PATHS)
file delete $report_file
foreach type $macro_types {
  set typed {}
  foreach input $inputs {
    if {[lindex $input 1] eq $type} {
      lappend typed $input
    }
  }
  if {![llength $typed]} {
    item "$type checks" 0 "no timed input of $type"
    continue
  }
  set pin [lindex [lsort -real -index 3 $typed] 0 0]
  set pin_name [get_full_name $pin]
  set clock [get_pins [get_full_name [get_cells -of_objects $pin]]/clk]
  set details {}
  set passed 1
  foreach {check path_delay ap} {setup max max hold min min} {
    report_checks -path_delay $path_delay -to $pin -format full -digits 3 > $report_file.part
    set fid [open $report_file.part]
    set text [read $fid]
    close $fid
    file delete $report_file.part
    set fid [open $report_file a]
    puts $fid "# $mode mode, $corner corner, $check check at $pin_name\n$text"
    close $fid
    regsub -all {[][\\.*+?^$(){}|]} $pin_name {\\&} escaped
    if {![regexp -line "^\\s*\[-0-9.\]+\\s+\[-0-9.\]+ (\[\\^v\]) $escaped \\($type\\)\$" $text -> edge]
        || [regexp -all -line "library $check time\$" $text] != 1
        || ![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time\$" $text -> value]} {
      set passed 0
      lappend details "$check: the path report to $pin_name has no endpoint or library $check time line that reads"
      continue
    }
    set value [expr {abs($value)}]
    set transition [expr {$edge eq "^" ? "rise" : "fall"}]
    set arcs {}
    foreach arc [get_timing_edges -from $clock -to $pin] {
      if {[lindex [get_property $arc full_name] end] eq $check} {
        lappend arcs [get_property $arc delay_${ap}_$transition]
      }
    }
    if {[llength $arcs] != 1 || ![string is double -strict [lindex $arcs 0]] || [lindex $arcs 0] <= 0} {
      set passed 0
      lappend details "$check: no single Liberty $check arc from clk to $pin_name"
      continue
    }
    set library [lindex $arcs 0]
    set ratio [expr {$value / $library}]
    if {abs($value - 1.10 * $library) > 0.01} {
      set passed 0
    }
    lappend details [format "%s %.3f ps, Liberty %.3f ps, ratio %.3f" $check $value $library $ratio]
  }
  item "$type checks" $passed "at $pin_name: [join $details {; }] (1.10 wanted)"
}

# Verdict
if {$failures} {
  puts "macro_checks: FAIL, $mode $corner, $failures of $items items failed"
  exit 1
}
puts "macro_checks: PASS, $mode $corner, $items items"
