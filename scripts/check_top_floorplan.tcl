# usage: PLACED_DB=PLACED.odb CONFIG=flow/staysail_top/config.mk openroad -exit scripts/check_top_floorplan.tcl
source flow/common/settings.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set faults {}
set limit [expr {round(12.0 * $dbu)}]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# PARTITIONS
# Rows 0 to 3 run north to south, u_part0 to u_part3 in the left column at R0 and u_part4 to u_part7 in
# the right column at MY.
set boxes {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_part$index]
  if {$inst eq "NULL"} {
    lappend faults "u_part$index is missing"
    continue
  }
  if {[$inst getMaster] ne [[ord::get_db] findMaster $::env(PARTITION)]} {
    lappend faults "u_part$index is not a $::env(PARTITION)"
  }
  if {![$inst isPlaced]} {
    lappend faults "u_part$index is not placed"
  }
  set expected [expr {$index < 4 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    lappend faults "u_part$index is [$inst getOrient], not $expected"
  }
  set box [$inst getBBox]
  dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $boxes] == 8} {
  set die [$block getDieArea]
  foreach column {{0 1 2 3} {4 5 6 7}} {
    set first [lindex $column 0]
    foreach index $column {
      if {[lindex [dict get $boxes $index] 0] != [lindex [dict get $boxes $first] 0]} {
        lappend faults "u_part$index is not aligned with u_part$first"
      }
    }
    foreach upper [lrange $column 0 2] lower [lrange $column 1 3] {
      set channel [expr {[lindex [dict get $boxes $upper] 1] - [lindex [dict get $boxes $lower] 3]}]
      if {$channel < 0} {
        lappend faults "u_part$lower is not south of u_part$upper"
      } elseif {$channel > $limit} {
        lappend faults "channel between u_part$upper and u_part$lower is [um $channel] um wide"
      }
      if {[lindex [dict get $boxes $upper] 3] != [lindex [dict get $boxes [expr {($upper + 4) % 8}]] 3]} {
        lappend faults "u_part$upper and its row partner are not level"
      }
    }
    set north [expr {[$die yMax] - [lindex [dict get $boxes $first] 3]}]
    if {$north > $limit} {
      lappend faults "north strip above u_part$first is [um $north] um wide"
    }
  }
  set widths {}
  foreach left {0 1 2 3} {
    set right [expr {$left + 4}]
    set west [expr {[lindex [dict get $boxes $left] 0] - [$die xMin]}]
    set east [expr {[$die xMax] - [lindex [dict get $boxes $right] 2]}]
    set spine [expr {[lindex [dict get $boxes $right] 0] - [lindex [dict get $boxes $left] 2]}]
    foreach {name width} [list "west strip beside u_part$left" $west "east strip beside u_part$right" $east] {
      if {$width < 0 || $width >= $limit} {
        lappend faults "$name is [um $width] um wide, not under 12 um"
      }
    }
    if {$spine < 0 || $spine > $limit} {
      lappend faults "spine in row $left is [um $spine] um wide, more than 12 um"
    }
  }
}

# PINS ON TRACK
# Every partition pin must sit on a routing track of the top, across the edge.
foreach index [dict keys $boxes] {
  set inst [$block findInst u_part$index]
  set off 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    incr pins
    if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
      incr off
    }
  }
  if {$off} {
    lappend faults "u_part$index has $off of $pins pins off the top's tracks"
  }
}

# PIN SIDES
# sp ports face their partition's outer die edge within its row, everything else leaves on the south edge.
# Inside each partition the subpartition pins face the die edge and all other pins face the spine.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[regexp {^sp([0-7])_} $name -> index]} {
    set side [expr {$index < 4 ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    lassign [dict get $boxes $index] - y0 - y1
    if {!$side || [$box yMin] < $y0 || [$box yMax] > $y1} {
      lappend faults "port $name is not on the outer edge beside u_part$index"
    }
  } elseif {[$box yMin] != [$die yMin]} {
    lappend faults "port $name is not on the south edge"
  }
}
foreach index [dict keys $boxes] {
  lassign [dict get $boxes $index] x0 - x1 -
  set outer [expr {$index < 4 ? $x0 : $x1}]
  set inner [expr {$index < 4 ? $x1 : $x0}]
  set wrong 0
  set pins 0
  foreach iterm [[$block findInst u_part$index] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set edge [expr {[string match sp_* [$mterm getName]] ? $outer : $inner}]
    incr pins
    if {[$box xMin] != $edge && [$box xMax] != $edge} {
      incr wrong
    }
  }
  if {$wrong} {
    lappend faults "u_part$index has $wrong of $pins pins on the wrong edge"
  }
}

# LAYERS
# Signals route up to M7. M8 and M9 carry only the supplies.
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend faults "the flow routes up to $::env(MAX_ROUTING_LAYER), not M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} {
    lappend faults "signal net [$net getName] has special wires"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend faults "signal net [$net getName] runs on [$layer getName]"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "port [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# RESULT
if {[llength $faults]} {
  puts "TOP FLOORPLAN FAIL: [llength $faults] faults"
  foreach fault [lrange $faults 0 49] {
    puts "  $fault"
  }
  exit 1
}
puts "TOP FLOORPLAN PASS"
