Partition run r4: clock tree and post-tree repair
=================================================

This run was made with 32 hot lines on four ``fakeregfile_128x64`` (8.36 x 33.6 um).

The placed partition of r3 (same flow, later RTL) got its clock tree, the constraints were read again with
``clock_tree_built`` set so that port budgets count from the tree's mean arrival, and setup and hold were
repaired with propagated clocks at SS and FF.

The tree builder found eleven clock nets below ``clk``: the table gate (2,240 flops), the four lane gates
(about 375 flops and one register file each) and the ungated registers (1,823).
It separated the register-file clock pins from the flops of each lane, as the lane gates drive both.
Fifteen delay buffers balanced the branches::

    [INFO CTS-0010]  Clock net "table_clk" has 2240 sinks.
    [INFO CTS-0011]  Clock net "g_lane\[0\].lane_clk" for macros has 2 sinks.
    [INFO CTS-0036]  inserted 15 delay buffers

Insertion delay reached about 340 ps at the farthest queue flops.
Hold repair added 823 buffers for 958 endpoints, most of them scan inputs and register-file data inputs.

==========================  ================  ==========
figure                      after the tree    repaired
==========================  ================  ==========
setup WNS, SS               -175.0 ps         +20.2 ps
setup TNS, SS               -925.4 ps          0 ps
hold WNS, FF                 -33.5 ps         +10.0 ps
cells (no taps)             34,248            35,074
utilization (with taps)      55.4%             56.3%
SLVT share                    0.7%              0.9%
==========================  ================  ==========

The worst setup endpoints are the FP32 alignment (``u_fp32_add/s1_small[0]``) and the register-file write data,
both at +20 ps, which is the repair margin.
These figures rest on placement estimates and on the typical-only register-file view, so they are estimates.
Not checked yet: clock slew and port-register skew against the sign-off limits, which need the routed database.
