# Read-back of the block's LEF and timing model

package require json
set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {TSD_LEF TSD_LIB TSD_CORNER TSD_TOP TSD_MODES TSD_SDCS TSD_FLAT TSD_OUT} {
  if {![info exists ::env($name)]} {
    puts "readback: FAIL, $name is not set"
    exit 1
  }
}
source $root/flow/plan.tcl
source $root/scripts/read_kit.tcl

# Agreement of the model with the flat netlist, in ps, at either corner and in every mode
# The model comes from the router's timer, whose delay calculation gives some input paths of the flat netlist up
# to 35 ps more hold and setup need than OpenSTA does. A model more pessimistic than the flat netlist costs the top
# margin but hides no miss, so it may stand up to 40 ps off; in the optimistic direction 5 ps (0.7% of the
# functional period) is allowed. The count of port checks more than 5 ps off and the widest of them are printed.
set optimism 5.0
set pessimism 40.0

set failures 0
set context ""
proc fail {message} {
  puts "FAIL  $::context$message"
  incr ::failures
}

# Kit of the corner, the block's views and the top
set corner $::env(TSD_CORNER)
read_kit $corner 1
read_lef $::env(TSD_LEF)
read_liberty $::env(TSD_LIB)
read_verilog $::env(TSD_TOP)
link_design readback_top
puts "readback: $::env(TSD_LEF) and $::env(TSD_LIB) in $::env(TSD_TOP), $corner corner"

# Planned edge of each port from the interface's port table
set edges {}
set widths {}
set in [open $root/doc/interface.rst]
foreach line [split [read $in] \n] {
  if {[regexp {^``(\w+)``\s+(in|out)\s+(\d+)\s+(north|south|east|west)\s} $line -> port direction bus_width edge]} {
    dict set edges $port $edge
    dict set widths $port $bus_width
  }
}
close $in
if {![dict size $edges]} {
  fail "no port rows in the interface's port table"
}

# Planned layer of a port: its group's own, else its edge's
proc planned_layer {port} {
  regsub {\[\d+\]$} $port {} base
  regsub {^scan_(in|out)$} $base scan base
  foreach {edge groups} $::plan(pins) {
    foreach group $groups {
      if {[lindex $group 0] eq $base} {
        if {[lindex $group 3] ne ""} {
          return [lindex $group 3]
        }
        return [dict get $::plan(pin_layers) $edge]
      }
    }
  }
  return {}
}

# Edge of the outline that a rectangle touches
proc touched_edge {box width height} {
  lassign $box x1 y1 x2 y2
  set touched {}
  if {$x1 == 0} { lappend touched west }
  if {$x2 == $width} { lappend touched east }
  if {$y1 == 0} { lappend touched south }
  if {$y2 == $height} { lappend touched north }
  return $touched
}

# Pins against the plan
set db [ord::get_db]
set master [$db findMaster tallapoosa_sd]
set width [$master getWidth]
set height [$master getHeight]
set counted {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {$layers ne "M9"} {
      fail "pins: supply $name is on [join $layers ,], not M9"
    }
    dict set supplies $name [llength $shapes]
    continue
  }
  regsub {\[\d+\]$} $name {} base
  if {![dict exists $edges $base]} {
    fail "pins: $name is not in the interface's port table"
    continue
  }
  set edge [dict get $edges $base]
  if {[plan_pin_edge $name] ne $edge} {
    fail "pins: the plan puts $name on the [plan_pin_edge $name] edge, the interface on the $edge edge"
  }
  set layer [planned_layer $name]
  if {![llength $shapes]} {
    fail "pins: $name has no shape"
  }
  foreach shape $shapes {
    lassign $shape shape_layer box
    set touched [touched_edge $box $width $height]
    if {$shape_layer ne $layer || $touched ne $edge} {
      fail "pins: $name is on $shape_layer at the [expr {$touched eq {} ? {inside} : [join $touched /]}] edge, planned $layer at the $edge edge"
    }
  }
  dict incr counted "$edge $layer"
}
dict for {port bus_width} $widths {
  set bits [list $port]
  if {$bus_width > 1} {
    set bits {}
    for {set bit 0} {$bit < $bus_width} {incr bit} {
      lappend bits "$port\[$bit\]"
    }
  }
  foreach bit $bits {
    if {[$master findMTerm $bit] eq "NULL"} {
      fail "pins: $bit of the interface's port table is missing from the LEF"
    }
  }
}
if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
  fail "pins: supplies [dict keys $supplies], wanted VDD and VSS"
}
dict for {key count} $counted {
  puts "readback: pins, $count on the $key"
}
dict for {name count} $supplies {
  puts "readback: pins, $name has $count rectangles on M9"
}

# Two copies beside each other, 10 um apart
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set gap [expr {10 * $unit}]
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $width + $gap}] $height]
set x 0
foreach copy {west east} {
  set instance [$block findInst $copy]
  $instance setOrient R0
  $instance setLocation $x 0
  $instance setPlacementStatus FIRM
  incr x [expr {$width + $gap}]
}
set west_box [[$block findInst west] getBBox]
set east_box [[$block findInst east] getBBox]
if {[$west_box xMax] + $gap != [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
  fail "placement: the copies do not stand side by side"
}
foreach copy {west east} {
  set instance [$block findInst $copy]
  set box [$instance getBBox]
  set moved 0
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set relative [list [expr {[$pin xMin] - [$box xMin]}] [expr {[$pin yMin] - [$box yMin]}] \
      [expr {[$pin xMax] - [$box xMin]}] [expr {[$pin yMax] - [$box yMin]}]]
    set name [[$iterm getMTerm] getName]
    regsub {\[\d+\]$} $name {} base
    if {[dict exists $edges $base] && [touched_edge $relative $width $height] ne [dict get $edges $base]} {
      incr moved
    }
  }
  if {$moved} {
    fail "placement: pins of the $copy copy off their edge: $moved"
  }
  puts [format "readback: %s copy at (%.2f, %.2f) to (%.2f, %.2f) um" $copy [expr {double([$box xMin]) / $unit}] \
    [expr {double([$box yMin]) / $unit}] [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}

# Slews at the inputs: none, as in the flat run
foreach copy {west east} {
  foreach pin [get_pins $copy/*] {
    if {[get_property $pin lib_pin_name] ne "clk" && [get_property $pin direction] eq "input"} {
      set_assigned_transition 0 $pin
    }
  }
}
set register_load [get_property [lindex [get_lib_pins */DFFHQNx1_ASAP7_75t_R/D] 0] capacitance]

# Required or arrival time at a pin on the worst path, or {} where there is no path
proc path_time {arguments field pin} {
  sta::with_output_to_variable text [list report_checks {*}$arguments -format json -digits 4]
  if {[catch {dict get [json::json2dict $text] checks} checks]} {
    fail "timing: the timer's report on $pin does not read: [lindex [split $text \n] 0]"
    return {}
  }
  if {![llength $checks]} {
    return {}
  }
  set check [lindex $checks 0]
  if {$field eq "required"} {
    return [expr {[dict get $check required_time] * 1e12}]
  }
  foreach point [dict get $check source_path] {
    if {[dict get $point pin] eq $pin} {
      return [expr {[dict get $point arrival] * 1e12}]
    }
  }
  return {}
}

# Boundary times of a pin by the model, each over both transitions at the pin: the setup and hold requirement
# of an input, the latest and earliest output
proc boundary {pin direction} {
  if {$direction eq "input"} {
    foreach edge {rise fall} {
      lappend setup [path_time [list -${edge}_to [get_pins $pin] -path_delay max] required $pin]
      lappend hold [path_time [list -${edge}_to [get_pins $pin] -path_delay min] required $pin]
    }
    return [list [extreme min $setup] [extreme max $hold]]
  }
  foreach edge {rise fall} {
    lappend latest [path_time [list -${edge}_through [get_pins $pin] -path_delay max] arrival $pin]
    lappend earliest [path_time [list -${edge}_through [get_pins $pin] -path_delay min] arrival $pin]
  }
  return [list [extreme max $latest] [extreme min $earliest]]
}

# Smallest or largest of the times found, or {} where there were none
proc extreme {which values} {
  set found [lsearch -all -inline -not -exact $values {}]
  expr {[llength $found] ? [tcl::mathfunc::$which {*}$found] : {}}
}

# Slack against the budgets, counted from the reference register's clock: late for setup, early for hold
proc budget_slack {port direction times} {
  global budget period setup_uncertainty hold_uncertainty early late
  lassign $times first second
  if {![dict exists $budget $port max]} {
    return {{} {}}
  }
  set max_delay [dict get $budget $port max]
  set min_delay [dict get $budget $port min]
  if {$direction eq "input"} {
    set setup [expr {$first eq "" ? {} : $first - ($late + $max_delay)}]
    set hold [expr {$second eq "" ? {} : ($early + $min_delay) - $second}]
  } else {
    set setup [expr {$first eq "" ? {} : ($period - $setup_uncertainty + $late - $max_delay) - $first}]
    set hold [expr {$second eq "" ? {} : $second - ($early + $hold_uncertainty - $min_delay)}]
  }
  return [list $setup $hold]
}

# Worst slack of a group, and the widest offset of model from flat
proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values INF]
  set numbers [lsearch -all -inline -not -exact $numbers {}]
  if {![llength $numbers]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}$numbers]
}
proc widest {pairs} {
  set widest {}
  foreach pair $pairs {
    lassign $pair model flat
    if {$model eq "" || $flat in {"" INF}} {
      continue
    }
    set offset [expr {$model - $flat}]
    if {$widest eq "" || abs($offset) > abs($widest)} {
      set widest $offset
    }
  }
  expr {$widest eq "" ? "-" : [format %+.1f $widest]}
}

# Each mode: the model against the flat netlist under that mode's SDC
if {[llength $::env(TSD_MODES)] != [llength $::env(TSD_SDCS)] || ![llength $::env(TSD_MODES)]} {
  fail "modes: TSD_MODES and TSD_SDCS do not pair up"
}
foreach mode $::env(TSD_MODES) sdc_file $::env(TSD_SDCS) {
  set context "$mode $corner, "

  # Budgets, clock and asynchronous bound from the mode SDC
  set in [open $sdc_file]
  set sdc [read $in]
  close $in
  if {![regexp -line {^create_clock -name clk -period ([\d.]+)} $sdc -> period]
      || ![regexp -line {^set_clock_uncertainty -setup ([\d.]+) clk} $sdc -> setup_uncertainty]
      || ![regexp -line {^set_clock_uncertainty -hold ([\d.]+) clk} $sdc -> hold_uncertainty]} {
    fail "sdc: no clock, period or uncertainty in $sdc_file"
    continue
  }
  set budget {}
  foreach {line kind value bound port} [regexp -all -inline -line \
      {^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{clk\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $sdc] {
    dict set budget $port $bound $value
  }
  set loads {}
  foreach {line value port} [regexp -all -inline -line {^set_load -pin_load ([\d.]+) \[get_ports \{([^\}]+)\}\]$} $sdc] {
    dict set loads $port $value
  }
  set asynchronous {}
  set max_delay {}
  regexp -line {^set_max_delay -ignore_clock_latency\s+-from (.*) ([\d.]+)$} [string map [list "\\\n" ""] $sdc] -> from max_delay
  if {$max_delay ne ""} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend asynchronous $port
    }
  }
  if {![llength $asynchronous]} {
    fail "sdc: no maximum delay on asynchronous inputs in $sdc_file"
  }
  puts "readback: $mode mode, budgets of [dict size $budget] ports, period $period ps, uncertainty $setup_uncertainty/$hold_uncertainty ps"

  # Flat netlist's slack and the clock arrival that the budgets count from
  set flat {}
  set flat_file $::env(TSD_FLAT)_${mode}_$corner.csv
  if {[catch {open $flat_file} in]} {
    fail "flat: no $flat_file"
    continue
  }
  unset -nocomplain early late
  foreach line [split [string trim [read $in]] \n] {
    set fields [split $line ,]
    if {[lindex $fields 0] eq "# reference"} {
      lassign [lrange $fields 1 end] reference early late
    } elseif {[lindex $fields 0] ni {port}} {
      dict set flat [lindex $fields 0] [lrange $fields 1 end]
    }
  }
  close $in
  if {![info exists late] || ![dict size $flat]} {
    fail "flat: no reference arrival or no ports in $flat_file"
    continue
  }

  # Top clock, propagated: with an ideal clock the timer takes the block's clock tree delay off every check
  create_clock -name clk -period $period [get_ports clk]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
  set_propagated_clock [get_clocks clk]

  # Derates of the SDC
  # The model's delay arcs are nominal, so the top's derates apply to them; its checks already hold the block's.
  set derates 0
  foreach line [split $sdc \n] {
    if {[regexp {^set_timing_derate -(early|late) [\d.]+$} $line]} {
      eval $line
      incr derates
    }
  }
  if {$derates != 2} {
    fail "sdc: $derates global derates in $sdc_file, wanted early and late"
  }

  # Loads of the flat run: the SDC's load less the register's pin at the outputs
  foreach copy {west east} {
    foreach pin [get_pins $copy/*] {
      set port [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "output" && [dict exists $loads $port]} {
        set_load [expr {[dict get $loads $port] - $register_load}] [get_nets -of_objects $pin]
      }
    }
  }

  # Each port of both copies by the model, against the flat netlist
  set rows {}
  set offsets {}
  set bounded {}
  unset -nocomplain most_optimistic
  foreach port [lsort -dictionary [dict keys $flat]] {
    lassign [dict get $flat $port] direction flat_setup flat_hold driven_setup driven_hold
    set west_times [boundary west/$port $direction]
    set east_times [boundary east/$port $direction]
    foreach west_time $west_times east_time $east_times {
      if {($west_time eq "") != ($east_time eq "") || ($west_time ne "" && abs($west_time - $east_time) > 0.01)} {
        fail "copies: $port times [join $west_times /] in the west copy and [join $east_times /] in the east"
        break
      }
    }
    set model [budget_slack $port $direction $west_times]

    # Asynchronous inputs: no arc in the model, and the flat netlist bounds them by the maximum delay alone
    if {$port in $asynchronous} {
      if {[join $west_times ""] ne ""} {
        fail "arcs: the model has an arc on $port, which the flat netlist bounds by a maximum delay only"
      }
      if {$flat_setup eq "INF" || $flat_hold ne "INF"} {
        fail "flat: $port is not timed by the maximum delay alone (setup slack $flat_setup, hold slack $flat_hold)"
      } elseif {$flat_setup < 0} {
        fail [format "flat: %s misses its %.0f ps maximum delay by %.1f ps" $port $max_delay [expr {-$flat_setup}]]
      } else {
        lappend bounded [list $port $flat_setup]
      }
      continue
    }

    # Other ports that the SDC gives no budget: held constant in every mode
    if {![dict exists $budget $port max]} {
      if {$flat_setup ne "INF" || $flat_hold ne "INF" || [join $west_times ""] ne ""} {
        fail "arcs: $port has no budget, and the model or the flat netlist times it"
      }
      continue
    }
    foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value $model {
      if {$flat_value eq "INF" && $model_value eq ""} {
        continue
      }
      if {$model_value eq ""} {
        fail "arcs: $port has no $check arc in the model, and the flat netlist times it"
        continue
      }
      if {$flat_value eq "INF"} {
        fail "arcs: the model times $check at $port, and the flat netlist does not"
        continue
      }
      set offset [expr {$model_value - $flat_value}]
      if {![info exists most_optimistic] || $offset > [lindex $most_optimistic 0]} {
        set most_optimistic [list $offset $port $check]
      }
      if {$offset > $optimism} {
        fail [format "agree: %s %s slack %.1f ps by the model, %.1f ps flat, %.1f ps optimistic" $port $check $model_value $flat_value $offset]
      } elseif {$offset < -$pessimism} {
        fail [format "agree: %s %s slack %.1f ps by the model, %.1f ps flat, %.1f ps pessimistic" $port $check $model_value $flat_value [expr {-$offset}]]
      } elseif {abs($offset) > $optimism} {
        lappend offsets [list $port $check $model_value $flat_value $offset]
      }
      if {$model_value < 0} {
        fail [format "budget: %s misses its %s budget by %.1f ps by the model" $port $check [expr {-$model_value}]]
      }
    }
    lappend rows [list $port $direction [dict get $budget $port max] {*}$model $flat_setup $flat_hold $driven_setup $driven_hold]
  }
  puts "readback: $mode mode, timed [llength $rows] ports of each copy by the model, [llength $bounded] asynchronous"

  # Table by port group: worst slack by the model and flat, and the widest offset
  set groups {}
  foreach row $rows {
    lassign $row port direction
    regsub {\[\d+\]$} $port {} base
    regsub {_(valid|data|first|tag|ready|echo|last|done|fail|in|out)$} $base {} prefix
    dict lappend groups "${prefix}_* $direction" $row
  }
  set out [open $::env(TSD_OUT)_${mode}_$corner.csv w]
  puts $out "port,direction,budget,model_setup,model_hold,flat_setup,flat_hold,flat_setup_driven,flat_hold_driven"
  foreach row $rows {
    puts $out [join $row ,]
  }
  close $out
  puts [format "%-16s %5s %6s | %13s %13s %7s | %13s %13s %7s | %13s" "$mode $corner" ports budget \
    "setup model" "setup flat" offset "hold model" "hold flat" offset "flat driven"]
  dict for {group members} $groups {
    set count [llength $members]
    set budget_value [lsort -unique [lmap row $members { format %.0f [lindex $row 2] }]]
    set model_setup [worst [lmap row $members { lindex $row 3 }]]
    set model_hold [worst [lmap row $members { lindex $row 4 }]]
    set flat_setup [worst [lmap row $members { lindex $row 5 }]]
    set flat_hold [worst [lmap row $members { lindex $row 6 }]]
    set setup_offset [widest [lmap row $members { list [lindex $row 3] [lindex $row 5] }]]
    set hold_offset [widest [lmap row $members { list [lindex $row 4] [lindex $row 6] }]]
    set driven "[worst [lmap row $members { lindex $row 7 }]]/[worst [lmap row $members { lindex $row 8 }]]"
    puts [format "%-16s %5d %6s | %13s %13s %7s | %13s %13s %7s | %13s" $group $count [join $budget_value /] \
      $model_setup $flat_setup $setup_offset $model_hold $flat_hold $hold_offset $driven]
  }
  foreach entry $bounded {
    lassign $entry port flat_setup
    puts [format "%-16s %5d %6s | no arc in the model; flat %.1f ps of its %.0f ps maximum delay to the synchronizer (slack %.1f ps)" \
      $port 1 - [expr {$max_delay - $flat_setup}] $max_delay $flat_setup]
  }
  puts "readback: $mode mode, [llength $offsets] port checks more than $optimism ps off the flat netlist, all on the model's pessimistic side; the widest:"
  foreach entry [lrange [lsort -real -index 4 $offsets] 0 4] {
    lassign $entry port check model_value flat_value offset
    puts [format "readback:   %s %s %.1f ps by the model, %.1f ps flat (%+.1f ps)" $port $check $model_value $flat_value $offset]
  }
  if {[info exists most_optimistic]} {
    lassign $most_optimistic offset port check
    puts [format "readback: %s mode, the model's most optimistic port check is %s %s, %+.2f ps against the flat netlist" \
      $mode $port $check $offset]
  }
}
set context ""

# Verdict
if {$failures} {
  puts "readback: FAIL, failed items: $failures"
  exit 1
}
puts "readback: PASS, pins on their planned edges and layers, supplies on M9, every timed port of the modes\
  [join $::env(TSD_MODES) {, }] within $optimism ps optimistic and $pessimism ps pessimistic of the flat netlist at the $corner corner"
