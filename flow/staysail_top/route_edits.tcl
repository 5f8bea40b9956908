# EDITS BEFORE TIMING REPAIR AT GLOBAL ROUTE (6_1_global_route, after the tree's rebalancing)
# The flow's global route left setup at SS on groups of paths whose clocks or whose isolation chains, not their
# logic, set the slack (scripts/sta/skew_windows.tcl on top-r24's 6_1_global_route with the flow's fitted route
# estimate, func at SS and func and shift at FF and TT):
# - the enables of the sample merge's and the drain engine's root clock gates (-73.4 and -43.3 ps) are launched
#   by the spine isolation flops of u_part0 and u_part4 and reach them through the clamp gates at the far end of
#   each partition's isolation buffer chain, eight to nine BUFx10 stages of about 34 ps. Those clamp gates take
#   the chain's head.
# - the home port's registers (u_cg_home) capture home_wr_ready, whose input delay counts from the mean clock
#   arrival, before that mean (-42.9 ps); their launched paths keep over 80 ps of setup and their captured
#   paths at least 5.7 ps of hold at FF, so the branch moves 40 ps later and hold repair mends the scan hops
#   into it.
# - five strip isolation flops capture pc_iso_en at -28.7 to -0.2 ps; their launched paths keep over 318 ps of
#   setup and their captured paths over 143 ps of hold, so they move 40 or 20 ps later.
# - the counting filter's branch (u_cg_filter) captures the sample merge's index (u_cg_sample), which the
#   tree clocks about 100 ps later (766 against 665 ps at SS), through the bank decode, at -56.7 ps on top-r25's
#   first global route (commit d477750, with the edits above); the paths that the filter launches keep over
#   80 ps of setup, and the hold of the paths that it captures at FF is 5.3 ps within the branch, which does
#   not move, and 6.2 ps from the sample merge's scan hops, which hold repair mends. On that route the repair
#   after global route ended at -68.3 ps with a TNS of -34,893.6 ps over 1,800 endpoints, nearly all of them
#   filter bank registers, where top-r24's had ended at -3,597.1 ps over 392 with the same paths before repair:
#   sizing reached them or not by the order of its passes. The branch moved 40 ps later from then on. On
#   top-r28's routed top (sign-off's extraction of 6_final, scripts/sta/skew_windows.tcl) it still captured the
#   index at -47.3 ps at SS, while the paths that it captures kept 20.5 ps of hold at FF and those that it
#   launches over 80 ps of setup, so it now moves 60 ps later.
# Top-r24 made the first three kinds of edit in its first ECO round on the routed database, where they took
# setup at SS from -64.3 to -26.3 ps on its extraction, and the 482 cells and 1,276 nets that the round then
# added or rerouted in the full spine and band left the route with 3,261 markers. Made here, before timing
# repair and the detailed route, they are timed by the repair at global route and routed with every other net.
# The edits' kinds are those of flow/staysail_top/eco_edits.tcl. Every name here is one that synthesis gives,
# so a rebuilt top takes the same edits.
set route_chain_taps {u_cg_sample.u_icg/ENA u_cg_drain.u_icg/ENA}
set route_clock_skew {
  u_cg_home.u_icg 40
  u_cg_filter.u_icg 60
  gen_clamp[1].u_clamp_strip_high.iso$_DFF_P_ 40
  gen_clamp[2].u_clamp_strip_high.iso$_DFF_P_ 40
  gen_clamp[0].u_clamp_strip_high.iso$_DFF_P_ 20
  gen_clamp[3].u_clamp_strip_high.iso$_DFF_P_ 20
  gen_clamp[4].u_clamp_strip_high.iso$_DFF_P_ 20
}
# A BUFx2 in front of a clock pin, with its short wire, at SS.
set route_clock_stage_ps 20
