set corners {ss tt ff}
source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/fill.tcl
source flow/staysail_top/clamps.tcl
source flow/staysail_top/clock_padding.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/staysail_top/routing.tcl
source flow/staysail_top/hold_repair.tcl
source flow/staysail_top/clock_balance.tcl
source flow/staysail_top/port_skew.tcl
source flow/staysail_top/eco_vt_swap.tcl
source flow/staysail_top/eco_parasitics.tcl

# TIMING ECO ON THE ROUTED TOP
# Repair reads the parasitics that eco_extract.tcl wrote from this same database in its own session. Only the
# cells that repair adds or resizes may move; each net that touches one of them loses its wires and is routed
# again, and the rest of the routing stays as it is. Slew and capacitance come first, since the scan enable
# and scan mode nets broke the slew limit once routed (top-r21). Margins are smaller than the route stage's,
# since the parasitics are extracted ones.
set setup_margin_ps 5
set hold_margin_ps 5
set eco_hold_calls 4
set block [ord::get_db_block]
# Each net is timed from the extraction where it holds the net, and from placement otherwise
# (eco_parasitics.tcl).
eco_read_parasitics $results/7_eco_input.spef $corners
report_stage 7_eco_before

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# TARGETED EDITS
# A round may name a file of edits in ECO_EDITS (eco_edits.tcl gives their kinds), which this round makes before
# its repairs. Such a round then reads the SDC again, so that its port delays count from a register at the mean
# clock arrival of this round's parasitics and edits, as sign-off picks it from its own parasitics. Read before
# the parasitics, as open.tcl reads it, the reference lies about 10 ps off sign-off's (top-r23, 8_eco). Rounds
# without ECO_EDITS skip both.
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source flow/staysail_top/eco_edits.tcl
  source $::env(ECO_EDITS)
  apply_chain_taps $eco_chain_taps
  apply_clock_skew $eco_clock_skew $::env(CLOCK_BALANCE_BUFFER) $eco_clock_stage_ps
  eco_read_parasitics $results/7_eco_input.spef $corners
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  report_stage 7_eco_edited
}

# CLOCK PIN SLEW AND PORT REGISTER SKEW
# The global-route stage repaired clock-pin slew on route estimates; the extraction shows what it left. Port
# registers that the extraction shows early get buffers at their clock pins before the timing repair, which
# then sees their new arrivals. New nets have no extracted parasitics, so their arrivals count a placement
# estimate. Both edit the database directly, as do the fillers' removal and a round's listed edits, so the
# parasitics are read again before the first repair (eco_parasitics.tcl).
if {[repair_clock_pin_slew $::env(CLOCK_SLEW_BUFFER_PS) $::env(CLOCK_SLEW_STRONG_PS) $::env(CLOCK_SLEW_BUFFER) \
       $::env(CLOCK_SLEW_STRONG)] > 0} {
  eco_read_parasitics $results/7_eco_input.spef $corners
}
balance_port_registers ss $::env(PORT_SKEW_EARLY_PS) $::env(PORT_SKEW_TARGET_PS) $::env(CLOCK_BALANCE_MIN_STAGE_PS) \
  $::env(CLOCK_BALANCE_BUFFER)
eco_read_parasitics $results/7_eco_input.spef $corners

set_thread_count 2
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_mode]
# A round's file of edits may set eco_vt_swap ({slack_ps path_count passes}), which swaps the cells of the failing
# paths to SLVT before the repair (eco_vt_swap.tcl), and eco_setup_sequence, the repair's moves (all by default).
if {[info exists eco_vt_swap]} {
  eco_vt_swap_failing {*}$eco_vt_swap
  report_stage 7_eco_vt_swapped
}
set setup_moves {}
if {[info exists eco_setup_sequence]} { set setup_moves [list -sequence $eco_setup_sequence] }
# With -repair_tns 10, setup repair was still working through its endpoints after 230 passes and 27 minutes, its
# worst slack unmoved at -30.1 ps on the stage's own extraction (top-r22), so it takes the worst paths only.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 0 -skip_gate_cloning -skip_pin_swap -verbose \
  -max_iterations 40 {*}$setup_moves
# Hold repair runs in bounded calls of 0.25% of the cells each, as at global route; a round's file of edits may
# set eco_hold_calls, four calls otherwise.
repair_hold_in_calls $eco_hold_calls $hold_margin_ps 0.25 {join_fences; legalize_with_clock_padding}
set_thread_count $::env(THREADS)
global_connect
join_fences

# A threshold-voltage swap (the same cell in another of the L, SL and R libraries) keeps the cell's outline,
# pins and metal: the kit's three LEFs differ, for each of their 424 cells, only in the FOREIGN name and the
# implant layer. Top-r25's first round swapped 389 cells so and, counting them as changed, took the wires of
# 830 nets, which left its route with 77 markers in the spine. Such a cell keeps its place and its wires.
proc same_outline {old_master new_master} {
  if {$old_master eq [$new_master getName]} { return 1 }
  set old [[ord::get_db] findMaster $old_master]
  set pattern {_ASAP7_75t_(L|SL|R)$}
  return [expr {[regsub $pattern $old_master {}] eq [regsub $pattern [$new_master getName] {}]
                && [$old getWidth] == [$new_master getWidth] && [$old getHeight] == [$new_master getHeight]}]
}

# Unchanged cells are locked for the legalization, so that only new and resized cells move.
set locked {}
set vt_swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] location orient master status
  if {$master ne [[$inst getMaster] getName] && [same_outline $master [$inst getMaster]]} { incr vt_swapped }
  if {[same_outline $master [$inst getMaster]] && $status in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
legalize_with_clock_padding
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# Nets of new, resized or moved cells lose their wires, and so does every net whose pins changed. Repair
# swaps the nets on commutative inputs and removes buffers without touching the cells around them, so the
# cells alone miss those nets.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location orient master status
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] && [same_outline $master [$inst getMaster]]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set repinned 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    incr repinned
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $added cells added, $changed changed, $vt_swapped threshold-voltage swaps kept in place with their wires,\
 [dict size $touched] nets touched ($repinned by their pins alone), $destroyed wires destroyed"

# ROUTE
# On a database that is already routed, the router's passes 0 to 2 route only the nets without wires. The later
# passes clear the markers that the new wires make, and on the way rip up untouched nets near any marker,
# among them the clock trunks and the nets at the spine's mouth, where top-r21's route left 1,630 markers. On
# a 40 um window of top-r21's ECO, passes 0 to 2 left 55 markers where there had been 5, and pass 3 cleared
# them and moved 17 of the 5,997 untouched wires. Top-r25's first round stopped after its eight passes with
# 5,347, 1,084, 890, 442, 322, 231, 203 and 197 markers, still falling, where the detailed route had taken 17
# passes to reach 6, so a round runs as many.
set route_passes 16
global_route -end_incremental -allow_congestion
# The database before the detailed route, for a route tried apart from the repairs.
write_db $results/7_eco_preroute.odb
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1 -droute_end_iter $route_passes
check_antennas -report_file $reports/7_eco_antenna.rpt

# FILL
place_fill
check_supplies
check_placement -verbose
check_macros
estimate_parasitics -global_routing
report_stage 7_eco
write_db $results/7_eco.odb
write_def $results/7_eco.def
