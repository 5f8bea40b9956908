Top run r24: the partition's measured model in the flow, partition input limits and a repeatable placement
==========================================================================================================

Top-r24 is the fourth whole run of the top from synthesis, after top-r23. It carries the three changes that the
partition-limits trial and the clean build called for (run records *Trial: partition input limits from
placement on* and *Release 1.0: release runs of both levels*, section "Clean build"), and a new ECO of two
rounds that names no cell of an earlier run. The partition is part-r9, unchanged. The run was built by make from
an empty top folder on twelve threads (cores 0 to 11). Stage figures come from the stages' own
``report_stage`` lines, routed figures from ``signoff`` or the own checks as named.

Changes
-------

- The partition's model. The top's flow read ``write_timing_model``'s views, which carry no early
  clock-to-output arc, no derate in their checks and no data-transition dependence (pending row
  ``partition_views_at_top``). ``make part-model`` now makes the hand-off's model once, from the partition's
  sign-off run, and the flow, the top's sign-off and the hand-off all read it. The flow reads the late library
  for late paths and the early one for early paths at each corner (``read_liberty -max`` and ``-min`` in
  ``flow/staysail_top/open.tcl``). The top's sign-off names one Liberty a corner and reads the late one. The
  libraries that ``make part-model`` wrote before their limits were added equal those of ``make handoff-part``
  at commit 8570638 byte for byte.
- Partition input limits. Every input of the model but ``clk`` carries ``max_transition : 320``
  (``scripts/handoff/limit_inputs.py``), the limit of the partition's first cells, so that the top's repair
  and sign-off's ``electrical`` check read those pins. ``write_timing_model`` lists ``VDDS`` and ``VSS`` among
  the inputs, so 235 pins a copy carry it; no transition is computed on a supply net. These two pins are also
  the 16 that OpenSTA's own check counts beyond the route session's 1,872: OpenROAD lists no supply pin of
  an instance.
- ``scan_mode`` for placement's repair. ``repair_design`` leaves a net under case analysis alone, so placement
  now holds ``scan_mode`` at 0 again only after ``repair_design`` rather than before it.
- No ``optimize_mirroring`` at the top. In the clean build it flipped three of 42,982 cells the other way, and
  the rebuilt top diverged from there. The partition's placement keeps it; the partition repeated byte for
  byte in the clean build.
- Content hashes. Every top stage now counts the partition's six libraries among its inputs. Before, only
  synthesis counted the SS library, so a new timing view left the later stages standing.
- ECO rounds. Top-r23's rounds three to eight named that run's cells (``hold10009``), boxes and clock leaves.
  They leave the flow with its route clean-up and the trial's scripts. The new first round makes the edits
  that ``flow/staysail_top/eco_round1.tcl`` lists, which name only instances that synthesis gives, and the
  second repairs on the first round's extraction with no edit (``flow/staysail_top/eco_round2.tcl``).

The changes alter every top stage's inputs, so the top ran from synthesis. Synthesis and the floorplan came out
byte for byte as top-r23's. Global placement did not: its timing-driven passes read the new libraries.

Stages to global route
----------------------

==============================  =============================  ===========================
stage                           top-r23                        top-r24
==============================  =============================  ===========================
placement: setup, hold (ps)     +18.6, +10.4                   +9.4, +9.8
cells after placement           33,450                         33,546
after the tree: setup (ps)      -101.9 (TNS -1,960.4)          -68.8 (TNS -6,618.0)
after the tree: hold at FF      -54.8                          -49.7
global route: setup (ps)        -50.4 (TNS -46,143.5)          -83.5 (TNS -4,125.6)
global route: hold at FF        +5.1                           +0.4
cells after global route        34,381                         34,390
global route overflow           0                              0
partition inputs over 320 ps    220 of 1,872 (route session)   0 of 1,888 (own check)
==============================  =============================  ===========================

The partition input count for top-r24 is ``make own-partition-slew`` on the fitted route estimate of
``6_1_global_route`` (``estimate_parasitics -global_routing`` written as SPEF), read through the new model.

Setup at global route is worse than top-r23's at its worst and far better in total. The worst paths (a probe
session on the same estimate, and ``make skew-windows`` on it) are few and of three kinds:

- the enables of the sample merge's and the drain engine's root clock gates, -83.5 and -52.1 ps. Each is
  launched by a spine isolation flop (``gen_clamp[0]`` and ``gen_clamp[4]``) whose clamp gates hang on a chain of
  eight or nine BUFx10, about 34 ps a stage, and the enable's clamp gate is at the chain's far end; the gate's
  clock pin is on the early branch at 407 ps, the flop's at 721 ps. Top-r23's third round met the same paths.
- the home port's registers capturing ``home_wr_ready`` (-42.9 ps) and five strip isolation flops capturing
  ``pc_iso_en`` (-28.7 to -0.2 ps), whose clocks arrive before the mean from which the input delays count.
- the partitions' clock-gate enables behind the subpartition request ports and ``fnc_release``, -57.7 to
  -8.9 ps, on long nets with weak buffers, and 392 endpoints of the merge chain, the home port and the drain
  engine within 45 ps, which repair with its worst-path budget did not reach.

The first ECO round takes the first two kinds by the edits of ``flow/staysail_top/eco_round1.tcl``: the two
enables' clamp gates take their isolation input from the head of the chain, and the home port's branch moves
40 ps later and the strip isolation flops 20 or 40 ps later, inside the windows that ``make skew-windows``
measured on the estimate (the home port's captured paths keep at least 5.7 ps of hold at FF, which the round's
hold repair mends; the flops' launched paths keep over 318 ps of setup).

Detailed route
--------------

``6_final`` ran its 16 passes in 2 hours 10 minutes and ended with 23 markers (20 metal spacing, two end of
line, one short), where top-r23's route had ended with none. All 23 stand in one spot of the spine, x 99.1 to
108.4 um and y 166.8 to 184.7 um, on nets of the sample merge, the supply rails and ``delaynet_61_clk``, a net
of the clock tree's delay chain that runs up the spine there; four are between ``u_sample_merge/net7227`` and
``u_part2``'s edge. It is the spot where top-r23's fourth ECO round had left its 10 markers (at 104.6,
170.1 um). The 13th pass took 29 minutes on one thread in one window of that spot, for 55 markers to 49.
The router's last passes clear the markers that an ECO round's new wires make, so the first round's route meets
these as well.

==============================  ===========================  ===========================
routed, before the ECO          top-r23 ``6_final``          top-r24 ``6_final``
==============================  ===========================  ===========================
setup at SS (route estimate)    -47.6 ps (TNS -2,511.2)      -61.9 ps (TNS -621.4)
hold at FF (route estimate)     -33.0 ps                     -7.1 ps
router markers                  0                            23
cells                           34,381                       34,390
==============================  ===========================  ===========================

First ECO round
---------------

``make top-eco`` on ``6_final``, from ``flow/staysail_top/eco_round1.tcl``, on its own extraction of
``6_final`` (``report_stage`` figures of the round's session):

==============================  ==========================================================
step                            result
==============================  ==========================================================
before the edits                setup -64.3 ps at SS (TNS -3,094.1 ps), hold -9.8 ps at FF
chain taps                      6 clamp gates in the fan-in of ``u_cg_sample.u_icg/ENA`` and 12 in that
                                of ``u_cg_drain.u_icg/ENA`` take their chain's head, 1 to 8 buffers fewer
clock shifts                    ``u_cg_home.u_icg`` +40 ps, strip isolation flops 1 and 2 +40 ps, 0, 3 and 4
                                +20 ps, as asked
after the edits                 setup -26.3 ps (TNS -419.2 ps), hold -12.8 ps at FF
clock-pin slew, port registers  9 buffers added and 6 leaf buffers made BUFx16f; 2 buffers at one port register
                                42.1 ps early of the 633.9 ps mean
design rules                    8 slew misses, 7 buffers
setup repair                    93 endpoints, 138 cells resized; -2.0 ps left on 3 endpoints
hold repair                     987 endpoints within the 5 ps margin at the start; four calls of 111 buffers
                                (443), each stopped at its cap; 609 left, -2.4 ps at worst, most of them
                                ``sp*_req_data`` bits at the partitions' pins
edits to route                  482 cells added, 139 changed, 1,276 nets touched, 794 wires destroyed
==============================  ==========================================================

The hold misses are the ones flat timing found on top-r23 (hold -10.0 ps at FF on ``sp6_req_data`` into
``u_part6``): a subpartition request bit passes the top from its port straight into the partition's input
register. Top-r23's flow never saw them, since its views had no early arcs and no derate in their checks. The
first round's hold repair is capped at four calls, so the second round gives it eight
(``flow/staysail_top/eco_round2.tcl``).

The round's route stopped twice on a pin without access point (DRT-1231), on the scan enable and scan input of
two merge-stage registers beside new hold buffers; each time the pin's cell lost its nets' wires and the route
ran again from its first pass (``flow/staysail_top/eco_route_retry.tcl``, at most three times). The third
attempt ran its eight passes and did not converge: 5,687, 3,566, 3,513, 3,327, 3,301, 3,270, 3,269 and 3,261
markers. The round took 71 minutes and wrote ``7_eco`` with 3,261 markers, 2,127 of them in the spine
(x 96 to 112 um, above y = 20 um), 991 in the south band and 143 elsewhere; 885 name a clock net, most of them
the sample merge's branch ``clknet_1_0_1_sample_clk`` and its leaves, whose buffers the round's clock-pin slew
repair had made BUFx16f, and 317 are shorts on VDD or VSS. Its route estimate after the round reads setup
+30.6 ps at SS and hold -64.1 ps at FF, on new wires that the estimate does not fit.

The cause lies before the ECO. The boundary's hold misses (about a thousand request bits) were not in the
flow's repair at global route, which met hold at FF on its estimate (+0.4 ps) where extraction of
``6_final`` reads -9.8 ps. Part of that gap is the port delays' reference. The SDC counts every port delay from
the register whose clock arrives nearest the mean (``at_mean_arrival``), and the repair at global route reads
the SDC before its parasitics, so it picks that register on other arrivals than sign-off does, which reads its
parasitics first; the ECO rounds already read the SDC again after theirs for that reason. In a probe session on
``6_1_global_route`` with the flow's fitted estimate, the SDC read before the parasitics took
``u_home_port.skid_write[100]``, and the partitions' ``sp_req_data`` pins read +4.1 ps of hold at worst, 7 of
them under 5 ps; read again after the parasitics it took ``gen_clamp[4].u_clamp_spine.iso`` and the same pins
read -0.25 ps, 172 of them under 5 ps. They were left to a round that must place and route hundreds of buffers in the
spine and the band, which are full, beside rerouted clock leaves with their double-spaced rule. A trial outside make then ran the repair after global route once more from top-r24's ``6_1_balanced``, on
twelve threads, with the SDC read again after the parasitics and nothing else changed (a copy of
``flow/staysail_top/route_repair.tcl`` at commit 727a249 with those two lines added). Its hold repair saw 1,372
endpoints within the margin, against 276 in the flow's run, mostly the partitions' ``sp_req_data`` pins, and
mended them in six of its calls with 1,303 buffers, ending at +5.0 ps, where the flow's run ended at +5.0 ps
with 224. The stage then had 35,469 cells against 34,390, and setup at SS read -83.5 ps at worst with a TNS of
-2,085.6 ps, against -83.5 and -4,125.6 ps. It was not routed in detail, so whether those buffers route in the
spine and the band is not shown. The next run
should read the SDC again after the parasitics in the repairs after the tree and after global route, repair
that hold there with a margin that covers what the estimate still misses, and keep the ECO's clock-pin slew
repair off the spine's leaves, so that the ECO is small again. The second round was started on
``7_eco`` as the flow has it. On that round's extraction setup read -106.2 ps and hold -28.0 ps, and its
hold repair, with eight calls, finished in its fourth after 443 more buffers (460 cells added, 1,318 nets
touched). It was stopped at the start of its route, since it was routing on top of 3,261 markers and its
extraction had read a database with shorts in it.

Not checked
-----------

- Top-r24 has no sign-off run, no flat timing and no own check on a routed database; ``7_eco`` was not
  extracted or signed off, since its route did not converge.
- The skew windows behind the first round's shifts were measured on the route estimate of
  ``6_1_global_route``, not on extraction.
- No second build of top-r24 has been made, so that its top repeats is not shown.
