# THRESHOLD-VOLTAGE SWAP OF THE FAILING PATHS
# Top-r28's routed top (6_final) missed setup at SS on 1,473 endpoints of its own extraction, nearly all of them
# counters of the counting filter behind the sample index's buffer trees. Setup repair takes one worst path per
# iteration, each iteration 20 to 40 seconds on this top, so forty iterations reached -31 ps, and its size-ups of
# the filter's tree buffers moved them in the full filter fence, whose rerouted nets left that round's route
# with 2,365 markers. A threshold-voltage swap keeps a cell's outline, pins and metal (eco.tcl, same_outline), so
# it needs no placement and no new wire. Each pass here swaps every cell that drives a net on the worst path of
# each endpoint under slack_ps at SS (the constraints' unit, ps; at most path_count endpoints) to its SLVT twin,
# and the next pass reads the timing that the swaps give: the filter's decode gives each counter several paths
# within a few ps of each other, and each pass finds the next. Four worst paths an endpoint in one pass had not
# ended after 20 minutes on this top, where one path an endpoint takes under a minute a pass. Clock and supply
# nets are left out, and so are the partitions. An SLVT cell is faster at FF too, so a cell whose output keeps
# less than hold_guard_ps of hold slack (the worst over the loaded corners) keeps its threshold voltage: on
# top-r29's global route, the unguarded swap sped up the input path of home_wr_ready into the home port's skid
# registers, hold repair then put a hold buffer of 99 ps at SS on it, and after the route of the long nets that
# path read -101 ps of setup where the filter's worst read -16 ps. Returns the number of cells swapped.
proc eco_vt_swap_failing {slack_ps path_count passes {hold_guard_ps ""}} {
  set db [ord::get_db]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set cells [dict create]
    set guarded [dict create]
    set ends 0
    foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count $path_count \
                        -endpoint_path_count 1 -slack_max $slack_ps] {
      incr ends
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        dict set cells [$inst getName] [list $inst [get_cells -of_objects $pin] $pin]
      }
    }
    # Hold slack is read once the paths are walked: a search for it frees the paths that find_timing_paths gave.
    if {$hold_guard_ps ne ""} {
      dict for {name triple} $cells {
        set hold_slack [get_property [lindex $triple 2] slack_min]
        if {[string is double -strict $hold_slack] && $hold_slack < $hold_guard_ps} {
          dict set guarded $name 1
          dict unset cells $name
        }
      }
    }
    set swapped 0
    dict for {name triple} $cells {
      lassign $triple inst cell
      set master [$inst getMaster]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
      replace_cell $cell [$twin getName]
      incr swapped
    }
    puts [format "vt swap: pass %d, %d endpoints under %.1f ps, %d cells on their worst paths, %d kept for hold,\
 %d swapped to SLVT" $pass $ends $slack_ps [expr {[dict size $cells] + [dict size $guarded]}] [dict size $guarded] $swapped]
    incr total $swapped
    if {$swapped == 0} break
  }
  return $total
}
