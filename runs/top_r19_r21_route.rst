Top runs r19 to r21: global route, clock layers and the last RTL changes
========================================================================

Top-r19's first global route ran all 50 of the router's extra rounds and was stopped. These runs found why,
changed the route stage, and took in the RTL changes that the sequencing run had asked for.

Congestion in the spine
-----------------------

A global-route probe on top-r19's repaired tree (five congestion rounds, then ``-allow_congestion``) showed
where the overflow lay::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              765431        236023           30.84%             1 /  4 / 13324
    M5              562072        120995           21.53%             0 /  3 / 2022
    Total          3208771        657383           20.49%             5 / 11 / 16191

The spine holds 16,711 of the top's 34,453 cells (1,939 um2 in 4,608 um2, 42%), among them 1,848 flops of the
merge chain, the sample merge and the table bus, and 1,675 clamp gates. A horizontal cut through its middle
crosses 561 nets, against about 770 vertical tracks on M3, M5 and M7 across its 12 um. With 25% of every layer
held back, the router had no room on M3 and pushed nets out over the partitions, where no vertical layer below
M7 is free. Over the partitions M7 carried no wire at all, because a net can reach it there only through a
channel.

=====================================  ===============  ==========  ============
probe on top-r19's tree                overflow         setup, SS   hold, FF
=====================================  ===============  ==========  ============
25% held back, clock M2 to M7          16,191           not timed   not timed
CUGR router, 25% held back             5,055 (wires)    not timed   not timed
10% held back, clock M2 to M7          51 (0 in run)    -583.7 ps   -274.4 ps
10%, clock M4 to M7                    0                -405.1 ps   -129.9 ps
10%, clock M4 to M7, resistance-aware  0                -66.4 ps    -57.9 ps
placement parasitics (for reference)                    -62.0 ps    -13.2 ps
=====================================  ===============  ==========  ============

The route stage now holds back 10% of each layer. The worst paths at 10% were on the clock tree itself. The
tree was built and balanced for M5 wires, and the router laid two of its root nets on M2 and M3, which have about
twice the resistance::

    delaybuf_59_clk/Y -> delaybuf_60_clk/Y          42.2 fF   249.2 ps   (SS)
    clkbuf_1_0_1_clk_regs/Y -> wire9606/Y           47.2 fF   275.5 ps   (SS)

That put the reset synchronizer's clock 470 ps late and the isolation flops' 400 ps late. Clock nets now start
at M4, and the router's resistance-aware layer assignment lifts the long data nets of the spine and the band.

RTL changes
-----------

The sequencing run on top-r13 had found home write outputs and the top's ``scan_out`` unknown in functional
mode. Top-r20 (commit efb406c) zeroes the data lanes outside ``home_wr_mask`` as a write enters the home port,
clears the port's output register on ``rst_n``, and gates the top's four chains at ``scan_out`` with
``scan_mode``. The sequencing run on top-r20's placement then showed partitions 0 and 1's chains unknown at
``scan_out`` while VDDS was on. Top-r21 (commit b017d12) gates every partition chain at the top in the same way.
The bench checks the zero lanes, the cleared register and ``scan_out`` outside scan mode, and each check was
seen to fail on a copy of the RTL with the change undone.

On top-r21's placement, ``make own-sequencing`` passes (0 unknown outputs, 1,004 home writes replayed against
the model) and ``make own-scan-shift`` passes on all 36 chains (47,126 bits, two seeds). The scan trace now
follows the gate at each ``scan_out``, and a case that ties the gate open must make it fail. ``make own-upf``
passes on top-r20's placement (1,565 clamps traced, 16 isolation flops).

The reset ports keep their zero delay from the mean clock arrival, which signoff's lock requires, and the
one-period bound from the pin now adds that arrival to ``set_max_delay``. Counted from the clock pin instead,
the budget was refused by the lock check as a change of the locked budgets.

==============================  ==========  ==========  ==========
top-r21 (commit b017d12)        setup, SS   hold, FF    cells
==============================  ==========  ==========  ==========
placement                       +6.7 ps     +10.1 ps    33,367
tree, before repair             -252.1 ps   -53.2 ps    33,966
tree, after repair              -68.2 ps    +9.7 ps     35,264
==============================  ==========  ==========  ==========

Hold repair after the tree stalled again at the drain request's scan input (-8.98 ps from 840 passes on) and
went on until its buffer cap, although the pin's setup slack is about 790 ps. The cause was not found.

Route of top-r21
----------------

The first route of top-r21 (commit b017d12, every layer held back by 10%) stopped with ``GRT-0116`` after 100
rounds, 281 gcell edges over, nearly all on the spine's M3, M5 and M7. A probe of five rounds gave 746. The
route stage now holds back M3 by 5% and M5 and M7 not at all, since no cell pin lies on them, and lets what
overflow is left after 30 rounds go on to the detailed router. At commit e3c4ed1 the global route then ended
with no overflow after ten rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              962062        226457           23.54%             0 /  0 /  0
    M5              757903        117732           15.53%             0 /  0 /  0
    M7              503060         74929           14.89%             0 /  0 /  0

==================================  ==========  ============  ==========  ========
top-r21, global route (e3c4ed1)     setup, SS   TNS           hold, FF    cells
==================================  ==========  ============  ==========  ========
before repair                       -86.7 ps    -6,599.9 ps   +0.8 ps     35,264
after repair                        -31.5 ps    -93.7 ps      +5.8 ps     35,270
==================================  ==========  ============  ==========  ========

Detailed routing left 24,770 violations after its first pass, 2,533 after four, 1,136 after ten, 251 after
fifteen and 236 after seventeen, at five to twenty minutes a pass on eight threads. Of the 251, 142 lay on M3
(shorts, spacing and end-of-line rules). The eighteenth pass, a new rip-up, raised the count to 1,630, and the
next left 589. The route had not converged when this record was written, so there is no routed database,
GDS or sign-off run of the top yet. A second route bounded to four passes, for a development sign-off run, was
started beside it from the same global route (commit 304779e) and stopped, because on the seven remaining cores
its first pass alone took over twenty minutes. Its make target was removed again.

Checks on the netlist after repair at global route
--------------------------------------------------

Detailed routing changes no cell but fill, so the netlist of ``6_1_global_route.odb`` stands for the final one
in the checks that need no parasitics. The own checks read it through the targets for a placed top, for
example ``make netsim-top-placed TOP_PLACED_DB=build/staysail_top/6_1_global_route.odb`` and then
``make own-sequencing TOP_NETLIST=build/netsim_seq/top_placed.v``, and ``make own-upf`` reads the database
itself. ``signoff`` ran its logic checks on it (``--only
lock,size,equiv,rtl,structure,crossings`` with ``-D top_results`` naming a folder that holds that database
and the synthesized netlist). Crossings first failed::

    fail reset/rst_n: vdds_rst_n reaches u_part0.rst_n, which is no flip-flop, ... and 5 more

Each partition releases ``rst_n`` through a two-stage synchronizer of its own, which the partition's sign-off
checks, so the top's configuration now lists ``vdds_rst_n`` into the partitions as scheme ``other`` with that
reason. Then size, structure, equiv, rtl and crossings pass (30,763 cells at synthesis). On the same database
the placement, grid and macro checks pass as well (cell area 4,595.3 um2 in a die of 90,135 um2).

=======================  ==========================================================================
own check                result on top-r21's netlist after repair at global route
=======================  ==========================================================================
sequencing               passes: 0 unknown outputs, 0 accepts with VDDS off, 1,004 home writes replayed
scan shift               passes: 36 chains, 47,126 bits at each of two seeds
four-state reset         passes: 34 top outputs known from cycle 73, 80 partition outputs from cycle 10
UPF                      passes: 1,565 clamps traced, 16 isolation flops, 0 failed
idle power               passes: 1.518 mW idle against 134.8 mW at full load (1.13%), no top parasitics
=======================  ==========================================================================

Flat timing ran on top-r21's repaired tree with placement parasitics and the partition of part-r9
(development inputs, ``make own-flat-timing-placed``). Only setup at SS fails, inside the top. Across the
boundary it reads +70.7 ps, where the earlier development run had read -289.8 ps on the partitions' reset path.

==========  ==========  ===========  ==========  ===========
corner      setup       setup,       hold        hold,
                        boundary                 boundary
==========  ==========  ===========  ==========  ===========
SS, func    -86.3 ps    +70.7 ps
TT, func    +25.5 ps    +212.2 ps    +8.4 ps     +8.4 ps
FF, func                             +3.0 ps     +3.2 ps
==========  ==========  ===========  ==========  ===========
