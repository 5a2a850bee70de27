# Kit path

# Return the kit's platform folder under FLOW_HOME, or stop the caller
proc kit_platform {caller} {
  if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
    puts "$caller: FAIL, FLOW_HOME is not set (the flow's install folder, which holds platforms/asap7)"
    exit 1
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  if {![file isdirectory $platform]} {
    puts "$caller: FAIL, FLOW_HOME is $::env(FLOW_HOME), which has no platforms/asap7 folder"
    exit 1
  }
  return $platform
}
