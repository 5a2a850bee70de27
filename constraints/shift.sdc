# Tallapoosa-SD, shift mode

set tsd_mode shift
source [file join [file dirname [info script]] common.sdc]
