# Power grid

# Supply pins
foreach {net pattern kind} {VDD {^VDD$} -power VSS {^VSS$} -ground} {
  add_global_connection -net $net -inst_pattern {.*} -pin_pattern $pattern $kind
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, M7 straps under the M8 and M9 mesh; the block's supply pins are the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer {M1 M2} {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 carry only power. M6 joins the mesh through M7 pairs 0.544 um wide, because a via stack from M6
# straight to M9 leaves M7 pads wider than the deck's 0.64 um. M7 pairs every 10.8 um and M8 pairs every
# 5.4 um keep the path from M9 to each M6 strap short: with M7 and M8 pairs every 21.6 um the drop was 3.45%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 3.149
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Vias of the rails and straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 to the mesh through the M7 straps
# pdngen's default cut arrays put V6 cuts 34 nm apart (45 nm needed) and merge the V8 cuts (114 nm needed).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAMs' supply pins run east-west on M4; M5 straps over each column cross them and meet the core M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
