# Tallapoosa-SD, layout

# The router and the timing repair see the functional clock with the test pins left free.
set tsd_mode func
set tsd_free_test_pins 1
source [file join [file dirname [info script]] common.sdc]
