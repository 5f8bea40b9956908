Staysail-HPU integration notes
==============================

Staysail-HPU is delivered as one hard block, ``staysail_top``, with the eight ``staysail_part`` partitions placed inside it.
It sits in an L2 slice between the slice's eight subpartitions and the home bank, and takes a power controller's sequence for its switched rail.
The port list, the decision table and the ordering rules are in the *Staysail-HPU interface*.
These notes give what the block needs from its surroundings and what is handed over.

Clock
-----

The block has one clock, ``clk``, at 1.0 GHz in function and at most 100 MHz in scan shift.
Every port is synchronous to its rising edge except the resets, the scan inputs in shift, and ``sp*_req_ready``, ``sp*_dec_accept`` and ``sp*_dec_wait`` in the cycle in which ``vdds_rst_n`` asserts, because they fall as soon as it does (see Resets).
There is no divided or generated clock.
The clock root and the root clock gates are inside the block, so the chip's clock tree ends at the ``clk`` pin.

The port budgets below are those the block is timed with.
Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

=======================  ===============  ================  ========================================
ports                    input delay      output delay      neighbour
=======================  ===============  ================  ========================================
``sp*``                  400 ps           400 ps            subpartition front end, adjacent
``home_*``               550 ps           550 ps            home bank
``pc_*``                 500 ps           500 ps            power controller
``scan_*``               half the period  half the period   tester, 5 ns in shift
=======================  ===============  ================  ========================================

Pins
----

Signal pins sit on three edges of the die (210.222 x 428.760 um).
The south edge carries the clock, the resets, the home bank, the power controller and scan, on M5.
Subpartitions 0 to 3 enter on the west edge and 4 to 7 on the east edge, on M4, each at the height of its partition row.
The supplies come from the bumps (see Supplies) and have no edge pins.
Positions are pin centres, along the edge from the die's lower-left corner.

.. include:: generated/pin_map.rst

Clock latency
-------------

The port budgets above count from the mean clock arrival at the block's registers, which the block's own tree sets (run top-r26, ``10_eco``, sign-off ``clocks``).
The chip's clock at the ``clk`` pin should therefore be aligned with the neighbours' register clocks advanced by this latency.

======  ================================  ===================================================
corner  mean arrival at the registers     port registers, farthest from the mean (365 of them)
======  ================================  ===================================================
SS      661.4 ps                          32.4 ps
TT      491.8 ps                          20.4 ps
FF      395.3 ps                          18.3 ps
======  ================================  ===================================================

Resets
------

=================  ==============  =============================================================
reset              minimum length  notes
=================  ==============  =============================================================
``rst_n``          72 cycles       VDD domain. Must cover the home bank's 64-cycle acknowledge bound.
``vdds_rst_n``     8 cycles        VDDS domain, all partitions. Held low through every VDDS power-up.
=================  ==============  =============================================================

Both are asserted low, may assert at any time and are released through two-stage synchronizers inside the block.
Inside the block each reset reaches its synchronizers within one clock period of the pin, so a release needs no alignment with ``clk``.
They can be asserted alone or together.
Partials held in the block at either reset are discarded, so a reset in mid-kernel loses the atomics that the block had accepted.
Below, R is the first edge at which a released reset pin is sampled high.

``rst_n`` must stay low for 72 cycles, because the block forgets its count of home writes in flight and every acknowledge of a write sent before the reset must arrive while it is low.
While ``rst_n`` alone is low the partitions keep running and decline every request without ``wait``, fences and configuration included, and every hold open at the reset is released.
After ``rst_n``, every request that transfers at R or R+1 is still declined without ``wait``, and so is a fence that transfers at R+2.
Every later request is decided normally.

While ``vdds_rst_n`` is low every ``sp_req_ready`` is low.
``sp*_req_ready``, ``sp*_dec_accept`` and ``sp*_dec_wait`` fall as soon as it asserts, at any point of the cycle, so in that cycle the front end must take them as asynchronous.
A request that transfers then is declined without ``wait``.
After ``vdds_rst_n``, every partition's ``sp_release`` is sampled high at R+3 and ``sp_req_ready`` is first high at R+4.
After ``vdds_rst_n`` the block may delay its first install by up to the 64-cycle acknowledge bound, while it waits for acknowledges of writes sent before the reset.

Power controller
----------------

VDDS is switched by the package's load switch, which the power controller drives.
The block only sequences around it, through ``pc_drain_req``, ``pc_drain_done`` and ``pc_iso_en``.

Power-down:

1. Raise ``pc_drain_req`` and keep it high.
2. Wait for ``pc_drain_done``. Every partial has then reached the home bank and been acknowledged.
3. Raise ``pc_iso_en``.
4. Switch VDDS off.

Power-up:

1. Switch VDDS on with ``vdds_rst_n`` low.
2. Keep ``vdds_rst_n`` low for at least 8 cycles of a running ``clk``.
3. Release ``pc_iso_en``.
4. Release ``vdds_rst_n``. Installs reopen only at the next release of either reset that finds ``pc_drain_req`` low, so ``pc_drain_req`` should be lowered after ``pc_drain_done`` and before this release.

``pc_iso_en`` is registered inside the block, so the clamps follow it one cycle later.
``clk`` must run whenever ``pc_iso_en`` changes.
While the clamps are active every subpartition sees ``sp_req_ready`` and ``sp_release`` high and every request declined without ``wait``, so traffic need not stop for power-down.
No output of the block is unknown while VDDS is off.

Home bank
---------

The home port is a 128-bit valid/ready stream of masked reduce-add writes (integer wrapping or FP32, by ``home_wr_fp``).
The home bank must:

* Acknowledge every write within 64 cycles of its transfer, with one ``home_ack`` pulse per write, in write order.
* Acknowledge a write only once it has been applied, so that a read it serves afterwards sees the write.
* Apply the lanes of ``home_wr_mask`` only.

The block relies on the acknowledge bound for its minimum ``rst_n`` length and for the delay of installs after ``vdds_rst_n``.
A slower bank only lengthens holds, but an acknowledge later than 64 cycles across an ``rst_n`` would be counted against a later drain.

Subpartitions
-------------

Each subpartition's front end must follow these rules:

* Take the decision at the third edge after each transfer, on ``sp_dec_accept`` and ``sp_dec_wait``.
* Send every declined request (``accept`` low) to the home bank.
* With ``wait`` high, hold the request, or for an accepted fence its completion, until the next ``sp_release`` of that subpartition.
* Expect at most one more transfer after the one that opened a hold, since ``sp_req_ready`` falls two edges after it. That request always gets ``wait`` high, and an add there is declined.
* Ignore an ``sp_release`` when no hold is open. While the block is clamped ``sp_release`` is held high, and each partition pulses it once in the first cycle after ``vdds_rst_n``.

``sp_req_ready`` is high again at the edge after the one at which ``sp_release`` is sampled, unless the queue is full.

Reads, other atomics and fences are held for a drain of their line or a fence pass.
The length of a hold is set by the drain merge and by the home bank's acknowledges, so the front end must not time it out.

Configuration
-------------

The block is configured in band, through CONFIG requests (opcode 7) on subpartition 0.
A packet writes register ``addr[3:0]`` with ``data[31:0]`` and takes effect within eight cycles of its decision, in request order.
CONFIG on subpartitions 1 to 7 is declined without ``wait`` and should not be sent.
The registers and their reset values are listed in the *Staysail-HPU interface*, section "Configuration".
After ``rst_n`` hot-line detection is off (``enable`` is 0), so software must write ``enable`` to use the block.

Scan
----

The block has 36 scan chains: ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's, and bits 4+4p to 7+4p are partition p's.
Each chain stays in one power domain, so the partition chains can be tested only with VDDS on.
In test, ``scan_mode`` is held high, ``scan_en`` selects shift, and ``clk`` shifts at 100 MHz or less.
``scan_mode`` bypasses the reset synchronizers, holds the clock gates open and keeps the isolation clamps open.
In function ``scan_mode`` and ``scan_en`` must be tied low.

Supplies
--------

=======  ==========  =============================================================================
net      nominal     use
=======  ==========  =============================================================================
VDD      0.7 V       the top, always on
VDDS     0.7 V       the eight partitions, switched off outside the block when no kernel uses atomics
VSS      0 V         shared ground
=======  ==========  =============================================================================

All three nets come from bumps at 50 um pitch for each net, through M9 and M8 straps.
Each net has its own 50 um lattice of 16 um pads, offset from the others inside one period.
The bump map is generated by ``make top-bumps`` from the die size and the strap pattern, and kept in the top's sign-off configuration.
The map committed now is for the die of 210.222 x 428.760 um and holds 36 VDD, 36 VDDS and 32 VSS bumps. The floorplan stage stops on a stale map.
The die follows the partition's abstract, so the map is regenerated whenever the partition size changes.
The static drop inside the block is at most 3% of 0.7 V on each rail at 1.25 times the full-rate FP32 scatter's power, counted from the bumps.

The rail currents below are at the full-rate FP32 scatter, where each partition draws the 49.78 mW of its sign-off run on the workload run's FP32 window (run part-r10).
VDD is the top's own cells on the same window (11.2 mW, run top-r28 at ``6_final``, the routed top before its timing ECO), and VSS returns both.
The average per bump assumes that the bumps of a net share its current evenly.

=======  ===========  ==============  ===============  =====  ====================
net      power        current         at 1.25 times    bumps  per bump, 1.25 times
=======  ===========  ==============  ===============  =====  ====================
VDD      11.2 mW      16.0 mA         20.0 mA          36     0.56 mA
VDDS     398.2 mW     569 mA          711 mA           36     19.8 mA
VSS      409.4 mW     585 mA          731 mA           32     22.8 mA
=======  ===========  ==============  ===============  =====  ====================

The block has no level shifters, because both rails are at the same voltage.

Power intent
------------

The power intent of both domains is written in IEEE 1801 (UPF 2.1).
``upf/staysail_top.upf`` describes the block, and ``upf/staysail_part.upf`` describes the partition alone, as one domain ``PD_PART`` on VDDS, for its own implementation.

* ``PD_TOP`` holds the top on the supply set ``SS_VDD`` (VDD and VSS), which is always on.
* ``PD_PART`` holds the eight instances ``u_part0`` to ``u_part7`` on ``SS_VDDS`` (VDDS and VSS), with the states ``ON`` and ``OFF``.
* VDDS is a supply port, since the switch is the package's load switch and not part of the block.
* The block's states are ``RUN`` (both rails on) and ``PARTITIONS_OFF`` (VDDS off).
* There is no retention, because every partial is drained before power-down, and no level shifter, because both rails are at 0.7 V.

The isolation strategies sit on the partitions' outputs, at the parent, and are supplied from ``SS_VDD``.
Their clamps are already in the RTL as kit cells on VDD, so each strategy names its clamp cells as ``-instance`` pairs of cell and port bit, and no tool inserts one.

==================  ==========================================================================================  =====  ================  ======
strategy            outputs of partition p                                                                      clamp  enable            cell
==================  ==========================================================================================  =====  ================  ======
``ISO_STRIP_HIGH``  ``sp_req_ready``, ``sp_release``                                                            1      ``iso_strip[p]``  OR2x2
``ISO_STRIP_LOW``   ``sp_dec_accept``, ``sp_dec_wait``                                                          0      ``iso_strip[p]``  AND2x2
``ISO_SPINE``       table, drain, sample, busy and scan outputs (189 bits)                                      0      ``iso_spine[p]``  AND2x2
``ISO_CONFIG_0``    ``cfg_valid``, ``cfg_index`` and ``cfg_data[15:0]`` of partition 0                          0      ``iso_spine[0]``  AND2x2
``ISO_NONE``        the unconnected ``cfg_*`` outputs of partitions 1 to 7, ``cfg_data[31:16]`` of partition 0  none
==================  ==========================================================================================  =====  ================  ======

The enables come from 16 flops in the top's ``u_iso_ctrl``, one per strip and one per spine row.
They register ``pc_iso_en`` held low by ``scan_mode``, run on the ungated ``clk``, and have neither reset nor scan.

``make own-upf`` holds the UPF to the top's netlist (``TOP_NETLIST``, by default the sign-off netlist ``build/signoff/staysail_top/layout/final.v``).
It reads the UPF as Tcl and stops on any command or option that it does not know.
It then checks the following points.

* Every output bit of every partition is claimed by exactly one strategy, and every bit with a load in the top reaches only the data input of the clamp cell that its strategy names.
* Every named clamp cell exists, is an AND2 or OR2 and gives the strategy's clamp value.
* Each clamp's enable traces back through buffers and inverters to one flop per isolation signal, with the polarity that clamps while the signal is active.
* Each of those flops is a plain flop on ``clk`` without reset or scan, and it stores ``pc_iso_en`` while ``scan_mode`` is low and 0 while ``scan_mode`` is high.
* The partitions' domain holds exactly the partition instances and has an ``OFF`` state, and the isolation supply has none.
* Where the netlist carries supply connections (a database or a power netlist), every clamp and isolation flop is on VDD and VSS, and every partition's supply pins are on the nets that the UPF connects to them.

``make own-upf-case`` runs the check on three broken UPFs in ``tests/cases`` (a wrong clamp value, a port left out, a clamp cell that does not exist) and passes only when each fails with its own finding.

A cell on VDD must never take a partition output directly, because that input floats while VDDS is off.
The check therefore fails on a buffer that placement or repair puts between a partition pin and its clamp.
The nets from the partition pins to the clamps must be kept from buffering in every stage of the top's flow.

Sequencing results
------------------

``make own-sequencing`` runs the power-down and power-up sequence above, four-state in Icarus, on the final netlists of both levels (top-r26 after its fourth ECO round, ``10_eco``, with part-r9).
Every flop, latch, clock gate and register file of the partitions loses its state while VDDS is off, and every output of ``u_part0`` to ``u_part7`` is driven unknown for those cycles.

======================================================  ==============================================
step                                                    cycles
======================================================  ==============================================
both resets low, then configuration                     80 cycles of reset
traffic before power-down                               800 cycles on eight subpartitions
``pc_drain_req`` high until ``pc_drain_done``           until the drain ends, with a fence on every subpartition as ``pc_iso_en`` rises
VDDS off, partition outputs unknown                     40 cycles, traffic continuing
VDDS on with ``vdds_rst_n`` low                         8 powered cycles, then ``pc_iso_en`` released
``vdds_rst_n`` released                                 one cycle after ``pc_iso_en``
traffic after power-up, then a final drain              800 cycles from the first cycle after the reset
======================================================  ==============================================

======================================================  ==============================
result                                                  value
======================================================  ==============================
cycles in all (VDDS off)                                3,163 (40)
adds accepted before power-down and after power-up      849 and 810
requests transferred while VDDS was off                 210, none accepted
isolation errors (accepts, clamp values, outputs that   0
went unknown while VDDS was off)
unknown outputs of the block after the first reset      0
home writes replayed through the reference model        1,004 of 1,004 matched to partials
======================================================  ==============================

The run's log and the replay's log are part of the hand-off set.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/staysail_part/`` and ``build/handoff/staysail_top/``.
It rebuilds no stage.
It takes what the flow and the sign-off run of each level have written, and stops when an input is missing, differs from what that sign-off run read, or is older than the sign-off netlist that it was made from.
``make handoff-part`` and ``make handoff-top`` do one level each, and the top is collected only after ``make own-upf`` passes on its power netlist from sign-off.

=============  ======================================  ================================  ============================================
view           partition                               top                               from
=============  ======================================  ================================  ============================================
GDS            ``staysail_part.gds``                   ``staysail_top.gds``              ``build/NAME/6_final.gds``
LEF            ``staysail_part.lef``                   ``staysail_top.lef``              the routed database, in the TT session
Liberty        ``staysail_part_{SS,TT,FF}.lib``        ``staysail_top_{SS,TT,FF}.lib``   the routed database, one session a corner
early Liberty  ``staysail_part_{SS,TT,FF}_early.lib``                                    the partition's port timing, see below
netlist        ``staysail_part.v``                     ``staysail_top.v``                sign-off's ``layout/final.v``
power netlist  ``staysail_part.pg.v``                  ``staysail_top.pg.v``             sign-off's ``layout/final.pg.v``
SPEF           ``staysail_part_{SS,TT,FF}.spef``       ``staysail_top_{SS,TT,FF}.spef``  sign-off's ``parasitics/CORNER.spef``
SDC            ``staysail_part_MODE.sdc``              ``staysail_top_MODE.sdc``         each mode of the project SDC, resolved at SS
UPF            ``staysail_part.upf``                   ``staysail_top.upf``              ``upf/``
=============  ======================================  ================================  ============================================

Each folder also holds ``MANIFEST.sha256``, and the top's holds the UPF check report.
The Liberty views are written in a session with that corner alone, from the level's SDC in mode ``func`` without its ``set_driving_cell``, because ``write_timing_model`` would count the driving cell into every arc.
The partition's views come from ``flow/staysail_part/views.tcl`` and the top's from ``flow/staysail_top/views.tcl``, both on parasitics extracted in the session from the routed database, and the top's with the partitions timed by their own Liberty views.
The partition's three SPEF files are identical, because the kit has one extraction rule set, so its corners differ only in the cells' Liberty.

``write_timing_model`` leaves the session's derates out of its checks, writes each output's arc from the late path only, and counts the partition's clock latency into the bound of ``rst_n``, which the partition's SDC sets without it.
The partition's Liberty is therefore rewritten from its own timing at the ports, measured on sign-off's netlist and SPEF at each corner (``scripts/handoff/measure_ports.tcl`` and ``scripts/handoff/write_model.tcl``).
Each corner has a late and an early library.
Both hold the same checks, which carry the partition's own derates and depend on the clock's and the data's transition.
They differ in the clock-to-output arcs, from the late or the early path and over the clock's transition and the load, and in the input capacitance, the larger or the smaller pin capacitance of the loads.
A timer reads the late library for late paths and the early one for early paths (in OpenSTA ``read_liberty -max`` and ``read_liberty -min``), and applies its own derates to the arcs.
Read alone, the late library times hold at the partition's outputs on the late arcs, up to 101 ps optimistic at SS (run record *Hand-off views and the UPF check*).
Every input but ``clk`` carries ``max_transition : 320``, the limit of the partition's first cells, so that a timer judges the slew at a partition input like that at any other cell (``scripts/handoff/limit_inputs.py``).
``write_timing_model`` lists ``VDDS`` and ``VSS`` among the input pins, so they carry the limit too; no transition is computed on a supply net.
The model is made once, by ``make part-model`` from the partition's sign-off run, and is the one that the top's flow and sign-off read as well (see below).

The project SDCs call the sign-off installation's helper for their port delays, so the set holds them resolved instead, one file for each mode (``func`` and ``shift`` in the partition, ``func``, ``func_iso`` and ``shift`` at the top).
Each is written by ``write_sdc`` from a session that times the mode as sign-off does at SS.
Its port delays count from one register clock pin with ``-reference_pin``, the top's reset bound is a number, and the file ends with the on-chip-variation analysis type that its derates need.
At SS it gives sign-off's slack at every endpoint.
At TT and FF the port paths differ from sign-off's by up to 4.5 ps and the top's reset paths by up to 229 ps, which the run record *Hand-off views and the UPF check* lists with the rest of the read-back.

``make handoff-check`` reads every view of the set back in a fresh session.
At every corner the partition's two libraries give each port's setup and hold slack within 1 ps of the partition's own, both at the point where they were measured (ideal inputs, 4 fF loads) and at one where they were not (inputs through ``BUFx2_ASAP7_75t_L``, 30 ps on the clock, 20 fF loads).
The top's flow reads both libraries at each corner, and the top's sign-off, whose configuration names one Liberty a corner, reads the late one, so its hold at the partitions' outputs leans on the late arcs; ``make own-flat-timing`` judges those paths on both netlists.
Timed through the two libraries, top-r23's worst boundary paths, read before the flow took this model, came within 1.4 ps of flat timing at TT and FF and within 5.5 ps at SS, on a partition pin that saw 919 ps of transition.
The top's own checks in ``make handoff-check`` read the same views, so that they compare the SDC alone.
``make own-flat-timing`` does not use either model.

The partition's views matter only to the top.
Its one input that is not registered at its edge is ``drn_ready``, with a 600 ps input budget (*Staysail-HPU interface*, section "Drain port timing"), and the top drives it from a register.

The partition's set was last collected for run part-r9.
The top's was collected for top-r26's final database (``10_eco``), which has SIGNOFF PASS, and flat timing over both levels passes on it.
The set also holds the sequencing simulation's logs and sign-off's node voltages for each rail, VDD, VDDS and VSS at the top and VDDS and VSS in the partition (``*.ir.csv``), from which the maps in the README are drawn.

Open items
----------

The block is handed over with these items open.

* Sign-off times each partition copy through the model's late library at every corner, so its hold at the partition's outputs leans on the late clock-to-output arcs, up to 9 ps later than the early library; flat timing over both netlists judges those paths and passes on ``10_eco`` (+5.7 ps across the boundary at FF).
* The top's Liberty (``staysail_top_{SS,TT,FF}.lib``) is ``write_timing_model``'s as written, so it carries late arcs only, and it is not compared with the top's own timing. Chip-level hold at the top's ports must therefore be timed from the top's netlist and SPEF.
* ``make signoff`` from a clean clone has not been run on this flow, so the routed top's repeatability is not shown; the top repeated byte for byte through the repair at global route in a second build.
