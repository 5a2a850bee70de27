# Tallapoosa-SD, timing views

set tsd_mode func
source [file join [file dirname [info script]] func.sdc]

# Drop the input driver
# A timing model counts the driving cell into every arc, and the top that reads the model supplies its own driver.
set_drive 0 [all_inputs]
