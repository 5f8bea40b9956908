# THE HELD SPOT
# Procedures that the ECO rounds' files of edits share: the cells that meet a box keep their sites and masters
# through a round's repairs and legalizations (do-not-touch and FIRM), and a hard placement blockage over the box
# keeps new and moved cells out of it (top-r23's seventh round, from 9_eco, on the spot of the fourth round's
# route markers). The spot is released before the fill, and sign-off times its cells as they stand. Needs
# eco_inst_in_box from eco_leaves.tcl.

proc hold_spot {box} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set dbu_box {}
  foreach value $box { lappend dbu_box [expr {int(round($value * $dbu))}] }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![eco_inst_in_box $inst $dbu_box]} continue
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend held [list $inst [$inst getLocation] [[$inst getMaster] getName]]
  }
  if {[llength $held] == 0} { error "held spot: no placed cell meets ($box)" }
  lassign $dbu_box x0 y0 x1 y1
  set ::eco_spot_blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  set ::eco_spot_held $held
  puts "held spot: [llength $held] cells that meet ($box) are held at their sites and masters, under a placement\
 blockage"
}

# Releases the spot and fails if a held cell moved or changed its master.
proc release_spot {} {
  odb::dbBlockage_destroy $::eco_spot_blockage
  foreach entry $::eco_spot_held {
    lassign $entry inst location master
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
      error "held spot: [$inst getName] moved or changed its master"
    }
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  puts "held spot: [llength $::eco_spot_held] cells released unchanged"
}

if {[info commands eco_place_fill_unheld] eq ""} {
  rename place_fill eco_place_fill_unheld
}
proc place_fill {} {
  release_spot
  eco_place_fill_unheld
}
