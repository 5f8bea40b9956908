Top run r22: closure of the spine's mouth, the clock balance and the route estimate
====================================================================================

Top-r22 is the first run of the top after top-r21's sign-off. It takes each class of miss from that run to its
cause and carries every fix that could be justified on the r21 databases into one run from synthesis to
detailed route. The partition is part-r9, unchanged. Figures at placement and global route come from the
stages' own reports, and the routed figures from ``signoff`` and the project's own scripts, as named.

Nets across the spine's mouth
-----------------------------

Top-r21's router markers gathered where the spine meets the south band. We counted the nets that cross the
spine's mouth (y = 40 um, the partitions' lower edge) and each boundary between partition rows, by the unit
that drives them and the units that they reach through buffers (``make top-cut-nets``, which runs
``scripts/cut_nets.py``). An unnamed gate counts with the named registers that feed it within six levels of
logic. A net counts when it has pins on both sides of the cut::

    y = 40 um, top-r21 after placement: 633 nets
      213  table master and drain engine      148  drain merge and home port
      113  sample stream                       54  scan
       52  filter                              47  clamps and isolation
        4  configuration

Routed, 624 of top-r21's nets cross y = 40 um with pins on both sides (and 9 more with pins below only), on M3
(299), M5 (217), M7 (120), M2 (11) and M4 (5). The spine's 12 um give about 333 M3 and 250 M5 tracks, so M3 and
M5 were nearly full at the mouth. The figure of 2,060 nets in top-r21's record came from a count that was not
kept, and this script gives 632 on the same routed database.

What the data flow needs at the mouth is one drain bus (128 data bits, mask, chunk, kind, last, valid and
ready, about 140 nets), the merged sample stream (about 40), the table bus (42), the configuration path, the 36
scan chains' hops and the reset, scan and isolation controls: about 350 nets. The excess was the table master
and the drain engine. Global placement had pulled most of both up into the spine's first row, next to the
table bus and the sample stream, so their own nets and those to the filter crossed the mouth about 200 times.

The fix keeps both units in the band. Synthesis keeps the hierarchy of ``staysail_top_table_master`` and
``staysail_top_drain_engine``, so that their cells carry their names, and the floorplan puts them in an
exclusive region of 34 x 35.4 um beside the filter's fence (``BAND_LOGIC_FENCE_UM``). Buffers that the tree or
repair place inside either fence join it before each legalization (``join_fences``). The band's rows outside
the fences held only 15% of their area in cells, so there was room. At placement:

=============  =========  =========  ==========  ==========
run            y = 40 um  y = 135    y = 232     y = 329
=============  =========  =========  ==========  ==========
top-r21        633        600        473         378
top-r22        445        487        478         324
=============  =========  =========  ==========  ==========

At the mouth top-r22 has 183 nets of the drain merge and home port, 81 of clamps and isolation, 63 of the
sample stream, 49 of scan, 35 of the filter, 28 of the table master and drain engine and 5 others. The drain
merge's lowest stage still places part of its glue below the mouth, which costs about 40 nets more than the one
bus.

Clock
-----

The clock pin now stands at the spine's foot (x = 105.1 um on the south edge) and is left out of the placer's
pin moves, so that the tree's root sits under the spine. The latest root sink after the tree came at 659.4 ps
(top-r21: 716.2 ps), all at SS on placement estimates.

The reset synchronizers are no longer lengthened to the latest sink (``CLOCK_BALANCE_EXEMPT``). They launch
the reset terms of every clock gate's enable, which the gates capture at their own clock pins near the root, so
padding them to the registers' arrival only moved those paths late (top-r21's worst path, -100.8 ps, ran from
``u_rst_sync.stage2`` at 689.9 ps to ``u_cg_table``'s enable, captured at 386.6 ps).

The tree is balanced again on route estimates in the global-route stage. Routed, top-r21's root sinks spread
from 618.4 to 710.3 ps on the route estimate, where the placement estimate had put them at 685.5 to 718.4 ps.
Each round trims the chains of sinks that overshoot the latest unpadded sink, lengthens those that fall short,
legalizes and routes the changed nets, and measures again. On top-r21's database the rounds brought the sinks
other than the synchronizers to 644.3 to 678.8 ps. On top-r22 the sinks other than the
synchronizers went from 544.9 to 636.9 ps to 573.7 to 621.2 ps, toward a target of 611.5 ps.

``make clock-groups`` measures insertion delay, spread and the 5% derate's cost by group of sinks. On
top-r21 the gated registers shared only 167 ps of their 604 ps with the root, so a path between two of them
paid 42.8 ps of derate on average and 58.9 ps at worst (``runs/top_r21_clock_groups.rst``).
On top-r22 (routed, sign-off's SS parasitics) the picture is much the same, so the tree's shape, not its balance,
sets the derate's cost, and the redesign that the cost calls for (gates and early registers at the pin, a
strong shared trunk up the spine, shorter late branches) has not been done:

======================================  ======================  ======================
SS, routed                              top-r21                 top-r22
======================================  ======================  ======================
gated registers, min / mean / max       540.9 / 603.9 / 630.1   550.0 / 583.1 / 639.3
shared with the root                    167.1 ps                123.5 ps
derate cost between gated registers     42.8 / 58.9 ps          44.3 / 64.7 ps
reset synchronizers                     645.5 to 653.9 ps       465.5 to 504.5 ps
isolation flops                         614.4 to 660.4 ps       524.5 to 597.0 ps
partition pins with their 284.6 ps      611.5 to 642.4 ps       585.9 to 603.5 ps
======================================  ======================  ======================

We have not traced why the shared part shrank.

Route estimate
--------------

The platform's layer values put 40% too little capacitance on the long M3, M5 and M7 nets, which made
top-r21's repair at global route see -31.5 ps where extraction gave -100.8 ps
(``runs/top_r21_estimate.rst``). Repair at global route now runs on values fitted to top-r21's extraction
(``flow/common/estimate_rc.tcl``), while the tree is balanced on the platform's values, whose clock arrivals
agree with extraction within 13 ps. The balancing's database edits left the estimator refusing the resizer
(EST-0104), so repair runs in a session of its own (``route_repair.tcl``).

On top-r22's rebalanced database the fitted values read -121.3 ps at SS where the platform's values read
-21.8 ps before the rebalancing. 1,944 of the violating endpoints run from ``sample_index0`` and
``sample_index1`` to the filter's counters. Those registers sit in the sample merge at y = 166 to 178 um in the
spine, so their paths carry about 130 um of wire into the filter's decoders in the band. Setup repair (150
passes) brought the stage to -73.3 ps and -89.5 ns in all, and the bounded hold calls to +5.0 ps at FF; the
first call stopped at its cap with ``sample_valid``'s scan input stuck at -53.7 ps, and the second repaired it.

====================================  ==========  ===========  ==========
global route, SS setup, FF hold       WNS         TNS          hold
====================================  ==========  ===========  ==========
top-r21 after repair, platform values -31.5 ps    -0.1 ns      +5.8 ps
top-r22 before repair, platform       -21.8 ps    -0.8 ns      -42.8 ps
top-r22 rebalanced, fitted values     -121.3 ps   -149.4 ns    -79.4 ps
top-r22 after repair, fitted values   -73.3 ps    -89.5 ns     +5.0 ps
====================================  ==========  ===========  ==========

Hold
----

Hold is repaired at global route at SS, TT and FF together (``runs/top_r21_hold_slew.rst`` found the TT miss
of top-r21 to be a corner that repair never loaded).

The stall that earlier runs met was seen again. After setup repair at the tree stage, one ``repair_timing
-hold`` call added 651 buffers in 730 passes while the worst slack stayed at -34.8 ps (``drain_request``'s scan
input) and the total at -116.3 ps. On a copy of the same database, a probe ran setup repair as the stage does and
then hold repair in bounded calls: the first call reached ``drain_request``'s scan input at -34.8 ps when it
hit its buffer cap, and within ten passes the next call had lifted that pin above -17.4 ps, the worst slack
then left. Within one call the repair stops making progress on that pin, and a new call on the same database
does not. We did not trace
the repairer's internal state further. The tree stage no longer repairs hold, and the global-route stage and
the ECO run hold repair in bounded calls.

The drain request's clock comes from the tree's branch for the root-level registers, whose last wire runs about
126 um from a buffer in the spine to the band. At FF that wire put the register 76 ps after the reference
register, which is why its input needs so much hold delay there.

Slew
----

``scan_mode`` is held constant in the flow's mode, and repair passes over constant nets. It is freed for
``repair_design`` at global route and in the ECO (``runs/top_r21_hold_slew.rst``). Sign-off's ``electrical`` check passes on top-r22 (74 pins over the limit on top-r21).

Detailed route and sign-off
---------------------------

The global route had no overflow and 374,678 um of wire (top-r21: 435,757 um), with half as much on M6 and M7.
The detailed route ran on twelve threads (top-r21: eight) and ended after 40 minutes at 7 markers:

=======  =================  ==================
pass     top-r21 markers    top-r22 markers
=======  =================  ==================
0        24,770             22,226
1        8,624              5,050
2        8,144              4,501
3        2,533              272
4        1,964              29
5 to 6   1,687 to 1,474     19
7 on     1,408 to 236       7
=======  =================  ==================

The seven lie where top wires meet the partitions' inner edges: six M4 spacing markers along ``u_part2``'s edge
(x = 99.1 um) and one on M2 at ``u_part7``'s. None is at the spine's mouth.

``signoff run`` on the routed top (``make top-signoff``, about 28 minutes) read 23 checks passed:

==========  ==================================================================================
check       top-r22 (top-r21 in brackets)
==========  ==================================================================================
slack       setup at SS -64.0 ps, 1,957 endpoints, -60.4 ns in all (-100.8 ps, 2,410, -97.1 ns);
            TT +92.1 ps, FF +151.5 ps; hold -7.7 ps at SS, -5.9 ps at TT, -12.7 ps at FF on 2, 8
            and 10 scan inputs fed from the sample merge (+2.4, -3.5, +0.2 ps); shift setup passes
electrical  passes (74 pins over the slew limit)
clocks      port skew 57.5 ps at SS, limit 50 ps, three isolation flops early (62.2 ps);
            clock-pin slew at TT 171.9 ps at the reset synchronizers, 17 pins over 60 ps (passed)
routing     7 markers (1,617)
drc         2 markers of M5.W.3 on the clock pin's shape, 48 nm wide, an even multiple of M5's
            minimum width (163 markers in 7 spacing rules)
lvs         passes: 0 shorts, 0 opens (46 shorts)
power, ir   318.4 mW; drop VDD 0.849%, VDDS 1.774%, VSS 1.475% against 2.0%
record      fails: cell area, setup slack and wire length moved past the recorded figures
==========  ==================================================================================

The clock pin's shape comes from the floorplan's ``place_pin`` (``-pin_size {0.048 0.240}``); the other pins on
M5 are 24 nm wide. The slew at the reset synchronizers comes from the rebalancing: their chains were removed,
which left each pair at the end of a long clock wire.

Timing ECO
----------

The ECO stage ran on top-r22's routed database with extraction in a session of its own. It adds a buffer
beside each register clock pin over 100 ps of slew at SS and makes the leaf buffers of pins over 70 ps
stronger (5 buffers and 6 leaf buffers on top-r22). Its first full run was stopped while setup repair, on
every tenth violating endpoint, was still working after 230 passes and 27 minutes with the worst slack
unmoved at -30.1 ps (from -64.0 ps) on the stage's own extraction. The stage now repairs the worst paths only.
The run with that change (commit 7afaaa8, seven threads) read, on the stage's own extraction
without sign-off's derates:

==========================  ===================  ===================
SS setup, FF hold           before the ECO       after repair
==========================  ===================  ===================
setup WNS                   -64.0 ps             -26.1 ps
setup TNS                   -63.3 ns             -13.1 ns
hold WNS                    -12.7 ps             +5.2 ps
==========================  ===================  ===================

Repair resized 291 cells (274 of them to a faster Vt), added 45 hold buffers in one call and the 5 clock-pin
buffers, and strengthened 6 leaf buffers. The stage then legalized only the new and changed cells and took the
wires off 1,023 of the 1,074 nets that they touch, 3 of them for pin swaps alone. Its detailed route, on those
nets with the rest of the routing kept, went from 2,885 markers after pass 0 to 320, 286 and 24 after passes 1
to 3, and was still running when this record was written, so the patched top has no final marker count,
stream or sign-off run yet.

Not checked
-----------

- The ECO's patched top has not been signed off.
- The detailed route ran on twelve threads, not the eight of ``config.mk``, so another run at eight threads
  will not repeat it exactly.
- The fitted layer values come from top-r21 alone, and ``make own-estimate`` was not run on top-r22.
- The sample-stream fence was judged at placement and after the tree only (``runs/top_r23_sample_probe.rst``).
- The clock tree's shape is unchanged: the root gates still split it at the root, and the derate's cost between
  gated registers did not fall.
