Release 1.0: release runs of both levels
========================================

A release run is ``signoff run --release``, which applies the release bars on top of the whole sign-off run, so
that any item left open in ``signoff/pending`` fails it. Each level was run from the databases in ``build/``
that ``make`` had built from committed files, with ``signoff`` 1.6d. The runs wrote into folders of their own
(``--out build/signoff_release/NAME``), so the sign-off runs that the top and the hand-off read stayed in place.

Partition
---------

The partition's release run reads SIGNOFF PASS on part-r9 (flow at commit 9eb9433, checkout at commit fa7e60c),
in about 20 minutes on three cores::

    PASS  slack        42 of 42 items passed, 166 s
    PASS  drc          3 of 3 items passed, 993 s
    PASS  mutants      2 of 2 items passed, 1157 s
    SIGNOFF PASS staysail_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ======================
figure                             part-r9, release run
=================================  ======================
setup slack                        +20.75 ps
hold slack                         +2.24 ps
power on ``test=workload`` at TT   38.67 mW
static IR drop, worst net          0.285%
die area                           8,671.9 um2
cells at synthesis                 25,319
=================================  ======================

The mutant check passed with two survivors in the partition, as in its earlier runs: a constant bit of the
sample interval's default and the drain's ``in_flight`` condition.

Top
---

The top's release run ran on top-r23's final database (``10_eco``, flow at commit 36bc389) on three cores, beside
the top's sign-off run of the same database, which reads SIGNOFF FAIL with 26 checks passed, ``lvs`` failing on the
short and ``routing`` and ``clocks`` open. Under the release bars an open item fails, so the release run cannot
pass. By the time these notes were written it had failed three checks and passed the rest it had reached; DRC and
the mutants were still running::

    FAIL  lvs          6 of 7 items passed, 595 s
            fail shorts: 1 shorts: drn_beat[871] to u_sample_merge/net7169
    FAIL  routing      4 of 11 items passed, 1529 s
    FAIL  clocks       12 of 15 items passed, 2853 s
            fail slew/func/TT: 68.772 ps (at most 60), u_sample_merge/sample_line[8]$_DFFE_PP_/CLK; 15 of 4822 pins over
    PASS  slack        54 of 54 items passed, 632 s
    PASS  sdc          29 of 29 items passed, 2856 s

The release run of ``10_eco`` was run again to its end, on ten cores with ``-j 10`` (checkout at commit
1558243, whose pending list adds the row ``partition_input_slew`` and updates the others; the database is the same).
It reads SIGNOFF FAIL with 27 checks passed, failing ``routing``, ``lvs`` and ``clocks`` on the items that the
pending list names, in about 24 minutes::

    FAIL  routing      4 of 11 items passed, 400 s
    FAIL  lvs          6 of 7 items passed, 442 s
    FAIL  clocks       12 of 15 items passed, 883 s
    PASS  slack        54 of 54 items passed, 207 s
    PASS  electrical   19 of 19 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 1423 s
    SIGNOFF FAIL staysail_top (not signed off): 27 passed; failed: routing, lvs, clocks; not applicable: frozen,
      antenna, rebuilt, faults

DRC ran on 190 of the die's 946 windows, as in every run. The fifth and sixth ECO rounds did not give a database
that could replace ``10_eco`` (run record *Top run r23: spine-foot fence, partition edge keepouts and the ECO
stage*).

The seventh ECO round gave the top a database that signs off (``13_eco``, run record *Top run r23: spine-foot
fence, partition edge keepouts and the ECO stage*). Its release run ran on ten cores with ``-j 10`` (flow at commit
a454ede, checkout at commit f1c3ec8, whose pending list no longer names routing, lvs or clocks) and reads SIGNOFF
PASS with 30 checks passed, in about 26 minutes::

    PASS  slack        54 of 54 items passed, 132 s
    PASS  routing      6 of 6 items passed, 429 s
    PASS  lvs          7 of 7 items passed, 526 s
    PASS  clocks       15 of 15 items passed, 1030 s
    PASS  mutants      2 of 2 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS staysail_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================  ======================
figure                             top-r23 ``13_eco``,
                                   release run
=================================  ======================
setup slack                        +4.11 ps
hold slack                         +1.93 ps
clock-pin slew at TT               54.8 ps
port skew                          33.8 ps
router markers, DRC markers        0, 0
power on ``test=workload`` at TT   318.76 mW
static IR drop, worst net          1.774%
die area                           90,134.8 um2
cells at synthesis                 31,074
=================================  ======================

Both levels' release runs now pass. The release bars cover sign-off's checks. The project's own checks are
outside them: flat timing across the partition boundary and the slew at the partitions' inputs fail on these
databases, and their rows stay in ``signoff/pending``. The hand-off's comparison of the partition's Liberty model
against its netlist passes since the hand-off rewrites that model from the partition's port timing (run record
*Hand-off views and the UPF check*). The views that the top's flow and sign-off read are still
``write_timing_model``'s, and their row ``partition_views_at_top`` stays open.

Release 1.0 is not made. ``make signoff`` from a clean clone with an empty build folder was not run: it rebuilds
the top's whole flow and the ECO rounds that ``13_eco`` rests on (rounds one to three, then seven). By top-r23's
stage times that is about seven and a half hours on twelve threads, longer than the time that was left. So ``13_eco`` stands as ``make`` built it step by
step. After the round had run, its procedures moved into shared files, and the content hashes of ``11_eco`` and
``13_eco`` were computed again from the new files and written, once a test had shown that the edits print the
same before and after the move. ``13_eco`` was then built once more by ``make top-eco7`` from the committed files
(commit 67e91ec) on the same ``9_eco``, in 32 minutes on twelve threads. Its database and DEF came out byte for
byte the same as the ones that sign-off and the release run had read. The GDS differed only in the time stamps
of its records, and the GDS that sign-off had read was put back, so that the recorded input hashes still hold.

Clean build
-----------

``make signoff`` was started from a clean clone of commit 8f75600 with an empty build folder and an empty
``HOME`` (``env -i``, ``PATH`` of the system and ``/usr/local/bin`` only), at 02:37 on the machine's clock. It
runs on the flow's own thread counts (eight for the partition, twelve for the top). The partition and its
sign-off came first:

=====================================  ==================================================
step                                   result in the clean build
=====================================  ==================================================
partition, synthesis to GDS            21 minutes; ``6_final.odb``, the three Liberty views
                                       and the LEF byte for byte those of part-r9
partition sign-off (``part-signoff``)  SIGNOFF PASS, 28 checks, setup +20.75 ps, hold +2.24
                                       ps, 38.67 mW, as part-r9
top, synthesis to ``6_final``          2 hours 40 minutes
=====================================  ==================================================

The partition's run read ``lock`` as not applicable, because the clone had no copy of the lock beside it. A
read-only copy was put there before the top's sign-off.

The top does not come out the same. Its synthesis and ``4_1_global`` are byte for byte top-r23's, and
``4_place`` is not: ``optimize_mirroring`` flipped three of its 42,982 cells about the Y axis the other way
(``u_filter/bank0[237]$_DFF_P_``, ``place7356`` and ``place7357``), with every cell's site unchanged. The trial
of the run record *Trial: partition input limits from placement on* ran its placement repair twice on the same
input and two threads, once from the same scripts outside make and once by ``make top-trial-limits``. Both gave the same
``4_2_repaired.odb``, the database before detailed placement and mirroring, and ``4_place`` files that differ in
the orientation of two cells. So the mirroring differs from run to run on this OpenROAD (26Q2). Upstream,
OpenROAD's pull request "dpl: make optimize_mirroring deterministic" was merged for this kind of fault, and
the installed build behaves as one without it. From ``4_place`` on, the clean build's top takes its own course:

===============================  ==========================  ==========================
top, SS ``func``                 top-r23 (step by step)      clean build
===============================  ==========================  ==========================
``4_place`` setup, hold          +18.6 ps, +10.4 ps          +18.6 ps, +10.4 ps
``5_cts`` TNS before repair      -67,292.9 ps                -67,291.2 ps
``6_1_global_route`` setup       -50.4 ps                    -51.0 ps
``6_final`` setup, TNS           -47.6 ps, -2,511.2 ps       -47.6 ps, -2,524.2 ps
router markers after 16 passes   0                           45
===============================  ==========================  ==========================

The first ECO round then found other violations on its own extraction (setup -71.8 ps at SS against top-r23's
-73.1 ps before its edits) and made other edits (39 cells added and 335 changed, against 42 and 291). Its route
stood at 80 markers after four passes, where top-r23's had 21, and at 51 after six, 95 minutes into the round
(top-r23's whole round took 41). The clean build was stopped there, at 07:31 on the machine's clock, since a
top that diverges this way cannot stand for the step-by-step run, and its top has no sign-off. Release 1.0 is
not made.

Two consequences follow for the release:

- A clean build signs off a top that no step-by-step run has signed off, since its stages take their own course
  from ``4_place`` on.
- The ECO rounds' edits were written for top-r23's databases, and some name a cell or a place. The fourth round
  removes ``hold10009``, a hold buffer that the third round had put on the reset net, and checks only that it is a
  buffer. The seventh holds the cells in a box at fixed coordinates. On a rebuilt top these may meet other cells.

The remedy is a placement that repeats: ``optimize_mirroring`` left out of both levels' placement, or an OpenROAD
with the upstream fix. It changes the inputs of every top stage, so it goes into the next top run.

Top-r24 takes the remedy at the top only: its placement runs without ``optimize_mirroring``, and its ECO rounds
name only instances that synthesis gives (run record *Top run r24: the partition's measured model in the flow,
partition input limits and a repeatable placement*). The partition's placement keeps ``optimize_mirroring``,
since the partition repeated byte for byte here and a change to it would rerun the partition and its sign-off.
No second build of top-r24 has been made, so that its top repeats is not shown yet.
