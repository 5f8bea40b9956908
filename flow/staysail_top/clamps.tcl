# Repair may size a fixed clamp into the tap beside it (top-r17), so the clamps are released for each
# legalization, which keeps them next to their pins, and fixed again after it.
proc is_clamp {inst} {
  return [regexp {(^|\.)u_clamp_[a-z_]+\.gen_bit} [$inst getName]]
}

proc legalize_with_clamps {} {
  set clamps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clamp $inst] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend clamps $inst
    }
  }
  detailed_placement -max_displacement {2000 200}
  foreach inst $clamps {
    $inst setPlacementStatus FIRM
  }
}
