Bench coverage at both levels
=============================

Sign-off's ``coverage`` check counts the RTL lines and branches that all bench runs together reach, each module
once however many instances it has.
We ran it with ``signoff run signoff/staysail_top.toml --only coverage`` and the same for the partition, on the
bench as committed before this work and again after it.
Both levels were already above the 90% bar, so the work went into the idle run and into keeping the bench at
twelve runs, which is sign-off's limit.

=====================  ===================  ===================
figure                 before               after
=====================  ===================  ===================
top lines              700 of 701, 99.86%   700 of 701, 99.86%
top branches           302 of 303, 99.67%   302 of 303, 99.67%
partition lines        337 of 337, 100%     337 of 337, 100%
partition branches     138 of 138, 100%     138 of 138, 100%
=====================  ===================  ===================

Runs
----

* ``test=idle`` is new. Both resets are released with VDDS on and no request is offered for 2,000 cycles.
  In every one of them each ``sp_req_ready`` must be high, and no decision, release, home write, acknowledge
  or ``pc_drain_done`` may appear. At the end no transfer, decision or home write may have been counted.
  The window is printed as ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns`` (84 and 2,084 ns), so that a
  power run on the netlist can be limited to it.
* ``test=random +seed=1 +rounds=2`` replaces the two runs of seeds 1 and 2.
  Between rounds the bench drains every partial with a fence on each subpartition, waits for the acknowledges and
  holds both resets for 80 cycles, as at the start of a run. It then reseeds the stimulus and the home bank with
  seed 2. The second round repeats the old seed-2 run exactly (13,834 cycles, 597 accepted, 525 home writes), and
  the reset between rounds is checked like any other.

A per-run count of the covered points showed that neither random seed reached a line or branch that another run
missed, which is why merging them cost no coverage.

The idle run's checks were seen to fail on two patched designs kept in ``tests/cases/``.
With ``idle_ready_falls.patch`` (ready gated by ``part_busy``) it reports ``ready low on an idle unit`` in
all 2,000 cycles.
With ``idle_spurious_outputs.patch`` (a release that toggles, and a home write valid that leaves reset high)
it reports ``release on an idle unit`` 2,000 times and ``idle unit: 77 home writes``.
A first attempt that made the home port's valid toggle after reset showed nothing, because the port's clock
gate stays closed while the unit is idle.

Cost and mutants
----------------

The twelve runs simulate 108,874 cycles against 106,771 before. On one core of this machine they take 2.9 s
in both cases, because the idle run's 2,103 cycles cost less than the start-up of the random run that went away.
The mutant check got faster, since the idle run is now the shortest and fails first on 4 mutants of the top and
7 of the partition.

=======================================  ===========  ===========
``--only bench,mutants``                 before       after
=======================================  ===========  ===========
top bench check (build and 12 runs)      121 s        140 s
top mutants, all                         29 of 30     29 of 30
top mutants, control                     15 of 20     15 of 20
top wall time, 2 cores                   20.7 min     15.0 min
partition bench check                    104 s        101 s
partition mutants, all                   29 of 30     29 of 30
partition mutants, control               19 of 20     19 of 20
partition wall time, 2 cores             15.0 min     6.2 min
=======================================  ===========  ===========

The bench figures include the Verilator build and were taken on a shared machine, so their spread is mostly load.
The survivors are the same mutants as before, and the specification gives the reason for each.
On the partition's synthesized and final netlists, ``--only gatesim`` passed all twelve runs from three random
starts and from all ones (24 of 24 items, 319 s). The top has no final netlist yet, so its gate simulation of
the new runs was not run.

What stays uncovered
--------------------

* ``rtl/staysail_top_table_master.sv:148``, the empty ``default`` arm of the table master's command case.
  Its commands come only from the drain engine, whose command mux gives ``drain``, ``free`` or ``restore``
  whenever ``command_valid`` is high, so no input reaches the arm.
  A ``[[coverage.exclude]]`` entry in the top's sign-off configuration with this reason would remove it.

Coverage here is of lines and branches only. It says that the code ran, not that a check looked at the result,
so the mutant figures are the better measure of the bench. Six mutants of the top and two of the partition
survive.

Surviving mutants
-----------------

We went through the eight survivors of the default draw again to find a bench check that each of them fails.
None of them changes a port of the top.
The bench cannot look inside the design instead, because sign-off's design check fails any reference into
``dut`` (``bench/inside``) and the gate simulations run the same bench on netlists.
So an assertion on a clock-gate enable or on a drain register is ruled out, and the survivors stay.

=====  =======  =================================================  ===========================================
draw   number   change                                             why no port of the top shows it
=====  =======  =================================================  ===========================================
top    6        lane 0 clock gate of ``u_part6``, enable at 1      the extra edges load lane registers that no
                                                                   later cycle reads
top    90       merge stage of row 2, ``left_valid`` stuck at 1    the stage's registers hold with no request,
                in its clock enable                                so extra edges change nothing
top    102      ``busy_next`` of ``u_part7`` stuck at 1            ``part_busy`` feeds only the partition's
                                                                   clock gate in the top
top    107      ``tbl_clear`` stuck at 1 in ``busy_next`` of       as 102
                ``u_part5``
top    105      ``drn_valid`` stuck at 1 in the pop condition      the branch writes 0 into registers that are
                                                                   already 0
top    109      read enable of a 64x64 macro in ``u_part6`` stuck  read data is used only in the cycle after a
                at 1                                               read with the enable high
part   27       constant 1 of the interval's zero test becomes     the top stores 1 when 0 is written, so the
                129                                                partition never sees 0
part   100      ``in_flight`` inverted in the next-mask logic      a beat never pops in its first cycle,
                                                                   because the merge stage's grant is registered
=====  =======  =================================================  ===========================================

Survivors 6, 90, 102, 107 and 109 cost only power, in the idle window and under light traffic.
Survivors 27 and 100 follow the partition's own port rules, which allow an interval of 0 and ``drn_ready`` in
the first cycle of a beat, so a bench of the partition alone would reach them.

One check came out of this.
``config_ops`` had never set bit 7 of ``sample_interval``, so it now clears the sample counters with
``vdds_rst_n``, writes an interval of 128 and a threshold of 1, and sends 130 adds 40 cycles apart to a fresh
line from each subpartition.
No add before the 128th may be accepted, and the 129th and 130th must be.
It does not catch survivor 27, but with the zero test's constant changed to 128 instead it reports
``interval 128 samples the 128th add first, so no earlier add can be accepted, sp0 add 2 accepted`` once for
each subpartition.
The 130 adds take about 5,400 cycles, and the run now simulates 20,557 cycles in 0.5 s.

With the check in, ``--only bench,coverage,mutants`` passes at both levels.
Every bench run passes, and coverage is 708 of 709 lines and 307 of 308 branches at the top and every line and
branch of the partition.
The draws catch 29 of 30 and 15 of 20 at the top and 29 of 30 and 19 of 20 in the partition, and the eight
survivors are the ones in the table.
