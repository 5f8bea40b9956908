# EDITS OF THE SEVENTH ECO ROUND (13_eco, from top-r23's 9_eco)
# The fourth round's 10_eco passes setup and hold and fails on two items that this round takes at their cause.
#
# 1. The route spot at (104.6, 170.1) um. 9_eco routed that spot clean. The fourth round's repair swapped nine
#    cells in the 3.4 x 2.6 um box around it to faster masters and made u_sample_merge/last_pick[0] an SDFHx2,
#    which moved three neighbours; every changed cell's nets lost their wires, and the round's route left 10
#    markers there, one a short. Four attempts on 10_eco and 11_eco that routed the spot's nets again without
#    changing its cells did not converge. This round starts again from 9_eco, makes the fourth round's edits
#    (flow/staysail_top/eco_round4.tcl, which removes the hold buffer hold10009), and holds the spot as 9_eco
#    has it: every cell that meets the box keeps its master and its site through the round's repairs and
#    legalizations (do-not-touch and FIRM), and a hard placement blockage over the box keeps new and moved
#    cells out of it. Both are released before the fill, and sign-off times those cells as they stand. On
#    10_eco's sign-off parasitics, last_pick[0] as an SDFHx1 again (OpenSTA's replace_cell) reads setup
#    +4.5 ps at SS, where the round's repair, with its 5 ps margin, would have sized it once more.
# 2. Clock-pin slew at TT. On 10_eco the 15 pins over 60 ps are registers at the spine's foot (y = 40 to 46 um)
#    on two leaves of the sample merge's lower branch: clkbuf_leaf_16_sample_clk at y = 80 um, whose wire also
#    reaches y = 170 um, and clkbuf_leaf_15_sample_clk at y = 61 um. The fifth round dealt that branch's sinks
#    out again for the least farthest sink (36.8 um) and left 61.2 ps on 5 pins of clkbuf_leaf_0_sample_clk,
#    whose 20 sinks spread 33 um from it, while clkbuf_leaf_11_sample_clk took two: that objective stops caring
#    once a leaf is under the worst one. Here the runs keep that bound and take the least sum of squares of each
#    leaf's farthest sink (eco_leaves.tcl), which on 9_eco's positions brings the two 33 um leaves to 14 and
#    15 um. The per-pin buffers in the held spot stay, and their inputs are dealt out like clock pins.
# 3. Hold across the new leaves. The fifth round's repair saw its new leaf nets without wire and left hold at
#    -5.4 ps at FF on three scan hops that cross leaves. Here each new leaf net carries the wire capacitance
#    that its pins' span gives (set_leaf_wire_loads) while the round repairs.
source flow/staysail_top/eco_round4.tcl
source flow/staysail_top/eco_leaves.tcl

# THE HELD SPOT (um)
set eco_spot_box {103.4 168.0 106.8 171.6}

source flow/staysail_top/eco_spot.tcl

# LEAF CLUSTERS
set eco_leaf_branches {clkbuf_1_0_1_sample_clk}
set eco_leaf_max_sinks 24

# The router runs again where it stops at a pin without access point (eco_route_retry.tcl).
set eco_route_clear_cells {}
source flow/staysail_top/eco_route_retry.tcl

# The leaves first, since a held cell's pins may not be connected again.
set dbu [[ord::get_db_block] getDefUnits]
set keep_box {}
foreach value $eco_spot_box { lappend keep_box [expr {int(round($value * $dbu))}] }
foreach branch $eco_leaf_branches {
  recluster_branch $branch $eco_leaf_max_sinks squares $keep_box
  set_leaf_wire_loads $branch 0.24 0.1
}
hold_spot $eco_spot_box
