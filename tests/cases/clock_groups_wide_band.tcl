# Every cell of the lowest spine row moved down into the band.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x >= 99 && $x <= 111.2 && $y >= 40 && $y < 137.2} {
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {20 * $dbu}]
  }
}
puts "case: lowest spine row moved into the band"
