# Kit libraries of one corner

source [file join [file dirname [info script]] kit_path.tcl]
set platform [kit_platform read_kit]

# Read the cells' and macros' Liberty of a corner (slow or fast), and their LEFs if asked
proc read_kit {corner {with_lef 0}} {
  global platform
  switch -- $corner {
    slow { set tag SS }
    fast { set tag FF }
    default { error "read_kit: unknown corner $corner" }
  }
  if {$with_lef} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
  }
  foreach vt {L R SL} {
    if {$with_lef} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib
      if {[file exists $file.gz]} {
        set file $file.gz
      }
      read_liberty $file
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64} {
    if {$with_lef} {
      read_lef $platform/lef/$macro.lef
    }
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
