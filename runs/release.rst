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
outside them: flat timing across the partition boundary, the slew at the partitions' inputs and the hand-off's
comparison of the partition's Liberty model against its netlist fail on these databases, and their rows stay
in ``signoff/pending``.

Release 1.0 is not made. ``make signoff`` from a clean clone with an empty build folder was not run: it rebuilds
the top's whole flow and the ECO rounds that ``13_eco`` rests on (rounds one to three, then seven). By top-r23's
stage times that is about seven and a half hours on twelve threads, longer than the time that was left. So ``13_eco`` stands as ``make`` built it step by
step. After the round had run, its procedures moved into shared files, and the content hashes of ``11_eco`` and
``13_eco`` were computed again from the new files and written, once a test had shown that the edits print the
same before and after the move. ``13_eco`` was then built once more by ``make top-eco7`` from the committed files
(commit 67e91ec) on the same ``9_eco``, in 32 minutes on twelve threads. Its database and DEF came out byte for
byte the same as the ones that sign-off and the release run had read. The GDS differed only in the time stamps
of its records, and the GDS that sign-off had read was put back, so that the recorded input hashes still hold.
