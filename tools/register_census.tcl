# Register record of tallapoosa_sd under one register policy

# Arguments
set settings [dict create -k 8 -policy keep -out build/census -threads 3 -sdc constraints/flow.sdc -files {}]
set words $argv
while {[llength $words]} {
  set words [lassign $words key]
  if {$key eq "--"} {
    dict set settings -files $words
    break
  }
  if {![dict exists $settings $key]} {
    error "register_census.tcl: unknown option $key"
  }
  set words [lassign $words value]
  dict set settings $key $value
}
set policy [dict get $settings -policy]
if {$policy ni {keep free}} {
  error "register_census.tcl: policy must be keep or free, not $policy"
}
set out [dict get $settings -out]
set files [dict get $settings -files]
if {![llength $files]} {
  error "register_census.tcl: no RTL files"
}
file mkdir $out
puts "register_census: policy $policy, K=[dict get $settings -k], [llength $files] files, results in $out"

# Libraries, as tools/synth.tcl reads them
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG*}

# Register policy
# keep is the policy of tools/synth.tcl. free lets synthesis join registers that are equal (or
# complementary) from reset on and drop constant ones, and its record names the partner or the constant.
if {$policy eq "keep"} {
  set_register_policy keep
  set_keep_registers
} else {
  set_register_policy free
}
set_design_rules -same_polarity
set_thread_count [dict get $settings -threads]

# Design
read_rtl -top tallapoosa_sd -define TSD_K=[dict get $settings -k] $files
read_sdc -read_dir /opt/signoff [dict get $settings -sdc]
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Build and record
# Low effort gives the same register record as the high effort of tools/synth.tcl, in a third of the time.
synthesize -effort low -removed $out/classes.tsv
write_register_record $out/registers.tsv
report_cell_usage -flat > $out/cells.txt
puts "register_census: policy $policy done"
