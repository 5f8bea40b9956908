Staysail-HPU design review
==========================

Before design work the plan was worked through against the requirements alone, case by case, to find its faults.
Each fault below is shown by a concrete failing case, and the plan, now the specification, carries every fix.
A second pass over the revised plan found the cases S1 to S6.

Bench runs are selected with ``+test=`` on the top-level testbench.
All of them (``random`` in two rounds, seed 1 and seed 2) pass in the Verilator build of the bench, ``make bench-local``.
The partition has whole sign-off runs from part-r6 to part-r9, and part-r9's run on the current RTL and bench gives SIGNOFF PASS.
The top has whole sign-off runs on its routed database from top-r21 to top-r23, and top-r23's seventh ECO round gives SIGNOFF PASS:

=======  ===========  ==========  ==============  ==============  ===========  =========  ============================
run      flow commit  setup, SS   worst hold      router markers  DRC markers  LVS        static drop, VDD VDDS VSS
=======  ===========  ==========  ==============  ==============  ===========  =========  ============================
top-r21  83f9f75      -100.8 ps   -3.5 ps at TT   1,617           163          46 shorts  0.598%, 1.774%, 1.475%
top-r22  3678a6e      -64.0 ps    -12.7 ps at FF  7               2            clean      0.849%, 1.774%, 1.475%
top-r23  f7134ef      -43.3 ps    -1.0 ps at FF   0               0            clean      0.499%, 1.774%, 1.475%
top-r23  36bc389      +4.5 ps     +5.2 ps         10              0            1 short    0.500%, 1.774%, 1.475%
top-r23  a454ede      +4.1 ps     +1.9 ps at FF   0               0            clean      0.500%, 1.774%, 1.475%
=======  ===========  ==========  ==============  ==============  ===========  =========  ============================

Top-r21 has 35,270 cells, top-r22 34,312 and top-r23 34,449 after two rounds of its timing ECO, 34,591 after four and 34,582 after the seventh, and they draw 318.9 mW, 318.4 mW and 318.7 mW on ``test=workload`` at TT (318.8 mW after four rounds and after the seventh). The second top-r23 row is its fourth ECO round (``10_eco``), whose run reads 26 checks passed, with routing and clocks open and LVS failing on a short in one spot of the spine. The third is its seventh round (``13_eco``), which makes the fourth round's edits again on the third round's ``9_eco`` with that spot held at ``9_eco``'s cells and the sample merge's lower clock branch dealt out again among its leaves. It reads SIGNOFF PASS with 29 checks passed, clock-pin slew 54.8 ps at TT, and is the final database. The fifth, sixth and eighth rounds were set aside (run record *Top run r23: spine-foot fence, partition edge keepouts and the ECO stage*). Top-r21's last whole run reads SIGNOFF OPEN, with routing, drc, lvs, slack, clocks and electrical open.
Their run records (*Top run r21: detailed route, GDS and the first whole sign-off run*, *Top run r22: closure of the spine's mouth, the clock balance and the route estimate* and *Top run r23: spine-foot fence, partition edge keepouts and the ECO stage*) give each check, and the misses stand in the pending list.
The project's own netlist simulations ran on top-r21's routed netlists and again on top-r23's final ones: scan shift, four-state reset and sequencing pass, and flat timing fails.
Idle power was measured again on top-r22's, against the workload run that sign-off's power check reads (*VDDS sequencing and idle power on the netlists*).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A read hits a hot line while the table has free slots. Nothing drains the line, because drains came only from evictions, fences and power-down, so the read is never released and the stream stops. Under same-word adds from every subpartition a drain would also never find the slot idle.
     - serious
     - A read hit sends its slot to the top as a drain request. The slot is marked draining in every copy, adds to it are declined, and its drain read starts once no accepted add of the slot is left in the queue or in P3 to W.
     - ``test=read_hold``
   * - R2
     - A slot holding line A is evicted, and A misses at once. A read of A from the subpartition that added to it is declined without ``wait`` and reaches the home bank ahead of A's partials (up to 64 beats for a line, 2,048 at power-down). A new line installed in the slot before the drain adds onto A's partial.
     - serious
     - An evicted slot stays draining until its last acknowledge, so adds are declined and reads wait. Neither the slot nor the line is installed again before then.
     - ``test=evict_read``, ``test=murphi``
   * - R3
     - An FP32 update writes back three cycles after its read, in the same cycle as a later integer update of another line. The 1R1W macro is offered two writes, and one update is lost.
     - serious
     - Both kinds write back at W. The integer sum rides delay registers, forwarding selects the youngest in-flight write, and an FP32 update waits while an FP32 update of its word is in P3 to P5.
     - ``test=mixed_kind``, Murphi pipeline model
   * - R4
     - VDDS comes up while the subpartition is idle. The root gate's enable is low, so no edge reaches the synchronously reset registers during reset. The copy and valid bits come up random and ``part_busy`` is unknown when the clamps open. The top's gates fail the same way under ``rst_n``.
     - serious
     - Each domain's reset is ORed into every gate enable of that domain. The top's per-partition gates take the synchronized ``vdds_rst_n``.
     - ``make own-reset-four-state`` (Icarus, all outputs known from the first edge after reset in both reset orders, on the placed top's netlist) and ``make own-sequencing``. The simulation cannot show the per-partition gates' ``vdds_rst_n`` term to be needed, because the table clear held during both resets opens the same gates.
   * - R5
     - ``rst_n`` alone clears the table master while the copies keep their lines and go on accepting. The next install into slot 0 adds onto the old partial, and a held read is never released. ``vdds_rst_n`` alone leaves the master with lines that no copy holds.
     - serious
     - A clear line on the table bus, asserted out of reset and held while either reset is low, empties every copy, its valid bits and the master, and releases every hold. Partials held at a reset are discarded, as the specification states.
     - ``test=resets``
   * - R6
     - Every read stalled its stream for three cycles, hit or miss. With one read in four requests a subpartition ran at 0.57 requests per cycle.
     - serious
     - Only a read hit lowers ready, once the hit is known. The one request that transfers behind it is declined with ``wait``, which keeps the stream in order.
     - ``test=read_hold``, ``test=random``
   * - R7
     - A fence drain reads partition 3's copy of a line, an add to the line is then accepted, and a read of the line is released by the fence's acknowledges without that add.
     - serious
     - No add is accepted into a slot between its drain command and its last acknowledge (R1, R2). A fence closes ready like a read hit.
     - ``test=fence``, ``test=murphi``
   * - R8
     - ``pc_drain_req`` evicts every line, but sampling goes on and a line reaches the install threshold. It is installed and accepts adds, ``pc_drain_done`` rises, and VDDS goes off with its partials.
     - serious
     - ``pc_drain_req`` closes installs until ``vdds_rst_n`` is released again, and ``pc_drain_done`` needs an empty table with every acknowledge in.
     - ``test=power``
   * - R9
     - Isolation is released before the partition registers have been clocked in reset, so strobes such as partition 0's ``cfg_valid`` are unknown at release and can corrupt the top's registers.
     - serious
     - Power-up holds ``vdds_rst_n`` low for at least 8 cycles, with the gates forced open (R4), before ``pc_iso_en`` is released.
     - ``make own-sequencing`` on top-r21's netlist after repair at global route: no unknown top output and no accept while VDDS is off, and all 1,004 home writes after power-up match the reference model (run record *VDDS sequencing and idle power on the netlists*).
   * - R10
     - ``pc_iso_en`` (500 ps input delay) reaches the ``sp_req_ready`` clamp and port (400 ps output delay) over about 380 um of wire. That leaves 70 ps for a path that needs about 330 ps.
     - serious
     - ``pc_iso_en`` is registered in VDD flops beside the clamps, one per strip row and one per spine row, and the clamps follow it one cycle later.
     - signoff timing in ``func`` and ``func_iso`` on the routed top (top-r21): no ``pc_iso_en`` path is among the misses. With the same extraction, ``pc_iso_en`` reaches the isolation flops with +30.3 ps at SS, and the flops reach ``sp_req_ready`` with +378.1 ps (run record *Top run r21: detailed route, GDS and the first whole sign-off run*).
   * - R11
     - The top grid's 1.8% share of the IR drop cannot be met with one source point per bump. The macros alone draw 1.3 W/mm2 over a partition, which gives about 2.2% with point sources.
     - serious
     - Each bump feeds source points over its pad footprint on M9, most M8 and M9 straps over the partitions are VDDS and VSS, and the split is 2.0% top and 0.4% partition.
     - signoff ir at both levels with the committed bump map. The partition meets its 0.4% share in part-r8 (0.285% on VDDS) after two grid changes from 0.57% in part-r6. The routed top met its 2.0% share at the whole workload run's average power in top-r21 to top-r26 (top-r26: VDD 0.569%, VDDS 1.774%, VSS 1.475%). At the full-rate FP32 scatter's power, which sign-off now takes, the partition reads 0.353% on VDDS (part-r10), and the routed top on that grid reads VDD 1.725%, VDDS 1.767% and VSS 1.77% (top-r28 at ``6_final``, before its timing ECO): 2.12% on VDDS and 2.13% on VSS over both levels, against 2.4%.
   * - R12
     - The plan called 50,000 a cell limit, while the size check allows 1.5 times the ``cells`` setting.
     - minor
     - ``cells`` is twice the estimate (50,000 and 32,000), so the check allows 75,000 and 48,000. The sizing parameter aims at 25,000 and 16,000. The top's estimate is now 34,000, from its routed size, and its setting stays at 32,000.
     - signoff size: passed for the partition in part-r6 (25,329 synthesized cells against 75,000) and for the top in top-r21 (30,763 synthesized cells against 48,000) and top-r22 (28,065 cells without buffers and ties against 48,000).
   * - S1
     - A read, fence or configuration write that transfers right behind a held read is declined with ``wait`` but loses its own action: no drain request, fence pass or register write. The hold is released by the first read's drain and the trailing request is never served.
     - serious
     - A trailing request is processed by its own rules and only its ``wait`` is forced high. ``sp_release`` pulses only when every drain and fence pass that the hold depends on has completed.
     - ``test=fence``
   * - S2
     - An integer update five cycles behind another to the same word reads the macro in the same edge as the older write. The macro is read-before-write, so the update adds onto the old word.
     - serious
     - A fifth forwarding source, W+1, keeps the last written word for one more cycle (sources P4, P5, P6, W, W+1, youngest first). A stalled FP32 update takes the older sum from W or W+1, and a drain reads its slot one edge after the slot's last write at the earliest, so neither depends on a read in the edge of a write.
     - ``test=mixed_kind``, Murphi pipeline model
   * - S3
     - A fence is accepted just before ``pc_iso_en`` rises. Its release arrives after the clamps are active, the clamp holds ``sp_release`` low, and the subpartition waits for good.
     - serious
     - ``sp_release`` is clamped to 1 by an OR2, and a release with no hold open is ignored by the subpartition.
     - ``test=power``
   * - S4
     - An add of the other kind, or another atomic, hits a slot that holds a partial or is draining, and overtakes the partial at the home bank.
     - serious
     - It is declined with ``wait``, the line is drained, and the hold is released after the last acknowledge.
     - ``test=mixed_kind``, ``test=config_ops``
   * - S5
     - Acknowledges of home writes sent before a reset arrive after it and are counted for a new drain, which is then released before its own writes are applied.
     - serious
     - The top's count of unacknowledged home writes survives ``vdds_rst_n``, and nothing is installed until it is zero. ``rst_n``, which clears the count, has a minimum length of 72 cycles, longer than the 64-cycle acknowledge bound.
     - ``test=resets``
   * - S6
     - Scan shifts data into the flops that register ``pc_iso_en``. They clamp the partitions' scan outputs to 0, so no partition chain can be read.
     - serious
     - Those 16 flops have no reset and are put back to plain flops after the scan swap, and ``pc_iso_en`` is held low inside the top in ``scan_mode``.
     - ``make own-scan-shift``: all 36 chains shift their own random data with ``pc_iso_en`` held high, on the placed top's netlist (run record *Scan shift and four-state reset on the netlists*).
   * - B1
     - Found by the bench (``test=mixed_kind``, ``test=random`` round 2, seed 2) and by the protocol model. A partition reads its partial of a draining line out, which cleared the slot's kind. An add of the other kind from the same subpartition was then declined without ``wait`` and reached the home bank ahead of that partial.
     - serious
     - The held and kind bits of a slot stay until its drain completes (free or restore), so the add is declined with ``wait`` and released after the last acknowledge.
     - ``test=mixed_kind``, ``test=random``, protocol model variant v2
