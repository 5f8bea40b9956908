Scan shift and four-state reset on the netlists
===============================================

We simulated the top netlist with its eight partitions in two ways: a shift of random data through all 36
scan chains (``make own-scan-shift``) and a reset from an unknown state with no traffic
(``make own-reset-four-state``). The routed top does not exist yet, so both ran on a netlist of the placed top
written by ``make netsim-scan-top-placed`` from ``build/staysail_top/4_place.odb`` (32,506 cells, scan chains
stitched, no clock tree), with ``TOP_NETLIST=build/netsim_scan/top_placed.v``. The partition is the signed-off
routed netlist of run part-r8 (``build/signoff/staysail_part/layout/final.v``), which has its clock tree.

The cell models are run-time copies of the kit's RVT Verilog models under ``build/netsim_scan``, written once
for each of the R, L and SL flavours, with the timing sections cut. The register files use the project's own
model of ``fakeregfile_64x64``. Apart from a 20 ps clock-to-output delay in the Icarus models, every
simulation is zero-delay, so neither run says anything about timing.

Scan shift
----------

``scripts/netsim/scan_chains.tcl`` traces every chain from ``scan_out`` back through buffers, inverters, the
isolation clamps and the partition boundary to its ``scan_in``, counting the SDFH flops and the inversions.
The bench then shifts 2,418 cycles (twice the longest chain plus 16) at 100 MHz in shift mode, each chain with
its own xorshift stream, and checks every bit that leaves each chain after exactly its length.
``pc_iso_en`` is held high during shift, because scan mode must keep the clamps open.

===============  ===========  ===============  ==========================
chains           length       polarity         flops
===============  ===========  ===============  ==========================
0 to 2 (top)     1,201        inverting
3 (top)          1,199        inverting        4,802 in the top
4p+4 to 4p+6     1,098        non-inverting
4p+7             1,096        non-inverting    4,390 in each partition
===============  ===========  ===============  ==========================

The lengths add up to 39,922, the netlists' scan flop count. Both runs passed::

    scan shift: seed 1, 36 chains, 39922 scan flops, 2418 shift cycles, resets released
    scan shift: PASS, 47126 bits checked on 36 chains
    scan shift: seed 2, 36 chains, 39922 scan flops, 2418 shift cycles, resets asserted
    scan shift: PASS, 47126 bits checked on 36 chains

The whole target took 3 min 38 s to 4 min 2 s on two cores, with the machine's load: about 120 s to convert
the netlists in Verilator, 80 s to compile the C++ and 0.4 s for each shift.

Two faults of the first attempts decided how this runs:

- Icarus with the kit's primitives ran the full design at 2 to 6 shift cycles a second, which is 7 to 12
  minutes for one shift. We moved the shift to Verilator.
- Verilator accepts the kit's sequential primitives but runs them in statement order. On the partition alone,
  data came out of chain 0 after 555 cycles instead of 1,098, because a value passed two flops at one edge
  behind the clock tree. A 20 ps clock-to-output delay cured it, but then the C++ came to 924 MB and its
  compile took 15 GB before we stopped it. The two-state copy of the models now turns each flop into a
  nonblocking process and the clock gate's latch into a level-sensitive one.

======================================  =================  ===============  ===============
run                                     chain 0 seen at    build            3,000 cycles
======================================  =================  ===============  ===============
partition, Verilator, kit primitives    555                243 s            0.6 s
partition, Verilator, nonblocking       1,098              36 s             0.6 s
partition, Icarus, 20 ps delay          1,098              4 s              88 s, search included
full design, Verilator, 20 ps delay     not reached        stopped, 15 GB
======================================  =================  ===============  ===============

Four-state reset
----------------

The Icarus bench starts with every flop, latch and register-file word unknown, holds every request input
low, and releases ``vdds_rst_n`` and ``rst_n`` at their minimum lengths of 8 and 72 edges. A second run
clamps the partitions with ``pc_iso_en`` as at power-up, releases it after edge 8 and ``vdds_rst_n`` after
edge 9. From the edge after the last release, for 4,224 cycles, it checks that none of the following is
unknown at any falling edge. The window reaches past the first halving of the filter, which the aging timer
starts 4,096 cycles after ``rst_n``.

- top: ``sp0_req_ready`` to ``sp7_req_ready``, ``sp*_dec_accept``, ``sp*_dec_wait``, ``sp*_release``,
  ``home_wr_valid`` and ``pc_drain_done`` (34 outputs)
- each partition, read at its own ports ahead of the clamps and from the edge after ``vdds_rst_n`` is
  released: ``sp_req_ready``, ``sp_dec_accept``, ``sp_dec_wait``, ``sp_release``, ``hrq_valid``, ``fnc_req``,
  ``drn_valid``, ``smp_valid``, ``cfg_valid`` and ``part_busy`` (80 outputs)

Both runs passed. Before the first edge 74 of the 114 outputs are unknown, and after it all of them are known::

    reset four-state: PASS, 34 top outputs known in cycles 73 to 4297, 80 partition outputs in cycles 9 to 4297
    reset four-state: PASS, 34 top outputs known in cycles 73 to 4297, 80 partition outputs in cycles 10 to 4297

The target and its case took 2 min 41 s together, each with one Icarus compile and two runs.

Failing cases
-------------

Each own check has a case that must fail on a copy of the netlist made by an edit script in ``tests/cases``.

==========================================  ================================================================
case                                        message
==========================================  ================================================================
``scan_skip_flop.tcl``: the first top flop  ``FAIL chain 0: scan flop u_config.age_count[15]$_SDFF_PP0_``
(by name) that shifts from another one      ``shifts from u_config.age_count[14]$_SDFF_PP0_ of this chain but``
takes that flop's SI instead                ``is not on it``, and the lengths add up to 39,921
``scan_enable_low.tcl``: SE of that flop    ``FAIL chain 0: 918 of 1217 bits wrong`` in the shift, after a
tied low                                    trace that passes
``reset_gate_term.tcl``: the input where    ``FAIL home_wr_valid is x at cycle 73`` in both runs
rst_n joins the home port's clock-gate
enable (AND4 pin D) tied to its value
out of reset
==========================================  ================================================================

The scan cases took 4 min to 4 min 5 s, most of it one more Verilator build. The first
version of the reset case looked for an OR gate at the enable. A new synthesis of the top then built that
enable as a NAND of an AND4, and the case stopped with an error instead of failing the check, so the script
now follows the reset from its synchronizer to the cell where it joins the other terms.

We also ran the same script on the enable of ``gen_part_gate[3].u_cg_part.u_icg`` with the ``vdds_rst_n``
synchronizer, outside the cases. It cut an AND2 input that the eight per-partition gates share, so the term
was gone from all of them. The check did not fail on it: the partitions' outputs became known at edge 2
instead of edge 1, because ``tbl_clear`` is held during both resets and opens the same gates one edge later.
This simulation therefore does not show that term to be needed.

Top with its clock tree
-----------------------

Both checks were repeated on a netlist of the top's balanced clock-tree database
(``build/staysail_top/5_2_balanced.odb``, 33,065 cells, 255 clock buffers, ICGx3 at the partition gates),
written by ``scripts/netsim/scan_top_netlist.tcl`` to ``build/netsim_scan/top_cts.v``. The chains came
out the same and both checks passed, in 220 s and 70 s (with the earlier window of 512 cycles after reset).
The cases were not repeated on it.

On the final netlists
---------------------

Both checks and their cases ran again on the top's sign-off netlist of top-r23 after its seventh ECO round
(``13_eco``, flow at commit a454ede; the file is byte for byte the one that sign-off writes for it) with
part-r9's, and all four targets passed, with the same counts as on the fourth round's ``10_eco``::

    scan shift: PASS, 47126 bits checked on 36 chains
    reset four-state: PASS, 34 top outputs known in cycles 73 to 4297, 80 partition outputs in cycles 9 to 4297
    reset four-state: PASS, 34 top outputs known in cycles 73 to 4297, 80 partition outputs in cycles 10 to 4297

Not checked
-----------

- Timing of any kind, and hold in shift.
- Resets alone, in mid-traffic or with a request in the first cycle after them. The bench covers those on RTL.
- The lanes' registers have no reset, so by the RTL their clock gates' reset terms have no effect that these
  outputs could show. No case removes one.
