# SRAM clock offset

# Clock pins of the SRAM macros
proc tsd_macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Clock gate in front of a macro: the cell that drives its clock pin
proc tsd_macro_gate {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [tsd_tree_cell_kind [$driver getInst]] eq "gate"} {
        return [$driver getInst]
      }
    }
  }
  utl::error FLW 923 "macro_clock: [[$iterm getInst] getName] has no clock gate of its own"
}

# Clock pins of the macro clock gates
proc tsd_macro_gate_clock_pins {} {
  set pins {}
  foreach iterm [tsd_macro_clock_pins] {
    lappend pins [[tsd_macro_gate $iterm] findITerm CLK]
  }
  return $pins
}

# Output net of a cell
proc tsd_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Kind of a clock tree cell: buffer, inverter, gate, or empty for a sink
proc tsd_tree_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return buffer
  }
  if {[string match INV* $master]} {
    return inverter
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return {}
}

# Nets of the tree ahead of every clock gate that carry the clock uninverted
proc tsd_open_tree_nets {root} {
  set nets {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {!$inverted} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch -- [tsd_tree_cell_kind $inst] {
        buffer { set next $inverted }
        inverter { set next [expr {!$inverted}] }
        default { continue }
      }
      set output [tsd_output_net $inst]
      if {$output ne "NULL"} {
        lappend queue [list $output $next]
      }
    }
  }
  return $nets
}

# Driver of a net as a timing pin: a cell output or the clock port
proc tsd_net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$iterm getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [get_ports [$bterm getName]]
  }
  return {}
}

# Rising clock arrival at a pin in ps; max is the slow corner, min the fast one
proc tsd_arrival {pin which} {
  set value [get_property $pin arrival_${which}_rise]
  if {![string is double -strict $value]} {
    return {}
  }
  return $value
}

# Mean rising arrival over a list of pins
proc tsd_mean_arrival {pins which} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [tsd_arrival $pin $which]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [expr {$sum / $count}]
}

# Clock pins of the registers that launch into a macro
proc tsd_collar_clock_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins [$iterm getName]]
    }
  }
  set pins {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock]} {
      lappend pins $clock
    }
  }
  return $pins
}

# Open tree nets with their driver arrival and the box of their pins
# The root and the upper trunk are left out: a wire out to a macro buffer there delays the whole tree.
proc tsd_tree_candidates {root_name earliest} {
  set root [[ord::get_db_block] findNet $root_name]
  set candidates {}
  foreach net [lrange [tsd_open_tree_nets $root] 1 end] {
    set arrival [tsd_arrival [tsd_net_driver_pin $net] max]
    if {$arrival ne "" && $arrival >= $earliest} {
      lappend candidates [list $net $arrival [$net getTermBBox]]
    }
  }
  return $candidates
}

# Distance in um from a point to a net's box
proc tsd_box_distance {box x y} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {double($dx + $dy) / $unit}]
}

# Distance in um between two points
proc tsd_distance {x1 y1 x2 y2} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $unit}]
}

# Location of a net's driver
proc tsd_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  set box [$net getTermBBox]
  return [list [$box xMin] [$box yMin]]
}

# Tree net for one macro buffer: the arrival plus the buffers and their wire closest to the aim, driver within 300 um
# The buffer delay is base + slope * distance, fitted on the measured delays; each net takes four tap buffers at most.
proc tsd_pick_tree_net {iterm candidates taken target base slope} {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net arrival box
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} {
      continue
    }
    lassign [tsd_driver_xy $net] driver_x driver_y
    set distance [tsd_distance $driver_x $driver_y $x $y]
    if {$distance > 300} {
      continue
    }
    set cost [expr {abs($arrival + $base + $slope * $distance - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  if {![llength $best]} {
    utl::error FLW 922 "macro_clock: no free tree net for [[$iterm getInst] getName]"
  }
  return $best
}

# Two buffers of its own for a macro's clock, around its clock gate
# A macro pin is 25 fF, some fifty register pins' worth: hung straight on the tree it slowed the branch of its
# own collar by up to 80 ps, and one buffer at the tree driving a long wire to the pin cost 0.75 ps/um. A tap
# buffer beside the driver of the tree net keeps the tree's load to one input pin and drives the wire to the
# macro. The gate and a drive buffer stand beside the macro pin, the gate first, so the kit's one-strength
# gate drives only the buffer's input and the buffer, which switches with the gate, drives the pin. The tap
# buffer is returned.
proc tsd_macro_clock_buffer {iterm index} {
  set block [ord::get_db_block]
  set gate [tsd_macro_gate $iterm]
  set gated [$iterm getNet]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] macro_clock_tap_$index]
  set drive [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] macro_clock_drive_$index]
  set feed [odb::dbNet_create $block macro_clock_feed_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $feed setSigType CLOCK
  $gated setSigType CLOCK
  $net setSigType CLOCK
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  $iterm disconnect
  [$tap findITerm Y] connect $feed
  $clock connect $feed
  [$drive findITerm A] connect $gated
  [$drive findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $gate setLocation $x $y
  $drive setLocation $x $y
  $gate setPlacementStatus PLACED
  $drive setPlacementStatus PLACED
  $tap setPlacementStatus PLACED
  return $tap
}

# Least squares line through (distance, delay) pairs
proc tsd_fit_line {pairs} {
  set n [llength $pairs]
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  foreach pair $pairs {
    lassign $pair x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set sxx [expr {$sxx + $x * $x}]
    set sxy [expr {$sxy + $x * $y}]
  }
  set denominator [expr {$n * $sxx - $sx * $sx}]
  if {$denominator == 0} {
    return [list [expr {$sy / $n}] 0.0]
  }
  set slope [expr {max(0.0, ($n * $sxy - $sx * $sy) / $denominator)}]
  return [list [expr {($sy - $slope * $sx) / $n}] $slope]
}

# Hang each macro's clock, through its buffers and gate, on the open tree net whose arrival lies the offset ahead of
# its collar
# The first round assumes 75 ps of buffers and gate and 0.25 ps/um of wire; later rounds use the fit of what was
# measured.
proc tsd_hang_macro_clocks {root_name offset} {
  # Nets from 60 ps on serve: with its gate a macro's chain takes about 94 ps, and in the outline of RTL freeze 2
  # the north ends of the vector columns found no net from 100 ps on early enough (run R20: 8 ps ahead).
  set candidates [tsd_tree_candidates $root_name 60]
  puts "macro_clock: [llength $candidates] open tree nets to hang macros on"
  set ::tsd_macro_collar {}
  set buffers {}
  set index 0
  foreach iterm [tsd_macro_clock_pins] {
    set name [[$iterm getInst] getName]
    set collar [tsd_collar_clock_pins [$iterm getInst]]
    if {[tsd_mean_arrival $collar max] eq ""} {
      utl::error FLW 921 "macro_clock: $name has no clocked collar register"
    }
    dict set ::tsd_macro_collar $name $collar
    dict set buffers $name [tsd_macro_clock_buffer $iterm $index]
    incr index
  }

  set base 75.0
  set slope 0.25
  set residual {}
  set best {}
  foreach round {1 2 3 4} {
    # Pick, place and connect
    # A macro aims off by its own residual of the last fit, because one line over all 34 left some 30 ps late.
    set taken {}
    set chosen {}
    foreach iterm [tsd_macro_clock_pins] {
      set name [[$iterm getInst] getName]
      set target [expr {[tsd_mean_arrival [dict get $::tsd_macro_collar $name] max] - $offset}]
      set aim [expr {$target - ([dict exists $residual $name] ? [dict get $residual $name] : 0.0)}]
      lassign [tsd_pick_tree_net $iterm $candidates $taken $aim $base $slope] net arrival distance
      tsd_connect_macro_buffer [dict get $buffers $name] $net
      dict incr taken [$net getName]
      dict set chosen $name [list $net $arrival $target $distance]
    }
    estimate_parasitics -placement

    # Measure the buffer and wire delay
    set pairs {}
    foreach iterm [tsd_macro_clock_pins] {
      set name [[$iterm getInst] getName]
      lassign [dict get $chosen $name] net arrival target distance
      set actual [tsd_arrival [get_pins [$iterm getName]] max]
      lappend pairs [list $distance [expr {$actual - $arrival}]]
      set error [expr {abs($actual - $target)}]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $net $error]
      }
      puts [format "macro_clock: round %d, %s on %s, %.0f um away, at %.1f ps, aim %.1f ps" \
        $round $name [$net getName] $distance $actual $target]
    }
    lassign [tsd_fit_line $pairs] base slope
    puts [format "macro_clock: round %d, buffer delay %.1f ps + %.3f ps/um" $round $base $slope]

    # Keep each macro's error against the new fit
    foreach iterm [tsd_macro_clock_pins] {
      set name [[$iterm getInst] getName]
      lassign [dict get $chosen $name] net arrival target distance
      set actual [tsd_arrival [get_pins [$iterm getName]] max]
      dict set residual $name [expr {$actual - ($arrival + $base + $slope * $distance)}]
    }
  }

  # Hang each macro on the net of its closest round
  foreach iterm [tsd_macro_clock_pins] {
    set name [[$iterm getInst] getName]
    lassign [dict get $best $name] net error
    tsd_connect_macro_buffer [dict get $buffers $name] $net
    puts [format "macro_clock: %s kept on %s, %.1f ps from its aim" $name [$net getName] $error]
  }
  estimate_parasitics -placement
}

# Connect a macro's tap buffer to a tree net and place it beside the net's driver
proc tsd_connect_macro_buffer {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [tsd_driver_xy $net] x y
  $buffer setLocation $x $y
}

# Macro clock arrival against its collar's, at both corners
proc tsd_report_macro_offsets {file} {
  set report [open $file a]
  puts $report "# SRAM clock offset: collar mean arrival minus macro arrival, ps"
  puts $report [format "%-60s %6s %9s %9s %9s %9s" macro collar slow_macro slow_offset fast_macro fast_offset]
  set offsets {max {} min {}}
  foreach iterm [tsd_macro_clock_pins] {
    set name [[$iterm getInst] getName]
    set pin [get_pins [$iterm getName]]
    set collar [dict get $::tsd_macro_collar $name]
    set row [list $name [llength $collar]]
    foreach which {max min} {
      set macro [tsd_arrival $pin $which]
      set offset [expr {[tsd_mean_arrival $collar $which] - $macro}]
      dict lappend offsets $which $offset
      lappend row $macro $offset
    }
    puts $report [format "%-60s %6d %9.1f %9.1f %9.1f %9.1f" {*}$row]
  }
  foreach which {max min} corner {slow fast} {
    set values [lsort -real [dict get $offsets $which]]
    set line [format "offset at the %s corner: %.1f to %.1f ps" $corner [lindex $values 0] [lindex $values end]]
    puts $report $line
    puts "macro_clock: $line"
  }
  close $report
}
