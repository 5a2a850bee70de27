# Handed-off SDC read back on the netlist alone

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {TSD_NETLIST TSD_SDCS} {
  if {![info exists ::env($name)]} {
    puts "read_sdc_check: FAIL, $name is not set"
    exit 1
  }
}
source $root/scripts/read_kit.tcl

# Netlist and the slow libraries only
read_kit slow
read_verilog $::env(TSD_NETLIST)
link_design tallapoosa_sd

# Read each SDC into a mode of its own; a warning, a sourced file or a path to the sign-off install fails it
set failed 0
foreach sdc $::env(TSD_SDCS) {
  set in [open $sdc]
  set text [read $in]
  close $in
  if {[string first /opt/signoff $text] >= 0} {
    puts "read_sdc_check: FAIL, $sdc names /opt/signoff"
    incr failed
    continue
  }
  if {[regexp -line {^\s*source\s} $text]} {
    puts "read_sdc_check: FAIL, $sdc sources another file"
    incr failed
    continue
  }
  sta::redirect_string_begin
  set status [catch {read_sdc -mode [file rootname [file tail $sdc]] $sdc} message]
  set said [string trim [sta::redirect_string_end]]
  if {$status} {
    puts "read_sdc_check: FAIL, $sdc: $message"
    incr failed
  } elseif {$said ne ""} {
    puts "read_sdc_check: FAIL, $sdc: [lindex [split $said \n] 0]"
    incr failed
  } else {
    set delays [llength [regexp -all -inline -line {^set_(input|output)_delay } $text]]
    puts "read_sdc_check: PASS, $sdc reads alone ($delays port delays, [llength [all_clocks]] clock)"
  }
}
if {$failed} {
  exit 1
}
