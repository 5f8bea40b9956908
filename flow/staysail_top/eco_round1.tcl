# EDITS OF THE FIRST ECO ROUND (7_eco, from 6_final)
# The route's pin check and the marker nets of the second round (eco_round2.tcl): each signal net that the detailed
# route's marker report (ECO_INPUT_DRC, reports/6_route_drc.rpt) names loses its wires before the route. Top-r28's
# route left 47 markers in the spine's clock hub.
source flow/staysail_top/eco_round2.tcl
# The scan enable pin of this port register had no access point in the round's first route (eco_route_retry.tcl).
set eco_route_clear_cells {home_wr_data[111]$_SDFFE_PN0P_}

# CLOCK SHIFT OF THE COUNTING FILTER
# On top-r28's routed top (sign-off's extraction of 6_final, scripts/sta/skew_windows.tcl), the filter's branch
# captures the sample merge's index at -47.3 ps at SS, and the configuration's registers at +29.7 ps; the paths
# that it launches keep over 80 ps of setup. At FF the paths that it captures keep 20.5 ps of hold at least
# (from the merge chain's scan hops), those that it launches -2.8 ps. Global route's edits already move the branch
# 40 ps later (route_edits.tcl); this round moves it 20 ps more, within the hold that its captured paths keep.
set eco_clock_skew {u_cg_filter.u_icg 20}
set eco_clock_stage_ps 20

# SETUP BY THRESHOLD VOLTAGE ONLY
# Top-r28's first round sized up twelve of the filter's tree buffers, which moved in the full filter fence; their
# rerouted nets left its route with 2,365 markers, 1,900 of them in the fence. This round swaps the failing paths'
# cells to SLVT (eco_vt_swap.tcl: endpoints within 5 ps at SS, eight passes), and its repair swaps threshold
# voltages only, so that no cell of the fence moves. On a trial of this round's edits on 6_final's extraction, the
# swap took setup at SS from -35.1 to -16.8 ps (TNS -14,172 to -1,078 ps) and the SLVT share of the top's cells
# from 4.7% to 10.5%.
set eco_vt_swap {5 3000 8}
set eco_setup_sequence vt_swap
