source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/staysail_top/clamps.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLAMPS
# Every clamp is fixed in the row beside the partition pin that it isolates, and the net between them is kept
# from buffering, so that no VDD cell other than the clamp has a VDDS output at its input. Each clamp takes the
# free sites nearest the partition edge in its pin's row or the rows next to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round(0.054 * $dbu)}]
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc clamp_site_free {occupied y x0 x1} {
  if {![dict exists $occupied $y]} { return 1 }
  foreach span [dict get $occupied $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
  }
  return 1
}
set row_dbu [expr {round(0.27 * $dbu)}]
set clamps 0
foreach inst [$block getInsts] {
  if {![is_clamp $inst]} continue
  set net [[$inst findITerm A] getNet]
  set pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
  }
  if {$pin eq ""} { error "clamp [$inst getName] has no partition pin at its input" }
  set part [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set west [expr {$pin_x - [$part xMin] < [$part xMax] - $pin_x}]
  set width [[$inst getMaster] getWidth]
  set placed 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set wanted [expr {$pin_y + $step * $row_dbu}]
    foreach y [dict keys $rows] {
      if {$wanted < $y || $wanted >= $y + $row_dbu} continue
      foreach segment [dict get $rows $y] {
        lassign $segment x_min x_max orient
        if {$west && abs($x_max - [$part xMin]) > 3 * $dbu} continue
        if {!$west && abs($x_min - [$part xMax]) > 3 * $dbu} continue
        for {set offset 0} {$offset < 40 * $site_dbu} {incr offset $site_dbu} {
          if {$west} {
            set x0 [expr {$x_max - $offset - $width}]
          } else {
            set x0 [expr {$x_min + $offset}]
          }
          if {$x0 < $x_min || $x0 + $width > $x_max} break
          if {[clamp_site_free $occupied $y $x0 [expr {$x0 + $width}]]} {
            $inst setOrient $orient
            $inst setLocation $x0 $y
            $inst setPlacementStatus FIRM
            dict lappend occupied $y [list $x0 [expr {$x0 + $width}]]
            set placed 1
            break
          }
        }
        if {$placed} break
      }
      if {$placed} break
    }
    if {$placed} break
  }
  if {!$placed} { error "no site beside [$pin getName] for clamp [$inst getName]" }
  $net setDoNotTouch 1
  incr clamps
}
puts "clamps: $clamps fixed beside their partition pins, their input nets kept from buffering"

# GLOBAL PLACEMENT
# A first pass without the south pins lets them follow the band's logic, then the placement is redone.
global_placement -skip_io -density $::env(PLACE_DENSITY)
set south {}
foreach port [get_ports *] {
  if {![string match sp* [get_name $port]] && [get_name $port] ne "clk"} {
    lappend south [get_name $port]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $::env(PIN_LAYER) -ver_layers M5 -min_distance 0.4
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# Each top chain leaves through an AND with scan_mode, so that its last flop, which no reset clears, does not
# show at scan_out in functional mode.
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set mode_net [[$block findBTerm scan_mode] getNet]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set chain_end [$port getNet]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  $port connect $gated
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $gated
  set box [$port getBBox]
  $gate setLocation [$box xMin] [expr {[$box yMax] + $dbu}]
  $gate setPlacementStatus PLACED
}
global_connect

# CHECKS
check_macros
check_supplies
check_constraints $reports/4_1_check_setup.rpt

estimate_parasitics -placement
report_stage 4_1_global
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/4_1_setup.rpt
write_db $results/4_1_global.odb
