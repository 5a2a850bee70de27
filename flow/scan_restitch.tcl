# Scan chain order by clock leaf

# Sourced after the clock tree is built and before its repair. A scan hop between two clock leaves sees
# their skew, and in R10 such hops took 11,351 hold buffers (56% of them buffered), against 93 on the
# 14,241 hops inside one leaf. The chains are stitched again here so that each leaf's flops follow one
# another: the leaves are cut into as many runs as there are chains by x, and each run goes north along
# its west half and back south along its east half, as at placement, so both chain ends stay near the
# south edge. Chains are cut at exact lengths, so a leaf may be split between two chains.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set chains $::plan(chains)

# Scan flops by clock leaf
set leaves [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 941 "scan_restitch.tcl: [$inst getName] has no clock net"
  }
  lassign [$inst getLocation] x y
  dict lappend leaves [$clock_net getName] [list $x $y $inst]
  incr count
}
if {$count < $chains} {
  utl::error FLW 942 "scan_restitch.tcl: $count scan flops for $chains chains"
}

# Leaves by the x of their centre
set centres {}
dict for {name flops} $leaves {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 0]}]
    set sum_y [expr {$sum_y + [lindex $flop 1]}]
  }
  set size [llength $flops]
  lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $name]
}
set centres [lsort -real -index 0 $centres]

# Chain lengths
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$base + ($chain < $extra)}]
}

# Cut the leaf sequence into runs of exact length; a leaf at a cut is split by x
set runs {}
set run {}
set chain 0
foreach centre $centres {
  lassign $centre leaf_x leaf_y name
  set flops [lsort -integer -index 0 [dict get $leaves $name]]
  while {[llength $flops]} {
    set room [expr {[lindex $lengths $chain] - [llength $run]}]
    set taken [lrange $flops 0 [expr {$room - 1}]]
    set flops [lrange $flops $room end]
    foreach flop $taken {
      lappend run [list $leaf_x $leaf_y $name {*}$flop]
    }
    if {[llength $run] == [lindex $lengths $chain]} {
      lappend runs $run
      set run {}
      incr chain
    }
  }
}
if {[llength $runs] != $chains} {
  utl::error FLW 943 "scan_restitch.tcl: [llength $runs] runs for $chains chains"
}

# Order of one run: leaves of the west half by rising y, then of the east half by falling y, each
# leaf's flops in the same direction, so that a leaf's flops stay together
proc restitch_order {run} {
  set by_leaf [dict create]
  foreach entry $run {
    lassign $entry leaf_x leaf_y name x y inst
    dict lappend by_leaf $name [list $leaf_x $leaf_y $x $y $inst]
  }
  set parts {}
  dict for {name flops} $by_leaf {
    set sum 0
    foreach flop $flops {
      set sum [expr {$sum + [lindex $flop 2]}]
    }
    lappend parts [list [expr {$sum / [llength $flops]}] [lindex $flops 0 1] $flops]
  }
  set parts [lsort -real -index 0 $parts]
  set half [expr {[llength $parts] / 2}]
  set west [lsort -real -index 1 [lrange $parts 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $parts $half end]]
  set order {}
  foreach part $west {
    foreach flop [lsort -integer -index 3 [lindex $part 2]] {
      lappend order [lindex $flop 4]
    }
  }
  foreach part $east {
    foreach flop [lsort -integer -decreasing -index 3 [lindex $part 2]] {
      lappend order [lindex $flop 4]
    }
  }
  return $order
}

# Swap a chain end that is a synchronizer's first stage with its neighbour
proc restitch_keep_off_ends {order} {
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

# Remove a net that nothing reads, with the buffers and inverters that drive only it
proc restitch_prune {net} {
  if {[llength [$net getBTerms]] || [regexp {^scan_chain[0-9]+_in$} [$net getName]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] || [regexp {^scan_(in|out)_buffer_} [$driver getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      restitch_prune $input
    }
  }
}

# Take every SI and chain output off its old link
set old_nets {}
dict for {name flops} $leaves {
  foreach flop $flops {
    set si [[lindex $flop 2] findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      $si disconnect
      dict set old_nets [$net getName] 1
    }
  }
}
set out_buffers {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set buffer [$block findInst "scan_out_buffer_$chain"]
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  if {$buffer eq "NULL" || $in_buffer eq "NULL"} {
    utl::error FLW 944 "scan_restitch.tcl: the port buffers of chain $chain are missing"
  }
  set input [$buffer findITerm A]
  set net [$input getNet]
  if {$net ne "NULL"} {
    $input disconnect
    dict set old_nets [$net getName] 1
  }
  lappend out_buffers $buffer
}
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    restitch_prune $net
  }
}

# Stitch each run from its input buffer to its output buffer
set hops 0
set leaf_hops 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [restitch_keep_off_ends [restitch_order [lindex $runs $chain]]]
  set link [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  set previous_leaf ""
  set index 0
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_hops
    }
    set previous_leaf $leaf
    incr hops
    set output [$flop findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_chain${chain}_q${index}_[$flop getName]"]
      $output connect $link
    }
    incr index
  }
  [[lindex $out_buffers $chain] findITerm A] connect $link
}
puts "scan_restitch.tcl: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths], [dict size $leaves] clock leaves, $leaf_hops of $hops hops between leaves"
