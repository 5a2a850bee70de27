# Scan flop swap

# Each DFFHQNx1-3 becomes the SDFH of the same size and threshold, under its own name.
# swapMaster takes only a master with the same pins, and SDFH adds SE and SI, so each flop is made anew.
# Until the chains are stitched, SI reads the flop's own D net and SE the scan_en port.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_swap.tcl: the port scan_en drives no net"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
      lappend left [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "scan_swap.tcl: no SDFHx${size}_ASAP7_75t_${flavour} for [$inst getName]"
  }

  # Note the connections
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  # Make the scan flop and take over the name
  set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan rename $name
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets D]
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

if {[llength $left]} {
  utl::error FLW 923 "scan_swap.tcl: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
puts "scan_swap.tcl: swapped $swapped flops for scan flops"
