Partition run r7: denser grid for the static drop
=================================================

After r6 missed the partition's 0.4% share of static drop at the register-file pins, the M6 straps went from
5.4 to 2.7 um pitch over the whole core and the M5 straps over each register file from 2.16 to 1.08 um.
Placement and the clock tree came out the same as in r6, since the grid does not change the rows.
Routing again ended with zero violations, and the whole sign-off run was repeated with ``--record``.

=====================  ===========================  ===========================
figure                 r6                           r7
=====================  ===========================  ===========================
drop on VDDS           0.574% at a register file     0.458% at ``clkbuf_3_4__f_clk_regs``
drop on VSS            0.567% at a register file     within 0.4%
setup slack, SS         +22.5 ps                     +13.9 ps
hold slack, FF           +3.3 ps                      +4.7 ps
clock latency, skew          --                      290 ps, 66 ps
port-register skew           --                      29 ps
clock slew at TT             --                      48.3 ps (limit 60)
power                    38.6 mW                      38.7 mW
=====================  ===========================  ===========================

The remaining miss on VDDS is at a leaf clock buffer in the core, away from the register files::

    FAIL  ir           1 of 2 items passed, 402 s
            fail drop/VDDS: 0.45786 % (at most 0.4), 3.2 mV at clkbuf_3_4__f_clk_regs (41.688, 51.57)

Between M5 straps 4.32 um apart the current runs along the M1 and M2 rails, and clock buffers draw the most of any
cell. The next run halves the core's M5 pitch to 2.16 um. M5 carries 4% of the signal wiring, so the straps cost
little routing.
