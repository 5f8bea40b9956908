# EDITS OF THE FIFTH ECO ROUND (11_eco, from top-r23's 10_eco)
# Sign-off on 10_eco passes slack and electrical and leaves three items, and flat timing over both netlists
# fails at the partition boundary. Each edit below names its cause.
#
# 1. Clock-pin slew at TT (15 pins up to 68.8 ps, all on the sample merge's lower branch). That branch
#    (clkbuf_1_0_1_sample_clk) feeds 11 leaf buffers whose sinks were clustered across the spine: one leaf at
#    y = 80 um drives registers from y = 42 to 169 um, another from 42 to 118 um. The pins at the far end of such
#    a leaf wire see its slew, and the third round's per-pin buffers (clock_slew_*, 13 on this branch) treated
#    the pins rather than the wire. Here the branch's sinks are dealt out again among its leaves where they
#    stand: each leaf, in order along the spine, takes a run of neighbouring sinks, so that the farthest sink
#    from its leaf is as near as it can be (36.8 um, from 90.2). The branch's per-pin buffers go. The upper
#    branch passes with its five per-pin buffers, and no upper leaf stands within 70 um of its lowest sinks, so
#    it stays as it is. No leaf buffer moves, so the branch nets above the leaves keep their wires: a first
#    version of this round moved the leaves to their groups' centres, and the rerouted branch nets, 130 um long
#    through the full spine, came out at up to 148 fF, with a leaf 656 ps late at SS.
# 2. Router markers and the short at (104.6, 170.1) um. 291 nets have wires through the 3.4 x 2.6 um box
#    around the ten markers (sample-merge logic, the drain bus's drn_beat[868] to [875], long repair nets of the
#    sample merge on M5). Two clean-up routes that kept all but the marker nets' wires stalled there. Here every
#    net with a wire in that box loses it, so that the round's route lays the box out again as a whole; their
#    global routes stay. Four of the per-pin buffers that item 1 removes stood in it.
# 3. Flat timing at the partition boundary (setup -33.9 ps at SS, hold -11.1 ps at FF), which the partition's
#    Liberty model does not show. Four table-bus chains set setup at SS in flat timing (tbl_line[12] -33.9 ps,
#    [10] -10.0, [1] -5.2, [15] -4.3, [17] -3.0): each drives two partitions through a BUFx3 at up to 251 ps of
#    slew, behind a wire buffer that hold repair had made an HB1xp67. Their last buffers become BUFx6f and the
#    wire buffers BUFx4 (eco_setup_resize). The subpartition request ports pass the top through a BUFx2 each
#    into a partition's input registers, whose hold the model reads optimistically: flat timing reads -11.1 ps
#    at FF and -7.4 ps at TT, with over 300 ps of setup at SS on every such path. Those input buffers become
#    hold buffers, as flat timing chooses them (flow/staysail_top/eco_round5_resize.tcl, written by make
#    boundary-resize). Flat timing with these sizes (OpenSTA's replace_cell on 10_eco's sign-off parasitics)
#    read hold +2.3 ps at FF and +8.8 ps at TT, and setup at SS left only two scan-input paths (scan_in[27]
#    -33.6 ps, scan_in[4] -24.0 ps), whose long nets reach a partition input at up to 0.9 ns of slew; the top's
#    own timing was unchanged at setup +5.0 ps and hold +5.2 ps. Those two nets are left as they are: the first
#    version of this round held every partition input to 320 ps, and the 121 buffers that repair put in came out
#    of the route with detours, 2.4 ns of slew and 113 fF.
set eco_chain_taps {}
set eco_clock_skew {}
set eco_clock_stage_ps 20

# LEAF RE-CLUSTERING
# The branch buffer whose leaves' sinks are dealt out again, and the most sinks that a leaf may take (the tree
# stage's leaves had 20).
set eco_leaf_branches {clkbuf_1_0_1_sample_clk}
set eco_leaf_max_sinks 24

source flow/staysail_top/eco_leaves.tcl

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

source flow/staysail_top/eco_resize.tcl

# The round's route runs again where it stops at a pin without access point (eco_route_retry.tcl); the register
# at whose scan enable pin the first version of this round stopped has its nets cleared before the route.
set eco_route_clear_cells {gen_merge[0].gen_top_row.u_merge_stage.skid_beat[101]$_DFFE_PP_}
source flow/staysail_top/eco_route_retry.tcl

# The route spot is cleared first, while the per-pin buffers in it still hold their wires.
clear_route_spot $eco_route_spot
foreach branch $eco_leaf_branches {
  recluster_branch $branch $eco_leaf_max_sinks
}
apply_resizes $eco_setup_resize
apply_resizes $eco_boundary_resize
