# Synthesis of tallapoosa_sd

# Arguments
set settings [dict create -k 8 -out build/synth -threads 4 -sdc constraints/flow.sdc -leak_price 0.04 -effort high -dont_use {} -files {}]
set words $argv
while {[llength $words]} {
  set words [lassign $words key]
  if {$key eq "--"} {
    dict set settings -files $words
    break
  }
  if {![dict exists $settings $key]} {
    error "synth.tcl: unknown option $key"
  }
  set words [lassign $words value]
  dict set settings $key $value
}
set k [dict get $settings -k]
set out [dict get $settings -out]
set files [dict get $settings -files]
if {![llength $files]} {
  error "synth.tcl: no RTL files"
}
file mkdir $out
puts "synth: K=$k, [llength $files] files, results in $out"

# Libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flavours {L R SL}
foreach vt $flavours {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib]
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_128x64.lef]

# Barred cells
# Every flop must have a scan twin of the same function: DFFHQNx1-3 become SDFHx1-3 after the floorplan.
# DFFHQx4, the asynchronous and falling-edge flops and the latches have none, and scan flops come only by that swap.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG*} [dict get $settings -dont_use]]

# Estimate
# The price on the leakiest twin of a cell steers the SLVT share, which must stay at most 35% of the cells.
set_layout_estimate -figures [list leak_price [dict get $settings -leak_price]]

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $settings -threads]

# Design
# The layout SDC leaves the test pins free, so the BIST and shift paths are built for the clock too.
read_rtl -top tallapoosa_sd -define TSD_K=$k $files
read_sdc -read_dir /opt/signoff [dict get $settings -sdc]

# Keep the instantiated clock gates, also one whose enable is constant
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] instantiated clock gates kept"

# Build
synthesize -effort [dict get $settings -effort] -stages $out/stages
write_netlist $out/tallapoosa_sd.v
write_reference -findings $out/reference.found $out/reference.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.txt
report_estimate -path_count 20 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Counts
set cells [get_cells *]
set flops 0
set macros 0
set gates 0
array set by_flavour {L 0 R 0 SL 0}
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[regexp {^fakeram} $master]} {
    incr macros
    continue
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[regexp {^ICG} $master]} {
    incr gates
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr by_flavour($vt)
  }
}
set total [expr {[llength $cells] - $macros}]
set counts [open $out/counts.txt w]
puts $counts "k $k"
puts $counts "cells $total"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "macros $macros"
foreach vt $flavours {
  puts $counts [format "%s %d %.1f%%" ${vt}VT $by_flavour($vt) [expr {100.0 * $by_flavour($vt) / max($total, 1)}]]
}
close $counts
puts "synth: K=$k cells $total, flops $flops, clock gates $gates, macros $macros"
foreach vt $flavours {
  puts [format "synth: %sVT %d (%.1f%%)" $vt $by_flavour($vt) [expr {100.0 * $by_flavour($vt) / max($total, 1)}]]
}

# Threshold mix
set slvt_share [expr {100.0 * $by_flavour(SL) / max($total, 1)}]
if {$slvt_share > 35.0} {
  puts [format "synth: FAIL SLVT is %.1f%% of the cells, above 35%%; raise -leak_price" $slvt_share]
  exit 1
}
