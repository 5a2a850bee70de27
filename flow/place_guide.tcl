# Placement guide by data flow

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc plain {name} {
  string map {\\ {}} $name
}

proc microns {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}
}

# Units west to east: key, instance pattern, height (core or the llr_ band)
set units {{head {^u_head\.} core}}
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^stage\[(\d+)\]\.u_stage\.} [plain [$inst getName]] -> stage]} {
    dict set stages $stage 1
  }
}
if {![dict size $stages]} {
  utl::error FLW 941 "place_guide.tcl: no stage\[N\].u_stage cells in the design"
}
foreach stage [lsort -integer [dict keys $stages]] {
  lappend units [list stage$stage "^stage\\\[$stage\\\]\\.u_stage\\." core]
}
lappend units {llr {^u_llr_unit\.} band} {output {^u_output_queue\.} band}

# Named cells of each unit
set keys {}
foreach entry $units {
  lassign $entry key pattern height
  lappend keys $key
  dict set members $key {}
  dict set heights $key $height
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  foreach entry $units {
    lassign $entry key pattern
    if {[regexp $pattern $name]} {
      dict lappend members $key $inst
      set owner([$inst getId]) $key
      break
    }
  }
}
foreach key $keys {
  if {![llength [dict get $members $key]]} {
    utl::error FLW 942 "place_guide.tcl: unit $key has no cells"
  }
  dict set named $key [llength [dict get $members $key]]
}

# Add the gates in front of each unit's named cells
# The placer keeps a region's area for its own group, so a group of registers alone would push their gates
# out of it. Each gate joins the first unit found behind it, and any other named cell ends the search.
set queue [concat {*}[dict values $members]]
set next 0
while {$next < [llength $queue]} {
  set inst [lindex $queue $next]
  incr next
  set key $owner([$inst getId])
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [info exists visited([$net getId])]} {
      continue
    }
    set visited([$net getId]) 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set gate [$driver getInst]
      if {[info exists owner([$gate getId])] || [string first . [plain [$gate getName]]] >= 0} {
        continue
      }
      set owner([$gate getId]) $key
      dict lappend members $key $gate
      lappend queue $gate
    }
  }
}
foreach key $keys {
  set area 0.0
  foreach inst [dict get $members $key] {
    set area [expr {$area + [cell_area $inst]}]
  }
  dict set areas $key $area
}

# East face of the macros, halo included, and the core's east edge
set west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    set face [[$inst getBBox] xMax]
    if {$halo ne "NULL"} {
      set face [expr {$face + [$halo xMax]}]
    }
    set west [expr {max($west, $face)}]
  }
}
if {!$west} {
  utl::error FLW 943 "place_guide.tcl: no placed macro"
}
set east [$core xMax]
set south [$core yMin]
set north [$core yMax]

# Band of the llr_ pins on the east edge
set low {}
set high {}
foreach bterm [$block getBTerms] {
  if {![string match llr_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] < [[$block getDieArea] xMax]} {
      utl::error FLW 944 "place_guide.tcl: pin [$bterm getName] is not on the east edge"
    }
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
}
if {![llength $low]} {
  utl::error FLW 945 "place_guide.tcl: no llr_ pins"
}
set band_low [expr {max($south, [tcl::mathfunc::min {*}$low])}]
set band_high [expr {min($north, [tcl::mathfunc::max {*}$high])}]

# Column widths at one density over the guided area
# Units of full height share the width west of the band's units, and those fill the band's height.
set width [expr {double($east - $west)}]
set core_height [expr {double($north - $south)}]
set band_height [expr {double($band_high - $band_low)}]
set full_area 0.0
set band_area 0.0
foreach key $keys {
  if {[dict get $heights $key] eq "core"} {
    set full_area [expr {$full_area + [dict get $areas $key]}]
  } else {
    set band_area [expr {$band_area + [dict get $areas $key]}]
  }
}
set density [expr {($full_area / $core_height + $band_area / $band_height) * $unit * $unit / $width}]
if {$density >= 1.0} {
  utl::error FLW 946 "place_guide.tcl: the units need [format %.0f [expr {100 * $density}]]% of the area east of the macros"
}

# Regions and groups, west to east
# The head and the stages take the core's height, the LLR unit and output queue the band of the llr_ pins.
set x $west
foreach key $keys {
  if {[dict get $heights $key] eq "core"} {
    lassign [list $south $north] y0 y1
  } else {
    lassign [list $band_low $band_high] y0 y1
  }
  set column [expr {[dict get $areas $key] * $unit * $unit / ($density * ($y1 - $y0))}]
  set x1 [expr {$key eq [lindex $keys end] ? $east : min($east, round($x + $column))}]
  set region [odb::dbRegion_create $block guide_$key]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x $y0 $x1 $y1
  set group [odb::dbGroup_create $region guide_$key]
  foreach inst [dict get $members $key] {
    $group addInst $inst
  }
  puts [format "place_guide.tcl: %-8s %5d named cells and %5d gates, %5.0f um2, box (%s, %s) to (%s, %s)" $key \
    [dict get $named $key] [expr {[llength [dict get $members $key]] - [dict get $named $key]}] [dict get $areas $key] \
    [microns $x] [microns $y0] [microns $x1] [microns $y1]]
  set x $x1
}
puts "place_guide.tcl: [llength $keys] regions east of [microns $west] um, filled to [format %.0f [expr {100 * $density}]]%"
