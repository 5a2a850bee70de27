# Layout picture

# Environment: TSD_DEF, TSD_PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(TSD_DEF)
# Cells, macros and pins; the rails and the grid would hide them
set hidden {}
foreach layer {M1 M2 M3 M5 M6 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution [expr {[info exists ::env(TSD_RESOLUTION)] ? $::env(TSD_RESOLUTION) : 0.2}] {*}$hidden $::env(TSD_PICTURE)
puts "picture: wrote $::env(TSD_PICTURE)"
