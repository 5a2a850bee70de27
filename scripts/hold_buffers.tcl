# Hold buffer census

# Reads the DEF named by TSD_DEF and sorts every hold buffer (instances named holdN) by the path it
# delays, following each string of hold buffers from its source to its sinks:
#   scan       a flop's QN into the next flop's SI (a scan hop)
#   payload    a flop's output into another flop's D, with at most an inverter between (a register copy)
#   collar     into a macro input pin, or out of a macro output pin
#   port       from an input port, or into an output port
#   logic      into a flop's D (or another pin) through logic
# A string that feeds sinks of several classes counts once, in the first class of that list that it feeds.
# Writes the counts, and one line a buffer to TSD_LIST if set.
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(TSD_DEF)] || ![file exists $::env(TSD_DEF)]} {
  puts "hold_buffers: FAIL, no DEF (set TSD_DEF)"
  exit 1
}
source $root/scripts/kit_path.tcl
set platform [kit_platform hold_buffers]

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(TSD_DEF)
set block [ord::get_db_block]

# Hold buffers
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend holds $inst
  }
}
puts "hold_buffers: [llength $holds] hold buffers in [file tail $::env(TSD_DEF)]"
if {[llength $holds] == 0} {
  puts "hold_buffers: FAIL, no hold buffer found: not a repaired layout"
  exit 1
}

proc is_flop {master} {
  return [regexp {^(SDFH|DFF|ASYNC_DFF)} $master]
}
proc is_macro {master} {
  return [regexp {^fakeram} $master]
}

# Source of a string: walk up through hold buffers to the first other driver
proc source_of {inst} {
  set seen 0
  while {[is_hold $inst]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [incr seen] > 200} {
      return [list none {}]
    }
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none {}]
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
  }
  set master [[$inst getMaster] getName]

  # An inverter straight behind a flop counts as the flop's output
  if {[regexp {^INV} $master]} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_flop [[[$iterm getInst] getMaster] getName]]} {
          return [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return [list $master $pin]
}

# Loads of an inverter at the end of a string: flop D pins count as the string's own sinks
proc inverter_loads {inverter} {
  set net [[$inverter findITerm Y] getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {![is_flop $master] || [[$iterm getMTerm] getName] ne "D"} {
          return [list [list [[$inverter getMaster] getName] A]]
        }
        lappend loads [list $master D]
      }
    }
  }
  if {![llength $loads]} {
    return [list [list [[$inverter getMaster] getName] A]]
  }
  return $loads
}

# Sinks of a string: walk down through hold buffers
proc sinks_of {inst} {
  set sinks {}
  set front [list $inst]
  set guard 0
  while {[llength $front] && [incr guard] < 10000} {
    set next {}
    foreach buffer $front {
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_hold $load]} {
          lappend next $load
        } elseif {[regexp {^INV} [[$load getMaster] getName]]} {
          lappend sinks {*}[inverter_loads $load]
        } else {
          lappend sinks [list [[$load getMaster] getName] [[$iterm getMTerm] getName]]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Classify each buffer by its string
set classes {scan payload collar port logic}
foreach class $classes {
  set count($class) 0
}
set listing {}
foreach inst $holds {
  lassign [source_of $inst] source_master source_pin
  set sinks [sinks_of $inst]
  set found {}
  foreach sink $sinks {
    lassign $sink master pin
    if {[is_flop $master] && $pin eq "SI"} {
      lappend found scan
    } elseif {[is_macro $master] || [is_macro $source_master]} {
      lappend found collar
    } elseif {$master eq "port" || $source_master eq "port"} {
      lappend found port
    } elseif {[is_flop $master] && $pin eq "D" && [is_flop $source_master]} {
      lappend found payload
    } else {
      lappend found logic
    }
  }
  set class logic
  foreach candidate $classes {
    if {$candidate in $found} {
      set class $candidate
      break
    }
  }
  if {[llength $sinks] == 0} {
    puts "hold_buffers: FAIL, [$inst getName] drives no sink"
    exit 1
  }
  incr count($class)
  lappend listing "[$inst getName] [[$inst getMaster] getName] $class $source_master/$source_pin [llength $sinks] [join [lindex $sinks 0] /]"
}

# Report
set total 0
foreach class $classes {
  puts [format "  %-8s %6d" $class $count($class)]
  incr total $count($class)
}
puts [format "  %-8s %6d" total $total]
if {[info exists ::env(TSD_LIST)]} {
  set out [open $::env(TSD_LIST) w]
  puts $out [join $listing "\n"]
  close $out
}
if {$total != [llength $holds]} {
  puts "hold_buffers: FAIL, $total classified of [llength $holds]"
  exit 1
}
puts "hold_buffers: PASS"
