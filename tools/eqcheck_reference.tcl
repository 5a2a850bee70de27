# Reference of the RTL without the scan outputs

# Arguments: K, the reference to write, then the RTL files. The scan outputs are tied low in the RTL and
# driven by the chains in layout, so eqcheck compares the placed netlist without them.
lassign $argv k out
set files [lrange $argv 2 end]
if {![llength $files]} {
  error "eqcheck_reference.tcl: no RTL files"
}

# Libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib]

# Design
read_rtl -top tallapoosa_sd -define TSD_K=$k $files
remove_ports scan_out
file mkdir [file dirname $out]
write_reference -findings $out.found $out
puts "eqcheck_reference: wrote $out"
