# LEAF CLUSTERS OF A CLOCK BRANCH
# Procedures that the ECO rounds' files of edits share: the sinks of one branch of the clock tree are dealt out
# again among the leaf buffers that it feeds, where those leaves stand, so that no branch net above a leaf loses
# its wires (top-r23, fifth and seventh rounds).

proc eco_is_buffer {inst} {
  return [regexp {^(BUFx|HB)} [[$inst getMaster] getName]]
}

# The loads of a net other than its driver.
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
  }
  return $loads
}

# Each leaf of a branch, in order along the spine, takes a run of neighbouring sinks in that order, at least one
# and at most max_sinks. placed holds {iterm x y} sorted by y, leaves {inst net x y} sorted by y. With objective
# "farthest" the runs are chosen so that the farthest sink from its leaf (Manhattan distance) is as near as it
# can be. With "squares" that distance, as the first objective finds it, bounds every run, and within it the runs
# are chosen for the least sum over the leaves of the square of each leaf's farthest sink in um: a long leaf
# wire then costs more than two short ones, so no leaf keeps a far end that a neighbour could take. Returns the
# farthest distance in database units and the end index of each leaf's run.
proc leaf_runs {placed leaves max_sinks {objective farthest}} {
  if {$objective ni {farthest squares}} { error "leaf clusters: no objective $objective" }
  set dbu [[ord::get_db_block] getDefUnits]
  set n [llength $placed]
  set count [llength $leaves]
  set infinity 1e18
  set bound $infinity
  if {$objective eq "squares"} {
    set bound [lindex [leaf_runs $placed $leaves $max_sinks farthest] 0]
  }
  for {set i 0} {$i <= $n} {incr i} { set best(0,$i) [expr {$i == 0 ? 0 : $infinity}] }
  for {set j 1} {$j <= $count} {incr j} {
    lassign [lindex $leaves [expr {$j - 1}]] leaf net leaf_x leaf_y
    for {set i 0} {$i <= $n} {incr i} {
      set best($j,$i) $infinity
      set from($j,$i) -1
      set far 0
      for {set p [expr {$i - 1}]} {$p >= max(0, $i - $max_sinks)} {incr p -1} {
        lassign [lindex $placed $p] sink x y
        set far [expr {max($far, abs($x - $leaf_x) + abs($y - $leaf_y))}]
        if {$far > $bound} break
        set previous $best([expr {$j - 1}],$p)
        if {$previous >= $infinity} continue
        if {$objective eq "farthest"} {
          set cost [expr {max($previous, $far)}]
        } else {
          set cost [expr {$previous + pow(double($far) / $dbu, 2)}]
        }
        if {$cost < $best($j,$i)} {
          set best($j,$i) $cost
          set from($j,$i) $p
        }
      }
    }
  }
  if {$best($count,$n) >= $infinity} { error "leaf clusters: $n sinks do not fit $count leaves of $max_sinks" }
  set ends {}
  set farthest 0
  set i $n
  for {set j $count} {$j >= 1} {incr j -1} {
    set ends [linsert $ends 0 $i]
    set p $from($j,$i)
    lassign [lindex $leaves [expr {$j - 1}]] leaf net leaf_x leaf_y
    foreach member [lrange $placed $p [expr {$i - 1}]] {
      lassign $member sink x y
      set farthest [expr {max($farthest, abs($x - $leaf_x) + abs($y - $leaf_y))}]
    }
    set i $p
  }
  return [list $farthest $ends]
}

# True when the instance's box meets the box {x0 y0 x1 y1} in database units.
proc eco_inst_in_box {inst box} {
  if {[llength $box] != 4} { return 0 }
  lassign $box x0 y0 x1 y1
  set b [$inst getBBox]
  return [expr {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1}]
}

# Deals the sinks of the leaves below branch_name out again (leaf_runs). A per-pin buffer (clock_slew_*) below
# a leaf is dissolved, its register joining the sinks, unless it stands in keep_box (database units), where it
# stays and its input is dealt out like a register's clock pin.
proc recluster_branch {branch_name max_sinks {objective farthest} {keep_box {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set branch [eco_find_inst $branch_name]
  set parent [[$branch findITerm Y] getNet]
  set leaves {}
  set sinks {}
  set dissolved 0
  set kept 0
  set farthest_before 0
  foreach leaf_input [eco_loads $parent] {
    set leaf [$leaf_input getInst]
    if {![eco_is_buffer $leaf]} { error "leaf clusters: [$leaf getName] on [$parent getName] is not a buffer" }
    set leaf_net [[$leaf findITerm Y] getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    foreach load [eco_loads $leaf_net] {
      set inst [$load getInst]
      set per_pin [expr {[eco_is_buffer $inst] && [string match clock_slew_* [$inst getName]]}]
      # A per-pin buffer is dissolved: its register joins the sinks, and the buffer and its net go.
      if {$per_pin && ![eco_inst_in_box $inst $keep_box]} {
        set pin_net [[$inst findITerm Y] getNet]
        foreach pin_load [eco_loads $pin_net] {
          $pin_load disconnect
          lappend sinks $pin_load
          lassign [[$pin_load getInst] getLocation] x y
          set farthest_before [expr {max($farthest_before, abs($x - $leaf_x) + abs($y - $leaf_y))}]
        }
        $load disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $pin_net
        incr dissolved
        continue
      }
      if {$per_pin} {
        incr kept
      } elseif {[eco_is_buffer $inst]} {
        error "leaf clusters: [$inst getName] below [$leaf getName] is a buffer"
      }
      $load disconnect
      lappend sinks $load
      lassign [$inst getLocation] x y
      set farthest_before [expr {max($farthest_before, abs($x - $leaf_x) + abs($y - $leaf_y))}]
    }
    lappend leaves [list $leaf $leaf_net $leaf_x $leaf_y]
  }
  set placed {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend placed [list $sink $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set placed [lsort -integer -index 2 $placed]
  set leaves [lsort -integer -index 3 $leaves]
  lassign [leaf_runs $placed $leaves $max_sinks $objective] farthest ends
  set start 0
  foreach entry $leaves end $ends {
    lassign $entry leaf leaf_net leaf_x leaf_y
    set low_y {}
    set high_y {}
    set far 0
    foreach member [lrange $placed $start [expr {$end - 1}]] {
      lassign $member sink x y
      $sink connect $leaf_net
      if {$low_y eq "" || $y < $low_y} { set low_y $y }
      if {$high_y eq "" || $y > $high_y} { set high_y $y }
      set far [expr {max($far, abs($x - $leaf_x) + abs($y - $leaf_y))}]
    }
    if {$objective eq "farthest"} {
      puts [format "leaf clusters: %s at y = %.1f um takes %d sinks from y = %.1f to %.1f um" [$leaf getName] \
        [expr {double($leaf_y) / $dbu}] [expr {$end - $start}] [expr {double($low_y) / $dbu}] \
        [expr {double($high_y) / $dbu}]]
    } else {
      puts [format "leaf clusters: %s (%s) at y = %.1f um takes %d sinks from y = %.1f to %.1f um, the farthest\
 %.1f um away" [$leaf getName] [[$leaf getMaster] getName] [expr {double($leaf_y) / $dbu}] [expr {$end - $start}] \
        [expr {double($low_y) / $dbu}] [expr {double($high_y) / $dbu}] [expr {double($far) / $dbu}]]
    }
    set start $end
  }
  if {$objective eq "farthest"} {
    puts [format "leaf clusters: %s, %d sinks on %d leaves, %d per-pin buffers dissolved; farthest sink from its\
 leaf %.1f um, from %.1f um" $branch_name [llength $placed] [llength $leaves] $dissolved \
      [expr {double($farthest) / $dbu}] [expr {double($farthest_before) / $dbu}]]
  } else {
    puts [format "leaf clusters: %s, %d sinks on %d leaves (objective %s), %d per-pin buffers dissolved and %d\
 kept; farthest sink from its leaf %.1f um, from %.1f um" $branch_name [llength $placed] [llength $leaves] \
      $objective $dissolved $kept [expr {double($farthest) / $dbu}] [expr {double($farthest_before) / $dbu}]]
  }
  return [llength $leaves]
}

# WIRE LOAD OF THE NEW LEAF NETS
# A net whose pins an ECO round changes loses its extracted parasitics in the round's session, and its driver
# then sees its pin loads alone, so the round's hold repair reads the new leaf arrivals early or late by the
# wire that it misses (top-r23's fifth round: its repair left hold at -5.4 ps at FF on three scan hops that
# cross leaves). Each leaf net below branch_name gets the wire capacitance that its pins' half perimeter gives at
# per_um_ff fF/um, plus per_sink_ff for each load. Top-r23's extraction of 11_eco gives 0.24 fF/um and 0.1 fF a
# sink on average for the nineteen leaf nets of the sample clock.
proc set_leaf_wire_loads {branch_name per_um_ff per_sink_ff} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set parent [[[eco_find_inst $branch_name] findITerm Y] getNet]
  foreach leaf_input [eco_loads $parent] {
    set net [[[$leaf_input getInst] findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set load [expr {$per_um_ff * $span + $per_sink_ff * ([llength $xs] - 1)}]
    set_load [format %.2f $load] [get_nets [$net getName]]
    puts [format "leaf wire load: %s, %d sinks over %.1f um, %.2f fF" [$net getName] [expr {[llength $xs] - 1}] \
      $span $load]
  }
}
