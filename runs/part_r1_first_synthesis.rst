Partition run r1: first synthesis and global placement
=======================================================

This run was made with 32 hot lines on four ``fakeregfile_128x64`` (8.36 x 33.6 um).

The first partition RTL synthesized with the lanes, FP32 adders, queue, table and drain kept as hierarchy, ABC
mapping for delay at 1,000 ps and LVT cells only.
The flops were then swapped to SDFH scan flops, the core was sized for 53% and the design was placed globally.

Cells per unit
--------------

Counts from ``synth_stat.txt`` before the scan swap (macros counted as one cell each).

==========================  ======  ==========  =====
unit                        cells   area (um2)  flops
==========================  ======  ==========  =====
``u_table``                 13,848  1,710       2,240
``u_queue``                  5,266    713       1,146
``u_drain``                  1,596    203         325
lane, each of four             976    128         200
FP32 adder, each of four     1,783    194         174
partition level              2,081    296         633
total                       33,825  4,208       5,840
==========================  ======  ==========  =====

The total is 35% over the planned 25,000 instances and within the ``cells`` setting of 50,000.
The table (tag compare, valid bits and slot state) is the largest unit.
With scan flops the cells and register files take 5,758 um2, so the core came out at 104.3 x 104.2 um
against the 96 x 95 um of the plan.

Finding
-------

Global placement read -972.8 ps of setup slack at SS.
Every failing path started at ``scan_en`` and ended on an SE pin, through a chain of 33 ``load_slew`` buffers that
timing-driven placement had built on the 5,838-load net::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: p1_data[50]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
        18   23.7   54.2   48.2 1002.8 ^ load_slew417/Y (BUFx6f_ASAP7_75t_L)
                            -972.8   slack (VIOLATED)

Repair splits loads for slew and builds such chains when no fanout bound is set.
The flow now sets a fanout bound of 24 before placement, so wide nets get trees.
The same run also showed that timing-driven placement adds buffers without supply connections, which the flow's
supply check stopped; the stage now runs ``global_connect`` after placement.
