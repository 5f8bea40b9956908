# EDITS OF THE THIRD ECO ROUND (9_eco, from top-r23's 8_eco)
# Sign-off on 8_eco left setup at SS on three groups of paths whose clocks, not their logic, set the slack
# (scripts/sta/skew_windows.tcl on 8_eco's sign-off parasitics, func at SS and func and shift at FF and TT):
# - the sample merge (u_cg_sample, 379 sinks at a mean of 691 ps) launches into the counting filter (u_cg_filter,
#   674 ps), -43.3 ps on 1,394 endpoints. No path into the sample merge from another branch has under 80 ps of
#   setup, apart from its gate's enable (4.9 ps), and no path that it launches into another branch has under
#   12.8 ps of hold at FF, so its gate moves 60 ps earlier, which removes balancing buffers in front of it.
# - the gate's enable is launched by the partitions' spine isolation flops, through the clamp gates at the far
#   end of each buffer chain, and the drain engine's gate enable likewise (-0.8 ps): those clamp gates take the
#   chain's head.
# - the home port's registers (u_cg_home, 351 sinks) capture home_wr_ready 17 ps before the mean arrival from
#   which its input delay counts (-37.2 ps); their launched paths keep 191 ps of setup, so they move 40 ps later,
#   which brings them nearer the mean (port skew) and costs hold on the scan hops into them, which the round's
#   hold repair mends.
# - two strip isolation flops capture pc_iso_en at -29.8 and -3 ps; their launched paths have over 400 ps of
#   setup, so they move 40 and 20 ps later.
set eco_chain_taps {u_cg_sample.u_icg/ENA u_cg_drain.u_icg/ENA}
set eco_clock_skew {
  u_cg_sample.u_icg -60
  u_cg_home.u_icg 40
  gen_clamp[4].u_clamp_strip_high.iso$_DFF_P_ 40
  gen_clamp[0].u_clamp_strip_high.iso$_DFF_P_ 20
}
# A BUFx2 in front of a clock pin, with its short wire, at SS.
set eco_clock_stage_ps 20
