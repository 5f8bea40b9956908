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

Release 1.0 is therefore not made. ``make signoff`` from a clean clone with an empty build folder was not run
either: it rebuilds the top's whole flow and its four ECO rounds up to ``10_eco``, about eight hours on twelve
threads.
