# REGIONS OFF AFTER GLOBAL PLACEMENT
# A region holds its group's cells during global placement. Detailed placement, and the tree
# stage's legalization, then keep other cells out of its box: a clock tree's load cell that the
# tree builder put there could not be placed (DPL-0036, top run 9). The group's cells stand in
# the box by now, so the regions are removed before detailed placement.
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr removed
}
puts "region_release: $removed regions removed"
