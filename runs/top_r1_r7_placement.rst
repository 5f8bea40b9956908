Top runs r1 to r7: first placement
==================================

These runs took the top from synthesis to a legal placement at 1 GHz.
Timing is at SS with ideal clocks, 30 ps of setup uncertainty and 5% derates, on placement estimates, in the flow's
``implement`` mode (``func`` with ``scan_en`` free).
The partitions are the placed 32-line abstract of ``build/staysail_part/views`` (104.7 x 104.5 um, written before
the partition moved to 16 lines), so every figure here is an estimate on a stale view.
Runs r2 to r6 ran from settings that were not yet committed; the table's commit is the first that holds them.
Runs r1 to r5 used the 32-line top netlist, r6 and r7 the 16-line one (30,016 cells from synthesis).

Cause
-----

r1 had the band at 32 um and routability-driven placement.
After electrical repair the worst path ran from ``sample_index1`` through the filter's counter read and write to
``u_filter.bank1[244]``, which the placer had put in the spine at (118, 77) um::

    _57494_/Y   879.0  (129.8, 60.3)  AND5x1
    _31708_/Y  1561.2  (126.4, 49.0)  BUFx2
    u_filter.bank1[244]$_DFF_P_/D  1644.4  (118.2, 77.5)   slack -697.3

In r2 (band 40 um, ABC at 700 ps, density 0.75) routability inflation spread the filter over both strips and the
spine, up to y = 149 um, and the same path read -939 ps.
A region alone (r3) did not hold the filter: without a ``dbGroup`` the placer ignored it, and the path read -1,107 ps.

With the group (r4) the filter stayed in its fence, and repair reached -207 ps, but legalization failed on 82 cells
(DPL-0036): repair buffers left inside the exclusive fence, and the south pins' buffers, which ``place_pins`` had put
in the middle of the south edge, under the fence.
r5 added the repair buffers inside the fence to its group and still failed on 51 port buffers at y = 0.04 um.
r6 kept the fence 3.24 um above the core's bottom, and the placement check failed on two endcaps across the fence's
top edge (DPL-0008, region placement check).

In r4 to r6 the worst path started at the ``rst_n`` synchronizer: ``top_rst`` was buffered as one chain up the spine
to its inverter at (114, 407) um and back down to the drain engine, about 450 ps of wire on a one-cycle path.

Fix
---

- The filter sits in an exclusive fence of 76 um across the middle of the band, from 3.24 um above the core's bottom
  to a row edge below the band's top, and repair buffers inside it join its group before legalization.
- The band is 40 um high, and ABC maps for 700 ps.
- Global placement is timing-driven and not routability-driven (r7). That alone took the pre-repair slack from
  -2,293 ps to -176 ps, because the reset and clear nets were no longer strung along the spine.
- ``buffer_ports`` uses BUFx2 (the default had taken the HB3xp67 delay cell), and the scan pins are timed at 200 ps
  outside at the functional period, since at 500 ps the crossing from the south edge to ``u_part4/scan_in`` failed.

=========================  ============  ============  ============  ==============
figure                     r1 (global)   r4 (global)   r7 (global)   r7 (placed)
=========================  ============  ============  ============  ==============
setup WNS, SS              -1,550 ps     -2,293 ps     -176 ps       +16.4 ps
setup TNS, SS              -2,075,494    -7,499,409    -12,605       0
hold WNS, FF (ideal)       +9.2 ps       +15.2 ps      +12.7 ps      +11.4 ps
cells (no taps)            35,306        34,564        30,578        32,238
cell area                  4,711 um2     4,685 um2     4,142 um2     4,267 um2
SLVT share                 0%            0%            0%            0.9%
=========================  ============  ============  ============  ==============

r1's global WNS is the unbuffered ``pc_iso_en`` net to the 16 isolation flops, which repair then fixed.
In r7, each sign-off mode on the placed database reads: ``func`` and ``func_iso`` +16.4 ps setup at SS and +11.4 ps
hold at FF, ``shift`` +4,392 ps setup and +16.9 ps hold.
The worst path is the filter's counter update into ``u_filter/candidate_valid`` (29 cells, 923 ps of 939.5 ps), from
``sample_index1[5]`` through the one-hot select, the 256-way counter read (a chain of AND4 and AND5 cells), the
increment, the smaller-of-two and the threshold compare.
The next ones are the counter writes ``u_filter/bank1[45]`` and ``bank1[505]`` at +17.1 ps.

``signoff run signoff/staysail_top.toml --early build/staysail_top/4_place.odb`` gave SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passed in every mode.
``scripts/check_top_floorplan.tcl`` passed on the placed top and failed, as it must, with 29 faults on the copy that
``tests/cases/top_floorplan_bad.tcl`` breaks.

r8 repeated the repair on r7's global placement with ``scan_mode`` buffered at its pin: ``buffer_ports`` had skipped
it, because the flow's mode holds it by case analysis.
It placed at +19.7 ps setup (SS) and +7.3 ps hold (FF, ideal) with 32,713 cells, 4,308 um2 and 3.0% SLVT.
``func`` reads +19.7 ps and +10.1 ps, ``shift`` +4,386 ps and +17.5 ps; the early run and the floorplan check
passed again. Only ``clk`` is left without a port buffer, for the clock tree to drive.

r9 is the same flow on the 16-line partition's placed views (93.1 x 93.15 um), which moved the die to
210.2 x 428.8 um and the bump map with it (36 VDD, 36 VDDS and 32 VSS bumps).
Its strips are 6.0 and 6.03 um, the spine 12.0 um, the channels 4.0 um and the north strip 4.1 um.
It placed at +12.3 ps setup (SS) and +14.3 ps hold (FF, ideal) with 32,777 cells, 4,330 um2 and 2.9% SLVT;
``func`` reads +12.3 ps and +14.4 ps, ``shift`` +4,428 ps and +16.4 ps.
Its worst path runs from the sample merge's round-robin pointer ``u_sample_merge.last_pick[0]`` through the pick of
one of eight sample buffers, the line select and the hash XORs into ``sample_index1[4]`` (28 cells, 934 ps of
946 ps), ahead of the filter's update paths.
The early run and the floorplan check passed on it.

Not run yet: routing, extraction, and sign-off timing, IR and power, on the 16-line partition's views.
