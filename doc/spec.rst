Staysail-HPU specification
==========================

Staysail-HPU is the scatter-add privatization unit of one GPU L2 slice.
The slice's eight subpartitions offer atomic and read requests to it, and it keeps private partial sums for the few lines that take most of the atomic traffic.
Updates to those hot lines are added into copies held in the unit, and the partials are later written to the home bank as masked reduce-add writes.
Everything else is declined and goes to the home bank as before.

The block is built in ASAP7 at 1.0 GHz.
It has two levels: eight identical partitions (``staysail_part``, instances ``u_part0`` to ``u_part7``), each serving one subpartition, and the top (``staysail_top``), which finds the hot lines, keeps the eight table copies equal, drains partials to the home bank and isolates the partitions.
The partitions sit on a switched rail, VDDS, and the top on VDD.
We plan 25,000 instances per partition and 16,000 in the top, 216,000 in all, with four register-file macros per partition (32 in all).

What is seen at the ports is specified in the *Staysail-HPU interface* document.
This document gives the implementation: the pipelines and units, memories, clocks, resets, power, floorplan and the budgets behind them.

Targets
-------

=====================================  ===============================================================
item                                   target
=====================================  ===============================================================
clock                                  ``clk`` 1.0 GHz at SS, 0.63 V, 100 C; shift at 100 MHz
uncertainty                            setup 30 ps, hold 8 ps; hold also met at FF
modes (top)                            ``func`` (VDDS on), ``func_iso`` (VDDS off, clamps active), ``shift``
modes (partition)                      ``func``, ``shift``
I/O delay                              400 ps on ``sp*``, 550 ps on ``home_*``, 500 ps on ``pc_*``
decision latency                       three cycles after the transfer, fixed
throughput                             one request per partition per cycle, 32 word updates per cycle
same-word integer updates              one per cycle without a stall; same-word FP32 updates may stall
SLVT share                             at most 32% of instances, at each level and in all
partition utilization                  53%, rectangular, routes up to M6
top                                    channels at most 12 um wide, routes up to M7, M8 and M9 for power
static IR drop                         3% of 0.7 V on VDD and on VDDS at 1.25 times the FP32 workload's power
idle power                             standard-cell power with VDDS on and no requests at most 15% of full load
=====================================  ===============================================================

Names
-----

======================================  ============================================================
item                                    name
======================================  ============================================================
levels and sign-off configurations      ``staysail_part``, ``staysail_top``
clock (port and SDC clock)              ``clk`` at both levels
resets                                  ``rst_n`` (VDD), ``vdds_rst_n`` (VDDS); the partition's pin is ``rst_n``
supplies                                ``VDD`` (top), ``VDDS`` (partitions), ``VSS`` shared
sizing parameter                        ``HOT_LINES`` in the shared package, 16 to 32, set to 32
top port prefixes                       ``sp0_`` to ``sp7_``, ``home_``, ``pc_``, ``scan_``
memory wrapper                          ``staysail_ram_1r1w``
clock gate wrapper                      ``staysail_clock_gate``
reset synchronizer                      ``staysail_reset_sync``
======================================  ============================================================

Requests and decisions
----------------------

A request carries a 34-bit line address, a 3-bit opcode, a 3-bit chunk index (eight 16-byte chunks to a 128-byte line), four 32-bit operands and a 4-bit lane mask.
The opcodes, the decision table, the holds and the ordering rules are those of the *Staysail-HPU interface* (sections "Requests", "Holds and release" and "Ordering rules").
In short:

* An integer or FP32 add to a line that is hot in the partition and not draining is accepted, unless the partition already holds a partial of the other kind.
* An add to a line that is not hot, or that is draining, is declined and goes to the home bank.
* A read or other atomic that hits a hot line is declined with ``wait``.
  The partition asks the top to drain the line, and the subpartition holds the request until ``sp_release``.
* A kind mismatch is declined with ``wait`` and starts a drain, so the add reaches the home bank after the partial.
* A fence is accepted with ``wait`` and completes after a drain pass over every hot line.
* CONFIG is honoured on subpartition 0 only.

The decision is sampled three edges after the transfer on ``sp_dec_accept`` and ``sp_dec_wait``, with no valid strobe.
A clamped partition therefore declines everything, because its accept output is forced low and its ready high.

A hold lowers ``sp_req_ready`` from the second edge after the transfer.
The one request that can transfer in the edge between is processed by its own rules (its own drain request, fence pass or configuration write) and its ``wait`` is forced high, so it stays behind the first at the home bank.
``sp_release`` pulses only when every drain and fence pass that the hold depends on has completed.

Partition
---------

Pipeline
~~~~~~~~

=======  ==============================================================================================
stage    work
=======  ==============================================================================================
P0       input register at the subpartition edge
P1       tag compare against the table copy (34-bit equality in 32 slots, one-hot hit, slot encode), opcode decode; ``sp_req_ready`` register
P2       decision register driving ``sp_dec_*``; update enters the queue; macro read address (slot, chunk) issued
P3       macro read, forwarding select, integer add
P4       FP32 add, stage 1; integer sum in a delay register
P5       FP32 add, stage 2; integer sum in a delay register
P6       FP32 add, stage 3; integer sum in a delay register
W        write-back of both kinds, with the bit write mask
W+1      last written word and its address, held one more cycle for forwarding
=======  ==============================================================================================

A request that transfers at edge n is in P0 after edge n, and its decision register is loaded at edge n+2, so the subpartition samples it at edge n+3.
The P1 result also loads the ready register at edge n+1, so ready is already low at edge n+2 for a read hit or a fence.

Lanes and macro words
~~~~~~~~~~~~~~~~~~~~~

There are four lanes, one per 32-bit word of a chunk, and lane k owns macro k.
A 64-bit macro word holds lane k's words of two chunks of one line, at address ``{slot, chunk[2:1]}``, and ``chunk[0]`` selects the half through the bit write mask.
With 32 slots this fills the 128 words of ``fakeregfile_128x64`` exactly (32 slots times 4 chunk pairs).
With ``HOT_LINES`` at 16 the same layout fits ``fakeregfile_64x64``.

A valid bit per slot, chunk and lane (32 x 8 x 4 = 1,024 flops) marks each word that holds a partial.
A word without it takes the operand as its first value, so a drained slot needs no clear of the macro.
A kind bit per slot records whether the partial is integer or FP32.

Forwarding
~~~~~~~~~~

Both kinds write back at W, so the 1R1W macro never sees two writes in one cycle.
An integer update of a word that is still in flight takes its old value from the youngest in-flight write to that word instead of the macro.
There are five forwarding sources, youngest first: P4, P5, P6, W and W+1.
The select is one-hot and registered in P2, so P3 holds only the macro read, one select, the adder and the write-data mux.

The fifth source is needed because the macro is read-before-write.
An update's read address is clocked into the macro at the edge that begins its P3.
For an update five cycles behind another to the same word, that is the very edge at which the older update is written, and the macro returns the old word.
W+1 keeps the written word and its address for one more cycle to cover that case.
At six cycles or more the macro already holds the new word.

The FP32 rule is simpler.
An FP32 update of a word that has an FP32 update in flight waits in the queue until that update has been written.
Its macro read is clocked no earlier than the edge after the write, so it never reads a word in the same edge as the word's write.
Drain reads follow the same rule.
Integer and FP32 updates never meet on one word, because a partial never mixes kinds.

Queue and ready
~~~~~~~~~~~~~~~

Accepted updates pass through a queue between P2 and the lanes.
The queue absorbs FP32 stalls and the four cycles per slot that a drain takes from the macro read port.
``sp_req_ready`` follows the queue's free credit, so a stall never moves the decision latency.
The queue holds at least the requests that can still transfer after the ready register falls, plus those in P0 to P2.

Drain reads
~~~~~~~~~~~

The table copy is written only by the top, through the table bus.
A ``drain`` command marks the slot draining at once, so adds to it are declined from then on.
The partition reads the slot's words once no accepted add of the slot is left in the queue or a lane, which takes at most the queue depth plus the pipeline depth.
It reads the four macro words of each lane (both halves), sends one beat per chunk that holds a partial word (``drn_mask`` gives the lanes), and marks the last beat with ``drn_last``.
A partition with no partial sends a single empty beat with ``drn_last``, so the top can count every partition's end.
The read clears the slot's valid and kind bits.

Sampling and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transferred add, hit or miss, counts toward the sample interval, and the N-th is sent to the top on ``smp_*`` with its line and, on a hit, its slot.
The interval comes from the top's ``sample_interval`` register.

Partition 0 has the strap ``cfg_port_en`` tied high.
It accepts CONFIG requests and forwards ``cfg_index`` and ``cfg_data`` to the top's registers.
In the other partitions CONFIG is declined like an unknown code.

Top
---

The top's units are placed in a band along the south die edge, except the per-row parts of the sample merge, the table bus, the drain merge chain and the clamps, which sit in the spine and the strips.

Sample merge
~~~~~~~~~~~~

The eight sample streams are merged round robin into one filter update per cycle.
A sample that hit sets the recent-use bit of its slot in the table master.

Counting filter
~~~~~~~~~~~~~~~

The filter has two banks of 256 four-bit saturating counters in flops (2,048 flops), each indexed by its own 8-bit hash of the line address.
A sampled miss increments both counters.
A line whose smaller counter reaches ``install_threshold`` and which is not in the table is a candidate for an install.
Every ``aging_period`` cycles all counters are halved.

Table master
~~~~~~~~~~~~

The table master holds 32 tags with a valid bit, a recent-use bit and a draining bit each.
A candidate takes a free slot.
When no slot is free, a clock sweep picks the victim: the hand passes over slots, clearing recent-use bits, and evicts the first valid, non-draining slot whose bit is already clear.
An eviction drains the victim first, and the candidate is installed only when a slot is free.
Installs stop while ``enable`` is low, while ``pc_drain_req`` has closed them, and while the count of unacknowledged home writes left from before a ``vdds_rst_n`` is not zero.

Table broadcast and clear
~~~~~~~~~~~~~~~~~~~~~~~~~

Install, drain, free and restore commands go to all eight copies in the same cycle through a registered bus in the spine (``tbl_cmd``, ``tbl_slot``, ``tbl_line``).
The bus also carries ``tbl_clear``, whose register resets to asserted.
It is held while ``rst_n`` or the synchronized ``vdds_rst_n`` is low, and it empties every copy with its valid bits and releases every hold.
The table master, the filter and the drain engine are emptied with it.
Partials held at either reset are discarded.

Drain engine and acknowledge counting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain engine drains one line at a time.
A drain starts for an eviction, for a partition's drain request (``hrq_*``), for each valid line of a fence pass, and for every line while ``pc_drain_req`` is high.
For each line it sends ``drain`` on the table bus, merges the partitions' beats into the home port with the line address added, and counts ``drn_last`` from all eight partitions.
It counts home writes sent and ``home_ack`` pulses, which arrive in order.
When the line's eighth ``drn_last`` has passed and every write of the line is acknowledged, it sends ``restore`` (read, atomic, kind or fence drain) or ``free`` (eviction or power-down), and that command releases every hold on the slot.
A fence pass ends with ``fnc_release`` to each partition whose fences were pending when the pass started.

The count of unacknowledged home writes is a VDD register cleared only by ``rst_n``.
It survives ``vdds_rst_n`` because acknowledges of writes sent before that reset can still arrive, and they must not be counted for drains after it.

``pc_drain_done`` is high while ``pc_drain_req`` is high, the table is empty and the count is zero.

Drain merge chain
~~~~~~~~~~~~~~~~~

Only one drain bus runs down the spine.
It is a pipelined chain with one stage per partition row, from the north row to the band.
Each stage is a 3:1 arbiter (from the stage above, the left partition and the right partition) with a register, so every wire of the chain is one row long.
The order of partials at the home bank follows the chain, row 0 first when no row is blocked.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The registers ``enable``, ``sample_interval``, ``install_threshold`` and ``aging_period`` sit in the top band, written from partition 0's ``cfg_valid``, ``cfg_index`` and ``cfg_data``.
Their indices, widths and reset values are those of the *Staysail-HPU interface*, section "Configuration".
``sample_interval`` is sent back to every partition on ``smp_interval``.

Isolation
~~~~~~~~~

Every partition output passes a library clamp cell in the top, behind a wrapper: OR2 (clamp to 1) on ``sp_req_ready`` and ``sp_release``, AND2 (clamp to 0) on every other output.
``sp_release`` is clamped to 1 so that a fence accepted just before isolation is still released, and a release with no hold open is ignored by the subpartition.

``pc_iso_en`` arrives 500 ps into the cycle, and the subpartition outputs must leave 400 ps before its end, so a path from the port through the clamps cannot close.
We register it in VDD flops placed beside the clamps, one per strip row and one per spine row, and the clamps follow ``pc_iso_en`` one cycle later.
These flops run on the ungated clock, are not scan flops and have no reset.
In ``scan_mode`` their input is held low, so the partitions' scan outputs pass the clamps in shift.

Clocks and clock gates
----------------------

There is one clock, ``clk``, at 1.0 GHz, and at 100 MHz in shift.
The clock gates sit near the root because the GPU's idle budget counts the clock tree.
All gates are ``ICGx*`` cells behind ``staysail_clock_gate``.

=========================  ==========  ===================================================================
gate                       count       enable
=========================  ==========  ===================================================================
top, per partition         8           its ``sp_req_valid``, its ``part_busy``, table or drain activity, or the synchronized ``vdds_rst_n`` low
top, per unit              one a unit  the unit's own activity, or ``rst_n`` low
partition, per lane        4           an update or drain read in the lane, or reset
partition, table           1           table bus command, valid or kind bit change, or reset
=========================  ==========  ===================================================================

Each domain's reset is ORed into every gate enable of that domain, so the synchronous resets are clocked even when the block is idle.
The test enable of every gate is held on in ``scan_mode``.

The enable from ``sp_req_valid`` comes 400 ps into the cycle and must reach a gate whose clock arrives ahead of the registers behind it.
We place each per-partition gate at the partition's inner edge, next to the clock root in the spine.
If that does not close, P0 moves to the ungated branch and the gate takes the registered valid.

Resets
------

Both resets assert asynchronously and leave through a two-stage synchronizer (``staysail_reset_sync``) in their own domain.
Registers use synchronous resets, so every register but the synchronizers and the isolation flops can be a scan flop.
In ``scan_mode`` the synchronizers are bypassed.
While a domain is in reset its ``ready`` outputs are low, and no port accepts a transfer.

``vdds_rst_n`` alone clears every partition (table copy, valid and kind bits, queue, pipelines, holds) and, through the synchronized copy in the top, the table master, filter and drain engine.
The top's count of unacknowledged home writes survives, and no line is installed until it is zero.
Every ``sp_req_ready`` is low for its length.

``rst_n`` alone clears the top, including the configuration registers and the write count.
The partitions keep running, and ``tbl_clear`` empties their copies and releases every hold, so every request is declined without ``wait`` while ``rst_n`` is low.

=================  ==============  ==============================================================================
reset              minimum length  derivation
=================  ==============  ==============================================================================
``vdds_rst_n``     8 cycles        2 synchronizer edges, 1 edge for the reset-forced gate enables, and up to 4 edges for ``tbl_clear`` to reach every copy (top register, spine bus register, partition input register, copy), with one spare: 2 + 1 + 4 + 1 = 8
``rst_n``          72 cycles       the same 8, plus the 64-cycle acknowledge bound: every write sent before the reset is acknowledged while the write count is still held clear
=================  ==============  ==============================================================================

The longer ``rst_n`` follows from the write count.
``rst_n`` clears it, so an acknowledge of a write sent before the reset must arrive while the reset is still asserted.
The last such write transfers no later than the first edge after ``rst_n`` falls, and the home bank acknowledges it within 64 cycles.
The domain leaves reset two edges after ``rst_n`` rises, so 64 cycles of reset plus the 8 above cover it with margin.
``vdds_rst_n`` needs no such term, because the count survives it.

Power domains and sequencing
----------------------------

The partitions sit on VDDS, switched by the package's load switch when no kernel uses atomics, and the top on VDD.
Both are nominal 0.7 V and share VSS.
The UPF describes both domains, the switched supply and the isolation on every partition output.
Scan chains and resets stay inside their domain.

Power-down:

1. Raise ``pc_drain_req``. The top evicts every line and closes installs until ``vdds_rst_n`` is released again.
2. Wait for ``pc_drain_done``.
3. Raise ``pc_iso_en``. The clamps follow one cycle later.
4. Switch VDDS off.

Power-up:

1. Switch VDDS on with ``vdds_rst_n`` low.
2. Hold ``vdds_rst_n`` low for at least 8 cycles. The reset-forced gate enables clock every partition register into reset.
3. Release ``pc_iso_en``.
4. Release ``vdds_rst_n``.

While VDDS is off, the clamped outputs are constant, so no top output is unknown and no request is accepted.
Isolation is released only after the partition registers have been clocked in reset, so no strobe (for example partition 0's ``cfg_valid``) is unknown when the clamps open.

Scan
----

Each level has four scan chains, 36 in all, and no chain crosses a domain.
``scan_in`` and ``scan_out`` bits 0 to 3 are the top's chains, and bits 4+4p to 7+4p are partition p's.
``scan_mode`` bypasses the reset synchronizers, holds the clock-gate test enables and holds ``pc_iso_en`` low inside the top.
Shift runs ``clk`` at 10 ns.

Memories
--------

Each partition has four ``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits, 8.36 x 33.6 um, pins on the west edge on M4, M1 to M4 obstructed) behind ``staysail_ram_1r1w``.
``rclk`` and ``wclk`` both take the lane's gated ``clk``.

The model shipped with the kit does not match its own Liberty and LEF pins, so we write our own, with read-before-write on the same address.
The Liberty has one typical view (218 ps read, 50 ps setup), so we derate these instances by 10% at every corner.
Every figure that rests on the macro model (the lane path, macro power and the IR drop) is an estimate.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle.
Data flows from the outer edge (input, tag compare, decision) through the lanes to the inner edge (drain).
The subpartition port sits on the outer edge, and the table, drain, sample, configuration, busy, clock, reset and scan pins on the inner edge, facing the spine.
The four macros stand in the middle third with their pin edges facing the lane logic.
Their halo leaves room for about five hold buffers per macro input.
Signals route up to M6, and the supply pins are on M6.

Top
~~~

The die holds two columns of four partitions.
Left-column partitions are placed R0, right-column ones MY, on track.
Each partition's subpartition port faces its outer die edge, and a strip under 12 um wide between it and the die edge holds the port buffers and the clamps of ``sp_req_ready``, ``sp_release`` and ``sp_dec_*``.
Between the columns runs the spine, at most 12 um wide, with the table bus, the sample merge, the drain merge chain, the clock root and the clamps of the inner-edge outputs.
The filter, table master, drain engine and configuration registers sit in a band along the south die edge, below both columns, with the ``home_`` and ``pc_`` ports on that edge.
Every channel between partitions is at most 12 um wide.

The top routes up to M7.
M8 and M9 carry VDD, VDDS and VSS from bumps at 50 um pitch for each net.
Over the partitions most M8 and M9 straps are VDDS and VSS, because VDD there carries only the top's few milliwatts of the strips and spine.
Each bump is given to sign-off as source points over its pad footprint on the M9 straps, from a committed bump map.

Sizes and margins
-----------------

Areas
~~~~~

================================  ================================================  ==============
item                              arithmetic                                        result
================================  ================================================  ==============
macro                             8.36 x 33.6 um                                    281 um2
macros per partition              4 x 281                                           1,120 um2
partition cells (estimate)        25,000 instances                                  3,700 um2
partition core at 53%             (3,700 + 1,120) / 0.53                            9,100 um2
partition outline                 square root of 9,100                              about 96 x 95 um
top cells (estimate)              16,000 instances                                  2,600 um2
die width                         3 x 12 (strips, spine) + 2 x 96                   at most 228 um
macro power density               4 x 3 mW / 9,100 um2                              1.3 W/mm2
================================  ================================================  ==============

Lane cycle at SS
~~~~~~~~~~~~~~~~

The P3 path runs from the macro clock through the read, the forwarding select, the adder and the write-data mux to the P4 register.

===========================  ======  ==========================================================
item                         ps      basis
===========================  ======  ==========================================================
macro read                   240     218 ps typical view plus the 10% derate
forwarding select            40      one AO level: the five forwarded values are preselected from registers, so only the macro data's last select is on the path
32-bit adder                 160     hand-written parallel-prefix adder, 7 levels
write-data mux               25      first-value select for a word without a partial
setup                        50      the macro's setup, larger than a flop's
setup uncertainty            30      the specification's
clock skew                   30      between the macro clock and the P4 register
total                        575     of 1,000 ps, leaving 425 ps
===========================  ======  ==========================================================

The 5% OCV of sign-off falls on the standard-cell figures above, which are already SS estimates.
The same-word integer loop (P4 register, select, adder, back to P4) is shorter than this path, because it starts at a flop instead of the macro.

Tag compare
~~~~~~~~~~~

P1 decides a hit within one cycle.
We count 10 logic levels: 3 to fan each of the 34 address bits out to 32 comparators (fan-out 4 per level, 4^3 = 64 >= 32), 1 XNOR, 3 to reduce 34 bits to one (4-input gates, 34 to 9 to 3 to 1), and 3 for the one-hot slot encode and the hit.
At about 30 ps a level at SS with wire, plus the launching flop, this is about 350 ps of the 1,000 ps cycle.
The same result feeds the ready register in that cycle.

Static IR drop
~~~~~~~~~~~~~~

The requirement is 3% at 1.25 times the workload's power.
Static drop is linear in current, so at the workload's power, where sign-off measures it, the limit is 3% / 1.25 = 2.4% (16.8 mV at 0.7 V).
A partition cell sees the drop of the top grid from bump to partition pin plus the drop of the partition grid from pin to cell, so the two levels must share the 2.4%.

=====================  ===========  ========  =======================================================
level                  share        mV        reason
=====================  ===========  ========  =======================================================
top grid (``VDD``,     2.0%         14.0      the bump-to-pin path carries the macros' 1.3 W/mm2 over
VDDS and VSS)                                 each partition on M8 and M9
partition grid         0.4%         2.8       short M6 path from the pins to the cells
total                  2.4%         16.8      3.0% at 1.25 times the power
=====================  ===========  ========  =======================================================

The top's share first stood at 1.8%, which one point source per bump could not meet.
Feeding each bump over its pad footprint and giving most straps over the partitions to VDDS and VSS brought it within 2.0%.
Each macro is counted at 3 mW.

Size settings
~~~~~~~~~~~~~

=================  =============  =========================  ===================================
level              estimate       ``cells`` setting          size check allows (1.5 x setting)
=================  =============  =========================  ===================================
``staysail_part``  25,000         50,000                     75,000
``staysail_top``   16,000         32,000                     48,000
=================  =============  =========================  ===================================

The setting is twice the estimate, because synthesis settings alone move the count by about half.
The sizing parameter, not the setting, aims the design at the estimate, and all eight partitions with the top come to 8 x 25,000 + 16,000 = 216,000 instances.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
Two Murphi models are checked with rumur before the RTL they cover: one of install, evict, drain, acknowledge, read hold and fence, and one of the partition pipeline with its forwarding and stalls.
Their findings and limits are in the *Staysail-HPU models* document.

The top-level testbench checks every decision and every word written to its home bank model against the reference model.
Its runs are selected by ``+test=``:

==================  ===========================================================================
run                 covers
==================  ===========================================================================
``workload``        full-rate integer traffic (throughput) and full-rate FP32 scatter (activity for power)
``read_hold``       read hits under full-rate adds, release against the home bank's acknowledges
``evict_read``      reads after own adds during an eviction, with a slow home bank
``mixed_kind``      integer and FP32 on one lane, kind mismatches, same-word distances 1 to 6
``resets``          each reset alone and both together, in mid-traffic, at the minimum length
``fence``           fences racing adds and reads, trailing requests behind holds
``power``           power-down under traffic, isolation, power-up
``config_ops``      configuration writes and their effect, other atomics
``backpressure``    home port back-pressure and slow acknowledges
``random``          random mixed traffic
``murphi``          the Murphi counterexamples as directed tests
==================  ===========================================================================

The project's own scripts cover scan shift through every chain, a four-state reset simulation, the VDDS-off sequencing simulation, flat timing across the hierarchy, the SLVT share, utilization and channel widths, clock skew and insertion delay, idle power and the IR maps.
