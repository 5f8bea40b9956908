# EDITS OF THE SIXTH ECO ROUND (12_eco, from top-r23's 11_eco)
# None. The fifth round's repairs timed its new leaf nets and the nets of the route spot without their wires,
# since its own extraction predates them. This round repairs on an extraction of the fifth round's routed
# database, which holds them. It names this file, rather than none, so that it reads the SDC again after its
# parasitics, as sign-off picks the port budgets' reference from its own parasitics.
set eco_chain_taps {}
set eco_clock_skew {}
set eco_clock_stage_ps 20
# The fifth round's limit on every pin, partition inputs among them, holds here too (the SDC is in ps).
set_max_transition 320 [current_design]
# The router runs again where it stops at a pin without access point (eco_route_retry.tcl).
set eco_route_clear_cells {}
source flow/staysail_top/eco_route_retry.tcl
