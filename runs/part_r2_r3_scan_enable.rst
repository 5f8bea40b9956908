Partition runs r2 and r3: scan enable in the flow's timing
==========================================================

These runs were made with 32 hot lines on four ``fakeregfile_128x64`` (8.36 x 33.6 um).

Both runs placed the partition through repair and legalization with a fanout bound of 24.
Timing is at SS with ideal clocks, 30 ps of setup uncertainty and 5% derates, in the flow's ``implement`` mode,
which is ``func`` with ``scan_en`` left free so that shift paths get hold repair.

Cause
-----

In r2 every failing endpoint was an SE pin::

    u_table/word_valid[177]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)  906.71  976.77  -70.06 (VIOLATED)
    g_lane[3].u_lane/p6_sum[19]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  916.63  982.04  -65.41 (VIOLATED)

With a 500 ps input budget, ``scan_en`` had 470 ps to reach 5,557 scan flops at 1 GHz.
No sign-off mode times that path: ``func`` holds ``scan_en`` at 0 and ``shift`` at 1.
Repair spent its effort there, and the functional paths read -59.9 ps in ``func`` on the same database, led by the
FP32 alignment in stage 1 (``u_fp32_add/s1_small[0]``, 28 cells from ``in_a``).

Fix
---

The ``implement`` mode now leaves out setup from ``scan_en`` (a false path that only the flow's mode carries),
and keeps its hold paths.
Routability-driven global placement was dropped at the same time, which took global placement from about 8 to
4.6 minutes.

========================  ===========  ==========
figure                    r2           r3
========================  ===========  ==========
setup WNS, SS              -70.1 ps      +9.2 ps
setup TNS, SS             -36,101 ps      0 ps
setup WNS in ``func``      -59.9 ps      +9.2 ps
hold WNS, FF (ideal)        -4.2 ps     -0.03 ps
cells (no taps)            33,912       33,952
cell area                 4,547 um2    4,551 um2
utilization (with taps)       54.8%        54.8%
SLVT share                    0.3%         0.7%
========================  ===========  ==========

The worst setup path in r3 ends at the lane's register-file write data (``g_lane[0].u_lane/u_ram.write_data[25]``).
The worst hold endpoint is the register-file input ``wdata_in[23]`` of lane 2 (58 ps of required hold against
57.97 ps with ideal clocks), which hold repair after the clock tree must cover.
Not run yet: clock tree, routing, extraction and the sign-off timing on those.
