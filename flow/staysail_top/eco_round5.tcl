# EDITS OF THE FIFTH ECO ROUND (11_eco, from top-r23's 10_eco)
# Sign-off on 10_eco passes slack and electrical and leaves three items, and flat timing over both netlists
# fails at the partition boundary. Each edit below names its cause.
#
# 1. Clock-pin slew at TT (15 pins up to 68.8 ps). The sample merge's two lower clock branches feed 19 leaf
#    buffers whose sinks were clustered across the whole spine: one leaf at y = 80 um drives registers from
#    y = 42 to 169 um, another from 42 to 118 um. The pins at the far end of such a leaf wire see its slew, and
#    the third round's 18 per-pin buffers (clock_slew_*) treated the pins rather than the wire. Here the sinks of
#    each branch are dealt out again by position: sorted along the spine and cut into as many groups as the
#    branch has leaves, each group taking a leaf buffer that is placed again at its centre. The per-pin buffers
#    go, since no leaf wire stays long. Each branch keeps its own sinks, so no register changes branch.
# 2. Router markers and the short at (104.6, 170.1) um. 291 nets have wires through the 3.4 x 2.6 um box
#    around the ten markers (sample-merge logic, the drain bus's drn_beat[868] to [875], long repair nets of the
#    sample merge on M5). Two clean-up routes that kept all but the marker nets' wires stalled there. Here every
#    net with a wire in that box loses it, so that the round's route lays the box out again as a whole, and
#    four of the per-pin buffers that item 1 removes stood in it.
# 3. Flat timing at the partition boundary (setup -33.9 ps at SS, hold -11.1 ps at FF). The partition's Liberty
#    model carries no slew limit on its inputs and neither does the top's SDC, so nothing in the top's sessions
#    held the slew at a partition input: 216 partition input pins see over 320 ps at SS on 10_eco, up to 1.07 ns
#    on scan_mode, 0.92 ns on a scan input, 0.70 ns on rst_n and 0.65 ns on the table bus, where the first cell
#    inside the partition allows 320 ps. This round's repair therefore holds every pin of the design, a
#    partition's pins among them, to the library's 320 ps. Four table-bus chains set setup at SS in flat
#    timing (tbl_line[12] -33.9 ps, [10] -10.0, [1] -5.2, [15] -4.3, [17] -3.0): each drives two partitions
#    through a BUFx3 at up to 251 ps of slew, behind a wire buffer that hold repair had made an HB1xp67. Their
#    last buffers become BUFx6f and the wire buffers BUFx4 (eco_setup_resize). The subpartition request ports
#    pass the top through a BUFx2 each into a partition's input registers, whose hold the model reads
#    optimistically: flat timing reads -11.1 ps at FF and -7.4 ps at TT, with over 300 ps of setup at SS on
#    every such path. Those input buffers become hold buffers, as flat timing chooses them
#    (flow/staysail_top/eco_round5_resize.tcl, written by make boundary-resize). Flat timing with these sizes
#    (OpenSTA's replace_cell on 10_eco's sign-off parasitics) read hold +2.3 ps at FF and +8.8 ps at TT, and
#    setup at SS left only the two scan-input paths that the slew limit is for; the top's own timing was
#    unchanged at setup +5.0 ps and hold +5.2 ps.
set eco_chain_taps {}
set eco_clock_skew {}
set eco_clock_stage_ps 20

# LEAF RE-CLUSTERING
# The branch buffers whose leaves are dealt out again, and the master of every new leaf buffer.
set eco_leaf_branches {clkbuf_1_0_1_sample_clk clkbuf_1_1_1_sample_clk}
set eco_leaf_master BUFx8_ASAP7_75t_L
# At most 24 sinks a leaf (the tree stage's leaves had 20), and up to four new leaves a branch where the
# existing ones would leave a group over 25 um long.
set eco_leaf_max_sinks 24
set eco_leaf_max_span_um 25
set eco_leaf_extra 4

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

# Contiguous groups of the sorted sinks (a list of {iterm x y}), at most max_sinks each, whose longest span in y
# is the least: returns that span in database units and the end index of each group.
proc leaf_groups {placed groups max_sinks} {
  set n [llength $placed]
  set ys {}
  foreach entry $placed { lappend ys [lindex $entry 2] }
  set infinity 1e18
  # best(j,i): the least longest span of the first i sinks in j groups; from(j,i): where the last group starts.
  for {set i 0} {$i <= $n} {incr i} { set best(0,$i) [expr {$i == 0 ? 0 : $infinity}] }
  for {set j 1} {$j <= $groups} {incr j} {
    for {set i 0} {$i <= $n} {incr i} {
      set best($j,$i) $infinity
      set from($j,$i) -1
      for {set p [expr {max(0, $i - $max_sinks)}]} {$p < $i} {incr p} {
        if {$best([expr {$j - 1}],$p) >= $infinity} continue
        set span [expr {[lindex $ys [expr {$i - 1}]] - [lindex $ys $p]}]
        set cost [expr {max($best([expr {$j - 1}],$p), $span)}]
        if {$cost < $best($j,$i)} {
          set best($j,$i) $cost
          set from($j,$i) $p
        }
      }
    }
  }
  if {$best($groups,$n) >= $infinity} { error "leaf clusters: $n sinks do not fit $groups groups of $max_sinks" }
  set ends {}
  set i $n
  for {set j $groups} {$j >= 1} {incr j -1} {
    set ends [linsert $ends 0 $i]
    set i $from($j,$i)
  }
  return [list $best($groups,$n) $ends]
}

proc recluster_branch {branch_name master max_sinks max_span_um extra_leaves} {
  set block [ord::get_db_block]
  set branch [eco_find_inst $branch_name]
  set parent [[$branch findITerm Y] getNet]
  set leaves {}
  set sinks {}
  set dissolved 0
  foreach leaf_input [eco_loads $parent] {
    set leaf [$leaf_input getInst]
    if {![eco_is_buffer $leaf]} { error "leaf clusters: [$leaf getName] on [$parent getName] is not a buffer" }
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach load [eco_loads $leaf_net] {
      set inst [$load getInst]
      # A per-pin buffer is dissolved: its register joins the sinks, and the buffer and its net go.
      if {[eco_is_buffer $inst] && [string match clock_slew_* [$inst getName]]} {
        set pin_net [[$inst findITerm Y] getNet]
        foreach pin_load [eco_loads $pin_net] {
          $pin_load disconnect
          lappend sinks $pin_load
        }
        $load disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $pin_net
        incr dissolved
        continue
      }
      if {[eco_is_buffer $inst]} { error "leaf clusters: [$inst getName] below [$leaf getName] is a buffer" }
      $load disconnect
      lappend sinks $load
    }
    lassign [$leaf getLocation] x y
    lappend leaves [list $leaf $leaf_net $y]
  }
  set placed {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend placed [list $sink $x $y]
  }
  # Sinks in order along the spine; groups of neighbours whose longest span is the least, with at most
  # max_sinks in a group. A branch whose sinks lie in clumps with stragglers between them would stretch some
  # group over the stragglers, so groups are added, each with a new leaf buffer, until no group spans more
  # than max_span_um, or until extra_leaves are spent.
  set placed [lsort -integer -index 1 $placed]
  set placed [lsort -integer -index 2 $placed]
  set dbu [$block getDefUnits]
  set count [llength $leaves]
  if {$count < 2 || [llength $placed] < $count} { error "leaf clusters: $branch_name has $count leaves" }
  for {set groups $count} {1} {incr groups} {
    lassign [leaf_groups $placed $groups $max_sinks] span cuts
    if {$span <= $max_span_um * $dbu || $groups == $count + $extra_leaves} break
  }
  puts [format "leaf clusters: %s, %d groups, longest span %.1f um" $branch_name $groups [expr {double($span) / $dbu}]]
  # Old leaves serve the groups in order along the spine, and new ones the rest; each is made anew.
  set leaves [lsort -integer -index 2 $leaves]
  set input $parent
  while {[llength $leaves] < $groups} {
    set net [odb::dbNet_create $block clock_leaf_net_[incr ::clock_balance_count]]
    $net setSigType CLOCK
    lappend leaves [list NULL $net 0]
  }
  set start 0
  foreach entry $leaves end $cuts {
    set length [expr {$end - $start}]
    set group [lrange $placed $start [expr {$end - 1}]]
    set start $end
    lassign $entry leaf leaf_net
    set sum_x 0
    set sum_y 0
    set low_y {}
    set high_y {}
    foreach member $group {
      lassign $member sink x y
      $sink connect $leaf_net
      incr sum_x $x
      incr sum_y $y
      if {$low_y eq "" || $y < $low_y} { set low_y $y }
      if {$high_y eq "" || $y > $high_y} { set high_y $y }
    }
    set centre_x [expr {$sum_x / $length}]
    set centre_y [expr {$sum_y / $length}]
    # No leaf buffer goes into the route spot (see below), whose nets are laid out again: one whose centre
    # falls within a micron of it goes to the spot's nearer edge, a micron outside.
    lassign $::eco_route_spot spot_x0 spot_y0 spot_x1 spot_y1
    if {$centre_x >= ($spot_x0 - 1) * $dbu && $centre_x <= ($spot_x1 + 1) * $dbu
        && $centre_y >= ($spot_y0 - 1) * $dbu && $centre_y <= ($spot_y1 + 1) * $dbu} {
      if {$centre_y - ($spot_y0 - 1) * $dbu < ($spot_y1 + 1) * $dbu - $centre_y} {
        set centre_y [expr {int(($spot_y0 - 1) * $dbu)}]
      } else {
        set centre_y [expr {int(($spot_y1 + 1) * $dbu)}]
      }
    }
    # The leaf buffer is made anew at the group's centre, so that legalization, which holds unchanged cells,
    # may move it to the nearest free site.
    if {$leaf eq "NULL"} {
      set old_name "a new leaf"
    } else {
      set old_name [$leaf getName]
      odb::dbInst_destroy $leaf
    }
    incr ::clock_balance_count
    while {[$block findInst clock_leaf_$::clock_balance_count] ne "NULL"} { incr ::clock_balance_count }
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_leaf_$::clock_balance_count]
    [$new findITerm A] connect $input
    [$new findITerm Y] connect $leaf_net
    $new setLocation $centre_x $centre_y
    $new setPlacementStatus PLACED
    puts [format "leaf clusters: %s becomes %s at (%.1f, %.1f) um, %d sinks from y = %.1f to %.1f um" \
      $old_name [$new getName] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $length \
      [expr {double($low_y) / $dbu}] [expr {double($high_y) / $dbu}]]
  }
  puts "leaf clusters: $branch_name, [llength $placed] sinks on $groups leaves, $dissolved per-pin buffers dissolved"
  return $groups
}

# ROUTE SPOT
# Every signal net with a wire shape in the box (um) loses its wires.
set eco_route_spot {103.4 169.0 106.8 171.6}

proc eco_wire_in_box {net x0 y0 x1 y1} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape_item [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape_item]} {
      set shape [$shape_item cget -shape]
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        return 1
      }
    }
  }
  return 0
}

proc clear_route_spot {box} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign $box x0 y0 x1 y1
  set x0 [expr {int($x0 * $dbu)}]
  set y0 [expr {int($y0 * $dbu)}]
  set x1 [expr {int($x1 * $dbu)}]
  set y1 [expr {int($y1 * $dbu)}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[eco_wire_in_box $net $x0 $y0 $x1 $y1]} { lappend nets $net }
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route spot: [llength $nets] nets with a wire in ($box) lose their wires"
  if {[llength $nets] == 0} { error "route spot: no net has a wire in ($box)" }
  return [llength $nets]
}

# FLAT-TIMING RESIZES
# Pairs of an instance and its new master: the table bus's wire buffers and last buffers, then the generated
# list of input buffers.
set eco_setup_resize {
  wire9890 BUFx4_ASAP7_75t_L
  place6964 BUFx6f_ASAP7_75t_L
  wire9888 BUFx4_ASAP7_75t_L
  place6970 BUFx6f_ASAP7_75t_L
  place6997 BUFx6f_ASAP7_75t_L
  wire9892 BUFx4_ASAP7_75t_L
  place6955 BUFx6f_ASAP7_75t_L
  wire9924 BUFx4_ASAP7_75t_L
  place6949 BUFx6f_ASAP7_75t_L
}
source flow/staysail_top/eco_round5_resize.tcl

proc apply_resizes {pairs} {
  if {[llength $pairs] % 2 || [llength $pairs] == 0} { error "resize: a list of pairs of an instance and a master" }
  foreach {name master} $pairs {
    set inst [eco_find_inst $name]
    set new [[ord::get_db] findMaster $master]
    if {$new eq "NULL"} { error "resize: no master $master" }
    set old [[$inst getMaster] getName]
    $inst swapMaster $new
    puts "resize: $name from $old to $master"
  }
  return [expr {[llength $pairs] / 2}]
}

# The round's route runs again where it stops at a pin without access point (eco_route_retry.tcl); the register
# at whose scan enable pin the first try of this round stopped has its nets cleared before the route.
set eco_route_clear_cells {gen_merge[0].gen_top_row.u_merge_stage.skid_beat[101]$_DFFE_PP_}
source flow/staysail_top/eco_route_retry.tcl

# The route spot is cleared first, while the per-pin buffers in it still hold their wires.
clear_route_spot $eco_route_spot
foreach branch $eco_leaf_branches {
  recluster_branch $branch $eco_leaf_master $eco_leaf_max_sinks $eco_leaf_max_span_um $eco_leaf_extra
}
apply_resizes $eco_setup_resize
apply_resizes $eco_boundary_resize
# The SDC is in ps.
set_max_transition 320 [current_design]
