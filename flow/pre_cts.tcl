# Clock tree settings

source [file join [file dirname [info script]] macro_clock.tcl]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, over twice M5's, and would make the tree size for wires it never gets.
set_wire_rc -clock -layer M5

# Take the macros off the clock net
# The builder would give them a tree of their own; they are hung on the register tree after it.
foreach iterm [tsd_macro_clock_pins] {
  $iterm disconnect
}
puts "pre_cts: [llength [tsd_macro_clock_pins]] macro clock pins taken off the clock net"
