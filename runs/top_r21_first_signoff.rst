Top run r21: detailed route, GDS and the first whole sign-off run
=================================================================

Top-r21's global-route database (commit e3c4ed1) was taken through detailed route, fill and GDS with the route
stage split in two (commit 83f9f75). This is the first whole ``signoff`` run of the top, in ``func``,
``func_iso`` and ``shift``, and the first run of the own checks on the routed top's netlist and parasitics.
The partition is part-r9's routed database, whose own run was repeated on the current RTL and passes.

Detailed route
--------------

The router repeated top-r21's earlier trajectory exactly at eight threads: 24,770 violations after pass 0, 236
after pass 16 and 1,630 after pass 17, the first rip-up pass. The stage was meant to stop before that pass, but
``-droute_end_iter 17`` names the last pass that runs, so the database holds the state after pass 17. The
route took 1 h 50 min, and fill, checks and the stream another 20 min. The next run ends after pass 16.

Sign-off's router check lists 1,617 markers, and they gather in one box of
14 x 16 um at the south end of the spine (x 98 to 112 um, y 36 to 52 um), 1,570 of them::

    Lef58EolKeepOut/M4    259      Short/M3                 216
    Lef58EolKeepOut/M3    177      Lef58EolKeepOut/M5       141
    Lef58CutSpacingTable/V3  118   Lef58EolKeepOut/M2       105

The box is where the spine meets the south band, between ``u_part3`` and ``u_part7`` and just above the filter
fence (which ends at y = 38.9 um). Its cells are no denser than elsewhere in the spine, and far less dense than
in the band:

==========================================  ==========  ===========  ==========
14 x 12 um box, after repair at global route  cell area   pins         pins/um2
==========================================  ==========  ===========  ==========
spine mouth (x 98 to 112, y 38 to 50 um)    44%         3,094        18.4
spine, y 200 to 212 um                      44%         2,801        16.7
spine, y 120 to 132 um                      41%         3,245        19.3
south band, x 120 to 134, y 20 to 32 um     68%         5,077        30.2
==========================================  ==========  ===========  ==========

What sets the mouth apart is the traffic through it: 2,060 nets have pins on both sides of y = 40 um, against
1,590 at y = 200 um, and below the partitions' lower edge they can only enter the spine and the two strips.
Global route showed no overflow there, so its capacity model overstates what the detailed router finds at
the mouth. ``doc/layout_top_spine_south.png`` (``make pictures``) shows M2 to M5 from x = 90 to 120 um and
y = 30 to 60 um, with M3 filling the spine down to its mouth. The deck's 163 markers and the 46 shorts found
by the trace lie in the same box, and no net is open.

Lowering the cell density at the mouth would not by itself free the tracks that these nets need. The next
probes hold back more of the global router's capacity over the mouth, so that it spreads the band's nets
between the spine and the strips, and spread the band's pins to the partitions along the mouth; each is
judged by a detailed route of the mouth, since global route does not show the fault.

Sign-off
--------

``signoff run signoff/staysail_top.toml --record`` on the routed top (1,907 s on seven cores) gave
SIGNOFF FAIL with 20 checks passed:

==========  ======================================================================================
check       result
==========  ======================================================================================
slack       setup at SS -100.8 ps in ``func`` and ``func_iso`` (2,410 of 11,482 endpoints, -97.1 ns
            in all); TT +115.0 ps, FF +170.4 ps; hold at TT -3.5 ps (``pc_drain_req`` into
            ``drain_request``), SS +2.4 ps, FF +0.2 ps; ``shift`` +4.13 ns setup
electrical  slew over 0.32 ns on 74 pins at SS, worst 0.768 ns at the scan_out gates' ``scan_mode``
            input, and on 8 scan enable pins at FF (0.341 ns); capacitance passes
clocks      port skew 62.2 ps at SS (limit 50 ps), ``drain_request`` at 666 ps against a mean of 604 ps;
            clock slew 49.6 ps at TT, latency 604 ps and skew 125 ps at SS
routing     1,617 router markers, 0 open nets (above)
drc         163 markers in seven spacing rules on M4 to M7 and V4 to V6, all in the same box
lvs         46 shorts in the same box, 0 opens, ports, wells and cells clean
power, ir   stopped on a configuration error: the top named the register file's power, which is a
            macro only inside the partition
levels      the partition's recorded run predated the last RTL changes at the top
passed      lock, design, bench, coverage, mutants (29 of 30, 15 of 20), gatesim, size, equiv, rtl,
            structure, crossings, placement, macros, grid, parasitics, corners, constrained, exceptions,
            sdc, goals
==========  ======================================================================================

The configuration no longer names the register file's power at the top, where each partition counts with its
own run's 38.67 mW, and the partition's run was repeated on the current RTL and bench (SIGNOFF PASS, 28
checks). The second whole run (``--record``, 1,856 s, with the misses above in the pending list) then passed
22 checks. Power gives 318.9 mW on ``test=workload`` at TT, and the static drops are 0.598% on VDD (at the
spine's south end), 1.774% on VDDS (at ``u_part6``) and 1.475% on VSS, against 2.0%. Its only failure was the
pending row for ``levels``, which then passed, so the row was removed; ``--only levels`` passes without it.
Every other failure is on the pending list, with the figures above. A third whole run without the row (about 1,720 s,
figures compared with the recorded ones) reads SIGNOFF OPEN: 24 checks pass, and routing, drc, lvs, slack,
clocks and electrical are open.

Timing after routing
--------------------

Extraction made setup far worse than the route stage's estimate. The flow's own extraction with the kit's rules
(``flow/staysail_top/eco.tcl``) reads the same -100.8 ps as sign-off.

==========================================  =============  ============  ===========
top-r21, SS setup and FF hold               worst setup    setup TNS     worst hold
==========================================  =============  ============  ===========
after the tree, placement parasitics        -68.2 ps       -55.1 ns      +9.7 ps
after repair at global route (estimate)     -31.5 ps       -0.09 ns      +5.8 ps
routed, extracted (sign-off)                -100.8 ps      -97.1 ns      +0.2 ps
==========================================  =============  ============  ===========

The worst paths start at the reset synchronizer, the drain request and the sample index, whose clocks arrive
650 to 707 ps after the edge, and end at the table and filter clock gates and at filter and home registers
clocked at 390 to 570 ps. Clock latency spans 318 to 707 ps, much as after the tree (338 to 719 ps), so the
spread of the tree did not grow in routing. Where the extra delay on the data paths comes from against the
global-route estimate has not been traced yet.

Own checks on the routed top
----------------------------

==================  ===================================================================================
check               result
==================  ===================================================================================
flat timing         fails: setup at SS -100.8 ps inside the top and +65.4 ps across the boundary; hold at
                    TT -6.6 ps in every mode, at FF -2.2 ps in ``func`` (+3.2 ps across the boundary)
scan shift          passes: 36 chains, 47,126 bits
four-state reset    passes: 34 top outputs known from cycle 73, 80 partition outputs from cycle 10
sequencing          passes: 0 isolation errors, 0 unknown outputs, 1,004 of 1,004 home writes replayed
idle power          passes: 1.802 mW idle against 137.96 mW at full load (1.31%), TT parasitics of both
                    levels
SLVT, utilization   pass
UPF                 passes
IR maps             ``doc/ir_VDD.png`` and ``doc/ir_VDDS.png`` from the ``--only power,ir`` run; the VDDS
                    map failed first, because VDDS reaches only the eight partitions at the top, and now
                    has one square for each
==================  ===================================================================================

Timing ECO
----------

A first ECO stage (``make top-eco``) extracts the routed top with the kit's rules, repairs slew and the worst
10% of setup endpoints, legalizes only new and resized cells, and routes the touched nets again. Repair
resized 714 cells (568 of them by Vt) and added 19, and 1,572 nets lost their wires. The detailed route that
followed stopped with a segmentation fault after guide connectivity errors (``checkConnectivity break``) on
nets that the repair had not touched, so the stage has not completed and no patched top exists.

What failed or was not run
--------------------------

- Setup at SS, hold at TT, slew, port skew, and the routing, DRC and short markers, as listed above.
- The ECO's detailed route, and with it any sign-off of a patched top.
