Trial: partition input limits from placement on
===============================================

The trial's make target and scripts are those of commit 4b5ed83 to 93c89c3; top-r24 took its changes into the
flow, and they left it.

On ``13_eco`` 216 of the 1,888 partition inputs see over 320 ps of transition at SS, where the partition's first
cells allow 320 ps, and flat timing misses across the boundary on the same nets (run record *Own checks: flat
timing, SLVT share, utilization and IR maps*). Two ECO rounds that buffered those nets in the routed spine came
back from the route with detours. This trial takes the other way named in the closure record: the limit is known
to the flow from placement on, so that repair places the buffers with the rest of the logic. It runs the flow's
own scripts from top-r23's global placement to global route and is judged there. Nothing of it is routed in
detail, and the flow's stages are unchanged.

Cause on the routed top
-----------------------

In probe sessions outside make, on ``13_eco``'s netlist and sign-off's SS parasitics, 71 nets reach a partition input with
over 300 ps. They fall into two kinds:

- 52 nets of the table bus, the reset and the scan inputs are driven by a BUFx3 that placement's repair put in,
  with 150 to 250 ps at the driver and up to 764 ps at the far partition.
- Long single nets whose driver is strong and whose wire alone does the damage. ``net3810`` runs 340 um from
  ``wire3810`` (a BUFx6f in the south band, 38 ps at its output) to ``u_part5/scan_in[3]`` (919 ps), ``net9570``
  carries ``scan_mode`` 393 um, 338 um of it on M3, to all eight partitions (1.07 ns).

Sizing alone does not reach the limit. With the 69 BUFx3 to BUFx6f drivers among them made BUFx12f by OpenSTA's
``replace_cell`` on the same parasitics, 145 pins stayed over 320 ps (216 before), and the worst pin did not move.

The limit never reached the flow for two reasons:

- ``write_timing_model`` writes no ``max_transition`` on the partition's inputs, and the top's SDC sets none, so
  neither repair nor sign-off's ``electrical`` check reads these pins.
- ``scan_mode`` is held at 0 by case analysis in the flow's mode, and ``repair_design`` leaves a constant net
  alone, as ``buffer_ports`` does. Placement frees ``scan_mode`` for ``buffer_ports`` only.

Change tried
------------

``make top-trial-limits`` (``scripts/trial/partition_limits.sh``) copies the partition's three Liberty views with
``max_transition : 320`` on each of the 235 data inputs, and runs placement's repair with ``scan_mode`` held again
only after ``repair_design``. From top-r23's ``4_1_global`` it then runs the flow's scripts for placement repair,
the tree, global route and its repair, on two threads on cores 12 and 13. It measures the slew at every partition
input on the flow's fitted route estimate (``scripts/trial/partition_slew_route.tcl``, read with the partition's
unchanged views), and flat timing in ``func`` at SS and FF on that estimate (``scripts/trial/route_estimate.tcl``
and ``make own-flat-timing``'s sessions). The same measurements are made on the flow's own ``6_1_global_route``.

Result
------

``make top-trial-limits`` at commit 4b5ed83, SS ``func`` unless named, on the flow's route estimate. A first
attempt, before that commit, stopped after the tree because its script took a stage without figures for a fault.



==============================================  ==========================  ==========================
top, from top-r23's ``4_1_global``               flow (top-r23)              partition inputs limited
==============================================  ==========================  ==========================
cells after placement repair                    33,450                      33,574
setup, hold at placement                        +18.6 ps, +10.4 ps          +18.6 ps, +10.4 ps
setup TNS after the tree, before its repair     -67,292.9 ps                -67,217.3 ps
cells after the tree                            34,007                      34,131
setup before route repair                       -36.4 ps                    -34.6 ps
hold buffers of route repair                    85                          25
setup, TNS after route repair                   -50.4 ps, -46,143.5 ps      -48.7 ps, -44,260.6 ps
hold at FF after route repair                   +5.1 ps                     +5.1 ps
cells after route repair                        34,381                      34,513
global route overflow, wire length              0, 423,109 um               0, 423,374 um
partition inputs over 320 ps (of 1,872)         220                         0
worst partition input                           1,192.7 ps (``scan_mode``)  271.7 ps (``scan_in[1]``)
flat setup at SS across the boundary            +8.3 ps                     +66.5 ps
flat setup at SS, worst path (in the top)       -46.8 ps                    -43.9 ps
flat hold at FF across the boundary             -7.7 ps                     -8.2 ps
==============================================  ==========================  ==========================

The partition input count is what the route session lists. OpenSTA's own check on a netlist lists 1,888.
The flow's column is top-r23's own ``6_1_global_route``, measured by the same scripts, whose stage figures they
reproduce exactly.

The limited run reaches global route with every partition input under 320 ps and with the top's own timing a
little better than the flow's. The table bus, the resets and the scan inputs got their buffers at placement, and
``scan_mode``'s tree came out of the same repair. Global route has no overflow in either run.

Flat timing on the route estimate shows what the limit buys. Setup across the boundary at SS goes from
+8.3 ps to +66.5 ps, while hold across the boundary at FF stays about where it was (-7.7 and -8.2 ps). That hold
miss is on the subpartition request data, which passes the top into each partition's input register (worst
``sp4_req_data[102]`` into ``u_part4`` in both runs), and is the partition views' own optimism: the views
that the top reads carry no derate in their checks and no early arcs (pending row ``partition_views_at_top``), so
the top's hold repair does not see it. The hand-off's partition model (run record *Hand-off views and the UPF
check*, section "Partition model from its own port timing") reads the routed ``13_eco``'s boundary hold within
0.4 ps of flat timing at FF and 1.4 ps at TT.

The estimate is not the routed result. On the flow's own run the route estimate put 220 pins over the limit and
extraction of ``13_eco`` 216, but the boundary's setup read +8.3 ps on the estimate and -36.0 ps on ``13_eco``,
whose long boundary nets run on M3.

What follows for the next top run
---------------------------------

- The partition's views carry the 320 ps limit on every input, and the early arcs and derates of the hand-off
  model, so that the top's repair and sign-off read the boundary as flat timing does.
- Placement's repair sees ``scan_mode`` free.
- Both change the inputs of every top stage, so the top's flow and its ECO rounds run again from synthesis.

Not checked
-----------

- Nothing was routed in detail, extracted or signed off. The figures are the flow's route estimate.
- The trial ran on two threads. The flow's stages run on twelve, and the repair after global route is
  multithreaded, so the flow's own figures are not exactly those of a two-thread run.
- Flat timing was run in ``func`` at SS and FF only, on one SPEF of the SS estimate for both corners.
- The spine's crossing counts (``make top-cut-nets``) were not taken on the trial.
