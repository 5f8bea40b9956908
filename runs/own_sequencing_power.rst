VDDS sequencing and idle power on the netlists
==============================================

The sequencing simulation ran on the final netlists: the top's sign-off netlist of top-r23 after its seventh ECO
round (``13_eco``, flow at commit a454ede, ``build/signoff/staysail_top/layout/final.v``) and the partition's of
part-r9. The idle-power figures come from the routed top of top-r22 (flow at commit 3678a6e) and the partition of
part-r9, with their TT parasitics. Both targets default to the routed top's sign-off outputs and fail while those
are missing.

Sequencing simulation
---------------------

``make own-sequencing`` runs the power sequence of the interface in Icarus, four-state, on the whole netlist
(33,000 top cells and eight partitions of 27,600 cells). Every flop, latch, clock gate and register file of the
partitions takes a model that loses its state while VDDS is off, and every output port of ``u_part0`` to
``u_part7`` is forced unknown. The run goes through both resets (80 cycles), configuration and 800 cycles of
mixed traffic on eight subpartitions, ``pc_drain_req`` until ``pc_drain_done``, a fence on every subpartition as
``pc_iso_en`` rises, 40 cycles with VDDS off under continued traffic, and power-up with ``vdds_rst_n`` low for 8
powered cycles before ``pc_iso_en`` is released and one more before ``vdds_rst_n`` is released. No request is
offered in those 8 cycles, so only the reset term of the gate enables clocks the partitions clear. Then come
800 cycles of traffic from the first cycle after the reset and a final drain. The trace of every transfer,
decision, release, home write and acknowledge is replayed through the reference model in Verilator, which must
match every home write to a partial and every home word to the model.

======================================================  ==================================
result                                                  value
======================================================  ==================================
cycles (VDDS off)                                       3,163 (40)
adds accepted before power-down, after power-up         849, 810 (380 and 410 FP32)
requests transferred while VDDS was off                 210, none accepted
isolation errors                                        0
unknown control outputs after the first reset           0
unknown data or scan outputs after the first reset      0
home writes replayed, matched to partials               1,004 of 1,004 (``REPLAY PASS``)
======================================================  ==================================

::

    sequencing: 0 isolation errors (accepts, clamp values and outputs that went unknown while VDDS was off)
    sequencing: 0 unknown control outputs, 0 unknown data or scan outputs, 0 other errors
    SEQUENCING PASS
    replay: 3163 cycles, 2538 decisions, 456 releases, 1004 home writes (1004 matched to partials), 1004 acknowledges, 5813 words accepted
    REPLAY PASS

The strictest rule, that no top output is unknown at any time after the first reset, holds since the RTL zeroes
the home write lanes outside the mask and gates every ``scan_out`` bit with ``scan_mode``. The first runs on the
placed top had failed it on those bits.

``make own-sequencing-case`` edits a copy of the top netlist so that ``sp3_dec_accept`` is driven straight from
``u_part3``'s pin, and the run must report ``sp3_dec_accept goes unknown while VDDS is off``. The same target
changes one bit of the first home write in a trace that replays clean, and the replay must report a write that
matches no partial.

Idle power
----------

``make own-idle-power`` compiles the netlists in Verilator with two-state cell models and compares two activity
runs, which OpenSTA turns into power at the TT corner with the TT parasitics of both levels.

- Idle is the netlist bench ``staysail_idle_tb``. After reset, configuration and a warm-up that makes all 16
  lines hot in every partition, it waits 1,000 cycles and then dumps a window of 4,000 cycles with no request
  at any port.
- Full load is the top-level testbench's workload run (``+test=workload``, seed 1) on the same netlists, over
  its whole length of 5,079 cycles. This is the run and the span that sign-off's power check takes, with the
  same seed and random initial values, so both read the same workload at the same corner. The run must end in
  ``BENCH PASS``.

Verilator's SAIF spans the whole run although toggles are counted only from the window's start, and OpenSTA's
SAIF reader stops at the slashes in the flat netlists' names (``u_filter/_10923_``). The window is therefore cut
out by ``scripts/netsim/power_saif_window.tcl``, and ``power.tcl`` sets each cell output's density and duty
itself. A net high through the window loses the one rise that the dump counts at its start, while a net that was
high at the start and toggles later keeps it, so toggle rates can be high by one per net and window. The
workload run is dumped from time 0, so its window is the whole run.

Full load against sign-off's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full-load window first read 137.0 mW of standard-cell power on these netlists. Sign-off gives 38.67 mW for
each partition, and with at most 12 mW of it in the four register files that suggested about 213 mW for the
partitions' cells alone. We read sign-off's ``power/`` and ``activity/`` output of both levels and ran the own
power script on the testbench's workload. Corner (TT with each level's TT extraction) and clock (1 ns, 1,000 ps
in the own script) were the same in both. Two things differed:

- What is counted. In sign-off's partition figure the register files take 27.04 mW, not 12 mW. That is 15.04 mW
  of their own Liberty power plus the 3.0 mW for each macro that the partition's sign-off configuration adds
  (``macro_mw``). Its standard cells come to 11.63 mW (sum of ``power/instances.tsv``), so the eight
  partitions' cells are 93.06 mW. At the top, 309.36 mW of the 318.41 mW is the eight partitions, which leaves
  9.04 mW for the top's own cells and 102.1 mW of standard cells in all.
- Workload and window. Sign-off's activity is the average over the testbench's whole workload run: reset,
  configuration, warm-up, a 2,000-cycle integer window, the 1,000-request FP32 window and the closing fence and
  drain. The own check took 1,000 cycles of FP32 scatter from its own bench, the busiest stretch, and its
  partitions read 15.8 mW each.

The activity is made differently but agrees. Sign-off simulates each level's netlist with the other level as
RTL, annotates every pin, and counts ``u_part0``'s power for all eight copies. The own check simulates both
netlists together, annotates 75.5% of the top's cell outputs and 95.1% of the partitions', and lets OpenSTA
propagate the rest. On the same run the two read 11.629 and 11.633 mW for ``u_part0`` and 9.49 and 9.04 mW for
the top. We therefore changed the own check's full-load run to the testbench's workload run and kept its
activity method, and left sign-off as it is. The netlist bench lost its FP32 load mode.

===========================  ======================  ======================  ======================
standard-cell power at TT    own check, before       own check, now          sign-off
===========================  ======================  ======================  ======================
run                          idle bench, FP32        ``test=workload``,      ``test=workload``,
                             window, 1,000 cycles    5,079 cycles            5,079 cycles
top                          11.46 mW                9.49 mW                 9.04 mW
``u_part0``                  15.80 mW                11.63 mW                11.63 mW
eight partitions             125.56 mW               92.88 mW                93.06 mW (8 x ``u_part0``)
total                        137.02 mW               102.37 mW               102.10 mW
register files (32)          175.8 mW                119.1 mW                120.3 mW, and 96.0 mW added
===========================  ======================  ======================  ======================

The before column is the own power script run again on the earlier full-load window's activity on the same
netlists (the same 137.015 mW), and sign-off's column is read from its top-r22 and part-r9 runs. The now column is the full-load run
of ``make own-idle-power`` below.

Result
~~~~~~

``make own-idle-power`` on the top-r22 and part-r9 netlists passes::

    idle standard-cell power 1.606 mW, full load 102.371 mW (19.49 word updates per cycle over the run), ratio 1.57%, limit 15%
    register files, not counted: idle 4.125 mW, full load 119.127 mW
    own-idle-power: PASS

======================================  =============  =========================
figure                                  idle           full load
======================================  =============  =========================
run                                     idle bench,    ``test=workload``,
                                        4,000 cycles   5,079 cycles
standard cells                          1.606 mW       102.371 mW
in the top                              1.217 mW       9.492 mW
in the eight partitions                 0.389 mW       92.879 mW
of it leakage                           0.46 mW        0.35 mW
register files (not counted)            4.13 mW        119.1 mW
======================================  =============  =========================

Both runs annotate 75.5% of the top's 34,312 cell outputs and 95.1% of the partitions' 223,120. Idle power is
1.57% of full load, against the specification's 15% (1.17% against the earlier FP32 window). Unannotated outputs take OpenSTA's propagated activity, so
the figures are estimates. The workload bench takes 33 minutes to compile on one core and the idle bench 29,
once for each pair of netlists. Both runs and their power then take 10 minutes on one core, most of it in
OpenSTA.

``make own-idle-power-case`` runs an idle stimulus that keeps integer adds running (``+mode=busy``), which must
fail on both the ratio and the requests in the idle window. It gives a copy of the workload run's log whose
``BENCH PASS`` line is changed to a failure, which must fail as a workload run that did not pass, and it runs the
power script on a missing activity file, which must stop with an error.

On top-r22 the case target passes (5 minutes, reusing the full-load run)::

    idle standard-cell power 37.531 mW, full load 102.371 mW (19.49 word updates per cycle over the run), ratio 36.66%, limit 15%
    FAIL idle power: the idle window offers 8000 requests
    FAIL idle power: idle power is 36.66% of full load, above 15%
    FAIL idle power: the workload run in build/netsim_seq/power/case_busy/load_failed.log did not pass
    POWER ERROR: case_missing: cannot read build/netsim_seq/power/case_missing/activity.saif

Not checked
-----------

- The idle-power table above is top-r22's. On the final netlists (top-r23 ``13_eco`` with part-r9) the check
  passes as well: idle 1.766 mW of 102.373 mW at full load, 1.73% (1.767 mW of 102.416 mW on ``10_eco``).
- Sequencing with ``rst_n`` during the VDDS cycle, scan mode while isolated, and a power-down without the
  drain.
- Activity of the 24.5% of top cell outputs that the SAIF does not list, which OpenSTA propagates. This is the
  likely cause of the top's 9.49 mW against sign-off's 9.04 mW, but it was not traced further.
- The register files rest on the kit's typical view, so their power, which is not counted, is an estimate.
- Full load no longer has a window of FP32 scatter alone. Against that busier window idle power would be a
  smaller share.
