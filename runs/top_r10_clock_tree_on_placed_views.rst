Top runs r10 and r11: clock tree on the partition's placed and routed views
==========================================================================

r10 built the top's clock tree on r9's placement (``flow/staysail_top/cts.tcl``), with the 16-line partition's views
as ``build/staysail_part/views`` held them: written by the partition's ``views.tcl`` from its ``4_place.odb``,
before the partition had a clock tree.
It did not reach timing repair with a usable tree, and nothing from it is reported as a result.

Cause
-----

The views give the partition's clock pin the load and delay of an unbuffered clock net::

    pin("clk") { capacitance : 831.3988; ...
      timing_type : max_clock_tree_path;  cell_rise(scalar) { values("2627.00024"); }

The tree builder balanced every top register against 2.6 ns on the partition pins, with chains of ``delaybuf``
cells (up to 8,071 ps of latency and 5,547 ps of skew), so the mean arrival that the port budgets count from sat
near 7.9 ns and the budgets failed by about 7.3 ns::

    u_part4/rst_n (staysail_part)         958.16 8269.30 -7311.15 (VIOLATED)
    gen_part_gate[3].u_cg_part.u_icg/ENA  1219.50 8487.79 -7268.29 (VIOLATED)

Ignoring the views' insertion delay (``-no_insertion_delay``) left each partition clock gate driving 831 fF, and
the run still read -4,589 ps before repair, led by ``u_part3/sp_req_data[102]``.
On the way, legalization after the tree failed on eight table-master flops at the foot of the spine (DPL-0036),
because the exclusive filter fence under the spine left them no room within the default search window, which
``-max_displacement {2000 200}`` cured.

=========================  ===============  ======================
figure (before repair)     with the delay   without it
=========================  ===============  ======================
setup WNS, SS              -7,253 ps        -4,589 ps
hold WNS, FF               -2,186 ps        -2,515 ps
cells                      34,978           33,100
=========================  ===============  ======================

r11 repeated the tree on the same placement with views written by the partition's ``views.tcl`` from its routed
``6_final.odb`` on extracted parasitics (``VIEW_SOURCE=6_final``, into a scratch folder of the top's build).
There the clock pin is 8.5 fF with a ``max_clock_tree_path`` of 285 ps at SS.
Before repair it read -284.6 ps setup at SS and -62.9 ps hold at FF (33,180 cells), and setup repair made no
progress in 20 minutes on the first endpoint, so the run was stopped. On its legalized tree:

- Register latency spans 334 to 781 ps (447 ps of skew), so the 16 isolation flops, clocked at 334 ps, lose about
  370 ps against port budgets that count from a mean arrival of 708 ps:
  ``gen_clamp[4].u_clamp_spine.iso$_DFF_P_/D`` -102.3 ps.
- The unit clock gates sit near the root, so their enables, launched late in the tree, miss the gating check:
  ``u_cg_drain.u_icg/ENA`` -251.9 ps (from ``pc_drain_req`` through two OR5 cells), ``u_cg_table.u_icg/ENA``
  -134.6 ps, ``gen_part_gate[4].u_cg_part.u_icg/ENA`` -83.0 ps.
- The filter's counter writes read -83 ps (``u_filter/bank0[951]``).
- Hold misses of -60 to -68 ps sit at the home port and sample merge (``u_home_port.ack_seen``, scan SI and SE pins).

Next
----

The top's tree needs partition views written from the partition's clock-tree or routed database, whose clock pin
is one buffer input and whose ``max_clock_tree_path`` is the real insertion delay (about 340 ps in the partition's
own tree run).
The tree must then hold the port registers within 30 ps of the mean arrival and give the unit clock gates their
enable time (skew the gates' clock late, or move the gates down the tree), before repair can close.
The stage script keeps the views' insertion delay, so that the tree balances the partition pins once the views
carry it. Not run yet: the tree, hold repair, routing and sign-off timing of the top.
