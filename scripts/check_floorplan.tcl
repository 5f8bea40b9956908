# Usage: CHECK_DB=placed.odb CONFIG=config.mk [CHECK_EDIT=faults.tcl] openroad -exit scripts/check_floorplan.tcl
# Holds a placed partition and its flow settings to the floorplan and scan targets of the specification.
# CHECK_EDIT, a Tcl file sourced on the database before the checks, is how the test cases plant faults.
source flow/common/settings.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc verdict {name faults {detail ""}} {
  if {[llength $faults]} {
    puts "FAIL $name: [join [lrange $faults 0 7] {; }]"
    incr ::failures
  } else {
    puts "ok   $name $detail"
  }
}
proc um {value} { return [expr {$value / double($::dbu)}] }

# SETTINGS
# The targets themselves: 53% utilization, routes and supply pins up to M6, four chains, supplies VDDS and VSS.
set faults {}
foreach {name target} {CORE_UTILIZATION 53 MAX_ROUTING_LAYER M6 SUPPLY_PIN_LAYER M6 SCAN_CHAINS 4
                       POWER_NET VDDS GROUND_NET VSS} {
  if {$::env($name) ne $target} { lappend faults "$name is $::env($name), not $target" }
}
verdict settings $faults

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. Placement repair may add a few points.
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} { continue }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
set faults {}
if {abs($utilization - $::env(CORE_UTILIZATION)) > 5.0} {
  lappend faults [format "%.1f%% is more than 5 points from %s%%" $utilization $::env(CORE_UTILIZATION)]
}
verdict utilization $faults [format "%.1f%%" $utilization]

# REGISTER FILES
# Four, in the middle third of the core, unrotated, with the pin edge (west in R0) facing the channel between
# the two columns.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
if {[llength $macros] != 4} { lappend faults "[llength $macros] register files, not 4" }
set core_center [expr {([$core xMin] + [$core xMax]) / 2}]
set third_low [expr {[$core xMin] + [$core dx] / 3 - $dbu}]
set third_high [expr {[$core xMin] + 2 * [$core dx] / 3 + $dbu}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box xMin] < $third_low || [$box xMax] > $third_high} { lappend faults "$name is outside the middle third" }
  set west [expr {[$box xMax] < $core_center}]
  if {$west && $orient ne "MY"} { lappend faults "$name in the west column is $orient, its pins face away" }
  if {!$west && $orient ne "R0"} { lappend faults "$name in the east column is $orient, its pins face away" }
}
verdict macros $faults "[llength $macros] placed"

# KEEP-OUTS
# No row within the keep-out of a register file and, once cells are legalized, no cell either. The strip beside
# each pin edge is a soft or partial blockage that leaves room for hold buffers.
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} { continue }
  if {![dict exists $row_origins [lindex [$inst getLocation] 1]]} { set legal 0; break }
}
set keepout [expr {round($::env(MACRO_KEEPOUT_UM) * $dbu)}]
set faults {}
if {$::env(MACRO_KEEPOUT_UM) < 1.0} { lappend faults "keep-out $::env(MACRO_KEEPOUT_UM) um is under 1 um" }
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      lappend faults "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
  foreach other [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$other getMaster] isBlock]} { continue }
    set other_box [$other getBBox]
    set cx [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
    set cy [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
    if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
      lappend faults "[$other getName] lies in the keep-out of [$inst getName]"
    }
  }
  set strip 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {([$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)) &&
        [$blockage_box yMin] >= [$box yMin] - $dbu && [$blockage_box yMax] <= [$box yMax] + $dbu &&
        ([$blockage_box xMin] >= $x2 || [$blockage_box xMax] <= $x1)} {
      incr strip
    }
  }
  if {$strip == 0} { lappend faults "[$inst getName] has no hold-buffer strip beside its pins" }
}
verdict keep-outs $faults [expr {$legal ? "rows and cells" : "rows only, cells are not legalized yet"}]

# PINS
# The subpartition port on the west edge, all other signals on the east edge, on the pin layer. Supply pins on M6.
set die [$block getDieArea]
set faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne $::env(SUPPLY_PIN_LAYER)} { lappend faults "$name has a pin on $layer" }
        continue
      }
      incr signal_pins
      if {$layer ne $::env(PIN_LAYER)} { lappend faults "$name is on $layer" }
      set edge [expr {[$shape xMin] == [$die xMin] ? "west" : [$shape xMax] == [$die xMax] ? "east" : "inside"}]
      set wanted [expr {[string match sp_* $name] ? "west" : "east"}]
      if {$edge ne $wanted} { lappend faults "$name is on the $edge edge" }
    }
  }
}
foreach supply [list $::env(POWER_NET) $::env(GROUND_NET)] {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { lappend faults "no $supply pins" }
}
verdict pins $faults "$signal_pins signal pins"

# ROUTING LAYERS
# No supply or signal wire above M6, once there are wires.
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set faults {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getBlockVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} { lappend faults "[$net getName] has a wire on [$layer getName]" }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend faults "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
verdict layers $faults "up to $::env(MAX_ROUTING_LAYER)"

# SCAN
# Every flop but the reset synchronizer's is a scan flop, and each lies on exactly one of the chains, which run
# from scan_in[c] to scan_out[c] with lengths within 1% of each other.
set faults {}
set scan_flops 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match DFFASRHQN* [$master getName]] &&
            ![string match ICG* [$master getName]]} {
    lappend others [$inst getName]
  }
}
if {[llength $others]} { lappend faults "[llength $others] flops without scan, such as [lindex $others 0]" }
# A hop may pass through buffers and inverters that repair added.
proc scan_hop {net port_out} {
  set reached {}
  set leaves 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} { continue }
    foreach bterm [$net getBTerms] {
      if {$bterm eq $port_out} { set leaves 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend reached $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
        }
      }
    }
  }
  return [list $leaves $reached]
}

set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} { lappend faults "chain $chain has no ports"; continue }
  set net [$port_in getNet]
  set length 0
  while {1} {
    lassign [scan_hop $net $port_out] leaves next
    if {$leaves && [llength $next] == 0} { break }
    if {[llength $next] != 1} {
      lappend faults "chain $chain breaks after $length flops ([llength $next] scan inputs follow)"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} { lappend faults "chain $chain loops at [$inst getName]"; break }
    dict set visited [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
}
if {[dict size $visited] != $scan_flops} {
  lappend faults "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.01 * $scan_flops / [llength $lengths] + 1} {
  lappend faults "chain lengths $lengths are unbalanced"
}
verdict scan $faults "chains $lengths"

puts "floorplan check: $failures failed"
if {$failures} { exit 1 }
