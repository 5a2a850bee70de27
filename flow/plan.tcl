# Floorplan plan

# Targets
set ::plan(utilization) 66.0
set ::plan(utilization_tolerance) 3.0
set ::plan(chains) 24
set ::plan(chain_spread) 0.05
set ::plan(slvt_share) 35.0

# Clock tree, in ps at the slow and fast corners
set ::plan(insertion_max) {slow 400 fast 250}
set ::plan(skew_max) {slow 80 fast 50}
set ::plan(macro_offset_min) 30
set ::plan(macro_offset_max) 90
set ::plan(min_routing_layer) M2
set ::plan(max_routing_layer) M7

# Core frozen at RTL freeze 2, in um
set ::plan(core) {311.85 207.90}

# Outline, in um from the core's lower left corner
set ::plan(ingress_strip) 10.0
set ::plan(channel) 10.0
set ::plan(pair_gap) 2.0
set ::plan(south_band) 20.0
set ::plan(macro_width) 16.72
set ::plan(halo) 2.0
# Gap between stacked macros, 16 rows: abutted, their pin edges left M4 shorts and spacing faults
set ::plan(stack_gap) 4.32
set ::plan(column_tolerance) 0.5

# Macro columns, west to east: instance pattern, orientation
# Each pair turns its pin edges to the channel between its two columns.
set ::plan(columns) {
  {{u_vector_buffer.bank\[0\].row\[(\d)\].word\[0\]} MY}
  {{u_vector_buffer.bank\[0\].row\[(\d)\].word\[1\]} R0}
  {{u_vector_buffer.bank\[1\].row\[(\d)\].word\[0\]} MY}
  {{u_vector_buffer.bank\[1\].row\[(\d)\].word\[1\]} R0}
  {{u_rmatrix_buffer.bank\[(\d)\].word\[(\d)\]} MY}
  {{u_prior_buffer.row\[(\d)\].word\[0\]} R0}
  {{u_prior_buffer.row\[(\d)\].word\[1\]} MY}
  {{u_prior_buffer.row\[(\d)\].word\[2\]} R0}
}

# Column, slot and orientation of a macro instance; empty if the plan has no place for it
proc plan_macro_slot {name} {
  set name [string map {\\ {}} $name]
  set column 0
  foreach entry $::plan(columns) {
    lassign $entry pattern orientation
    set indexes [lrange [regexp -inline -- $pattern $name] 1 end]
    if {[llength $indexes] == 1} {
      return [list $column [lindex $indexes 0] $orientation]
    }
    if {[llength $indexes] == 2} {
      lassign $indexes bank word
      return [list $column [expr {3 * $bank + $word}] $orientation]
    }
    incr column
  }
  return {}
}

# West edge of a column, from the core's west edge
proc plan_column_x {column} {
  set pair [expr {$column / 2}]
  set pitch [expr {2 * $::plan(macro_width) + $::plan(channel) + $::plan(pair_gap)}]
  set x [expr {$::plan(ingress_strip) + $pair * $pitch}]
  if {$column % 2} {
    set x [expr {$x + $::plan(macro_width) + $::plan(channel)}]
  }
  return $x
}

# South edge of a macro in its column slot, from the core's south edge
proc plan_macro_y {row height} {
  expr {$::plan(south_band) + $row * ($height + $::plan(stack_gap))}
}

# East edge of the macro columns, from the core's west edge
proc plan_macro_east {} {
  expr {[plan_column_x 7] + $::plan(macro_width)}
}

# Pins by edge, in the team's order: port name, the shares of the edge where the group starts and ends, and a layer of its own
set ::plan(pins) {
  north {
    {clk 0.600 0.600}
    {rst_n 0.615 0.615}
  }
  west {
    {qr_ready 0.090 0.090}
    {qr_valid 0.100 0.100}
    {qr_data 0.110 0.960}
  }
  east {
    {llr_ready 0.040 0.040}
    {llr_valid 0.045 0.045}
    {llr_last 0.050 0.050}
    {llr_echo 0.055 0.055}
    {llr_data 0.060 0.490}
    {pri_ready 0.520 0.520}
    {pri_valid 0.525 0.525}
    {pri_first 0.530 0.530}
    {pri_tag 0.535 0.555}
    {pri_data 0.560 0.980}
  }
  south {
    {test_mode 0.040 0.040}
    {scan_en 0.048 0.048}
    {bist_mode 0.056 0.056}
    {bist_start 0.064 0.064}
    {bist_done 0.072 0.072}
    {bist_fail 0.080 0.620}
    {scan 0.030 0.980 M7}
  }
}

# Layer of the pins on each edge
set ::plan(pin_layers) {north M5 south M5 west M4 east M4}

# Edge of a port by the plan; empty if the plan does not name it
proc plan_pin_edge {port} {
  regsub {\[\d+\]$} $port {} base
  regsub {^scan_(in|out)$} $base scan base
  foreach {edge groups} $::plan(pins) {
    foreach group $groups {
      if {[lindex $group 0] eq $base} {
        return $edge
      }
    }
  }
  return {}
}
