# Tallapoosa-SD, func mode

set tsd_mode func
source [file join [file dirname [info script]] common.sdc]
