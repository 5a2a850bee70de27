# Tallapoosa-SD, bist mode

set tsd_mode bist
source [file join [file dirname [info script]] common.sdc]
