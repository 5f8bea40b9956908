Top run r10: clock tree on the partition's placed views
=======================================================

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

Next
----

The top's tree needs partition views written from the partition's clock-tree or routed database, whose clock pin
is one buffer input and whose ``max_clock_tree_path`` is the real insertion delay (about 340 ps in the partition's
own tree run).
The stage script keeps the views' insertion delay, so that the tree balances the partition pins once the views
carry it. Not run yet: the tree, hold repair, routing and sign-off timing of the top.
