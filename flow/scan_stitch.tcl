# Scan chain stitching

source [file join [file dirname [info script]] plan.tcl]

# The flops are cut into as many runs as there are chains, by x; each run goes north along its west
# half and back south along its east half, so that both ends of every chain lie near the south edge.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::plan(chains)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 931 "scan_stitch.tcl: $count scan flops for $chains chains"
}
set flops [lsort -integer -index 0 $flops]

# Net on an output pin, made if the pin has none
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Buffer between two nets, placed at a port
proc port_buffer {block master name input output bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove a net that nothing reads, with the ties and buffers that drive only it
proc prune_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    set driver_master [[$driver getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} $driver_master]} {
      utl::error FLW 933 "scan_stitch.tcl: [$net getName] is driven by [$driver getName] ($driver_master), not a tie or buffer"
    }
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      prune_net $input
    }
  }
}

# Chain order of one run: north along the west half, south along the east half
proc run_order {run} {
  set half [expr {[llength $run] / 2}]
  set west [lsort -integer -index 1 [lrange $run 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $run $half end]]
  lmap entry [concat $west $east] { lindex $entry 2 }
}

# Swap a chain end that is a synchronizer's first stage with its neighbour
proc keep_off_ends {order} {
  set pattern {^(u_reset_sync|u_bist_start_sync)\.stage1}
  set last [expr {[llength $order] - 1}]
  foreach {end inner} [list 0 1 $last [expr {$last - 1}]] {
    if {[regexp $pattern [[lindex $order $end] getName]]} {
      set held [lindex $order $end]
      lset order $end [lindex $order $inner]
      lset order $inner $held
    }
  }
  return $order
}

set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set order [keep_off_ends [run_order [lrange $flops $start [expr {$start + $length - 1}]]]]
  incr start $length

  # Chain input: scan_in through a port buffer to the first SI
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 932 "scan_stitch.tcl: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set link [odb::dbNet_create $block "scan_chain${chain}_in"]
  port_buffer $block $buffer_master "scan_in_buffer_$chain" $in_net $link $in_term

  # Links: each SI reads the previous flop's QN
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $link
    set link [output_net $block [$flop findITerm QN] "scan_chain${chain}_q[llength $lengths]_[$flop getName]"]
  }

  # Chain output: drop what tied scan_out low and drive it through a port buffer
  set out_net [$out_term getNet]
  if {$out_net ne "NULL"} {
    $out_term disconnect
    prune_net $out_net
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_term connect $out_net
  port_buffer $block $buffer_master "scan_out_buffer_$chain" $link $out_net $out_term
  lappend lengths $length
}

# Supply pins of the new port buffers
global_connect
puts "scan_stitch.tcl: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
