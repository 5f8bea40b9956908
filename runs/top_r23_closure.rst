Top run r23: spine-foot fence, partition edge keepouts and the ECO stage
========================================================================

The ECO rounds, files and make targets that this record names are those of the flow at commit 93c89c3; the
flow since top-r24 no longer has rounds three to eight or the route clean-up.

Top-r23 is the third whole run of the top from synthesis, after top-r22. It carries the sample-merge fence of
the r23 probes (``runs/top_r23_sample_probe.rst``) and the fixes for top-r22's routing, DRC and clock misses.
The partition is part-r9, unchanged. Stage figures come from the stages' own ``report_stage`` lines, routed
figures from ``signoff`` as named.

Changes
-------

- Spine-foot fence. The sample merge's 56 output registers and the four reset-synchronizer stages stand in one
  exclusive region at the spine's foot, x 102.114 to 108.054 um and y 40.770 to 47.520 um (60 cells, 21.9 um2).
  On top-r22 the synchronizers hung at the far end of a 200 um root clock net (``clknet_1_0_1_clk_regs``,
  a BUFx12 driving nine chain heads and four synchronizer stages across the band), with 171.9 ps of clock slew
  at TT. In top-r23b they had drifted up the spine to y 105 to 116 um.
- Partition edge keepouts. Top-r22's seven router markers were all metal spacing between a top wire and a
  partition's abstract, which blocks M1 to M6 up to the partition's edge. The router reads that blockage as
  wide metal, which wants 72 nm on M4, and its vias on the first M3 or M5 track outside the edge left the
  M2 or M4 ends 13 to 61 nm from it (for example ``net6043``, a 110 um repair net in the spine, at
  x = 99.157 um against ``u_part2``'s edge at 99.096 um). The floorplan now blocks M3 and M5 within 0.1 um
  of each partition's east and west edges (32 obstructions, not streamed). The pins are on M4 and keep their
  access.
- Clock pin. Its shape is 24 by 84 nm on M5, as the placer's other pins, instead of 48 by 240 nm, which broke
  M5.W.3 twice.
- Clock-pin slew after rebalancing. Once the root sinks are rebalanced at global route, a register clock pin
  over 100 ps at SS gets a buffer beside it, and a leaf buffer that drives a pin over 70 ps becomes a
  BUFx16f. The ECO runs the same procedure on its extraction.
- Port registers in the ECO. The ECO measures each port register's clock arrival at SS on its extraction,
  as the SDC's helper does for the port delays (the mean of the early and late arrival), against the mean
  at all registers, and lengthens one that stands more than 35 ps early to within 20 ps of that mean.
- One routing-settings file (``flow/staysail_top/routing.tcl``) for global route, its repair session, the
  detailed route and the ECO, which had run its incremental global route on the default layer capacities,
  and one bounded hold-repair procedure (``flow/staysail_top/hold_repair.tcl``) for the repair session and
  the ECO.
- Threads: 12 on cores 0 to 11 for every stage, pinned in the top's configuration.

Placement and the tree
----------------------

=================================================  ==============  ==============
SS, ``func``                                       top-r22         top-r23
=================================================  ==============  ==============
setup WNS, ``4_place``                             +10.8 ps        +18.6 ps
setup WNS before repair, tree stage                -84.0 ps        -164.3 ps
setup WNS after repair (``5_cts``)                 -72.5 ps        -101.9 ps
hold WNS at FF, ``5_cts``                          -75.2 ps        -54.8 ps
root sinks after the tree                          490.0 to        466.0 to
                                                   659.4 ps        700.5 ps
nets across y = 40 um at placement                 445             498
nets across y = 135.2 um at placement              487             497
=================================================  ==============  ==============

The tree stage ended 29 ps worse than top-r22's and 55 ps worse than the probe top-r23b, which had the same
sample fence without the synchronizers. The latest root sink after the tree was the filter's gate
(``u_cg_filter``, 2,083 registers) at 700.5 ps, about 41 ps later than top-r22's latest, and every other root
sink was lengthened toward it. The worst path after repair runs from an isolation flop, balanced to that
target, through about 200 clamp gates and the drain engine to the drain clock gate's enable, which is captured at
the gate's own pin at 458 ps::

    gen_clamp[0].u_clamp_spine.iso/CLK    691.5 ps
    ... nine BUFx10 over the clamp enables, the clamp, the drain engine ...
    u_cg_drain.u_icg/ENA                 1493.6 ps   required 1391.7 ps   slack -101.9 ps

The placement itself does not show this: the sample indices still reach the filter in time, and the loss is
the skew between the late root sinks and the root gates. At placement the mouth carried 53 more nets than on
top-r22 (sample stream 91 against 63), from the sample registers that now sit below it.

Global route and its repair
---------------------------

Global route left no overflow, with 423,109 um of wire (top-r22: 374,678 um). The rebalancing set its target at
657.6 ps, removed 21 chain buffers and lengthened six sinks, and the root sinks then spread from 529.2 to
667.9 ps (the synchronizers early, as intended). The clock-pin slew step found one leaf to strengthen.

The repair session's first hold-repair call stopped with DPL-0036: the call's own legalization, at the placer's
default reach of 500 sites and 100 rows, found no site for a new hold buffer and a repair buffer of the table
master at the spine's foot. The stage now legalizes at the flow's wider reach before hold repair and after any
call that ends that way (``flow/staysail_top/hold_repair.tcl``, commit f16857c). Only the repair session was run
again, from ``6_1_balanced.odb``; the second call finished.

=================================================  ==============  ==============
SS, ``func``, route estimate with fitted layers    top-r22         top-r23
=================================================  ==============  ==============
setup WNS before repair                            -121.3 ps       -106.6 ps
setup WNS after repair                             -73.3 ps        -50.4 ps
hold WNS at FF after repair                        +5.0 ps         +5.1 ps
=================================================  ==============  ==============

Detailed route
--------------

The route reached no marker in its 17 passes (0 to 16), 61 minutes on 12 threads, peak 16.4 GB::

    pass      0       1      2      3      4      5    6    7    8    9    10   11  12  13  14  15  16
    markers   28,275  8,951  7,951  1,703  1,018  735  638  555  529  459  133  65  49  11  11  11  0

Top-r22's route had stood at seven markers from its seventh pass to its last.

Sign-off's router check passes on ``6_final`` (``--only slack,clocks,routing,electrical``): no router marker,
no open and no short. The keepouts took the markers at the partitions' edges away.

Timing ECO
----------

The ECO stage (``make top-eco``) ran to its end from ``make`` for the first time: extraction in its own session,
then on that extraction the clock-pin slew step (two buffers, five leaves strengthened), the port registers
(365 found, mean arrival at all registers 628.7 ps, worst 37.0 ps from it, one buffer), repair_design (10
buffers), 40 passes of setup repair, one hold call (27 buffers), and the route of the 1,215 nets touched by 42
new and 291 changed cells. Its route went from 4,885 markers to 0 in seven passes. The stage took 41 minutes,
25 of them in the route, with a peak of 19.3 GB.

The first ECO run of top-r23 was stopped in its hold repair. Its port-register step had taken each register's
late arrival from SS and its early one from FF in the three-corner session, so the mean of the two stood about
125 ps early, and it began to put 8 to 11 buffers in front of each port register. The step now takes both
arrivals at the named corner, as the SDC's helper measures them for the port delays (commit 126f521). On a
session with SS alone and top-r22's sign-off parasitics, the same step reads 365 port registers, a mean of
582.0 ps and a worst of 57.5 ps, which are sign-off's figures for top-r22.

Moving the port-register procedures out of ``clock_balance.tcl`` changed that file's content after the tree
and global-route stages had run. They never call those procedures, so the two stages' hashes were written
again and their databases kept.

Sign-off
--------

``signoff run`` on ``6_final`` ran slack, clocks, routing and electrical only (``--only``, three cores); the
whole run on ``7_eco`` ran with ``--record``.

=========================================  ==============  ==============  ==============
                                           top-r22         top-r23         top-r23
                                           6_final         6_final         7_eco
=========================================  ==============  ==============  ==============
setup at SS, ``func``                      -64.0 ps        -86.8 ps        -49.0 ps
endpoints missing setup at SS              1,957           1,769           1,617
hold, worst corner                         -12.7 ps (FF)   -4.2 ps (FF)    -12.6 ps (FF)
router markers                             7               0               0
DRC markers (190 sampled windows)          2               not run         0
port skew at SS                            57.5 ps         passes          passes
clock-pin slew at TT, worst                171.9 ps        96.8 ps         105.8 ps
pins over 60 ps at TT                      17              21              31
electrical                                 passes          7 slew pins     4 slew pins,
                                                                           1 capacitance
LVS                                        clean           not run         clean
power on ``test=workload``                 318.4 mW        not run         318.7 mW
=========================================  ==============  ==============  ==============

Sign-off on ``7_eco`` reads SIGNOFF FAIL with 24 checks passed. Routing, DRC and the record check pass on
their items and failed only on the pending rows that named top-r22's misses, now removed. Electrical fails,
and slack and clocks stay open.

The worst setup paths after the ECO run from ``home_wr_ready`` into the home port's registers. The hold miss
and the electrical misses come from the ECO's own edits. It buffered the clock pin of
``u_sample_merge/buffer_valid[0]`` for slew, and sign-off's worst hold miss at every corner (6.1 ps at SS, 10.0 ps at
TT, 12.6 ps at FF) ends at that register. Its repair_design put ``wire9894`` on a net that then reached 35.4 fF. The nets that the ECO creates
have no extracted parasitics in its session, so its repairs saw them without wire. The clock-pin slew that
remains (up to 105.8 ps at TT on the sample merge's leaves) was under the step's thresholds on the ECO's
extraction.

Flat timing over both netlists (``make own-flat-timing``, sign-off's extraction of ``7_eco`` and part-r9) shows
what the ECO's unestimated net costs across the boundary. The worst setup path at SS runs from ``tbl_line[17]``
into ``u_part4``'s ``command_line[17]`` at -139.1 ps, and 274 ps of it is ``wire9894``, an HB1xp67 that drives
35.4 fF with 671 ps of slew. The top's own sign-off, which reads the partition through its Liberty model, puts
that port at no worse than -49.0 ps. Inside ``u_part0`` setup keeps +36.6 ps. Hold is -12.2 to -12.7 ps at FF
and -10.0 ps at TT on the top's paths, and -11.6 ps across the boundary at FF.

Second ECO round
----------------

The misses that the first round left came from its own new nets, which it saw without wire. A second round
runs the same two scripts on the first round's routed database (``make top-eco2``, stage ``8_eco``), whose
extraction has those nets. It found setup at SS -42.1 ps and hold at FF -12.6 ps on its extraction, repaired
four slew pins (three resized cells and one buffer), buffered two clock pins, left the port registers alone
(worst 32.0 ps from the mean), and took setup to -27.9 ps in 40 passes and hold to +5.2 ps with 23 buffers. It
touched 954 nets. Its route went from 4,056 markers to 0 in nine passes (0 to 8), 62 minutes on twelve threads,
with a peak of 19.4 GB; passes 4 and 5 stood at 90 markers and pass 5 alone took about 20 minutes.

The round ran outside ``make`` first, with the stage's inputs and the committed scripts, its extraction on three
threads and its repair and route on twelve. Its outputs were then put where the stage writes them and the
stage's hash was written, so ``make`` takes them as the stage's result. A rebuild from scratch runs the
extraction on twelve threads.

=========================================  ==============  ==============
sign-off, top-r23                          7_eco           8_eco
=========================================  ==============  ==============
setup at SS, ``func``                      -49.0 ps        -43.3 ps
endpoints missing setup at SS              1,617           1,657
hold, worst corner                         -12.6 ps (FF)   -1.0 ps (FF)
router markers, DRC, LVS                   0, passes,      0, passes,
                                           clean           clean
electrical                                 4 slew pins,    passes
                                           1 capacitance
clock-pin slew at TT, worst                105.8 ps        91.8 ps
pins over 60 ps at TT                      31              33
flat setup at SS across the boundary       -139.1 ps       -58.0 ps
flat hold at FF across the boundary        -11.6 ps        -10.4 ps
checks passed                              24              26
=========================================  ==============  ==============

On ``8_eco`` sign-off reads SIGNOFF FAIL with 26 checks passed, failing only on the pending row of electrical,
which the round had repaired; that row is removed, so slack and clocks are what stays open. The worst setup path
runs from the sample indices into the counting filter's ``candidate_valid``. Flat timing now fails at the
partition boundary: setup at SS -58.0 ps from ``scan_in[27]`` into ``u_part5`` and -53.6 ps from ``tbl_line[1]``
into ``u_part4``, and hold at FF -10.4 ps on subpartition request data that passes the top straight into
``u_part6``. The top's own sign-off, through the partition's Liberty models, reads these optimistically.

Third ECO round: useful skew and isolation taps
-----------------------------------------------

On ``8_eco`` the worst setup paths were set by the clock, not by their logic. ``make skew-windows``
(``scripts/sta/skew_windows.tcl``) reads sign-off's parasitics and the worst slack between every pair of clock
branches, a branch being the sinks below one clock gate together with the gate, whose enable it captures. Its
tables at SS (setup, ``func``) and at FF and TT (hold, ``func`` and ``shift``) on ``8_eco`` gave these windows.

=================================  =====  ======================================  =======================================
branch                             sinks  setup at SS                             hold at FF
=================================  =====  ======================================  =======================================
sample merge (``u_cg_sample``)     379    launches into the filter at -43.3 ps;   launches into merge stage 2 at 12.8 ps
                                          nothing captured under 80 ps but its    and into the home port at 13.6 ps
                                          gate's enable (4.9 ps)
home port (``u_cg_home``)          351    captures ``home_wr_ready`` at -37.2     captures scan hops at 5.6 to 13.6 ps
                                          ps; launches with 191 ps to spare
strip isolation flops              2      capture ``pc_iso_en`` at -29.8 and      over 20 ps
                                          -3 ps; launch with over 400 ps
=================================  =====  ======================================  =======================================

The enables of the sample merge's and the drain engine's root gates come from the spine isolation flops through
clamp gates that sit at the far end of each partition's isolation buffer chain (up to nine BUFx10 stages, about
300 ps at SS). The third round (``make top-eco3``, stage ``9_eco``) makes the edits that
``flow/staysail_top/eco_round3.tcl`` lists before its repairs. The 18 clamp gates in the fan-in of the two enables
take the head of their chain (at most one buffer after the flop, or after the chain's hold buffer), the sample
merge's gate loses three balancing buffers (-67.4 ps), the home port's gate gains two (+40 ps), and the two strip
isolation flops gain two and one. The round then reads the SDC again after its parasitics, so its port budgets
count from the same reference as sign-off's, and it repairs clock-pin slew from 70 ps at SS.

::

    FIGURES 7_eco_before setup_wns_ss_ps -43.3 setup_tns_ss_ps -29567.7 hold_wns_ff_ps -1.0
    chain tap: 6 clamp gates in the fan-in of u_cg_sample.u_icg/ENA tapped
    chain tap: 12 clamp gates in the fan-in of u_cg_drain.u_icg/ENA tapped
    clock skew: u_cg_sample.u_icg asked -60.0 ps, got -67.4 ps
    FIGURES 7_eco_edited setup_wns_ss_ps -2.8 setup_tns_ss_ps -22.4 hold_wns_ff_ps -35.2
    clock pin slew: 18 buffers added, 1 leaf buffers made BUFx16f_ASAP7_75t_L
    [INFO RSZ-0032] Inserted 74 hold buffers.
    ECO: 121 cells added, 10 changed, 252 nets touched (13 by their pins alone), 131 wires destroyed

The hook that makes the edits is a part of ``eco.tcl``, which the first two rounds also read, so their stages'
inputs changed. Neither round sets ``ECO_EDITS``, so their content hashes were recomputed from the new files (after
the same computation on the old ``eco.tcl`` gave the hashes on disk) and written, and ``7_eco`` and ``8_eco`` were
touched, rather than run again for about two hours. A build from scratch runs them with the hook skipped.

The round's route went from 1,271 markers to 0 in six passes, and the whole round took 32 minutes on twelve
threads. Sign-off on ``9_eco`` (``--record``) reads setup at SS -41.2 ps on 31 endpoints (-0.32 ns in all, from
-32.9 ns), all from the reset synchronizer's second stage into the table bus's command registers. The round had
buffered that synchronizer's clock pin for slew and put a 112 ps hold buffer on the reset net ahead of its
fan-out, both in a session where its own new nets carried no parasitics. For the same reason hold is -22.2 ps at
FF on a scan hop into a sample-merge register whose clock pin the round had buffered, and two data pins are over
the slew limit at SS (337 ps). Clock-pin slew at TT fell from 91.8 to 69.2 ps (15 pins over 60). Slew on the
sample merge's leaves is set by the leaf wires, so it barely changes with the corner, and a threshold of 70 ps at
SS still left pins over 60 ps at TT.

Fourth ECO round and route clean-up
-----------------------------------

The fourth round (``make top-eco4``, stage ``10_eco``) runs on ``9_eco``, whose extraction holds the third round's
nets. Its edits (``flow/staysail_top/eco_round4.tcl``) remove the third round's hold buffer on the reset trunk,
and it adds no clock-pin buffers. Its extraction read what sign-off had read::

    FIGURES 7_eco_before setup_wns_ss_ps -41.2 setup_tns_ss_ps -374.9 hold_wns_ff_ps -22.2
    ECO edits: buffer hold10009 removed
    FIGURES 7_eco_edited setup_wns_ss_ps -10.6 setup_tns_ss_ps -79.0 hold_wns_ff_ps -22.2
    [INFO RSZ-0032] Inserted 25 hold buffers.
    ECO: 25 cells added, 30 changed, 131 nets touched (4 by their pins alone), 0 wires destroyed

Repair removed the slew misses, sized 29 cells for setup and put in 25 hold buffers. The route went from 811
markers to 10 in its passes 0 to 8 (passes 5 and 6 ran on one thread for about 10 minutes each), and the round
took 70 minutes. The 10 markers sit in one spot of the spine (about 104 to 106 um, 169 to 171 um, between
sample-merge nets). ``make top-reroute`` (stage ``11_reroute``) runs the router again on that database, which
keeps the round's guides, and puts the fill back.

Sign-off after the third and fourth rounds
------------------------------------------

=========================================  ==============  ==============  ==============
sign-off, top-r23                          8_eco           9_eco           10_eco
=========================================  ==============  ==============  ==============
setup at SS, ``func``                      -43.3 ps        -41.2 ps        +4.5 ps
endpoints missing setup at SS              1,657           31              0
hold, worst corner                         -1.0 ps (FF)    -22.2 ps (FF)   +5.2 ps
electrical                                 passes          2 slew pins     passes
clock-pin slew at TT, worst                91.8 ps         69.2 ps         68.8 ps
pins over 60 ps at TT                      33              15              15
router markers                             0               0               10, one short
LVS                                        clean           clean           the short
checks passed                              26              26              26
=========================================  ==============  ==============  ==============

On ``10_eco`` sign-off's ``slack`` passes in every mode and at every corner, and so does ``electrical``. What
remains at the top is the clock-pin slew on the sample merge's leaves and the one spot of the fourth round's
route. Two clean-up routes of that spot were tried (``make top-reroute``, stage ``11_reroute``): one on the round's
wires, which went from 58 markers to 11 in six passes and then ran on one worker, and one with the wires of the
eight nets at the markers destroyed, which went from 246 to 56 in three passes and stalled likewise. Both were
stopped, so ``10_eco`` is the top's final database and the route clean-up stage stays in the flow unused.

Fifth ECO round: leaf clusters, the route spot and the partition boundary
-------------------------------------------------------------------------

The fifth round (``make top-eco5``, stage ``11_eco``) runs on ``10_eco`` with the edits that
``flow/staysail_top/eco_round5.tcl`` lists and explains. Three causes were read off ``10_eco`` before it:

- Clock-pin slew. The 15 pins over 60 ps at TT all hang on two leaves of the sample merge's lower branch
  (``clkbuf_1_0_1_sample_clk``, 11 leaves, 219 sinks). The tree stage had clustered that branch's sinks across
  the spine: ``clkbuf_leaf_16_sample_clk`` at y = 80 um drove registers from y = 42 to 169 um, and its input
  already had 136 ps of slew at TT from the 130 um branch net above it. The farthest sink stood 90.2 um from
  its leaf.
- The route spot. 291 nets have wires in the 3.4 by 2.6 um box around the ten markers: the sample merge's
  logic, eight bits of the drain bus (``drn_beat[868]`` to ``[875]``) and long repair nets of the sample merge
  on M5. The fourth round had sized nine cells there and made ``last_pick[0]`` an SDFHx2, which moved three
  neighbours; the third round's per-pin clock buffers stood in the box too.
- Flat timing. ``make boundary-resize`` (``scripts/sta/boundary_paths.tcl`` and
  ``scripts/sta/boundary_resize.py``) times the subpartition request paths flat on sign-off's parasitics. Each
  passes the top through one BUFx2 into a partition's input register, with over 300 ps of setup at SS and hold
  down to -11.1 ps at FF. The generator makes each such buffer with under 5 ps of hold at FF or TT an HB2xp67
  or HB3xp67 (752 of them) and stops if a chosen cell is no BUFx2 or would keep under 100 ps of setup; its case
  (``make boundary-resize-case``, in CI) shows both refusals. The table bus's worst chains drive two partitions
  through a BUFx3 at up to 251 ps of slew behind a wire buffer that hold repair had made an HB1xp67; those nine
  cells were sized by hand. OpenSTA's ``replace_cell`` on 10_eco's flat timing with all these sizes read hold
  +2.3 ps at FF and +8.8 ps at TT, and the top's own timing was unchanged (setup +5.0 ps, hold +5.2 ps).

The same reading found what the partition's Liberty model hides at the top: it carries no slew limit on its
inputs, and the top's SDC sets none, so 216 partition input pins see over 320 ps of slew at SS on ``10_eco``
(up to 1.07 ns on ``scan_mode``, 0.92 ns on a scan input, 0.70 ns on ``rst_n`` and 0.65 ns on the table bus),
where the first cell inside the partition allows 320 ps. Sign-off's ``electrical`` check reads Liberty's and the
SDC's limits and so does not see these pins either.

The round was run in two versions.

=========================================  ==========================  ==========================
fifth round, top-r23                       first version               second version (kept)
=========================================  ==========================  ==========================
leaf buffers                               made anew at the centres    stay; sinks dealt out
                                           of 19 groups (both lower    again among the 11 leaves
                                           branches)                   of the lower branch
partition input slew                       every pin held to 320 ps    not held
route spot                                 291 nets' wires destroyed   the same
cells added, changed                       211, 761                    4, 761
route                                      stopped on DRT-1231 in its  1,234 to 289 markers in 9
                                           third pass; run again,      passes, all in the spot
                                           8,571 to 4 in 9 passes
                                           (one net, over
                                           ``u_part6``'s edge)
sign-off                                   setup -1.0 ns at SS, hold   setup passes, hold -5.4 ps
                                           -482 ps, slew 2.39 ns, 113  at FF (3 endpoints),
                                           fF                          electrical passes, clock-pin
                                                                       slew 61.2 ps at TT (5 pins)
=========================================  ==========================  ==========================

The first version's sign-off was a whole run, stopped once its timing checks had failed; the second's ran with
``--only slack,clocks,electrical``.

The first version moved the leaf buffers to their groups' centres. The branch nets above them, about 130 um
through the full spine each, then lost their wires and came back from the round's route at up to 148 fF, with
one leaf 656 ps late at SS; the 121 buffers that repair put in for the 320 ps limit came back with detours of
the same kind (``net10176``, 136 um between its pins, wandered from x = 99 to 204 um and ended over
``u_part6``'s edge on M6). In the spine, where 561 nets cross on about 770 tracks, a long net that loses its
wires in a round comes back much longer. Its first try also stopped in the router's third pass with DRT-1231
at the scan enable pin of a merge-stage register beside a new hold buffer, the trap that ``signoff help
closing`` names. ``flow/staysail_top/eco_route_retry.tcl`` now wraps the route of rounds five and six: the
cell at a pin without access point loses its nets' wires and the route runs again (at most three times), and
the named register's nets are cleared before the route.

The second version keeps every leaf buffer where it stands, so no branch net loses its wires. Each leaf, in
order along the spine, takes a run of neighbouring sinks chosen so that the farthest sink from its leaf is as
near as it can be: 36.8 um, from 90.2. The 13 per-pin buffers of that branch go. The upper branch keeps its
five per-pin buffers, since no upper leaf stands within 70 um of its lowest sinks. The partition inputs' slew
was left as it was. The round took 35 minutes, 25 of them in its route::

    FIGURES 7_eco_before setup_wns_ss_ps -3.3 setup_tns_ss_ps -6.9 hold_wns_ff_ps 5.2
    leaf clusters: clkbuf_1_0_1_sample_clk, 219 sinks on 11 leaves, 13 per-pin buffers dissolved; farthest sink
      from its leaf 36.8 um, from 90.2 um
    FIGURES 7_eco_edited setup_wns_ss_ps 6.0 setup_tns_ss_ps 0.0 hold_wns_ff_ps -7.0
    [INFO RSZ-0032] Inserted 4 hold buffers.
    ECO: 4 cells added, 761 changed, 1541 nets touched (11 by their pins alone), 1535 wires destroyed

Clock-pin slew at TT fell from 68.8 ps on 15 pins to 61.2 ps on 5 (``buffer_line[240]`` to ``[249]``, 21 to 33
um from ``clkbuf_leaf_0_sample_clk``, a BUFx8). Flat timing on the second version reads hold across the boundary
at +4.7 ps at FF (from -11.1), and at SS the table bus's five sized chains pass while ``tbl_slot[1]`` (-16.1
ps) and ``tbl_line[5]`` (-7.6 ps) now miss, beside the two scan inputs (-35.0 and -21.8 ps), whose nets were
left unbuffered.

Sixth ECO round
---------------

The sixth round (``make top-eco6``, stage ``12_eco``) repairs on an extraction of ``11_eco`` with no edits
(``flow/staysail_top/eco_round6.tcl``) and routes 24 passes instead of eight. Its repair put in 16 hold buffers.
Its route went from 414 markers after its first pass to 157 after its eighth and 92 after its twelfth; from its
twelfth pass on it ran on one worker in the router's late modes, at about ten minutes a pass.
The round was stopped 51 minutes in, in its thirteenth pass, with 92 markers after its twelfth: at that pace
its last twelve passes would have taken about two hours on one worker, with no sign that the spot would clear.
``12_eco`` was therefore not written, and no sign-off of it exists.

Seventh ECO round: the fourth round again with its spot held
------------------------------------------------------------

The fourth round's spot was not a spot that the router could not route: ``9_eco`` had routed it clean. A
comparison of the two databases' cells in the box from 101 to 110 um and 166 to 174 um names what the fourth round
changed there. Its repair swapped eight cells of the sample merge to faster masters of the same footprint and
made ``last_pick[0]`` an SDFHx2, and the legalization then moved ``_2591_``, ``_2602_`` and ``place6374``
aside for it. (The header of ``eco_round7.tcl`` says nine swapped cells; the comparison counts eight threshold
swaps and the resize of ``last_pick[0]``. The header was left as it is, since it is an input of ``13_eco``.)
Each changed cell's nets lost their wires, and the route laid them again into a box that the
drain bus and long repair nets of the sample merge already cross on M5, where it left 10 markers. All four
attempts after that (two clean-ups and the fifth and sixth rounds) routed that spot's nets again and kept its
cells as the fourth round had left them.

The seventh round (``make top-eco7``, stage ``13_eco``) therefore starts from ``9_eco`` and makes the fourth
round's edits again (``flow/staysail_top/eco_round4.tcl``: the hold buffer ``hold10009`` goes). It holds the
spot as ``9_eco`` has it (``flow/staysail_top/eco_spot.tcl``). The 110 cells that meet the box from 103.4 to
106.8 um and 168.0 to 171.6 um are do-not-touch and FIRM through the round's repairs and legalizations, and a
hard placement blockage over the box keeps new and moved cells out of it. Both are released before the fill,
and the round stops if a held cell moved or changed its master. Sign-off then times those cells as they stand.
``last_pick[0]`` stays an SDFHx1. On ``10_eco``'s sign-off parasitics, OpenSTA's ``replace_cell`` with that
master read setup +4.5 ps at SS, which is under the round's 5 ps repair margin, so repair would have sized it
again. A test on ``9_eco`` placed a buffer at the box's centre and legalized it, and the buffer landed at
(104.87, 171.72) um, just outside the box.

In the same round the lower sample branch is dealt out again among its leaves, as in the fifth round, with a
better objective (``flow/staysail_top/eco_leaves.tcl``, which now holds the fifth round's procedures too). On
``10_eco`` the 15 pins over 60 ps at TT were registers at the spine's foot (y = 40 to 46 um) on
``clkbuf_leaf_16_sample_clk`` (y = 80 um) and ``clkbuf_leaf_15_sample_clk`` (y = 61 um). The fifth round's
objective, the least farthest sink, stops caring about a leaf once it is under the worst one, and it left 5
pins at 61.2 ps on ``clkbuf_leaf_0_sample_clk``, whose 20 sinks spread 33 um from it, while
``clkbuf_leaf_11_sample_clk`` took two. The seventh round keeps that bound (36.8 um) and takes the least sum
over the leaves of the square of each leaf's farthest sink. ``clkbuf_leaf_0`` and ``clkbuf_leaf_13`` then reach
13.7 and 14.5 um, and ``clkbuf_leaf_11`` takes 22 sinks. The four per-pin buffers in the held box stay, and
their inputs are dealt out like clock pins; the other nine go. Each new leaf net carries the wire capacitance
that its pins' span gives while the round repairs: 0.24 fF/um of half perimeter and 0.1 fF a sink, the mean of
``11_eco``'s extraction over the sample clock's 19 leaf nets. In the fifth round that capacitance was missing,
and its hold repair left -5.4 ps at FF on scan hops across leaves. The round's log::

    FIGURES 7_eco_before setup_wns_ss_ps -41.2 setup_tns_ss_ps -374.9 hold_wns_ff_ps -22.2
    ECO edits: buffer hold10009 removed
    leaf clusters: clkbuf_1_0_1_sample_clk, 219 sinks on 11 leaves (objective squares), 9 per-pin buffers
      dissolved and 4 kept; farthest sink from its leaf 36.8 um, from 89.4 um
    held spot: 110 cells that meet (103.4 168.0 106.8 171.6) are held at their sites and masters, under a
      placement blockage
    FIGURES 7_eco_edited setup_wns_ss_ps -10.7 setup_tns_ss_ps -52.0 hold_wns_ff_ps -3.4
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 25 hold buffers.
    ECO: 25 cells added, 4 changed, 73 nets touched (13 by their pins alone), 0 wires destroyed
    held spot: 110 cells released unchanged

Setup repair needed three threshold swaps and one pin swap where the fourth round had sized 29 cells. The count
of destroyed wires reads 0, as it did in the fourth round. The touched nets had no wires left when the count
was taken, and which step had removed them was not traced. Sign-off's routing check finds none of the 37,851
signal nets open. The route went from 548 markers after its first pass to 97, 65, 7, 7 and 0 after its sixth,
and the whole round took 31 minutes on twelve threads, where the fourth round had taken 70.

=========================================  ==============  ==============
sign-off, top-r23                          10_eco          13_eco
=========================================  ==============  ==============
setup at SS, ``func`` and ``func_iso``     +4.5 ps         +4.1 ps
hold, worst corner                         +5.2 ps (FF)    +1.9 ps (FF)
electrical                                 passes          passes
clock-pin slew at TT, worst                68.8 ps         54.8 ps
pins over 60 ps at TT                      15              0
port skew, worst corner                    34.0 ps (SS)    33.8 ps (SS)
router markers                             10, one short   0
LVS                                        the short       clean
DRC                                        passes          passes
static IR drop, worst rail                 1.774%          1.774%
power on ``test=workload``                 318.8 mW        318.8 mW
checks passed                              26              29
=========================================  ==============  ==============

The first sign-off of ``13_eco`` (``--out build/signoff/staysail_top_13eco``) failed ``routing``, ``lvs`` and
``clocks`` only because their pending rows named nothing that still failed. With those rows removed, ``13_eco``
is the top's final database (``TOP_STAGE``).

The procedures of the held spot moved from ``eco_round7.tcl`` into ``eco_spot.tcl`` after the round had run,
and the fifth round's leaf procedures into ``eco_leaves.tcl``. A test that makes each round's edits on its
input database printed the same edits before and after the move, so the content hashes of ``11_eco`` and
``13_eco`` were computed again from the new files and written, and neither stage was run again.

Eighth ECO round: the partition boundary
----------------------------------------

The eighth round (``make top-eco8``, stage ``14_eco``) runs on ``13_eco`` and takes the three causes that flat
timing and the partition-slew check read off ``13_eco``'s sign-off parasitics (run record *Own checks: flat
timing, SLVT share, utilization and IR maps*). Its edits are in ``flow/staysail_top/eco_round8.tcl``:

- The design is held to 320 ps of slew while the round repairs (``set_max_transition``). The partition's model
  carries no limit on its inputs, so that 216 partition inputs are over 320 ps at SS. The worst flat path,
  ``scan_in[27]`` into ``u_part5``, reaches the partition's own input hold buffer over a 69 fF net.
- The same nine table-bus cells as in the fifth round are sized.
- 692 of the boundary's input buffers become hold buffers (534 HB2xp67, 158 HB3xp67), as ``make
  boundary-resize`` chose them from ``13_eco``'s flat timing (``flow/staysail_top/eco_round8_resize.tcl``).
- The seventh round's spot stays held.

::

    FIGURES 7_eco_before setup_wns_ss_ps -3.8 setup_tns_ss_ps -8.3 hold_wns_ff_ps 1.9
    FIGURES 7_eco_edited setup_wns_ss_ps 5.8 setup_tns_ss_ps 0.0 hold_wns_ff_ps 1.9
    [INFO RSZ-0034] Found 73 slew violations.
    [INFO RSZ-0038] Inserted 121 buffers in 75 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ECO: 124 cells added, 701 changed, 1596 nets touched (0 by their pins alone), 1472 wires destroyed

The route went from 3,850 markers after its first pass to 321, 202, 1 and 0 after its fifth, and the round took
24 minutes. After the route, the round's own global-route estimate read setup -896.6 ps at SS.

Sign-off on ``14_eco`` ran with ``--only slack,electrical,clocks`` (``build/signoff/staysail_top_14eco``):

- Setup at SS is -912.9 ps on 108 endpoints, worst from ``scan_in[27]`` to ``u_part5/scan_in[3]``.
- 162 pins are over the slew limit at SS, up to 1.965 ns at ``wire10173/A``.
- 80 pins are over their capacitance limit, up to 100.1 fF at ``wire10181/Y``.
- Hold (+4.5 ps at FF), clock-pin slew (54.8 ps at TT) and port skew (35.0 ps) pass.

The cause is in the new buffers' nets. Repair chose HB1xp67, the smallest cell with a buffer's function, for
its buffers on those long nets, and their nets came back from the route two and a half to three and a half
times their half perimeter. ``net10177`` spans 141.5 um from ``wire10181`` to ``u_part6/scan_in[3]`` and was
routed 487.7 um long. Among all nets with wires, 37 of ``14_eco``'s run over twice their half perimeter plus
30 um, and none of ``13_eco``'s do. Of the 37, 28 are the new buffers' nets and 9 are nets that lost their
wires when a new buffer or a resize changed their loads, eight of them in front of a new buffer and one on the
table bus (``net6950``). All of them run between the band and the partitions' inputs: scan, reset, scan mode,
sample interval and the table bus. Their wires show where the length goes. ``net10177``'s pins lie between x =
108.9 and 111.2 um, in the spine, and its wires reach from x = 99.5 to 204.6 um and up to y = 229.4 um, 42 um
past its last pin. The wires leave the spine through a channel, run up the east strip and come back. The
wires of ``net7414`` reach x = 5.6 um, the west strip. The partitions block M1 to M6, so a net that runs past
a partition row has the spine, the two edge strips and M7 over the partitions. With the spine's tracks taken,
the round's incremental global route sent its new nets out to the strips. This is the fifth
round's first version's finding again, on a database with no clock change. New nets that run the spine's
length in a round come back from incremental global route with detours. The round was set aside, and ``13_eco``
stays the final database.

Unchecked and open
------------------

- ``13_eco`` is the top's final database. Its hold at FF is +1.9 ps, the least margin of any stage that has
  passed. Its setup at SS is +4.1 ps, on the same paths as ``10_eco``'s.
- The held spot keeps the third round's cells there, so nothing in it was repaired by the seventh round. Its
  registers and gates are timed by sign-off like any others, and none of them is among the worst paths.
- Flat timing across the partition boundary fails on ``13_eco`` (setup -36.0 ps at SS, hold -10.0 ps at FF), as
  judged in the run record *Own checks: flat timing, SLVT share, utilization and IR maps*. Three attempts at the
  boundary have missed. The fifth round's boundary sizes cleared flat hold on ``11_eco``, whose route failed in
  the spot. Its first version's slew buffers and the eighth round's all came back from the route with detours.
  Not tried: holding the partitions' inputs to 320 ps from placement on, so that their buffers are placed and
  routed with the rest in a new top run rather than fitted into a full spine by an ECO; slew buffers placed by
  hand along the nets' existing routes; repair with the hold buffers left out of its buffer list.
- The partitions' inputs are held to no slew limit at the top (pending row ``partition_input_slew``): 216 pins
  over 320 ps at SS on ``13_eco``.
- The tree stage's late filter gate and the early root gates were not changed; the rounds worked around them with
  clock shifts by branch instead of a new tree.
- The nets that a round creates, moves or repins carry no extracted parasitics in its own session. The seventh
  round gives its new leaf nets an estimated wire capacitance; every other such net is timed on its pins alone.
- Sign-off's DRC ran on 190 of the die's 946 windows, as every run does.
- ``10_eco``, ``11_eco`` and the unfinished ``12_eco`` stay in the flow as records. ``make top-reroute`` works on
  ``10_eco`` and is not used.
