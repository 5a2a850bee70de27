# Placement guide removed

# The legalizer keeps every cell outside a group out of that group's boxes, so the guide's regions are
# removed once global placement has used them, ahead of repair and legalization.
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  if {[string match guide_* [$group getName]]} {
    odb::dbGroup_destroy $group
    incr removed
  }
}
foreach region [$block getRegions] {
  if {[string match guide_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
puts "place_guide_remove.tcl: removed $removed groups and their regions"
