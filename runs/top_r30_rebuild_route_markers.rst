Top run r30: top-r29's flow built again, and the detailed route's markers pass by pass
======================================================================================

The build folder was empty at the start of this run, for the third time in a row: part-r10's and top-r29's
databases were gone, top-r29's detailed route with them. The partition and the top were built again with ``make``
from the committed files. The only change to the flow is that the top's detailed route writes its markers after
every pass (commit 3a5920e), so that where each pass spends its time can be read. Top-r28's record left that
open (run record *Top run r28: the mended RTL laid out again on a new machine*, section "Detailed route").

Partition
---------

``make part-gds`` rebuilt part-r10 (the partition's RTL, constraints, flow and sign-off configuration equal those
of commit 123557c) in 54 minutes on eight threads (cores 0 to 7), from 15:03 to 15:57. The detailed route ended
with 0 markers. ``signoff run signoff/staysail_part.toml -j 15`` then read SIGNOFF PASS with 29 checks in 12
minutes. Its ``record`` check matched all 20 recorded figures: setup +13.477 ps at SS, hold +0.158 ps at FF and
49.779 mW on the FP32 window. ``make part-model`` wrote the measured model, each corner in sessions of its own,
in 5 minutes.

CI from a fresh clone with an empty HOME passed 9 of 9 on commit b665f51 on this machine (1,601 s, cores 12 to 14).

Top to global route
-------------------

``make top-route`` ran on twelve threads (cores 0 to 11). Synthesis started at 16:14, ``5_cts`` was written at
16:50, ``6_1_balanced`` at 17:05 and ``6_1_global_route`` at 18:02, so the top took 1 hour 48 minutes to the end
of global route. Every figure that top-r29's record and run list give for these stages came out the same, to the
tenth of a picosecond and to the cell:

=======================  ===================  ===================  ============  ===========  ========
stage                    setup at SS          TNS at SS            hold at FF    SLVT share   cells
=======================  ===================  ===================  ============  ===========  ========
``4_place``              +5.2 ps              0.0 ps               +13.0 ps      3.0%         33,738
``5_cts``                -84.7 ps             -920.6 ps            -59.1 ps      3.9%         34,286
``6_1_rebalanced``       -102.8 ps            -18,844.6 ps         -63.9 ps      3.9%         34,291
``6_1_vt_swapped``       -65.8 ps             -396.4 ps            -63.9 ps      14.1%        34,371
``6_1_long_nets``        -50.9 ps             -2,696.6 ps          -7.6 ps       14.0%        34,767
``6_1_global_route``     -50.8 ps             -810.1 ps            -11.2 ps      14.6%        34,767
=======================  ===================  ===================  ============  ===========  ========

Top-r29's databases are gone, so the two were not compared byte for byte. The SHA-256 of this run's
``6_1_global_route.odb`` is ``9761baf8470ca33acad27906fcedf902434584343003eb387dfdfab5d2cc48ac``, for a later
build to compare with.

Hold at global route
--------------------

Top-r29's record left open which endpoint had moved the stage's hold at FF from -7.6 ps (``6_1_long_nets``) to
-11.2 ps (``6_1_global_route``). A probe session on cores 12 to 14 read this run's ``6_1_global_route.odb``. It
used the stage's route estimate and read the constraints again after the parasitics, as the stage does. It read
hold **-7.6 ps at FF**, +1.8 ps at TT and +1.2 ps at SS. The -11.2 ps is thus the figure of the repair session,
after its last swap, and not what a fresh session reads from the written database. Top-r29's probe of its own
database had also read -7.6 ps. Why the two sessions differ was not found.

The probe's worst hold path at FF runs from ``u_part7/smp_line[6]`` through the clamp gate
``gen_clamp[7].u_clamp_spine.gen_bit[16].u_and`` and one gate of the sample merge into
``u_sample_merge/buffer_line[244]``. The launch reaches the partition's clock pin at 226.7 ps, and the partition's
early clock-to-output arc adds 215.7 ps. The capture clock reaches the register at 471.5 ps, through the tree
builder's six delay buffers (``delaybuf_13_clk`` to ``delaybuf_18_clk``) ahead of the sample merge's clock gate
and a leaf buffer with 55.7 ps of delay. The path misses by 7.6 ps after 8 ps of uncertainty. The ECO rounds repair
hold on the routed top's extraction.

Detailed route
--------------

The detailed route started at 18:02 on twelve threads (cores 0 to 11). Pin access took 2 minutes 51 seconds. The
router's passes, with the markers after each and the time that it reports for each, against top-r28's:

====  ========  =======  =================  =================
pass  markers   minutes  top-r28's markers  top-r28's minutes
====  ========  =======  =================  =================
0     23,798    23.5     23,336             20.2
1     7,053     28.2     6,822              22.4
2     6,503     17.9     6,776              18.5
3     1,662     14.6     1,544              14.4
4     1,189     7.8      1,143              8.5
5     1,017     8.5      1,054              6.4
6     904       8.9      1,023              7.5
7     901       7.3      871                6.1
8     774       9.3      750                7.3
9     652       9.6      578                9.0
10    327       8.2      273                7.9
====  ========  =======  =================  =================

The route was still running when this record was written, and the table holds the passes that had ended by
then. Passes 0 to 10 took 143.8 minutes in all, 12% longer than top-r28's 128.2, and each left
between 12% fewer and 20% more markers than the same pass of top-r28's.

The marker report after each pass from pass 1 on (``reports/6_route_drc.rpt-N.rpt``; the router writes none after
pass 0) was counted by ``scripts/route_markers.py``, which places each marker by the centre of its box. The
regions are the south band around the filter fence (x 40 to 170 um, y 0 to 45 um) and the spine's clock hub (x 100
to 120 um, y 140 to 200 um), as in top-r28's record:

====  ========  ==================  ===============  ==========
pass  markers   south band          spine clock hub  elsewhere
====  ========  ==================  ===============  ==========
1     7,053     2,965               2,570            1,518
2     6,503     2,593               2,482            1,428
3     1,662     122                 1,490            50
4     1,189     1                   1,187            1
5     1,017     0                   1,017            0
6     904       0                   904              0
7     901       0                   901              0
8     774       0                   774              0
9     652       0                   652              0
10    327       0                   327              0
====  ========  ==================  ===============  ==========

After pass 1, 1,518 markers lay outside both regions, 1,234 of them in the spine (x 100 to 120 um) above and below
the hub; by layer they were on M3 (676), M2 (343) and V3 (192). M7, the only layer that the top's wires have over
the partitions, held 39 of the 7,053 markers. After pass 1, then, the markers are not on the partition grid's M7
straps, one of the two changes that top-r28's record did not separate, but in the filter's band and the spine.

From pass 3 on, the filter's band is nearly clear and the spine's clock hub holds almost all the markers, and
from pass 5 on all of them, so the later passes, which top-r28's record found to keep about two threads busy for 7
to 9 minutes each, work there. The 1,490 hub markers after pass 3 lie between x 102 and 108 um and y 150 and 190
um, 718 of them between y 160 and 170 um and 399 between y 180 and 190 um. By type they are 549 end-of-line
keep-outs, 467 shorts, 215 metal spacings, 130 end-of-line spacings and 109 cut spacings; by layer 742 on M3, 276
on M2, 164 on M5 and 155 on M4. About half their nets are the sample merge's (1,520 of the 2,863 signal-net names
that the markers list, counted once for each marker that names them), then unnamed top nets and the merge chain's
``drn_beat`` nets (147). Only 102 of the 1,490 name VDD or VSS, so the strap column's via stacks are not the main
source of the markers; the counts point to the sample merge's and the merge chain's own wires in the 12 um spine.
No change to the spine was tried.

What this run does not show
---------------------------

- ``6_final``, the ECO rounds and sign-off. The detailed route was still running when this record was written,
  and the session ends before an ECO round could end after it.
- Whether this machine is slower than the one that routed top-r26. The partition's ``part-gds`` took 54 minutes
  here, as on top-r29's machine. It was not run on top-r26's machine with the same inputs.
