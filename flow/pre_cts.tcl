# Clock tree settings

source [file join [file dirname [info script]] macro_clock.tcl]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, over twice M5's, and would make the tree size for wires it never gets.
set_wire_rc -clock -layer M5

# Take the macro clock gates off the clock net
# Each macro stays on its own gate's output. The builder would balance the gates with the registers; they are
# hung on the register tree after it, ahead of their collars.
set gate_pins [tsd_macro_gate_clock_pins]
foreach iterm $gate_pins {
  $iterm disconnect
}
puts "pre_cts: [llength $gate_pins] macro clock gates taken off the clock net"
