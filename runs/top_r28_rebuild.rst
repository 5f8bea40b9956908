Top run r28: the mended RTL laid out again on a new machine
=============================================================

The build folder was empty at the start of this run: part-r10's and top-r27's databases were gone. The partition
and the top were therefore built again with ``make`` from commit 2080869, whose RTL, constraints, flow scripts and
sign-off configuration equal those of commit 123557c (part-r10 and top-r27). The commits between them change the
README, the run records and the run list, and run the partition model's three corners side by side.

Partition
---------

``make part-signoff`` rebuilt part-r10 from synthesis to GDS and ran its sign-off: SIGNOFF PASS, 29 checks
passed, 5 not applicable (frozen, antenna, rebuilt, levels, faults), lock compared. Sign-off's ``record`` check
compared the run's figures with the rows of ``runs/signoff.csv`` that part-r10 wrote and passed all 20, so the
rebuild gives part-r10's figures: setup +13.477 ps at SS, hold +0.158 ps at FF, 49.78 mW on the FP32 window, IR
0.360% (2.519 mV), 27,473 placed cells, 25,279 at synthesis, utilization 56.57%. Whether the databases are equal
byte for byte was not checked, since part-r10's own files are gone.

A release run of the same database (``signoff run signoff/staysail_part.toml --release -j 3 --out
build/signoff_release/staysail_part``, on three cores, 42 minutes) read SIGNOFF PASS with the same 29 checks and
the same figures. The partition has no open item, so the release bars add nothing that fails.

``make part-model`` now writes each corner's views and measures each corner's ports in sessions of their own, the
three corners side by side on cores 12 to 14: about 4 minutes, where one corner after another took about 13.

Top up to global route
----------------------

``make top-route`` ran synthesis to detailed route on twelve threads (cores 0 to 11). Every stage figure up to
global route equals top-r27's:

======================  ==================  ==================  =============  ===================
stage                   setup at SS         hold at FF          cells          database written
======================  ==================  ==================  =============  ===================
``4_place``             +5.2 ps             +13.0 ps            33,738         02:01
``5_cts``               -84.7 ps            -59.1 ps            34,286         02:18
``6_1_global_route``    -50.3 ps            -8.3 ps             34,748         03:06
======================  ==================  ==================  =============  ===================

Synthesis started at 01:48, so the top took 1 hour 18 minutes to the end of global route.

Global route ended with no overflow; M7 stands at 11.54% of its resources, M3 at 23.87%, M2 at 17.82%. The
figures of the stage reports agree to the tenth of a picosecond and to the cell; the databases of top-r27 are
gone, so they were not compared byte for byte.

Detailed route
--------------

The detailed route of ``6_final`` started at 03:10 after 2 minutes 44 seconds of pin access. Its passes, with the
markers after each and the time that the router reports for it:

====  ========  ===========  ====================
pass  markers   minutes      top-r26's markers
====  ========  ===========  ====================
0     23,336    20.2         19,083
1     6,822     22.4         5,917
2     6,776     18.5         5,379
3     1,544     14.4         981
4     1,143     8.5          468
5     1,054     6.4          338
6     1,023     7.5          316
7     871       6.1          278
8     750       7.3          211
9     578       9.0          159
10    273       7.9          26
11    188       7.0          25
12    156       8.5          23
13    147       6.5          23
14    105       8.0          1
15    78        6.5          1
16    47        33.9         1
====  ========  ===========  ====================

Top-r27's route had 578 markers after pass 9 as well. The first pass used 3 hours 42 minutes of processor time
in 20 minutes, eleven of the twelve threads busy, so it was not held up by one region: it had more work than
top-r26's whole route, which ran its 17 passes in 74 minutes on another machine. From pass 10 on, each pass kept
about two threads busy for 7 to 9 minutes. The marker counts fall as top-r26's and top-r25's did, but two to ten
times as high from pass 3 on. Two things differ from top-r26 and were not separated: this machine, and the grid, whose M7 over
each partition now holds three straps a period (VSS, VDDS, VSS) where top-r26's held two, with half as many
again V6 and V7 arrays. The partitions keep M1 to M6, so every top wire over a partition runs on M7, and the
partition grid reaches into the 4 um channels through its halo.

Pass 16, the router's pass on guides and tiles, ran on one thread for 34 minutes. The route ended at 06:29 with
47 markers (``reports/6_route_drc.rpt``), and ``6_final`` was written with fill: setup -31.6 ps at SS and hold
-13.8 ps at FF on placement estimates, 34,748 cells.

All 47 markers lie in the spine between x 102.5 and 105.3 um and y 153 and 202 um, 45 of them between y 160 and
190 um: 37 on M3, 4 on M2, 3 on M1 and 3 on V3; 26 metal spacing, 9 end-of-line keep-out, 6 shorts, 3 end-of-line
spacing and 3 cut spacing. 26 of them pair a sample-merge net with VDD or VSS, at the via stacks of the M5 strap
pair at x 102.9 and 103.1 um. That is the spot of the clock hub among the sample merge's cells where top-r23's to
top-r26's markers stood (run record *Top run r26: the clock hub in the spine and the long nets of failing paths*).
The grid there is top-r26's: the M5 and M6 straps did not change, and the partition grid does not reach the
spine. Where the markers of the earlier passes lay, and so where their time went, was not recorded.

Sign-off of ``6_final``
-----------------------

A whole sign-off run of ``6_final`` (``signoff run signoff/staysail_top.toml -D top_stage=6_final`` on cores 8 to
14, beside the first ECO round) is not the top's sign-off: it judges the routed top before its timing ECO, so that
the top's IR and power at the FP32 window are measured on a routed database. ``ir`` and ``power`` passed:

=======  ================  ==========================  ==========================================
net      worst drop        power on the FP32 window    where
=======  ================  ==========================  ==========================================
VDD      12.07 mV, 1.725%  11.2 mW (the top's cells)   the spine's north end, x 106 um, y 269 um
VDDS     12.37 mV, 1.767%  398 mW (8 x 49.78 mW)       ``u_part6``
VSS      12.4 mV, 1.77%    409 mW                      worst node not read
=======  ================  ==========================  ==========================================

With the partition's own 0.353% (VDDS) and 0.360% (VSS), the drop over both levels is 2.12% and 2.13%, against
2.4% at the FP32 window's power (3% at 1.25 times). The grid probe of top-r27 had read 1.83% and 1.85% on the
unrouted top. The VDD drop has grown from top-r26's 0.569% at 9.4 mW, since VDD's M9 straps now reach M7 through
one M8 strap in 24.

The run failed ``slack`` (43 of 54 items), ``lvs`` (6 of 7), ``routing`` (4 of 13) and ``clocks`` (12 of 15),
and passed the other checks that had ended when this record was written; ``drc`` was still running, and the
failing items of ``lvs``, ``routing`` and ``clocks`` were not read. Its timing, read from the session files of
``slack``:

==========  ===================  ===================  ===================
mode        SS setup / hold      TT setup / hold      FF setup / hold
==========  ===================  ===================  ===================
func        -47.3 / -2.4 ps      +89.1 / -2.0 ps      +152.4 / -3.3 ps
func_iso    -47.3 / -2.4 ps      +89.1 / -2.0 ps      +152.4 / -3.3 ps
shift       +4,185 / -2.4 ps     +4,376 / -2.0 ps     +4,486 / -3.3 ps
==========  ===================  ===================  ===================

The worst setup path runs from ``u_sample_merge/sample_index0[4]`` to the counting filter's counter
``u_filter/bank0[415]``: 923 ps of data, of which 394 ps are eight placement buffers (two BUFx2 with fanouts of 18
and 24 take 65 and 68 ps), and the launch on the sample merge's gated clock arrives 89 ps after the capture on
the filter's gated clock. Both branches carry the tree builder's delay chains (seven and eight BUFx12).

First ECO round, first version
------------------------------

``make top-eco`` started from ``6_final`` on cores 0 to 7, beside the sign-off run, with the round's scripts of
commit 2080869. Its extraction read setup -47.3 ps at SS, as sign-off did, and hold -9.2 ps at FF. Repair on that
extraction resized 238 cells (209 threshold-voltage swaps, 29 size-ups) and added 82 hold buffers, most of them
at the partitions' request inputs: setup -31.1 ps at ``u_filter/candidate_valid``, hold +5.1 ps, both on the
round's own extraction. It added 111 cells and moved 18, twelve of them the counting filter's placement buffers
(BUFx2 to BUFx3 and BUFx3 to BUFx4f or BUFx6f, moved up to 2.4 um in the filter fence), and took the wires of 145
nets.

Its route ran 16 passes in 2 hours 2 minutes and ended with **2,365 markers**: 985 shorts, 923 end-of-line
keep-outs, 222 metal spacings, 129 end-of-line spacings, 85 cut spacings and 21 cut shorts. It fell from 7,233
after pass 1 to 2,462 after pass 4, and stood between 2,456 and 2,365 from pass 5 to pass 16. About 1,900 of the
markers lie in the filter fence (x 40 to 170 um, y 0 to 40 um), where the resized tree buffers drive 18 to 24
counters each; about 100 lie in the spine's clock hub. The threshold-voltage swaps kept their wires, and the
kit's L, R and SL cell libraries differ only in the FOREIGN name and the implant layers (compared again for this
record), so the markers come from the nets that the round routed again in the full fence, not from the swaps.

That ``7_eco`` is not used. The round's scripts were changed (commit 1767a2d).

Skew windows on 6_final
-----------------------

``make skew-windows`` on ``6_final`` with sign-off's parasitics (``CLOCK_DB`` and ``CLOCK_SPEF`` on the command
line) gave, for the branches on the worst paths:

=====================================  =======================================================================
branch                                 slack of the paths across branches, worst
=====================================  =======================================================================
filter (``u_cg_filter``), setup at SS  captures the sample merge at -47.3 ps and the configuration at +29.7 ps;
                                       launches nothing within 80 ps
filter, hold at FF                     captures at +20.5 ps at worst (the merge chain's scan hops), launches at
                                       -2.8 ps (into the table master's and the sample merge's scan hops)
sample merge (``u_cg_sample``)         launches into itself at -19.8 ps at SS; its launched hold at FF reaches
                                       -1.8 ps (into the configuration's scan hop)
home port (``u_cg_home``)              captures the port at -44.2 ps and the root at -32.6 ps at SS; captures
                                       the root at -0.1 ps of hold at FF
=====================================  =======================================================================

The filter's branch can thus move 20 ps later within the hold of the paths that it captures. Moving the sample
merge's branch earlier would take hold from its paths into the merge chain and the configuration, which sit in
the spine's hub, and was not done; nor was the home port's branch moved, whose registers count for port skew.

First ECO round, second version
-------------------------------

The round now (``flow/staysail_top/eco_round1.tcl``, commit 1767a2d):

- moves the filter's branch 20 ps later (one BUFx2 in front of ``u_cg_filter.u_icg``);
- after the clock-pin slew repair, swaps to SLVT every cell that drives a net on the worst path of each endpoint
  within 5 ps at SS, in up to eight passes (``flow/staysail_top/eco_vt_swap.tcl``);
- repairs setup by threshold-voltage swaps only (``repair_timing -sequence vt_swap``), so that no cell of the
  filter fence moves;
- removes the wires of the nets that the detailed route's 47 markers name, as the later rounds do with theirs.

A trial of these edits on the same extraction, in a session of its own (four passes of the swap, then 20
iterations of the repair), read:

===================================  ================  ===============  =================  ============
step                                 setup at SS       TNS at SS        hold at FF         SLVT share
===================================  ================  ===============  =================  ============
before the edits                     -47.3 ps          -28,018.8 ps     -9.2 ps            4.7%
filter's branch 20 ps later          -48.5 ps          -12,486.2 ps     -3.3 ps            4.7%
clock-pin slew and design rules      -35.1 ps          -14,172.3 ps     -9.4 ps            4.7%
swap, four passes                    -16.8 ps          -1,077.6 ps      -13.4 ps           10.5%
repair, first ten iterations         -9.6 ps           -199.9 ps
===================================  ================  ===============  =================  ============

The swap's passes found 1,236, 517, 425 and 282 endpoints within 5 ps and swapped 1,956, 24, 21 and 16 cells.
After it, the worst path (``u_sample_merge/sample_index0[6]`` to ``u_filter/bank0[415]``) still held four LVT
cells, since each pass swaps one path an endpoint and the counters' decode gives each endpoint several paths within
a few ps. The top's SLVT share stays far under the specification's 32%. A first attempt that took the four worst
paths of each endpoint in one pass had not ended its first pass after 20 minutes and was stopped.

The round itself (``make top-eco``, commit c6025fd, twelve threads on cores 0 to 11) repeated the trial's figures
up to the swap, whose eight passes swapped 1,956, 24, 21, 16, 15, 12, 8 and 3 cells (169 endpoints still within
5 ps after the last):

===================================  ================  ===============  =================  ============
step                                 setup at SS       TNS at SS        hold at FF         SLVT share
===================================  ================  ===============  =================  ============
swap, eight passes                   -11.0 ps          -312.8 ps        -13.4 ps           10.6%
repair, 40 iterations                +2.9 ps           0.0 ps
hold repair, 53 buffers                                                 +5.2 ps
===================================  ================  ===============  =================  ============

Repair resized 78 cells (76 threshold-voltage swaps and two size-ups, which the repair's last phase makes outside
the given sequence); the clock-pin slew repair added 19 buffers and made five leaf buffers BUFx16f, and the port
registers took four buffers. The round added 87 cells, changed 7, kept 2,130 swaps in place with their wires, and
took the wires of 81 nets and of the 26 nets that the detailed route's markers name. Each of its iterations took
about a minute on this top, so the repair and the hold repair took about an hour together.

Its route stopped once at the start with DRT-1231 (no access point for the scan enable of
``home_wr_data[111]``), which the router retry mends by taking the wires of that cell's four nets, and then read
**20,057 markers after pass 0** and 12,104 at 80% of pass 1, 16 minutes into it: the counts of a route of the
whole top (23,336 and 6,822 after passes 0 and 1 of the detailed route). The first version, with 199 swaps, had
read 6,654 after pass 0, and top-r26's first round, with 305, 4,879. The run was stopped.

First ECO round, third version
------------------------------

On the guess that the router counts a cell whose master changed as a new one, a third version (commit a7e8783) gave every
threshold-voltage swap its old master back before the route and the new one after it; the kit's L, R and SL views
of a cell differ only in their implant layers. It ran in a second worktree with a copy of the build folder, and
its edits repeated the second version's to the cell (the same figures at every step, 53 hold buffers, the same
retry at ``home_wr_data[111]``). Its route read **exactly 20,057 markers after pass 0** again, and 9,411 after
pass 1. The masters that the router sees at its start are therefore not the cause, and commit be2ac17 takes that
change back out. A session on ``6_final`` that swapped one of the filter's buffers (``u_filter/place4692``, SL to
L) showed that ``swapMaster`` keeps the cell's terminal ids, so the wires stay attached to the pins in the
database.

The marker report after pass 1 (``-drc_report_iter_step 1``) places 7,201 of the 9,411 markers in the filter
fence (x 40 to 170 um, y 0 to 45 um), on 3,439 distinct nets, nearly all of them the filter's own nets, and about
1,700 in the spine's clock hub (x 100 to 120 um, y 140 to 200 um), on the sample merge's nets and the sample
merge's leaf clock nets. By type: 4,310 end-of-line keep-outs, 3,001 shorts, 971 metal spacings, 727 end-of-line
spacings, 305 cut spacings; by layer 5,203 on M2 and 2,512 on M3. The router thus routed anew thousands of the
fence's nets that the round did not touch. The round's 2,130 swapped cells stand mostly in the fence, and the
first version, with 199 swaps and 12 moved buffers there, also left most of its markers in the fence; whether the
swaps reach the router by a way other than the masters it reads was not found.

What the second and third versions add to the first is, besides 1,931 more swaps: the wires of the 26 nets that the
detailed route's 47 markers name, all in the spine's clock hub; the router's marker report after every pass
(``-drc_report_iter_step 1``, from ``eco_round2.tcl``); one BUFx2 in front of the filter's clock gate, whose clock
net is routed again with its non-default rule; and four clock buffers at port registers. The first version had
none of these and read 6,654 after pass 0 with more cells changed (111 added and 31 changed, against 87 and 7).
The third version's route was stopped in its third pass.

First ECO round, fourth version
-------------------------------

All three versions' routes had stopped in pass 0 with DRT-1231 at the scan enable of ``home_wr_data[111]``'s
register, and the router retry had run the router a second time in the same session. Their logs show what that
second call does: it skips reading the design ("Reading design." appears once) and goes on with the first call's
half-routed one. The first version's second call reported 2,361 violations at 10% of its pass 0, the count at
which its first call had stopped at 60%, and ended that pass with 7,233; the second and third versions' stopped at
6,981 and read 20,057 after it. The marker counts above (6,654, 20,057, 9,411) are those of such second calls,
not of the round's edits.

The fourth version (commit 036b954) takes the retry out: the round clears the four nets of that register before
its route (``eco_route_clear_cells`` in ``flow/staysail_top/eco_round1.tcl``), and a route that still meets a pin
without access point stops the round with an error that names the cell. Its edits and repair repeated the second
version's to the figure (12 threads, cores 0 to 7 and 0 to 11): 87 cells added, 7 changed, 2,130 threshold-voltage
swaps kept in place with their wires, 81 wires destroyed and the 26 marker nets cleared. The route ran once, with
no DRT-1231, and took 2 hours 15 minutes:

==========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==
pass        0       1      2      3    4    5    6    7    8    9    10  11  12  13  14  15  16
markers     13,073  2,443  1,585  376  265  212  185  184  180  172  26  16  16  2   2   2   0
==========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==

Pass 0 works over the whole top (its progress read 3,778 markers at 20%, as the stopped calls had), so a round's
route costs about as much as the detailed route's first passes whatever the round changes. After pass 1, 1,678 of
the 2,443 markers lay in the filter fence and 641 in the spine's clock hub; from pass 7 on, all of them lay in the
hub, on the sample merge's nets. The route ended with **0 markers** and ``check_antennas`` found no violation.

Sign-off of the fourth version's ``7_eco`` (``--record``, seven jobs on cores 8 to 14, commit 036b954) gave
SIGNOFF FAIL: 26 checks passed, among them routing (0 opens, 0 shorts), DRC, LVS, IR, power, placement,
equivalence and the bench, and ``slack``, ``clocks`` and ``electrical`` failed:

==============================  ==================================================================================
check                           reading
==============================  ==================================================================================
setup at SS                     -204.5 ps, 2,258 of 11,490 endpoints, -148.3 ns in all;
                                worst ``u_vdds_rst_sync.stage2`` to ``u_cg_bus.u_icg/ENA``
hold at FF                      -45.5 ps, 41 endpoints (scan hops, ``gen_merge[3]`` to ``tbl_clear``); -38.6 ps at
                                TT, -27.2 ps at SS
slew at SS                      10 pins over 320 ps, worst 543.7 ps (``_08787_/A``)
capacitance                     1 pin over, ``wire10499/Y`` at 32.5 fF against 23.0 fF
clock-pin slew at TT            23 of 4,826 pins over 60 ps, worst 133.5 ps (``tbl_cmd[1]``)
==============================  ==================================================================================

The round's own extraction had read +2.9 ps of setup and +5.2 ps of hold after its repairs. The difference lies in
the nets that the round made: its repairs time them without wires, since their parasitics come only with the next
extraction (``flow/staysail_top/eco.tcl``). On the worst path, hold buffer ``hold10509`` (HB4xp67) stands beside
the driver it was inserted after (``place6771``, y 74.8 um) and drives a 75 um wire to ``_09200_`` (y 159.3 um):
21.1 fF at 398 ps of slew and 223 ps of delay. ``wire10499`` and ``wire10500``, which the round's design repair
inserted and which are HB1xp67 cells in ``7_eco``, drive 32.5 fF and reach 531 and 428 ps of slew. On the worst
hold path at FF, the capture clock of ``tbl_clear`` passes ``clock_slew_3``, which the round's clock-pin slew
repair placed beside that register, 126 um from its clock gate ``u_cg_bus.u_icg``: the gate's output net, new in
the round, and the buffer take 121.9 ps from the gate to the register's clock pin. The round's repairs need a wire
load on the nets that they make, from placement, before each later step judges them.

The second round (``make top-eco2``, unchanged, eight cores) started from this ``7_eco``: on its own extraction
its design repair resized three cells and added one buffer, and its swap of the failing paths' cells to SLVT (720
cells, SLVT share 13.0%) took setup at SS from -204.5 to -23.7 ps, hold at FF -40.5 ps before its own repair. It was stopped in its
setup repair, since its own new nets would have had no wires either.

Each round now estimates parasitics from placement before it reads its extraction (commit 321ab76): the nets
that the extraction holds keep their figures, and a net that a step makes or changes is estimated again from
placement. A scratch session on this ``7_eco`` with the second round's extraction read the same figures with and
without the estimate (worst slack -204.53 ps, ``hold10509/Y`` at 398.5 ps of slew); with it, a buffer inserted at
the far end of ``hold10509``'s wire left that net at 13.2 fF from placement, where the extraction reads 19.4 fF.
The first round runs again with this change; it had not ended when this record was written.
