# Plants three faults in the placed partition: a west register file turned to R0 on its own footprint, sp_req_valid moved to the east
# edge, and a chain cut at the scan input of the hundredth scan flop.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set x_min [[$inst getBBox] xMin]
    set y_min [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x_min - [[$inst getBBox] xMin]}] [expr {$y + $y_min - [[$inst getBBox] yMin]}]
    break
  }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm sp_req_valid] getBPins] {
  foreach shape [$pin getBoxes] {
    set layer [$shape getTechLayer]
    set y [$shape yMin]
    set height [$shape getDY]
    set width [$shape getDX]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm sp_req_valid]]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$pin setPlacementStatus PLACED

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr scan_flops] == 100} {
    [$inst findITerm SI] disconnect
    break
  }
}

set supply [$block findNet VDDS]
set strap [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M7] 2000 2000 2400 40000 STRIPE
