Partition run r6: routed, streamed and the first whole sign-off run
===================================================================

The 16-line partition of r5 was routed to M6, filled and streamed, and ``signoff run signoff/staysail_part.toml``
ran on it whole.
Global routing had no overflow on M2 to M6 (M2 40%, M3 38%, M4 15%, M5 4%, M6 11% of the resources), and the
detailed router reached zero violations in its sixth iteration.
The first attempt stopped after routing at fill (``DPL-0050 No fillers found for SLVTN``), because SLVT cells need
fill of their own implant; the stage now writes the routed database first and fills with every Vt flavour in use.

Sign-off verdict
----------------

Twenty-six checks passed: among them slack in both modes at SS, TT and FF on extracted parasitics, clocks,
electrical, crossings, equivalence and RTL comparison with ``scan_en`` at 0, gate simulation, routing, DRC and
the supply grid.
Two failed::

    FAIL  ir           0 of 2 items passed, 634 s
            fail drop/VDDS: 0.57386 % (at most 0.4), 4.02 mV at g_lane[2].u_lane/u_ram.g_macro_64.u_macro (57.532, 66.336)
            fail drop/VSS: 0.56743 % (at most 0.4), 3.97 mV at g_lane[3].u_lane/u_ram.g_macro_64.u_macro (57.532, 26.64)
    ERROR record       0 of 1 items passed, 0 s

========================  ============
figure                    r6
========================  ============
setup slack, func, SS      +22.5 ps
hold slack, func, FF        +3.3 ps
setup slack, shift, SS    +4,648 ps
clock arrival, SS          288 ps (mean at the registers)
power                      38.6 mW, 27.0 mW of it in the register files
static drop                0.57% on VDDS, 0.57% on VSS
cells (no taps)            27,604
utilization                56.7%
DRC and router markers     0
========================  ============

The power and the drop are estimates, since the register files have a typical view only and count at their
Liberty power plus 3 mW each.

Cause and fix
-------------

The worst drop sits on the register-file pins. Each register file draws its current through the M5 straps of
its macro grid (2.16 um pitch) from M6 straps 5.4 um apart, and the partition feeds only from those M6 pins.
The next run halves both pitches, M6 to 2.7 um over the whole core and M5 to 1.08 um over the register files.
``record`` needs a run with ``--record`` once the figures settle.
