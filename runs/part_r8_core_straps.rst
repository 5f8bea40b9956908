Partition run r8: core M5 straps at 2.16 um
===========================================

The core's M5 straps went from 4.32 to 2.16 um pitch, the last change after the drop misses of r6 and r7.
Rows, placement and the clock tree came out as before, routing again ended with zero violations, and
``signoff run signoff/staysail_part.toml --record`` ran whole and wrote ``runs/signoff.csv``.

======================  ========  ========  ========
figure                  r6        r7        r8
======================  ========  ========  ========
drop on VDDS            0.574%    0.458%    0.285%
drop on VSS             0.567%    < 0.4%    < 0.4%
setup slack, func, SS   +22.5 ps  +13.9 ps  +20.7 ps
hold slack, func, FF     +3.3 ps   +4.7 ps   +2.2 ps
M5 signal wiring         4.4 mm    --        5.4 mm
power                   38.6 mW   38.7 mW   38.7 mW
======================  ========  ========  ========

Every layout and timing check passed: placement, macros, grid, routing, DRC, LVS (traced, ASAP7 has no deck),
power, IR, slack, clocks (latency 290 ps, skew 59 ps, port-register skew 24 ps, clock slew 48.6 ps at TT),
electrical, sdc, constrained, exceptions, equivalence and the RTL comparison.
The run failed on the bench's ``test=murphi`` run, on RTL and netlist alike::

    fail run/test=murphi: BENCH FAIL: 3 errors, after: BENCH ERROR cycle 1269: the sequence never reached its
    scenario, decision 0 of op 0 on sp0 line 154acccac is missing

That run was being changed in the working tree at the time, so the layout is not what it judges, and coverage
and mutants, which repeat the runs, fell with it.

The worst setup path starts at ``drn_ready`` (600 ps input budget) and ends at ``u_drain/drn_data[16]``: the
ready input drives seven cells and two fanout buffers (16 and 19 loads) in ``u_drain`` before the 128 data
flops, 283 ps from the port, for +20.7 ps. It is the one input that is not registered at the partition's edge.
All figures rest on the typical-only register-file view and are estimates.

Repeat on the committed bench
-----------------------------

Once the bench's ``test=murphi`` run was committed, the whole run was repeated on the same layout and RTL, with
``--record`` writing the same figures::

    SIGNOFF PASS staysail_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The project's own scripts that are still missing stand in ``signoff/pending`` and were not run here.
