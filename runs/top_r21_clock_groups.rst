Top-r21: clock tree by sink group
=================================

The top's tree at top-r21 has a mean insertion delay of 603.8 ps at SS over its 4,822 registers. We measured it
by sink group with ``scripts/sta/clock_groups.tcl`` (commit 5626854), on the final top-r21 database and the
parasitics of its sign-off run, at SS, TT and FF in ``func``::

    make clock-groups BUILD=... CLOCK_DB=<top-r21 6_final.odb> CLOCK_SPEF=<sign-off parasitics>/%CORNER%.spef \
      CLOCK_SIGNOFF_TSV=<sign-off timing>/func/%CORNER%/sta.tsv

Method
------

The script walks the tree from the ``clk`` port through buffers and clock gates, and reads each pin's early and
late rising arrival with the 5% derates of the committed SDC. A pin's insertion delay is the midpoint of the two,
as sign-off takes it. The derate cost of a path from sink A to sink B is half of each one's late-minus-early
window, less the window at their last common pin, which is what reconvergence pessimism removal gives back.
The script finds the mean and the worst over every pair of sinks of two groups.

Each sink has a role and a place, and these are reported as two sets of groups.

- Roles, first fit: partition clock pins, root gate clock pins, reset synchronizers, isolation flops and other
  flops on the ungated clock, port registers (D from an input port, or output to an output port, through
  buffers), and the other gated registers.
- Places, from the partitions' outlines: the band below the partitions, one spine row for each partition row
  (up to the next row, so the 4 um channel above it is included), the strips outside the columns, and the
  channels between partition rows.
- A partition pin adds its view's ``max_clock_tree_path`` (284.6 ps at SS), and its window counts the 5%
  derates on that latency too.

Three checks keep the figures honest, and each run fails on any of them:

- Every register clock pin that the timer lists must be reached by the tree, and no group other than the
  channels may be empty.
- Every register's insertion delay must be within 1 ps of sign-off's sink row, with the same count.
- On the worst register-to-register setup path, the timer's reconvergence credit must equal the window at the
  last common pin that the script finds.

Results at SS
-------------

::

    group                     sinks     min    mean     max  spread   common common%
    partitions                    8   611.5   626.0   642.4    31.0    167.1    26.7
    root gates                   19   292.0   406.5   551.6   259.6    167.1    41.1
    reset synchronizers           4   645.5   648.9   653.9     8.4    447.1    68.9
    isolation flops              16   614.4   645.6   660.4    46.0    335.2    51.9
    other root flops              1   666.0   666.0   666.0     0.0    666.0   100.0
    port registers              172   578.5   595.2   608.8    30.3    363.9    61.1
    gated registers            4629   540.9   603.9   630.1    89.2    167.1    27.7
    band                       2953   456.6   601.8   666.0   209.5      0.0     0.0
    spine u_part3/u_part7       491   322.6   590.0   615.4   292.7    198.9    33.7
    spine u_part2/u_part6       604   292.0   611.8   659.6   367.6      0.0     0.0
    spine u_part1/u_part5       586   303.4   609.3   652.7   349.3      0.0     0.0
    spine u_part0/u_part4       199   306.2   606.5   649.3   343.1      0.0     0.0
    strips                        8   614.4   639.3   650.0    35.6    335.2    52.4
    all registers              4822   540.9   603.8   666.0   125.2      0.0     0.0

    DERATE COST BETWEEN ROLES (ps, mean/worst over pairs, launch by row; two rows left out here)
                          partitions       gates synchronize       flops       flops   registers   registers
    partitions             48.1/51.9   35.8/48.7   75.1/76.3   74.6/76.7   76.3/77.2   49.9/54.0   50.1/55.7
    root gates             35.8/48.7   24.4/43.2   64.0/72.2   63.5/72.5   65.2/73.1   33.7/50.8   36.8/51.9
    isolation flops        74.6/76.7   63.5/72.5   34.4/40.4   33.2/40.7   35.6/41.2   76.4/78.8   77.5/79.9
    port registers         49.9/54.0   33.7/50.8   77.0/78.5   76.4/78.8   78.1/79.4    7.9/34.1   46.1/57.8
    gated registers        50.1/55.7   36.8/51.9   78.0/79.6   77.5/79.9   79.1/80.4   46.1/57.8   42.8/58.9

    group                       clkbuf  delaybuf   balance    repair      gate      wire partition
    root gates                    24.1      30.0       5.5      20.6       0.0      19.8       0.0
    isolation flops               19.3      37.3      27.3       3.7       0.0      12.4       0.0
    gated registers               34.4      31.6       1.3      13.8       3.2      15.6       0.0
    partitions                    16.3       1.1       5.5      13.4       5.4      12.9      45.5

The delay shares are percentages of each group's mean insertion delay (the source column, which is 0, and most
rows are left out here). The tree holds 323 ``clkbuf``, 57
``delaybuf``, 211 ``clock_balance`` and 8 repair buffers and 19 clock gates. The common columns of the spine
rows and the band are 0 because those places hold sinks of the ungated branch and of gated branches alike.

- The gated registers share only 167.1 ps (28%) of their clock path with the root, up to ``clkbuf_0_clk/Y``.
  The rest, about 437 ps on each side, carries the derate, so a path between two of them costs 42.8 ps on
  average and 58.9 ps at worst.
- A path between the ungated branch (reset synchronizers, isolation flops, ``drain_request``) and a gated
  register shares nothing but the port and costs 77.5 to 80.4 ps at worst. The ungated branch reaches its 646 to 666 ps
  almost entirely through ``delaybuf`` and ``clock_balance`` chains (64 to 66% of its delay).
- The timer's worst setup path at SS runs from ``sample_index1[7]`` to ``u_filter/bank1[38]``, and 56.9 ps of
  its clock path is derate cost. Its reconvergence credit is 20.2 ps in both the timer and the script.

Sign-off comparison
-------------------

Sign-off's sink rows and the script's figures agree at every register and corner, with the largest difference
at 0.00 ps. The reference mean of 0.6038 ns is reproduced.

=======  ======  ===========  ===========  ===========  ======================
corner   sinks   min (ps)     mean (ps)    max (ps)     derate cost, gated
                                                        registers (mean/worst)
=======  ======  ===========  ===========  ===========  ======================
SS       4,822   540.9        603.8        666.0        42.8 / 58.9 ps
TT       4,822   410.6        456.9        500.1        31.5 / 43.8 ps
FF       4,822   338.7        374.7        410.6        25.0 / 35.6 ps
=======  ======  ===========  ===========  ===========  ======================

Checks and gaps
---------------

``make clock-groups-case`` runs the script on three faulty inputs, and each fails with its own finding::

    CLOCK GROUPS FAIL: the top holds 7 partitions, not 8
    CLOCK GROUPS FAIL: group spine u_part3/u_part7 is empty
    CLOCK GROUPS FAIL: tests/cases/clock_groups_no_sinks.tsv has no sink rows

In its first run the make target's section test reported two sections missing that were present, because its
pattern wanted a space after every header. The pattern was corrected and the three corners were run again.

- The partition's internal latency is its view's single figure. Its derate window is assumed, not measured,
  because the flat netlist of the partition was not read.
- At TT the worst register path starts on the ungated branch, so its reconvergence credit is 0 ps and the check
  there compares nothing but zero. SS and FF compare 20.2 ps and 12.4 ps.
- The partition views were read from the partition's build. Their file dates are older than top-r21's sign-off
  run, which read the same files, but their content was not compared. The register figures do not depend on them.
- Only ``func`` was measured. ``func_iso`` and ``shift`` were not run.
