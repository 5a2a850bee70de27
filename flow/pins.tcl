# Pin placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set die_lx [expr {double([$die xMin]) / $unit}]
set die_ly [expr {double([$die yMin]) / $unit}]
set die_ux [expr {double([$die xMax]) / $unit}]
set die_uy [expr {double([$die yMax]) / $unit}]

# Ports of a group, lowest bit first; the scan group pairs each chain's input and output
proc group_ports {block base} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$base eq "scan"} {
      if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
        lappend names [list [expr {2 * $bit + ($direction eq "out")}] $name]
      }
    } elseif {$name eq $base} {
      lappend names [list 0 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem bit] && $stem eq $base} {
      lappend names [list $bit $name]
    }
  }
  lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }
}

# Place each group along its edge
set placed 0
foreach {edge groups} $::plan(pins) {
  set layer [dict get $::plan(pin_layers) $edge]
  foreach group $groups {
    lassign $group base start end group_layer
    if {$group_layer ne ""} {
      set pin_layer $group_layer
    } else {
      set pin_layer $layer
    }
    set ports [group_ports $block $base]
    if {![llength $ports]} {
      utl::error FLW 901 "pins.tcl: no port matches the group $base"
    }
    set count [llength $ports]
    set i 0
    foreach port $ports {
      set share [expr {$count == 1 ? $start : $start + ($end - $start) * $i / ($count - 1.0)}]
      switch $edge {
        north { set location [list [expr {$die_lx + $share * ($die_ux - $die_lx)}] $die_uy] }
        south { set location [list [expr {$die_lx + $share * ($die_ux - $die_lx)}] $die_ly] }
        west  { set location [list $die_lx [expr {$die_ly + $share * ($die_uy - $die_ly)}]] }
        east  { set location [list $die_ux [expr {$die_ly + $share * ($die_uy - $die_ly)}]] }
      }
      place_pin -pin_name $port -layer $pin_layer -location $location -force_to_die_boundary
      incr i
      incr placed
    }
  }
}

# Check that no port was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 902 "pins.tcl: port [$bterm getName] has no place in the plan"
  }
}
puts "pins.tcl: placed $placed pins"
