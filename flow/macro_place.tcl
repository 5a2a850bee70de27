# Macro placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $unit}]
set core_ly [expr {double([$core yMin]) / $unit}]
set halo [expr {round($::plan(halo) * $unit)}]

# Place each macro in its column and slot
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set slot [plan_macro_slot $name]
  if {![llength $slot]} {
    utl::error FLW 911 "macro_place.tcl: $name ([$master getName]) has no column in the plan"
  }
  lassign $slot column row orientation
  set height [expr {double([$master getHeight]) / $unit}]
  set x [expr {$core_lx + [plan_column_x $column]}]
  set y [expr {$core_ly + [plan_macro_y $row $height]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $halo $halo $halo $halo
  incr placed
}
puts "macro_place.tcl: placed $placed macros"
