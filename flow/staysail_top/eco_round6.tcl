# EDITS OF THE SIXTH ECO ROUND (12_eco, from top-r23's 11_eco)
# None. The fifth round's repairs timed its new leaf nets and the nets of the route spot without their wires,
# since its own extraction predates them; sign-off on 11_eco (--only slack,clocks,electrical) passes setup and
# the electrical limits and misses hold at FF by 5.4 ps on three scan hops inside the sample merge. This round
# repairs on an extraction of the fifth round's routed database, which holds those nets. It names this file,
# rather than none, so that it reads the SDC again after its parasitics, as sign-off picks the port budgets'
# reference from its own parasitics.
#
# The fifth round's route, with the 291 nets of the spot at (104.6, 170.1) um laid out again, went from 1,234
# markers after its first pass to 289 after its ninth, all 252 of its report within 100 to 110 um and 160 to
# 190 um, still falling by some 20 a pass and never in the router's late modes for few markers. This round's
# route therefore runs 24 passes.
set eco_route_passes 24
set eco_chain_taps {}
set eco_clock_skew {}
set eco_clock_stage_ps 20
# The router runs again where it stops at a pin without access point (eco_route_retry.tcl).
set eco_route_clear_cells {}
source flow/staysail_top/eco_route_retry.tcl
# The pass count: the router, as wrapped above, runs eco_route_passes passes instead of the ECO's own count.
rename detailed_route eco_detailed_route_retrying
proc detailed_route {args} {
  set index [lsearch -exact $args -droute_end_iter]
  if {$index < 0} { error "route passes: the ECO's route names no pass count" }
  lset args [expr {$index + 1}] $::eco_route_passes
  puts "route passes: the route runs $::eco_route_passes passes"
  eco_detailed_route_retrying {*}$args
}
