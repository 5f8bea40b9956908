# Breaks a placed top in four ways that scripts/check_top_floorplan.tcl must each report.
# usage: PLACED_DB=PLACED.odb BROKEN_DB=BROKEN.odb openroad -exit tests/cases/top_floorplan_bad.tcl
set placed $::env(PLACED_DB)
set broken $::env(BROKEN_DB)
read_db $placed
set block [ord::get_db_block]

# u_part5 moves 3.007 um east and 13 nm north: out of its column, off the tracks, and the spine in its row
# widens past 12 um
set inst [$block findInst u_part5]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3007}] [expr {$y + 13}]

# u_part3 moves 10 um south, so the channel above it widens past 12 um
set inst [$block findInst u_part3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 10000}]

# u_part2 turns to MY, so its subpartition pins face the spine
set inst [$block findInst u_part2]
$inst setPlacementStatus PLACED
$inst setOrient MY

# sp1_req_valid moves to the north edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm sp1_req_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer 100000 [expr {[$die yMax] - 240}] 100024 [$die yMax]
  }
}

write_db $broken
