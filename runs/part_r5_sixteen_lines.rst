Partition run r5: 16 hot lines, placement to global route
=========================================================

With ``HOT_LINES`` at 16 the partition holds four ``fakeregfile_64x64`` (8.36 x 28.0 um), and the table copy
and valid bits halve.
The flow is the one of r4 with post-route repair added, and nothing in it changed for the smaller macro: the core
is sized from the synthesized area and the register files are found and placed by query.

Cells per unit
--------------

==========================  ======  ==========  =====
unit                        cells   area (um2)  flops
==========================  ======  ==========  =====
``u_table``                  6,963    855       1,120
``u_queue``                  4,505    551         855
``u_drain``                  1,636    216         324
lane, each of four             976    128         200
FP32 adder, each of four     1,641    184         174
partition level              1,752    258         597
total                       25,323  3,133       4,392
==========================  ======  ==========  =====

Register files count as one cell each and are left out of the area.
The core came out at 90.9 x 91.0 um (die 93.1 x 93.2 um) for 53%.

Figures by stage
----------------

Setup at SS, hold at FF, both in the flow's ``implement`` mode. Clocks are ideal up to placement and propagated
after the tree.

==================  ========  ========  =======  ======  ===========  ====
stage               WNS (ps)  TNS (ps)  hold     cells   utilization  SLVT
==================  ========  ========  =======  ======  ===========  ====
global placement     -83.2    -2,087.5   -9.6    25,983     54.4%     0.0%
placement repair     +15.2         0     -1.7    26,452     54.9%     0.9%
clock tree           -153.8     -658.9  -38.4    26,817     55.6%     0.9%
tree repair          +20.0         0    +10.0    27,586     56.6%     1.4%
global route         -23.3      -925.1   +1.1    27,586     56.6%     1.4%
route repair         +10.1         0     +4.7    27,604     56.7%     1.8%
==================  ========  ========  =======  ======  ===========  ====

These figures rest on route estimates and on the typical-only register-file view, so they are estimates.
