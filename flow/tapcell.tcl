# Taps and keep-outs

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# Cut rows and place the platform's taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Add a tap to each row piece that tapcell left without one
# Row pieces under 14 um beside a macro, as in the channels, get no tap of their own; their endcaps are tap
# cells too, so a piece is filled here only where it has neither.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  set ly [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $ly]} {
    foreach x [dict get $taps_by_row $ly] {
      if {$x >= $lx && $x < $ux} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set site [[$row getSite] getWidth]
  set sites [expr {($ux - $lx) / $site}]
  set x [expr {$lx + ($sites / 2) * $site}]
  set tap [odb::dbInst_create $block $tap_master "TAP_channel_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x $ly
  $tap setPlacementStatus LOCKED
  incr added
}
puts "tapcell.tcl: added $added taps to short rows"

# Hard blockages over the gaps between the backs of the pairs
set core_lx [expr {double([$core xMin]) / $unit}]
set core_ly [expr {double([$core yMin]) / $unit}]
set core_uy [expr {double([$core yMax]) / $unit}]
set macro_south [expr {$core_ly + $::plan(south_band)}]
set macro_north [expr {$core_ly + $::plan(south_band) + 4 * 42.0}]
foreach column {1 3 5} {
  set lx [expr {$core_lx + [plan_column_x $column] + $::plan(macro_width)}]
  set ux [expr {$core_lx + [plan_column_x [expr {$column + 1}]]}]
  create_blockage -region [list $lx $macro_south $ux $macro_north]
}

# Soft blockages at the channel mouths
# The placer packs logic where a channel meets the open rows, and the channel's own wires then cannot get out.
set mouth 6.0
foreach column {0 2 4 6} {
  set lx [expr {$core_lx + [plan_column_x $column] + $::plan(macro_width)}]
  set ux [expr {$lx + $::plan(channel)}]
  create_blockage -region [list $lx [expr {$macro_south - $mouth}] $ux $macro_south] -soft
  create_blockage -region [list $lx $macro_north $ux [expr {min($macro_north + $mouth, $core_uy)}]] -soft
}
