# Threshold mix by origin

# A cell of the synthesized netlist keeps its name through the layout, so it is matched by name, and its
# threshold is taken from its master in the netlist and in the DEF. A cell that repair moved to another
# threshold and back counts as unchanged. With TSD_PLACED, the placed DEF tells which changes and new
# cells came before the tree.
if {![info exists ::env(TSD_DEF)] || ![file exists $::env(TSD_DEF)]} {
  puts "slvt_classes: FAIL, no DEF (set TSD_DEF)"
  exit 1
}
if {![info exists ::env(TSD_NETLIST)] || ![file exists $::env(TSD_NETLIST)]} {
  puts "slvt_classes: FAIL, no synthesized netlist (set TSD_NETLIST)"
  exit 1
}
set placed_def ""
if {[info exists ::env(TSD_PLACED)] && $::env(TSD_PLACED) ne ""} {
  set placed_def $::env(TSD_PLACED)
  if {![file exists $placed_def]} {
    puts "slvt_classes: FAIL, no placed DEF $placed_def"
    exit 1
  }
}
source [file join [file dirname [info script]] kit_path.tcl]
set platform [kit_platform slvt_classes]

proc plain {name} {
  string map {\\ {}} $name
}
proc threshold {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}
proc share {count total} {
  expr {$total ? 100.0 * $count / $total : 0.0}
}

# Read the synthesized netlist
set synthesized [dict create]
set netlist_slvt 0
set file [open $::env(TSD_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(\S+_ASAP7_75t_(?:L|R|SL))\s+\\?(\S+)} $line -> master name]} {
    dict set synthesized $name $master
    if {[threshold $master] eq "SL"} {
      incr netlist_slvt
    }
  }
}
close $file
set netlist_cells [dict size $synthesized]
puts [format "slvt_classes: %s, %d cells, %d SLVT (%.1f%%)" [file tail $::env(TSD_NETLIST)] $netlist_cells \
  $netlist_slvt [share $netlist_slvt $netlist_cells]]
if {!$netlist_cells} {
  puts "slvt_classes: FAIL, no standard cell in $::env(TSD_NETLIST)"
  exit 1
}

# Read the placed components
set placed [dict create]
if {$placed_def ne ""} {
  set file [open $placed_def]
  set inside 0
  set placed_logic 0
  set placed_slvt 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set placed [plain $name] $master
      if {[threshold $master] ne "" && ![regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} {
        incr placed_logic
        if {[threshold $master] eq "SL"} {
          incr placed_slvt
        }
      }
    }
  }
  close $file
  if {![dict size $placed]} {
    puts "slvt_classes: FAIL, no component in $placed_def"
    exit 1
  }
  puts [format "slvt_classes: %s, %d logic cells, %d SLVT (%.1f%%)" [file tail $placed_def] $placed_logic $placed_slvt \
    [share $placed_slvt $placed_logic]]
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(TSD_DEF)
set block [ord::get_db_block]

# A buffer or inverter that drives a clock net belongs to the tree
proc drives_clock {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Sort the logic cells by origin
set classes {
  kept "synthesis, threshold as synthesized"
  moved_placement "synthesis, threshold changed up to placement"
  moved_later "synthesis, threshold changed from the tree on"
  clock "clock tree buffers"
  hold "hold buffers (holdN)"
  port "port and scan port buffers"
  repair_placement "other repair cells, up to placement"
  repair_later "other repair cells, from the tree on"
}
foreach {class label} $classes {
  set cells($class) 0
  set slvt($class) 0
}
set moves [dict create]
set prefixes [dict create]
set logic 0
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr logic
  set name [plain [$inst getName]]
  set now [threshold [$master getName]]
  if {[dict exists $synthesized $name]} {
    incr found
    set before [threshold [dict get $synthesized $name]]
    dict incr moves "$before $now"
    if {$now eq $before} {
      set class kept
    } elseif {[dict exists $placed $name] && [threshold [dict get $placed $name]] eq $now} {
      set class moved_placement
    } else {
      set class moved_later
    }
  } else {
    regexp {^([A-Za-z_]*?)_?[0-9]} $name -> prefix
    if {![info exists prefix] || $prefix eq ""} {
      set prefix $name
    }
    dict incr prefixes "$prefix $now"
    unset prefix
    if {[drives_clock $inst]} {
      set class clock
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      set class hold
    } elseif {[regexp {^(input[0-9]+|output[0-9]+|scan_(in|out)_buffer_[0-9]+)$} $name]} {
      set class port
    } elseif {[dict exists $placed $name]} {
      set class repair_placement
    } else {
      set class repair_later
    }
  }
  incr cells($class)
  if {$now eq "SL"} {
    incr slvt($class)
  }
}
if {!$logic} {
  puts "slvt_classes: FAIL, no logic cell in $::env(TSD_DEF)"
  exit 1
}
if {!$found} {
  puts "slvt_classes: FAIL, no cell of $::env(TSD_NETLIST) in $::env(TSD_DEF)"
  exit 1
}

# Without the placed DEF the changes and repairs are not split
if {$placed_def eq ""} {
  foreach {from to} {moved_placement moved_later repair_placement repair_later} {
    incr cells($to) $cells($from)
    incr slvt($to) $slvt($from)
    set cells($from) 0
  }
  dict set classes moved_later "synthesis, threshold changed by repair"
  dict set classes repair_later "other repair cells"
}

# Report by class
set total_slvt 0
foreach {class label} $classes {
  incr total_slvt $slvt($class)
}
puts [format "slvt_classes: %s, %d logic cells, %d SLVT (%.1f%%)" [file tail $::env(TSD_DEF)] $logic $total_slvt \
  [share $total_slvt $logic]]
puts [format "  %-44s %7s %7s %7s %9s" class cells SLVT "SLVT %" "of logic"]
foreach {class label} $classes {
  if {$placed_def eq "" && $class in {moved_placement repair_placement}} {
    continue
  }
  puts [format "  %-44s %7d %7d %6.1f%% %8.2f%%" $label $cells($class) $slvt($class) \
    [share $slvt($class) $cells($class)] [share $slvt($class) $logic]]
}
puts [format "  %-44s %7d %7d %6.1f%% %8.2f%%" total $logic $total_slvt [share $total_slvt $logic] \
  [share $total_slvt $logic]]

# Threshold moves of the synthesized cells
puts "slvt_classes: synthesized cells by threshold, in the netlist (rows) and in the DEF (columns)"
puts [format "  %-8s %8s %8s %8s" "" L R SL]
foreach before {L R SL} {
  set row [list $before]
  foreach now {L R SL} {
    lappend row [expr {[dict exists $moves "$before $now"] ? [dict get $moves "$before $now"] : 0}]
  }
  puts [format "  %-8s %8d %8d %8d" {*}$row]
}
puts [format "  %d of %d synthesized cells are in the DEF" $found $netlist_cells]

# New cells by name
puts "slvt_classes: cells that the layout added, by name"
puts [format "  %-20s %7s %7s %7s %7s" name L R SL total]
set names [lsort -unique [lmap key [dict keys $prefixes] {lindex $key 0}]]
foreach prefix $names {
  set row [list $prefix]
  set sum 0
  foreach vt {L R SL} {
    set count [expr {[dict exists $prefixes "$prefix $vt"] ? [dict get $prefixes "$prefix $vt"] : 0}]
    lappend row $count
    incr sum $count
  }
  puts [format "  %-20s %7d %7d %7d %7d" {*}$row $sum]
}

set counted 0
foreach {class label} $classes {
  incr counted $cells($class)
}
if {$counted != $logic} {
  puts "slvt_classes: FAIL, $counted of $logic logic cells sorted"
  exit 1
}
puts "slvt_classes: done"
