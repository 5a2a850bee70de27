# Netlist of a layout DEF

# Environment: TSD_DEF, TSD_NETLIST
if {![info exists ::env(TSD_DEF)] || ![file exists $::env(TSD_DEF)]} {
  puts "write_netlist: FAIL, no DEF (set TSD_DEF)"
  exit 1
}
source [file join [file dirname [info script]] kit_path.tcl]
set platform [kit_platform write_netlist]

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(TSD_DEF)

# Netlist without the tap, filler and decap cells, which have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TSD_NETLIST)
puts "write_netlist: wrote $::env(TSD_NETLIST)"
