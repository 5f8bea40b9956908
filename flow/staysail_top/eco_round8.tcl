# EDITS OF THE EIGHTH ECO ROUND (14_eco, from top-r23's 13_eco)
# Sign-off passes on 13_eco. Flat timing over both netlists fails at the partition boundary, which the
# partition's Liberty model does not show, and the partitions' inputs are held to no slew limit at the top.
# Each edit below names its cause, read off 13_eco's sign-off parasitics.
#
# 1. Slew at the partitions' inputs. The partition's Liberty model carries no slew limit on its inputs and the
#    top's SDC sets none, so the flow's repair never buffers a net for a partition pin. Flat setup at SS fails
#    worst on two scan inputs: scan_in[27] reaches u_part5 over a 69 fF net from one BUFx6f, and the
#    partition's own hold buffer at that input (an HB4xp67) then takes 559 ps (-36.0 ps); scan_in[4] into
#    u_part0 reads -26.3 ps. The first cell inside the partition allows 320 ps, so every net of the round's
#    repair is held to 320 ps here (set_max_transition on the design, which the SDC does not set). The fifth
#    round's first version did the same on a database whose branch nets it had also moved, and its new
#    buffers came back from a route of 8,571 markers with detours; this round moves no clock net.
# 2. The table bus. Flat setup at SS fails on tbl_line[12] (-31.2 ps into u_part4, -30.0 ps into u_part0),
#    [10] (-10.0), [1] (-8.9), [15] (-4.1) and [17] (-4.0): each chain drives two partitions through a BUFx3
#    behind a wire buffer that hold repair had made an HB1xp67. Their last buffers become BUFx6f and the wire
#    buffers BUFx4, as in the fifth round, whose flat timing passed those five chains.
# 3. Hold across the boundary. The subpartition request ports pass the top through a BUFx2 each into a
#    partition's input registers, whose hold the model reads optimistically. The input buffers that flat timing
#    on 13_eco shows with under 5 ps of hold at FF or TT become hold buffers, as make boundary-resize chose them
#    (flow/staysail_top/eco_round8_resize.tcl).
# 4. The spot that the seventh round held stays held, so that none of its cells changes.
set eco_chain_taps {}
set eco_clock_skew {}
set eco_clock_stage_ps 20
source flow/staysail_top/eco_leaves.tcl
source flow/staysail_top/eco_spot.tcl
source flow/staysail_top/eco_resize.tcl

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
source flow/staysail_top/eco_round8_resize.tcl

# The router runs again where it stops at a pin without access point (eco_route_retry.tcl).
set eco_route_clear_cells {}
source flow/staysail_top/eco_route_retry.tcl

apply_resizes $eco_setup_resize
apply_resizes $eco_boundary_resize
hold_spot {103.4 168.0 106.8 171.6}
# The SDC is in ps.
set_max_transition 320 [current_design]
