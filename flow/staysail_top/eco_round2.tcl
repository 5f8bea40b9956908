# EDITS OF THE SECOND ECO ROUND (8_eco, from 7_eco)
# None. The first round's repairs timed the nets that it made without their wires, since its extraction
# predates them. This round repairs on an extraction of the first round's routed database, which holds them. It
# names this file, rather than none, so that it reads the SDC again after its parasitics, as sign-off picks the
# port budgets' reference register from its own parasitics.
set eco_chain_taps {}
set eco_clock_skew {}
set eco_clock_stage_ps 20
# The router runs again where it stops at a pin without access point (eco_route_retry.tcl).
set eco_route_clear_cells {}
source flow/staysail_top/eco_route_retry.tcl

# HOLD BUFFER BUDGET
# Top-r24 reads the partition's early arcs and derated input checks, so hold repair now sees the subpartition
# request data that passes the top into each partition's input registers, which flat timing had shown failing at
# FF on top-r23. The first round started with 987 endpoints within its 5 ps margin and stopped at its cap of four
# calls of 0.25% of the cells (443 buffers), with 609 left and -2.4 ps at worst, most of them sp_req_data bits at
# the partitions' pins. This round gives hold repair eight such calls; it still stops as soon as one call ends
# within the margin.
set eco_hold_calls 8
rename repair_hold_in_calls eco_repair_hold_in_calls_flow
proc repair_hold_in_calls {calls args} {
  puts "hold budget: $::eco_hold_calls calls instead of $calls"
  eco_repair_hold_in_calls_flow $::eco_hold_calls {*}$args
}
