set corners {ss tt ff}
source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/fill.tcl
source flow/staysail_top/clamps.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# TIMING ECO ON THE ROUTED TOP
# Repair reads the parasitics that eco_extract.tcl wrote from this same database in its own session. Only the
# cells that repair adds or resizes may move; each net that touches one of them loses its wires and is routed
# again, and the rest of the routing stays as it is. Slew and capacitance come first, since the scan enable
# and scan mode nets broke the slew limit once routed (top-r21). Margins are smaller than the route stage's,
# since the parasitics are extracted ones.
set setup_margin_ps 5
set hold_margin_ps 5
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $results/7_eco_input.spef
}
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

# CLOCK PIN SLEW
# Trimmed balancing chains left the reset synchronizers and sample_valid at the ends of long clock wires, with
# up to 172 ps of slew at TT against the 60 ps that a register's clock pin may have, and sixteen sample-merge
# registers just over it on two weak leaves (top-r22). A pin over 100 ps at SS gets a buffer beside it, and a
# leaf buffer that drives a pin over 70 ps at SS is made stronger.
set clock_buffers 0
set clock_resized {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= 70} continue
  if {$slew > 100} {
    incr clock_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -buffer_name eco_clock_pin_$clock_buffers \
      -net_name eco_clock_pin_net_$clock_buffers
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[llength $driver] == 1 && [regexp {^BUFx(2|3|4|5|6f|8)_ASAP7_75t_(L|SL|R)$} [get_property $driver ref_name]]} {
    dict set clock_resized [get_full_name $driver] $driver
  }
}
dict for {name driver} $clock_resized {
  replace_cell $driver BUFx16f_ASAP7_75t_L
}
puts "clock pins: $clock_buffers buffers added, [dict size $clock_resized] leaf buffers made stronger"

set_thread_count 2
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_mode]
# With -repair_tns 10, setup repair was still working through its endpoints after 230 passes and 27 minutes, its
# worst slack unmoved at -30.1 ps on the stage's own extraction (top-r22), so it takes the worst paths only.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 0 -skip_gate_cloning -verbose \
  -max_iterations 40
# Hold repair runs in bounded calls, as at global route, since one call can stall on a single pin.
for {set call 1} {$call <= 4} {incr call} {
  if {![catch {repair_timing -hold -hold_margin $hold_margin_ps -verbose -max_buffer_percent 0.25} message]} break
  if {![string match *RSZ-0060* $message]} { error $message }
  puts "hold repair call $call stopped at its buffer cap"
}
set_thread_count $::env(THREADS)
global_connect
join_fences

# Unchanged cells are locked for the legalization, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] location orient master status
  if {$master eq [[$inst getMaster] getName] && $status in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
legalize_with_clamps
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
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] && $master eq [[$inst getMaster] getName]} {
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
puts "ECO: $added cells added, $changed changed, [dict size $touched] nets touched ($repinned by their pins alone),\
 $destroyed wires destroyed"

# ROUTE
# On a database that is already routed, the router's passes 0 to 2 route only the nets without wires. The later
# passes clear the markers that the new wires make, and on the way rip up untouched nets near any marker,
# among them the clock trunks and the nets at the spine's mouth, where top-r21's route left 1,630 markers. On
# a 40 um window of top-r21's ECO, passes 0 to 2 left 55 markers where there had been 5, and pass 3 cleared
# them and moved 17 of the 5,997 untouched wires.
set route_passes 8
global_route -end_incremental -allow_congestion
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
