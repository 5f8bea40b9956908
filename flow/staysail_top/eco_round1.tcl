# EDITS OF THE FIRST ECO ROUND (7_eco, from 6_final)
# The route's pin check and the marker nets of the second round (eco_round2.tcl): each signal net that the detailed
# route's marker report (ECO_INPUT_DRC, reports/6_route_drc.rpt) names loses its wires before the route. Top-r28's
# route left 47 markers in the spine's clock hub.
source flow/staysail_top/eco_round2.tcl
# The scan enable pin of this port register had no access point in the round's first route (eco_route_retry.tcl).
set eco_route_clear_cells {home_wr_data[111]$_SDFFE_PN0P_}

# CLOCK SHIFT OF THE COUNTING FILTER
# None here: global route's edits move the filter's branch 60 ps later (route_edits.tcl), the 40 ps made there
# before and the 20 ps that this round made on top-r28.
set eco_clock_skew {}
set eco_clock_stage_ps 20

# SETUP BY THRESHOLD VOLTAGE ONLY
# Top-r28's first round sized up twelve of the filter's tree buffers, which moved in the full filter fence; their
# rerouted nets left its route with 2,365 markers, 1,900 of them in the fence. This round swaps the failing paths'
# cells to SLVT (eco_vt_swap.tcl: endpoints within 5 ps at SS, eight passes, no cell whose output keeps under
# 20 ps of hold slack), and its repair swaps threshold voltages only, so that no cell of the fence moves. On a
# trial of this round's edits on top-r28's 6_final extraction, the unguarded swap took setup at SS from -35.1 to
# -16.8 ps (TNS -14,172 to -1,078 ps) and the SLVT share of the top's cells from 4.7% to 10.5%. Global route now
# makes the same swap before the detailed route (route_repair.tcl).
set eco_vt_swap {5 3000 8 20}
set eco_setup_sequence vt_swap
