Top run r26: the clock hub in the spine and the long nets of failing paths
==========================================================================

Top-r26 runs the top again from top-r25's tree (``5_cts``, unchanged) with two changes at global route, each
aimed at one cause that top-r25 left. The partition is part-r9, unchanged. The run was built by make on twelve
threads (cores 0 to 11). Stage figures come from the stages' own ``report_stage`` lines on the flow's fitted
route estimate, and routed figures from ``signoff`` or the own checks as named.

The spot of the spine
---------------------

Every router marker of top-r23's fourth ECO round, of top-r24's route and of top-r25's detailed route and ECO
stood in x 102 to 107 um and y 164 to 185 um. A probe on top-r25's ``6_final`` found the clock tree's hub
there, among 502 cells of the sample merge:

==============================  ==========================  ==================
cell                            kind                        place (um)
==============================  ==========================  ==================
``delaybuf_62_clk``             last delay-chain stage      104.7, 171.5
``clkbuf_regs_0_clk``           register tree root          104.6, 185.2
``clkbuf_0_clk_regs``           register tree root          104.6, 184.7
``clkbuf_1_0_0_sample_clk``     sample tree                 104.9, 183.6
``gen_part_gate[2]`` ICG        clock gate of ``u_part2``   102.2, 183.6
``gen_part_gate[6]`` ICG        clock gate of ``u_part6``   107.4, 186.3
==============================  ==========================  ==================

The delay chain (``delaybuf_50_clk`` to ``delaybuf_62_clk``, thirteen BUFx12 from y 13.5 to 171.5 um) carries
the clock up the spine to the register tree's root, and each of these cells drives a net with the tree's
non-default rule (twice the signal spacing). Four of ``6_final``'s six markers were shorts and spacing of
``delaynet_61_clk`` and ``delaynet_62_clk`` at ``delaybuf_62_clk``'s pins, and 111 of the ECO route's 196 were
on M3, clustered at y 167 to 172 um and 183 to 185 um, the two groups of clock cells. The wire use in the
spot was 37% of M3's tracks and 44% of M5's, so the spot was short of pin access beside those cells, not of
tracks.

From global route on, each driver of a net with a non-default rule and each clock gate (48 cells) keeps six
sites free on each side in every legalization (``flow/staysail_top/clock_padding.tcl``). The placer's own
padding stopped with a segmentation fault in its fenced groups (``dpl::PlacementDRC::checkPadding``), so the
sites are held by one-row placement blockages that are taken out after each legalization. Legalized so on
top-r25's balanced route, 160 cells moved, by 1.08 um at most.

The ECO's route ran 8 passes on top-r25 and stopped with 197 markers still falling (5,347, 1,084, 890, 442,
322, 231, 203, 197), where the detailed route needed 17 passes to reach 6. A round now runs 16 passes.

Long nets of failing paths
--------------------------

Top-r25's ``pc_iso_en`` path into the spine isolation flop of ``u_part0`` read -18.1 ps on the route estimate
after repair and -83.1 ps on the extraction of its detailed route. A probe read both on the same path:

==============================  ==========  ==========  ===================================
stage                           estimate    extracted   load
==============================  ==========  ==========  ===================================
``place6765`` (BUFx12f)         51.8 ps     64.3 ps     2.6 and 2.5 fF
``place6764`` (BUFx12f)         83.9 ps     135.8 ps    25.8 and 25.1 fF, 112 um of M3
``place6763`` (BUFx12f)         76.6 ps     92.4 ps     27.6 and 13.0 fF, 99 um of M2
data path, port to D            354.2 ps    428.0 ps
==============================  ==========  ==========  ===================================

The capacitance agrees, and the 112 um net ran on M3 in the guides and in the detailed route, with 4.2 kohm
extracted (35.7 ohm/um, the kit's M3 value within 2%). The global router's resistance-aware assignment had
left it there. After the repair at global route, the nets of at least 60 um on paths under 20 ps of setup
slack at SS (the 200 worst) are now routed on M4 to M7 by a new global route of the whole design
(``flow/staysail_top/upper_layers.tcl``). OpenROAD has no layer range for a single signal net, so the nets take
the clock nets' range as signal type CLOCK for that route alone. An incremental route did not serve, since it
routes again only nets whose pins moved. In a probe on top-r25's global route this moved 85 nets, left no
overflow and took the path above from -20.4 to +27.9 ps on the estimate.

The repair at global route is now a make stage of its own (``6_1_global_route``, from ``6_1_balanced``), so
that a change to it starts from the balanced route.

Global route
------------

The padding's first legalization moved cells by 1.1 um at most (48.2 um in all), and global route ended without
overflow, as before. The repair at global route ran twice: first with the padding alone (commit 77fd68d), then,
from the same balanced route, with the new global route of the long nets (commit 324211a), which is the run
that went on.

==============================  =====================  =====================  =====================
after repair at global route    top-r25                padding                padding, upper layers
==============================  =====================  =====================  =====================
setup at SS                     -31.7 ps               -36.8 ps               -30.6 ps
TNS at SS                       -5,822.8 ps            -7,482.4 ps            -9,210.8 ps
hold at FF                      +4.1 ps                +4.5 ps                +2.8 ps
cells                           34,485                 34,490                 34,490
overflow                        0                      0                      0
==============================  =====================  =====================  =====================

The new route moved 70 nets to M4 to M7. A probe on the result (SS alone) read the ``pc_iso_en`` path into
``gen_clamp[0].u_clamp_spine.iso`` at +15.2 ps where top-r25's estimate had -18.1 ps. The worst paths were the
enables of the partition clock gates of ``u_part6``, ``u_part3`` and ``u_part2`` (-27.2 to -22.7 ps), then the
counting filter's bank registers and the home port's write registers (-22.8 to -19.4 ps). The TNS rose because
the new route of the whole design gave other nets other routes than the ones that the repair had timed.

Detailed route
--------------

``6_final`` ran its 17 passes in 1 hour 14 minutes with fill and ended with one marker, a metal spacing on M3
between ``u_sample_merge/_0302_`` and VDD at (102.95, 172.80) um, in the old spot. The passes fell faster than
top-r25's:

==============================  ==========================================================================
route                           markers after passes 0 to 16
==============================  ==========================================================================
top-r25 ``6_final``             21,842, 7,928, 6,850, 1,608, 1,160, 1,026, 967, 843, 675, 475, 192, 49, 21,
                                18, 18, 18, 6
top-r26 ``6_final``             19,083, 5,917, 5,379, 981, 468, 338, 316, 278, 211, 159, 26, 25, 23, 23, 1,
                                1, 1
==============================  ==========================================================================

The stage's own figures, on placement estimates, read setup -7.2 ps (TNS -13.5 ps) and hold -7.5 ps.

First ECO round
---------------

``make top-eco`` on ``6_final`` (commit 324211a), on its own extraction:

==============================  ==========================================================
step                            result
==============================  ==========================================================
before the constraints are      setup -21.8 ps at SS (TNS -3,588.2 ps), hold -12.5 ps at FF
read again
after they are read again       setup -26.5 ps (TNS -5,453.4 ps), hold -2.6 ps at FF
clock-pin slew, port registers  12 buffers added and 5 leaf buffers made BUFx16f; 5 buffers at three port
                                registers, the worst 45.8 ps early of the 661.3 ps mean
design rules                    4 slew and 6 fanout misses, 3 buffers
setup repair                    874 endpoints, 330 cells resized (314 threshold-voltage swaps); -2.3 ps left
                                on 61 endpoints
hold repair                     41 endpoints, 40 buffers in one call, +5.0 ps
edits to route                  60 cells added, 20 changed, 305 swaps kept with their wires, 144 nets
                                touched, 84 wires destroyed
route                           17 passes in 58 minutes: 4,879, 766, 485, 110, 62, 34, 34 and on to 2
==============================  ==========================================================

On top-r25's extraction the constraints' second reading had moved setup from -26.9 to -80.8 ps, nearly all of it
on the isolation enable's path; on top-r26's it moved 4.7 ps. Both markers left stand on M3 between
``u_sample_merge/_0304_`` and VDD at x 102.95 um, y 170.1 and 170.6 um, where the spine's VDD strap at
x 102.9 um drops a via stack with an M3 patch (x 102.855 to 102.945 um) to every row. ``6_final``'s one marker
was the same kind, on ``_0302_`` at y 172.8 um.

Sign-off of the first round
---------------------------

``signoff run signoff/staysail_top.toml -D top_stage=7_eco --record`` on twelve threads (its last third on
three), reading the partition's model: SIGNOFF FAIL, 24 checks passed; routing, slack, clocks and electrical
failed. The lock was not compared, since the worktree that ran it had no copy beside it. Its figures are not
carried into ``runs/signoff.csv``; those of ``10_eco`` are (below).

==============================  ====================================  ====================================
check                           top-r25 ``7_eco``                     top-r26 ``7_eco``
==============================  ====================================  ====================================
setup at SS                     -53.7 ps, 226 endpoints               -21.3 ps, 278 endpoints (-1.347 ns)
hold                            -30.6 ps at FF                        -37.1 ps at FF, -23.4 ps at TT
slew                            23 pins at SS                         5 pins at SS (0.456 ns at
                                                                      ``u_cg_sample.u_icg/SE``)
clock-pin slew at TT            67.3 ps, 7 pins                       75.2 ps, 3 pins
routing                         196 markers                           2 markers
LVS                             26 shorts                             passes
DRC                             11 misses in the sampled windows      passes
power                           318.7 mW                              318.75 mW
==============================  ====================================  ====================================

The worst setup path (``u_sample_merge/last_pick[1]`` to ``sample_index1[6]``) and the worst hold path
(``u_rst_sync.stage2`` into ``last_pick[1]``) share one register of the sample merge, and the clock pins over the
limit are sample-merge registers too (``buffer_slot[6]``). The round had put 12 clock buffers and 5 strong
leaves on that tree and timed them without wires, since its extraction predates them. In shift, hold misses by
28.4 ps at FF from ``u_part7/smp_line[15]`` into ``buffer_line[253]``. The second round repairs on the first
round's extraction (below).

Second ECO round
----------------

``make top-eco2`` on ``7_eco`` (commit a47bfcd). On its own extraction, before the constraints are read again, it
read setup -38.0 ps and hold -37.1 ps; after, -21.3 ps (TNS -1,346.7 ps) and -37.1 ps, the sign-off's figures to
the picosecond. Clock-pin slew added 3 buffers and made one leaf strong, and no port register needed a buffer
(33.0 ps from the 662.3 ps mean at worst). Setup repair resized 189 cells (174 threshold-voltage swaps) and
ended at +3.0 ps, and hold repair put in 67 buffers in one call and ended at +5.1 ps. The round added 70 cells,
touched 184 nets and destroyed 114 wires, among them the wires of ``u_sample_merge/_0304_``, the one net that
the first round's markers name. Its route fell more slowly than the first round's: 4,372, 804, 598, 314, 245,
156, 131 and 128 markers after passes 0 to 7, and its ninth pass had run over 30 minutes when the session that
started it ended, which stopped it. The round was run again to its end (below).

Slew pins of the first round
----------------------------

All five pins over the slew limit on ``7_eco`` are on one net of the scan enable's tree, ``net10008``, which
runs 82 um up the spine from ``wire10012`` (y 136 um) to the test enables of ``u_cg_sample``,
``gen_part_gate[2]`` and ``gen_merge[2]`` (y 143 to 218 um) and to ``place7424``. ``wire10012``, a buffer that
the design repair had put on a long wire, is an HB1xp67 delay cell in ``7_eco``, and drove the net with 442 ps
of slew at SS. In a probe on ``7_eco`` with sign-off's SS parasitics, the ECO's design repair found two slew
misses and resized that one cell, and no pin was over the limit after it. The second round runs that repair
before its timing repair, so it needs no change for them.

Second ECO round, run to its end
--------------------------------

``make top-eco2`` ran again from the start on ``7_eco`` (commit 364a3d3), with the route now writing its markers
after every pass (``-drc_report_iter_step 1``); its repair repeated the first attempt's to the cell (189 resized,
67 hold buffers, 70 cells added, 184 nets touched). The route ran its 17 passes in 1 hour 54 minutes and ended
with no marker:

==============================  ==========================================================================
pass                            markers (time of the pass)
==============================  ==========================================================================
0 to 8, optimization            4,372, 804, 598, 314, 245, 156, 131, 128, 83 (5.7, 5.7, 2.1, 3.0, 1.9, 1.8,
                                1.5, 1.7, 2.1 minutes)
9 to 15, guides                 81, 49, 40, 25, 20, 12, 12 (32.6, 29.3, 17.4, 3.2, 1.3, 0.7, 0.3 minutes)
16, stubborn                    0 (4.1 minutes)
==============================  ==========================================================================

The guides passes ran on one thread. After pass 8 all 83 markers lay in x 102.9 to 106 um and y 161 to
178 um, the spine's clock hub among the sample merge: shorts and end-of-line spacing on M2 and M3 between
sample-merge nets, the merge chain's ``out_beat`` nets of row 1 (``_00702_`` to ``_00764_``, which feed the
drain mux and a scan hop into the sample merge's buffer registers), ``delaynet_61_clk`` and ``delaynet_62_clk``,
and five spacing markers to the M3 patches of the VDD via stack at x 102.945 um. Hold buffers on the sample
merge's scan inputs had changed the pins of those long ``out_beat`` nets, so the round routed them anew through
the spot.

Sign-off of the second round
----------------------------

``signoff run signoff/staysail_top.toml -D top_stage=8_eco --record`` on twelve threads, with the lock compared:
SIGNOFF FAIL, 28 checks passed, slack alone failed.

==============================  ====================================  ====================================
check                           ``7_eco``                             ``8_eco``
==============================  ====================================  ====================================
setup at SS                     -21.3 ps, 278 endpoints               -16.6 ps, 237 endpoints (-1.321 ns)
hold                            -37.1 ps at FF, -23.4 ps at TT        -9.8 ps at FF, 1 endpoint; TT passes
slew                            5 pins at SS                          passes
clock-pin slew at TT            75.2 ps, 3 pins                       55.1 ps, passes
port skew                                                             32.2 ps, passes
routing                         2 markers                             passes, 0 markers
LVS, DRC, IR, lock              pass (lock not compared)              pass
power                           318.75 mW                             318.76 mW
==============================  ====================================  ====================================

The worst setup path launches at ``u_sample_merge/sample_index1[7]`` at 726 ps at SS, about 65 ps after the
mean clock arrival (661 ps): its leaf ``clkbuf_leaf_15_sample_clk``, one of the first round's strong leaves
(BUFx16f), takes 100 ps, most of it the wire of its input net, which ``clkbuf_1_0_1_sample_clk`` drives to 11
leaves and 54 fF. The hold miss is ``gen_clamp[1].u_clamp_spine.iso`` into ``u_sample_merge/buffer_slot[6]``, a
capture on the same tree. The second round's repair had ended at +3.0 ps and +5.1 ps on the first round's
extraction, which does not hold the second round's own 67 hold buffers and their nets.

Third ECO round
---------------

``make top-eco3`` on ``8_eco`` (commit 364a3d3, the second round's scripts once more with its marker report). Its
extraction read setup -16.6 ps and hold -9.8 ps after the constraints' second reading, sign-off's figures.
Clock-pin slew needed no buffer. Design repair resized one cell, setup repair resized 88 (85 threshold-voltage
swaps) and ended at +7.7 ps, and hold repair ended at +5.0 ps from 35 endpoints within its margin, most of them
subpartition request inputs of ``u_part7``. The repair's summary counts 5 hold buffers; the round's DEF holds 34
new ones (HB4xp67), the 34 cells that the round reports added. It changed 2 cells and touched 74 nets; the route
ran 8 passes in 31 minutes (1,661, 201, 142, 45, 19, 13, 13 and 0 markers).

Sign-off on ``9_eco`` (``--record``, twelve threads, lock compared): SIGNOFF FAIL, 28 checks passed; slack failed
on one endpoint, setup -2.7 ps at SS in ``func`` and ``func_iso``, from ``u_sample_merge/sample_index1[7]`` into
``u_filter/candidate_valid``. Hold passed at every corner (+5.1 ps at worst), as did routing (0 markers), LVS,
DRC, electrical, clocks, IR and power (318.77 mW).

Fourth ECO round and sign-off
-----------------------------

``make top-eco4`` on ``9_eco`` (commit 763ac64, the second round's scripts on the third round's database and
markers). Its extraction read setup -2.7 ps and hold +4.7 ps at FF after the constraints' second reading. No
clock-pin slew buffer; setup repair resized 2 cells (one threshold-voltage swap, one larger cell) and ended at
+5.8 ps; hold repair ended at +5.0 ps with no buffer. The round added no cell, changed one and touched 4 nets;
its route ran 6 passes in 14 minutes (112, 41, 41, 4, 4 and 0 markers).

``signoff run signoff/staysail_top.toml -D top_stage=10_eco --record`` on twelve threads, with the lock compared,
reading part-r9's run and the partition's measured model: **SIGNOFF PASS, 29 checks passed** (frozen, antenna,
rebuilt, faults and record not applicable).

==============================  ====================================================================
check                           ``10_eco``
==============================  ====================================================================
setup                           +5.8 ps at SS in ``func`` and ``func_iso`` (every corner and mode
                                passes)
hold                            +5.0 ps (worst of SS, TT and FF)
electrical                      0 pins over; worst slew 0.3046 ns at SS (``u_sample_merge/_3017_/B``)
clock-pin slew at TT            55.3 ps, 0 of 4,822 pins over 60 ps
port skew                       32.4 ps at SS, 20.4 ps at TT, 18.3 ps at FF (at most 50)
routing                         0 markers, 0 opens and 0 shorts of 37,923 signal nets
LVS, DRC                        pass (DRC on 190 of 946 windows)
IR                              VDD 0.569%, VDDS 1.774% (at ``u_part6``), VSS 1.475%
power                           318.77 mW on ``test=workload`` at TT
size                            34,654 placed cells, 27,912 logic cells; 218,408 at both levels
==============================  ====================================================================

==============================  ===========  ===========  ===========  ===========
sign-off                        ``7_eco``    ``8_eco``    ``9_eco``    ``10_eco``
==============================  ===========  ===========  ===========  ===========
setup at SS                     -21.3 ps     -16.6 ps     -2.7 ps      +5.8 ps
hold                            -37.1 ps     -9.8 ps      +5.1 ps      +5.0 ps
slew pins                       5            0            0            0
clock-pin slew at TT            75.2 ps      55.1 ps      passes       55.3 ps
router markers                  2            0            0            0
checks passed                   24           28           28           29
==============================  ===========  ===========  ===========  ===========

Each round repaired on the extraction of the round before, which matched that round's sign-off to the
picosecond on its worst setup and hold paths. The first three rounds then lost 19.0, 19.6 and 10.4 ps of setup
between their repair's last figure and their own sign-off, since they had put in cells whose nets that
extraction did not hold; the fourth put in none, and its sign-off read the +5.8 ps that its repair had ended at.
The first round's clock-pin slew buffers and strong leaves on the sample merge's tree were the first of those
losses, and on ``8_eco`` that tree still launched the worst setup path at 726 ps at SS, 65 ps after the mean.

Release runs
------------

``signoff run --release`` of both levels at commit 763ac64, each into a folder of its own (``--out``), so that the
recorded runs under ``build/signoff`` stayed as they were: ``signoff/staysail_part.toml`` on part-r9 (three
threads) read SIGNOFF PASS with 29 checks, and ``signoff/staysail_top.toml -D top_stage=10_eco`` (eight threads),
reading part-r9's recorded run for its ``levels`` check, read SIGNOFF PASS with 30 checks, its ``record`` check
among them, which compared the 20 figures that the recorded run had written to ``runs/signoff.csv``. Both ran
beside the own checks and ended within 27 minutes. Release 1.0 is not made on them alone: ``make signoff`` from a
clean clone has not been run on this flow.

Sign-off's reading of the partition at hold
-------------------------------------------

Sign-off takes one Liberty file for each corner of a hardened block and times setup and hold with it; its
configuration names the model's late libraries. Hold at the partition's outputs is therefore read through the
late clock-to-output arcs under the early derate. On ``u_part7/smp_line[15]`` at FF, with 22.3 ps of clock
transition and 0.91 fF, the late library gives 226.4 ps, and 0.95 of it is the 215.1 ps that sign-off reports.
The early library gives 219.6 ps, 208.6 ps derated, and flat timing gives 208.1 ps from the partition's clock
pin to its port. That is most of the 9.2 ps by which flat timing reads that hold path worse than sign-off. The
top's flow reads both libraries (``read_liberty -max`` and ``-min``), so its hold repair sees the early arcs, as
flat timing does; sign-off's hold at the boundary is optimistic by that much, and flat timing is the check
that judges it.

Flat timing's port budgets
--------------------------

The top's SDC counts every port budget from the register nearest the mean clock arrival of the registers that the
session holds. With the partitions read as macros, as in sign-off, those are the top's own registers; in a flat
session they include the partitions' registers as well. On ``8_eco`` at FF the flat session picked
``u_part5/u_queue/entry_data[126]`` (clock at 359.5 ps), where sign-off, with a mean of 395.0 ps over the top's
registers, picked ``u_drain_engine/pass_parts[1]``, so every port path moved by the difference: ``home_wr_ready``
into ``home_wr_mask[2]`` read -4.7 ps in ``func_iso``, a top path that sign-off passes. Flat timing now reads the
sign-off run's own constraints for each mode and corner (``timing/MODE/CORNER/effective.sdc``, in ns), which keep
sign-off's reference register, and prints that register; the development target on the placed top still reads the
SDC. Its new failing case, constraints whose port delays name no reference register
(``tests/cases/sta_no_reference.sdc``), fails with that finding. On ``8_eco``:

==============================  ====================================  ====================================
flat session                    mean over both levels                 sign-off's reference register
==============================  ====================================  ====================================
FF ``func_iso`` hold            -4.7 ps (-4.7 ps across the           +2.6 ps (+6.2 ps across the boundary)
                                boundary)
FF ``func`` and ``shift`` hold  -9.8 ps (-4.7 ps across the           -9.8 ps (-1.1 ps across the boundary,
                                boundary)                             ``u_part3/smp_line[30]``)
TT ``func`` setup and hold      +123.7 ps, +1.3 ps                    +111.3 ps, +7.7 ps
SS ``func`` setup               -16.6 ps (+24.7 ps across the         -16.6 ps (+24.7 ps across the
                                boundary)                             boundary)
==============================  ====================================  ====================================

The boundary script of ``make boundary-resize`` reads the SDC as before; no round of the present flow uses it.

Own checks on the fourth round
------------------------------

On ``10_eco`` with part-r9 (``TOP_STAGE=10_eco``, on the fourth round's sign-off outputs, commit 763ac64):

==============================  ==========================================================
check                           result
==============================  ==========================================================
flat timing                     passes in all nine sessions: setup at SS +5.8 ps (+24.0 ps across the
                                boundary, +36.6 ps inside ``u_part0``), hold at FF +2.6 ps (+5.7 ps across
                                the boundary, +3.2 ps inside), setup at TT +110.2 ps, hold at TT +7.7 ps
partition input slew            passes: 0 of 1,888 partition inputs over 320 ps at SS
SLVT share                      passes: partition 1.80%, top 5.89%, both levels 2.35%
utilization and channels        passes: spine 12.00 um, channels 4.00 um, strips 6.03 um at most
UPF                             passes: 1,840 partition output bits, 1,565 with loads in the top, 0 failed
scan shift                      passes: 47,126 bits on 36 chains, none wrong
four-state reset                passes: 34 top outputs known from cycle 73, 80 partition outputs from cycle 9
                                or 10
sequencing                      passes: no isolation error and no unknown output; the replay matched 1,004 of
                                1,004 home writes over 3,163 cycles
IR maps                         VDD 0.569%, VDDS 1.774% at the top and 0.279% in the partition
idle power                      passes: 1.72%, 1.760 mW idle against 102.387 mW of standard-cell power at full
                                load on ``test=workload``, at TT with parasitics
==============================  ==========================================================

On ``9_eco`` flat timing had failed only on the top's own setup path (-2.7 ps), with hold at FF +2.6 ps and
+5.7 ps across the boundary. The same checks on ``8_eco`` are not used here: its idle power ran while the third
round's sign-off emptied the folder that it reads.

Own checks on the first round
-----------------------------

On ``7_eco`` with part-r9 (``TOP_STAGE=7_eco``, on the first round's sign-off outputs), in make on cores 12 to 14:

==============================  ==========================================================
check                           result
==============================  ==========================================================
partition input slew            passes: 0 of 1,888 partition inputs over 320 ps at SS (top-r25's ``7_eco``: 1,
                                at 337.6 ps)
SLVT share                      passes: top 5.18%, all levels 2.25%
utilization and channels        passes
UPF                             passes: 1,565 clamped bits traced, 16 isolation flops
flat timing                     fails: setup at SS -21.3 ps in ``func`` and ``func_iso`` (the top's own paths, as
                                sign-off reads them), +24.1 ps across the boundary and +36.6 ps inside
                                ``u_part0``; hold at FF -37.6 ps, all of it across the boundary
                                (``u_part7/smp_line[15]`` into ``u_sample_merge/buffer_line[253]``, 229
                                endpoints negative), +3.2 ps inside; hold at TT -23.4 ps, -17.9 ps across the
                                boundary; shift passes setup
==============================  ==========================================================

The boundary's worst hold path is the one that sign-off reads at -28.4 ps in shift at FF through the partition's
model, so flat timing reads it 9.2 ps worse. ``u_part7``'s and ``u_part3``'s sample outputs into the sample
merge's buffer registers make up the ten worst boundary paths.

Repeatability
-------------

A second build of the top ran from a fresh worktree of commit 324211a into a build folder of its own, which held
only the partition's database, sign-off run and model and the kit's copies. It ran on three cores (12 to 14)
with the flow's twelve threads. Synthesis, floorplan, grid, placement and the tree came out byte for byte as the
first build's: the SHA-256 of ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_1_global.odb``,
``4_2_repaired.odb``, ``4_place.odb``, ``5_1_tree.odb``, ``5_2_balanced.odb`` and ``5_cts.odb`` equal those of
the first, and so do the stage hashes of their inputs. The second build then ran global route and its repair
(``6_1_balanced.odb`` and ``6_1_global_route.odb``), which came out byte for byte as well, with the same figures
(-30.6 ps, TNS -9,210.8 ps, hold +2.8 ps, 70 nets on the upper layers). It was not taken further: its detailed
route on three cores would not have ended within the session. Top-r23's flow had diverged at placement, where
``optimize_mirroring`` flipped three cells the other way; top-r24's flow leaves it out.

Not checked
-----------

- The first round's own checks covered flat timing, partition input slew, SLVT share, utilization and UPF only;
  the fourth round's covered all of them (above).
- The padding and the new route of the long nets reached the detailed route together, so the route's fall from
  6 markers to 1 is not split between them. No detailed route was made of the padding alone.
- The first round's sign-off did not compare the lock; the later rounds' did.
- The second build was not routed, so the routed top's repeatability is not shown, and ``make signoff`` from a
  clean clone was not run on this flow.
- The 85 nets and +27.9 ps of the lift's probe were read on top-r25's global route; top-r26's own figures are
  in the table above.
- Why the third and fourth rounds destroyed no wire (they report 74 and 4 touched nets and none with a wire),
  where the first two destroyed 84 and 114, was not traced; sign-off's routing and LVS checks pass on both
  rounds' databases.
- ``make boundary-resize`` still reads the SDC, not sign-off's constraints, in its flat sessions.
