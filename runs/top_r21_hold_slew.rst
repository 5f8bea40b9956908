Top run r21: hold at TT and the slew of the scan nets
=====================================================

Sign-off of top-r21 found one hold miss and 74 pins over the slew limit. We traced both on the r21 databases
and repaired the routed top in a scratch session, timed with sign-off's extracted parasitics. The flow change
that follows went into the global-route stage and the timing ECO (commit 1962904). The tree stage keeps its
two corners and its repair for top-r22.

Hold on the drain request
-------------------------

In every mode the worst hold path at TT runs from ``pc_drain_req`` to ``drain_request$_SDFF_PN0_/D``::

    0.4283 ^ input external delay          (reference pin u_filter/bank0[458]$_DFF_P_/CLK)
    0.5311   data arrival time              (hold9407, input7496, hold9408, _29146_)
    0.5303 ^ drain_request$_SDFF_PN0_/CLK   (ten clock_balance buffers ahead of the pin)
   -0.0035   slack (VIOLATED)

The input delay counts from the mean clock arrival, but ``drain_request`` is a root sink and its balancing chain
clocks it about 100 ps after that mean. The input path therefore needs that much delay, and it has two delay
cells for it. The path was repaired at SS and FF only, and at TT it has the least to spare:

======  ==================  ==========  ===============  ==========
corner  clock after mean    data path   Liberty hold     slack
======  ==================  ==========  ===============  ==========
SS      140.4 ps            144.1 ps    -6.7 ps          +2.4 ps
TT      102.0 ps            102.8 ps    -3.7 ps          -3.5 ps
FF       76.5 ps             79.8 ps    -4.9 ps          +0.2 ps
======  ==================  ==========  ===============  ==========

The delay cells and the clock chain scale differently between corners, and the flop's hold time is least
negative at TT, so meeting SS and FF does not cover TT. The flow now loads SS, TT and FF in every stage, so hold
repair sees all three.

We did not find why hold repair stalled on ``drain_request``'s scan input. In top-r21's clock-tree repair it
logged -8.976 ps at ``drain_request$_SDFF_PN0_/SI`` from pass 1160 to pass 1310 and then reached +9.8 ps with one
hold buffer kept. On the balanced tree (``5_2_balanced.odb``, placement estimates) the two pins of that
register stand as follows:

======  =============================  ===============================================
corner  D (from ``pc_drain_req``)      SI (from ``home_wr_data[5]$_SDFFE_PN0P_/QN``)
======  =============================  ===============================================
SS      -91.8 ps                       -32.8 ps
TT      -66.5 ps                       -29.4 ps
FF      -53.2 ps                       -22.4 ps
======  =============================  ===============================================

The scan input's net has three pins, and its launch flop sits behind the home port's clock gate at 632.9 ps (SS)
while the capture clock comes through the balancing chain at 714.9 ps. A bounded repair of that database was
started but was stopped after 10 passes in 10 minutes, so the stall was not reproduced.

Slew of the scan nets
---------------------

The 74 pins over 320 ps at SS lie on nine nets. One is ``scan_mode`` (``net7511``, driven by ``input7511`` with
14 loads and 101 fF of wire), and six are the ``scan_en`` tree. In the flow's mode ``scan_mode`` is held at 0 by
case analysis, and ``repair_design`` passes over a constant net: on the routed top with sign-off's parasitics it
found 8 nets with ``scan_mode`` held and left ``net7511`` alone, and freeing ``scan_mode`` let it buffer that net
too. The ``scan_en`` nets are not constant. They were buffered once, at placement, on estimated wires, and no
later stage repaired slew. Neither net was dont-touch.

The flow now runs ``repair_design`` with ``scan_mode`` freed at global route, and the timing ECO frees
``scan_mode`` around its own ``repair_design``.

Repair on the routed top
------------------------

The scratch session read ``6_final.odb`` with sign-off's parasitics at SS, TT and FF, freed ``scan_mode`` for
``repair_design -slew_margin 10 -cap_margin 10`` and ran ``repair_timing -hold -hold_margin 5
-max_buffer_percent 1``. Repair added 15 buffers, resized 13 cells and added 3 hold buffers, and 33 nets
changed. The before figures are sign-off's, and our timing of the unrepaired top gave the same
at TT. For timing, the 33 changed nets were given placement estimates and every other net kept sign-off's
extracted parasitics. Each corner was then timed alone in ``func``, as sign-off does.

======================  ===========  ===========  ===========
``func``                SS           TT           FF
======================  ===========  ===========  ===========
hold before             +2.4 ps      -3.5 ps      +0.2 ps
hold after              +22.6 ps     +13.2 ps     +6.4 ps
setup before            -100.8 ps    +115.0 ps    +170.4 ps
setup after             -100.7 ps    +115.0 ps    +170.5 ps
slew pins over, before  74           14           8
slew pins over, after   6            0            0
======================  ===========  ===========  ===========

The six pins left at SS are on three nets that ``repair_design`` made itself (``wire10713`` to ``wire10715``). In
the scratch session the new nets had no parasitics, so repair judged them without wire, and their estimates then
put them up to 439 ps. In the flow every new net gets estimates during repair, which should avoid this, but it
has not been tried.

Not checked
-----------

- Its repair at global route uses estimates, and the margin of 20% has not been measured against the
  extraction. Top-r22 is the first run with it.
- The scratch repair was not routed. Its changed nets were timed on placement estimates, not extraction.
- Only ``func`` was timed after the repair. ``func_iso`` and ``shift`` were not.
- The flat timing across the hierarchy (-6.6 ps at TT and -2.2 ps at FF inside the top) was not rerun.
- Loading three corners slows every stage of the top. We did not measure by how much.
