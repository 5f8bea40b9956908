Top run r29: the threshold-voltage swap and the filter's shift at global route
==============================================================================

The build folder was empty again at the start of this run: part-r10's and top-r28's databases were gone, top-r28's
routed ``6_final`` and ``7_eco`` among them. The partition and the top were built again with ``make``. Top-r28's
first ECO round had routed to 0 markers, but sign-off of its ``7_eco`` failed on the nets that its repairs made,
and each round's route took over two hours. This run moves the two setup edits of that round, the counting
filter's clock shift and the bulk swap of the failing paths' cells to SLVT, to the repair at global route, so that
they are timed and routed before the detailed route and the ECO rounds have less to change.

Partition
---------

``make part-gds`` rebuilt part-r10 from synthesis (commit d2d15de; the partition's RTL, constraints, flow and
sign-off configuration equal those of commit 123557c) in 54 minutes on eight threads, the detailed route ending
with 0 markers. Its sign-off (``signoff run signoff/staysail_part.toml -j 15``, 40 minutes) read SIGNOFF PASS with
29 checks, and its ``record`` check matched all 20 recorded figures: setup +13.477 ps at SS, hold +0.158 ps at
FF, 49.779 mW on the FP32 window, 25,279 cells at synthesis. ``make part-model`` then wrote the measured model,
each corner in sessions of its own.

CI from a fresh clone with an empty HOME passed 9 of 9 on commit d2d15de on this machine (1,776 s).

Top up to the balanced route
----------------------------

``make top-route`` on twelve threads (cores 0 to 11) repeated top-r28's stage figures to the tree: ``4_place`` +5.2
ps setup at SS and +13.0 ps hold at FF with 33,738 cells, ``5_cts`` -84.7 and -59.1 ps with 34,286 cells.
Synthesis started at 03:50 and ``5_cts`` was written at 04:26.

Global route moves the counting filter's branch 60 ps later (``flow/staysail_top/route_edits.tcl``): the 40 ps of
top-r28's global route and the 20 ps that top-r28's first ECO round added. On sign-off's extraction of top-r28's
``6_final``, the filter still captured the sample merge's index at -47.3 ps at SS, while the paths that it captures
kept 20.5 ps of hold at FF and those that it launches over 80 ps of setup. After the rebalancing and the edits,
the repair session read setup -102.8 ps (TNS -18,844.6 ps) and hold -63.9 ps before repair.

Repair at global route, first version
-------------------------------------

The first version swapped, in eight passes, each cell that drives a net on the worst path of an endpoint under
10 ps of setup slack at SS to its SLVT twin, before setup repair (``flow/staysail_top/eco_vt_swap.tcl``). Pass 1
took 3,629 of the 4,088 cells on the worst paths of 1,886 endpoints; the seven later passes found the same 15
endpoints and swapped 4 to 9 cells each. Setup went from -102.8 ps to -65.8 ps (TNS -313.1 ps), and the SLVT share
of the top's cells from 3.9% to 14.5%. Setup repair ended at -52.1 ps; hold repair added 89 buffers.

After the new global route of the long nets of failing paths, the stage read **setup -98.2 ps** at SS (TNS
-12,894.6 ps) and hold -9.1 ps, where top-r28's global route had read -50.3 ps. A probe of that database on the
same estimate (``find_timing_paths``, worst path of each unit; the session reads the constraints once, before
the parasitics, and read -101.1 ps) found:

==============================================  ============  =============================================
endpoint                                        setup at SS   what sets it
==============================================  ============  =============================================
``u_home_port.skid_write[84]`` from             -101.1 ps     hold buffer ``hold10191``, 99.2 ps, on the
``home_wr_ready``                                             path's stem; two placement buffers, 132 ps
``gen_merge[0]`` top-row ``out_beat[46]`` from  -49.5 ps      the isolation chain of ``u_part4``'s spine
``u_part4``'s spine isolation flop                            flop (``fanout10048``, 146.6 ps) and a gate of
                                                              100 ps
``gen_part_gate[1]`` enable from                -25.9 ps      input path
``sp1_req_valid``
``u_filter/bank0[762]`` from                    -15.9 ps      the sample index's trees
``sample_index0[6]``
==============================================  ============  =============================================

The filter's counters, top-r28's worst paths, were no longer the worst. The swap had made the input path of
``home_wr_ready`` faster at FF as well, and the home port's branch captures 40 ps late, so hold repair put a
99 ps buffer (at SS) on the stem of that path; the cells on its stem kept 16.5 to 22.7 ps of hold slack with the
buffer. The detailed route had started on this database and was stopped after 11 minutes, since setup was far
from met.

Repair at global route, second version
--------------------------------------

Commit b817218 keeps a cell at its threshold voltage where its output has under 20 ps of hold slack (the worst over
SS, TT and FF), and swaps the cells of the paths that still fail once more, in four passes, after the route of
the long nets: a swap keeps a cell's place and metal, so it needs no route. Reading the hold slack while the paths
of ``find_timing_paths`` were still in use stopped the session with a segmentation fault in
``sta::PathExpanded::expand``; the swap therefore reads it after it has walked the paths.

=====================  ==================  =====================  ======================  ===========
step                   endpoints, cells    kept for hold          swapped to SLVT         SLVT share
=====================  ==================  =====================  ======================  ===========
before setup repair    1,886, 4,088        176                    3,485 (pass 1), 47      14.1%
                                                                  more in passes 2 to 8
after the long nets    333, 845            47                     180 (pass 1), 52 more   14.6%
                                                                  in passes 2 to 4
=====================  ==================  =====================  ======================  ===========

==================================  ===================  ================  =============  ========
stage                               setup at SS          hold at FF        SLVT share     cells
==================================  ===================  ================  =============  ========
top-r28 ``6_1_global_route``        -50.3 ps, TNS        -8.3 ps           not recorded   34,748
                                    -19,018.8 ps
top-r29, after the swap             -65.8 ps, TNS        -63.9 ps          14.1%          34,371
                                    -396.4 ps
top-r29, setup repair               -43.2 ps             not read          not read       not read
top-r29 ``6_1_global_route``        **-50.8 ps**, TNS    -11.2 ps          14.6%          34,767
                                    **-810.1 ps**
==================================  ===================  ================  =============  ========

Hold repair added 98 buffers, and global route ended with no overflow. The worst paths of ``6_1_global_route``, on
the same estimate in a probe session that reads the constraints once, before the parasitics (there: setup -50.8 ps,
TNS -1,712.1 ps, hold -7.6 ps): ``gen_merge[0]`` top-row ``out_beat[46]`` from ``u_part4``'s spine isolation flop at -50.8 ps (the
same path as in the first version, through six placement buffers of the isolation chain and a gate of 100 ps),
``gen_part_gate[1]``'s enable from ``sp1_req_valid`` at -23.3 ps, ``u_home_port.skid_write[84]`` from
``home_wr_ready`` at -22.2 ps, and the filter's ``bank1[970]`` at -14.2 ps. The worst slack equals top-r28's, and
the total is 23 times smaller.

Second build from the balanced route
------------------------------------

The detailed route of this ``6_1_global_route`` started at 06:52 on twelve threads and was stopped at 06:58, when a
comment in ``flow/staysail_top/route_edits.tcl`` was put right. Each stage redoes itself when the content of its
inputs changes, so the top ran again from the tree (``6_1_balanced`` onward) with commit 13e6221, which also
reports the stage after the long nets' route (``6_1_long_nets``). The new ``6_1_global_route.odb`` equals the first
build's byte for byte, and its figures are the same. The new report separates the last swap's gain:

=======================  ===================  ===================  ============
stage                    setup at SS          TNS at SS            hold at FF
=======================  ===================  ===================  ============
``6_1_long_nets``        -50.9 ps             -2,696.6 ps          -7.6 ps
``6_1_global_route``     -50.8 ps             -810.1 ps            -11.2 ps
=======================  ===================  ===================  ============

The last swap took the total from -2,696.6 to -810.1 ps and the SLVT share from 14.0% to 14.6%, and moved the worst
slack by 0.1 ps only. Hold at FF went from -7.6 to -11.2 ps, though each swapped cell had kept at least 20 ps of
hold slack; which endpoint and cells moved it was not read. The global route with its rebalancing and edits
took 10 minutes (``6_1_balanced``), and the repair 45 (``6_1_global_route``).

Detailed route
--------------

The detailed route of the second build started at 07:53 on twelve threads. Top-r28's took 3 hours 19 minutes, so
it was not expected to end within the session, and no routed figure of top-r29 is part of this record.

What this run does not show
---------------------------

- Whether the detailed route, the ECO rounds and sign-off gain from the swap at global route: none of them ran to
  its end on top-r29.
- The isolation chains of the spine flops (``gen_clamp[*].u_clamp_spine``), whose clamp gates feed the merge
  chain's top row, set the worst path now. Global route's chain taps serve only the root clock gates' enables.
