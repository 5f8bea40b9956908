Protocol and pipeline models
============================

Two Murphi models check the parts of Staysail-HPU that move partial sums between owners.
The protocol model covers the messages between the top's table master and drain engine, the partitions and the home bank.
The pipeline model covers one partition lane cycle by cycle, where the table state is read in P1 and P2 and the macro is written five stages later.
Both are written at the smallest size at which requests collide, and both are checked with rumur by ``make model``, outside CI.

Running
-------

``make model`` turns each model into rumur's C verifier (``build/model/NAME.c``), compiles it with ``cc -O2 -mcx16`` and runs it with a limit of 300 s.
A run that reports an error, ends without "No error found" or passes the limit fails the target.
Every model carries a ``VARIANT`` constant.
Variant 0 is the design and must pass.
Each other variant removes one rule of the design and must stop with its own error message, so every check below has been seen to fail.
The variants run on one thread so that each gives the same shortest trace on every run, and those traces are the counterexamples listed at the end.

The models leave idle fields undefined (a free slot has no line, an empty stage no word or value), which keeps equal states equal.
Lines and partitions in the protocol model are scalarsets, so rumur folds states that differ only by their names.

Protocol model
--------------

``model/murphi/protocol.m`` holds two partitions with their subpartitions, one slot, two lines and the home bank.
Each subpartition issues integer adds, FP32 adds, reads, fences and configuration writes, at most four requests and two adds in all.
A second size (``protocol_resets``) has three requests, three adds and one reset or power cycle: ``rst_n``, ``vdds_rst_n`` alone, or the power-down order through ``pc_drain_req``, ``pc_iso_en`` and VDDS off.

Adds carry ids, so a partial, a drain beat, a home write and the home bank's value are sets of ids.
The home bank acknowledges its writes in order after any delay, and it applies a write when it acknowledges it.
The messages are the table bus commands (install, drain, free and restore, seen by both copies in one step), drain requests and fence requests from the partitions (queues of up to two pulses), the drain read with its beats, ``fnc_release``, ``sp_release`` and the home acknowledges.
A message that arrives in a state that does not expect it stops the run: a beat that no drain expects, an acknowledge with no write outstanding, a table command on a slot in the wrong state, or a ``fnc_release`` with no fence waiting.

The checks are:

* Every add is in exactly one place (a partial, a home write, the home bank, a held request, or discarded by a reset), so none is lost or counted twice, and the home bank never applies an add twice.
* A released read sees at the home bank every add accepted anywhere to its line before it, and every add of its own subpartition before it, and no later add of its own subpartition.
* A released fence finds every add that its subpartition had accepted before it acknowledged.
* Adds of two kinds from one subpartition to one line, and two FP32 partials of one subpartition, reach the home bank in request order.
* Neither a line nor a slot is installed while a write of its drain is unacknowledged, or over a partial.
* Once the clamps are on, every accepted add is at the home bank or was discarded by a reset.
* From every state, a state is reachable in which no request is held and the drain engine and the fence passes are idle with nothing queued (rumur liveness).

What we had to decide:

* A trailing add is declined with ``wait`` whatever the table says, and goes to the home bank after the release.
* The kind of a partial stays until its drain ends with ``free`` or ``restore``, not until the read-out.
* A trailing fence behind a hold that already waits for a fence pass sends no fence request of its own, so each partition has at most one pass request outstanding and each ``fnc_release`` matches it.
* A partition coming out of ``vdds_rst_n`` releases every request held at the reset.
* The top drops a drain request for a slot that is draining or free, because the drain under way, or the one that emptied the slot, ends after the decision that sent it.
* A drain completes when every partition's last beat is in and the drain's writes are acknowledged. The top counts acknowledges per drain.
* ``rst_n`` ends only after every write at the home port is acknowledged (its 72 cycles cover the 64-cycle bound), and a fence decided under the table clear is released by the clear and asks for no pass.
* An add or read that was inside the unit when a reset came has no visibility guarantee afterwards, because its partial was discarded or its home write was still unacknowledged. Such adds still count in the conservation check.
* The clamps force ``sp_release`` high, so a fence accepted just before isolation completes then, and a release with no hold open changes nothing.
* The configuration write is honoured from either subpartition in the model and only switches ``enable``. It resumes set after ``rst_n``, as if written again.

Left out:

* The pipeline: an accepted add is in the partial at once, and the read-out waits for nothing. The pipeline model covers that.
* Chunks, lanes, masks and values: a line is one word, and each partition sends at most one beat per drain.
* More than one slot, more than two partitions, sampling and the counting filter. Installs and evictions happen whenever the table master allows them, which covers every victim choice.
* Home port back-pressure beyond four unacknowledged writes.
* Both resets together, and more than one reset or power cycle in a run.
* Fairness: the liveness checks ask only that release is reachable.

Pipeline model
--------------

``model/murphi/pipeline.m`` is one lane of one partition, with one slot, one line and two words, clocked by a single rule in which every register takes its next value.
A firing chooses the request offered at that edge (none, integer add, FP32 add or read, and the word) and the table command (none, install, drain as an eviction or as a restore, or the end of the drain).
The top may install only a free slot, drain only a hot slot and end a drain only after the read-out.

The model contains the ready register with its credit and hold guess, P0, P1 with the tag hit of its compare, the decision at P2 against the slot state of its own cycle, the six-entry queue, issue with the FP32 stall, P3 with the five forwarding sources (P4, P5, P6, W and W+1, youngest first), P4 to P6, W, W+1, the read-before-write macro, the word valid bits, the slot's kind, the hold with its trailing request and release, and the drain read-out of one word per edge.
Word values are counts of adds modulo 2, a word without its valid bit reads as 0, and the macro keeps its stale contents after a drain.
FP32 and integer adds differ only in when their sum is formed, which is all that forwarding sees.

The checks are:

* The operand that P3 picks equals the word as it stands once every older update of it has written.
* An FP32 update never issues while an FP32 sum of its word is unfinished, and kinds never meet in the lanes.
* Every word with no update in flight holds the count of its accepted adds, and the drain read-out of each word returns it.
* No add is written to a free or read-out slot.
* The queue never holds more than six adds.
* No more than one request is decided behind a hold, a slot wait always has a drain under way or asked for, and a hold with no slot wait only awaits its trailing decision.
* The queue head never waits more than three edges, the FP32 latency.

What we had to decide:

* The ready register counts the queue, the add being decided, the add in P0, the add that the current ready admits and the one that the next ready would admit, and it returns one cycle after a release.
* The decision takes the hit of the tag compare made one cycle earlier, and checks it again against the slot's state of its own cycle. An install between the two is a miss, and a free is a miss.
* A command that arrives at the decision edge is not seen by the decision. A drain at that edge can therefore meet an accepted add, which the read-out must wait for. A ``free`` or ``restore`` at that edge releases a hold that the decision opens.
* The read-out starts one edge after the slot has no accepted add in the queue, P2 or P3 to W, so it never reads a word in the edge of its write.

Left out:

* The other three lanes, the second half of each macro word and the other 31 slots. A drain read therefore never competes with the queue for the read port, because a queue entry always belongs to the slot being drained.
* FP32 arithmetic and operand values other than 1, the lane mask and the second line.
* Fences and configuration writes, drain beats and ``drn_ready`` back-pressure (the drain bus is always ready), and the acknowledge delay (the top may end a drain at any edge after the read-out).
* Liveness: rumur's liveness proof did not finish within the limit at this size, so deadlock is checked by the bounded queue-head wait and the hold invariants above. Given that the top ends every drain it starts and starts a drain that is asked for, every hold is then released.

Results
-------

Figures from ``make model`` on this machine, two threads for the design and one for the variants.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
     - result
   * - ``protocol``
     - 2 partitions, 1 slot, 2 lines, 4 requests, 2 adds
     - 4,512,990
     - 17,881,765
     - 135 s
     - no error
   * - ``protocol_resets``
     - 3 requests, 3 adds, one reset or power cycle
     - 1,194,193
     - 4,674,053
     - 33 s
     - no error
   * - ``pipeline``
     - 1 lane, 1 slot, 2 words, 6-entry queue
     - 4,573,620
     - 24,242,732
     - 111 s
     - no error

The protocol's time is mostly rumur's liveness proof, which is why the two liveness goals are one property.
Each variant stops within a few seconds, except ``protocol_v3`` (46 s), ``protocol_v4`` (55 s) and ``pipeline_v5`` (45 s), which search 1.3 to 2.0 million states first.
With the compiles of the fifteen verifiers the whole target takes about ten minutes.

Counterexamples
---------------

Each variant's trace is below, as a sequence that the bench's ``murphi`` run can drive.
Line A is made hot first by configuring an install threshold and a sample interval of 1 and sending one add to A.
An eviction of A is forced with ``pc_drain_req`` or by adds to other lines until the table is full.
"Slow home" means that the bench holds ``home_ack`` for 40 cycles after each write.
Every sequence ends with the bench comparing the home bank with the reference model.

Protocol, variant 1: trailing add accepted behind a held read
   The Staysail-HPU interface (section "Holds and release") decides a trailing request by the table and then forces ``wait`` high, which accepts a trailing add that hits.
   Sequence: A hot with no partial. Subpartition 0 sends READ A and, one edge later, IADD A. The READ is declined with ``wait`` and A is drained. The IADD is accepted into partition 0's copy before the read-out, the drain carries it to the home bank, and after the release the READ sees an add that came after it.
   Rule: a trailing add is declined with ``wait`` and sent to the home bank after the release.
   Bench: ``fence`` and ``murphi``, READ A then IADD A back to back on one subpartition, for every kind of request behind the read.

Protocol, variant 2: kind cleared by the read-out
   The Staysail-HPU interface (section "Decisions") clears the kind when the partial is read out, so a draining line with nothing left in the copy declines an add of the other kind without ``wait``.
   Sequence: A hot. Subpartition 0 sends IADD A (accepted). A is evicted and partition 0 reads it out, and the write waits for its acknowledge (slow home). Subpartition 0 sends FADD A, which is declined without ``wait`` and reaches the home bank first. The bank then applies the FP32 add before the integer add that preceded it.
   Rule: the kind stays until ``free`` or ``restore``, so the FADD is declined with ``wait``.
   Bench: ``mixed_kind`` and ``murphi``, IADD A, eviction, FADD A from the same subpartition during the drain, slow home.

Protocol, variant 3: second fence request from a trailing fence
   The Staysail-HPU interface (section "Holds and release") has a trailing fence start its own pass.
   Sequence: subpartition 1 sends FENCE and, one edge later, FENCE. The top takes the first request and starts a pass, and the second request arrives during it and is left pending. The pass ends, ``fnc_release`` releases both fences, and the top starts a second pass for the stale request. A is installed, subpartition 1 sends IADD A (accepted) and FENCE. The second pass ends and its ``fnc_release`` releases that fence while the add is still in the copy.
   Rule: a trailing fence behind a fence wait sends no fence request.
   Bench: ``fence`` and ``murphi``, two back-to-back fences with an empty table, then an add to a hot line and a fence, checking that the last fence is released only after the add's write is acknowledged.

Protocol, variant 4: ``vdds_rst_n`` clears a hold without a release
   Sequence: A hot. Subpartition 0 sends FADD A twice and READ A, which is held. A is evicted and read out, and the write is acknowledged. ``vdds_rst_n`` is asserted and released before the drain ends. The partition's hold is gone, no ``sp_release`` comes and the READ waits for ever (liveness).
   Rule: a partition coming out of reset pulses ``sp_release``.
   Bench: ``resets`` and ``murphi``, ``vdds_rst_n`` at its minimum length while a read is held, checking that the read is released.

Protocol, variant 5: install before the last acknowledge after ``vdds_rst_n``
   Sequence: A hot. Subpartition 0 sends IADD A (accepted). A is evicted and partition 0's write goes to the home port (slow home). ``vdds_rst_n`` is asserted and released, and A is installed again while the write is unacknowledged, so the next drain of A would count the stale acknowledge as its own.
   Rule: after either reset nothing is installed until the count of unacknowledged home writes is zero.
   Bench: ``resets`` and ``murphi``, eviction under slow home, ``vdds_rst_n`` during the acknowledge wait, then adds to A and a READ A, checking the read against the reference.

Protocol, variant 6: ``rst_n`` shorter than the acknowledge bound
   Sequence: A hot. Subpartition 0 sends IADD A (accepted). A is evicted and partition 0's write goes to the home port (slow home). ``rst_n`` is asserted and released before the acknowledge, which then arrives at a top whose count was cleared, and A is installed again.
   Rule: ``rst_n`` lasts at least 72 cycles, longer than the 64-cycle acknowledge bound.
   Bench: ``resets`` and ``murphi``, ``rst_n`` at exactly 72 cycles with a write acknowledged in cycle 64.

Pipeline, variant 1: no W+1 source
   Sequence: A hot. IADD A word 0 at edge 2 and again at edge 7. The second reads the macro in the edge in which the first is written and gets the old word, and only W+1 holds the new one.
   Bench: ``mixed_kind`` and ``murphi``, same-word integer adds at distances 1 to 6 cycles, with distance 5 on its own.

Pipeline, variant 2: FP32 stall on P3 and P4 only
   Sequence: A hot. FADD A word 0 at edges 2 and 5. The second issues while the first is in P5 and its sum is unfinished.
   Bench: ``mixed_kind`` and ``murphi``, same-word FP32 adds at distances 1 to 5 cycles.

Pipeline, variant 3: read-out in the edge of the last write
   Sequence: A hot. IADD A word 0 at edge 2, drain of A at edge 9. The read-out comes at edge 10, in which the add is written, and misses it.
   Bench: ``evict_read`` and ``murphi``, a drain command timed so that the slot's last add is in W when the quiet condition is first met.

Pipeline, variant 4: read-out while an accepted add waits in P2
   Sequence: A hot. IADD A word 0 at edge 2 and a drain of A at edge 4, the edge of the add's decision. The add is accepted, and a read-out at edge 5 that ignores P2 misses it.
   Bench: ``evict_read`` and ``murphi``, an eviction of A landing in each of the three cycles around the decision of an add to A.

Pipeline, variant 5: credit that counts only the queue
   Sequence: A hot. FADD A word 0 on every edge from edge 2 to edge 10. Same-word FP32 adds issue one every four edges, and the adds already in P0 to P2 overflow the queue.
   Bench: ``workload`` and ``murphi``, full-rate same-word FP32 adds on one lane, checking that ready falls before the queue is full.

Pipeline, variant 6: no release at the decision edge
   Sequence: FADD A at edges 2 and 3 (both declined), A installed at edge 3 and evicted at edge 4. READ A at edge 5 is decided at edge 7 on a draining slot, so it sends no drain request, and the drain ends at that same edge. If that end does not release the new hold, the read waits on a free slot that no drain will end.
   Bench: ``read_hold`` and ``murphi``, a READ A whose decision lands in the cycle of A's ``free`` or ``restore`` and in the cycles either side.
