Top run r23: sample merge output at the spine's foot
====================================================

On top-r22 the setup at SS is led by the sample indices into the counting filter. On the global-route database,
timed with the layer values fitted to extraction, 1,860 endpoints run from ``sample_index0[*]`` and
``sample_index1[*]`` to the counters ``u_filter/bank0`` and ``bank1``, worst -121 ps before repair and -67 ps
after. The sample merge was flattened in synthesis and global placement put its output registers halfway up the
spine (y 165.5 to 177.7 um on top-r22's ``4_place.odb``), between the eight partitions that feed it. The filter
fence ends at y 38.9 um, so every index bit crossed about 130 um of spine before the counters' select trees.

Change
------

``staysail_top_sample_merge`` is kept as a module in synthesis (``KEEP_MODULES``), so that the floorplan can find
its cells. The floorplan fences its output registers (``u_sample_merge/sample_*``, 56 flops, 20.4 um2) in an
exclusive region at the spine's foot, x 102.114 to 108.054 um and y 40.770 to 47.250 um, at about 55% of its own
area. The region stands between the two columns of spine clamps, so no clamp moves. The round-robin select, the
hashes and the one-entry buffers stay free.

We first fenced the whole output stage: the fan-in cone of those registers back to the buffers, 843 cells and
97.4 um2, in x 102.114 to 108.054 um and y 40.770 to 70.740 um (top-r23a). It pulled the select tree and
the sample clock gate down to the foot and made the tree stage worse, so the fence of top-r23b holds the registers
alone.

Top-r23b's change went into the flow at commit eb1586d, with the reset synchronizers added to the fence, and
the whole run top-r23 (``runs/top_r23_closure.rst``) carries it. Top-r23a differed from top-r23b only in the
fence's members and height.

Both runs went through synthesis to legal placement (``make top-place``) and the tree stage (``make top-cts``), on
three threads. The global-route stage was not run.

Results at placement
--------------------

The flow's own figures come from ``report_stage`` in ``4_1_global.log`` and ``4_place.log``. The sample-index
figures come from one OpenROAD session on each placed database, with the flow's corners and ``estimate_rc.tcl``
sourced before ``estimate_parasitics -placement``. On top-r22's and top-r23a's databases that session gave the
same figures with and without ``estimate_rc.tcl``, because placement estimates take the signal RC from
``set_wire_rc`` and the clocks are still ideal. The fitted layer values therefore show only from the tree stage
on.

=================================================  ==============  ==============  ==============
SS, ``func``                                       top-r22         top-r23a        top-r23b
=================================================  ==============  ==============  ==============
setup WNS before repair (``4_1_global``)           -114.4 ps       -229.7 ps       -199.2 ps
setup WNS, ``4_place``                             +10.8 ps        -2.7 ps         +16.8 ps
setup TNS, ``4_place``                             0.0 ps          -2.7 ps         0.0 ps
hold WNS at FF, ``4_place``                        +14.6 ps        +7.8 ps         +12.4 ps
cells                                              33,460          33,260          33,268
cell area                                          4,334.0 um2     4,329.5 um2     4,333.5 um2
sample index to filter, worst of 2,049 endpoints   +14.4 ps        +10.7 ps        +16.8 ps
sample index arrival at the filter fence           137 to 189 ps   90 to 136 ps    85 to 152 ps
mean of those 16 arrivals                          167.1 ps        110.8 ps        104.9 ps
nets across y = 40 um (sample stream, table bus)   445 (63, 1)     453 (83, 39)    472 (77, 40)
nets across y = 135.2 um (sample stream)           487 (79)        582 (249)       488 (128)
=================================================  ==============  ==============  ==============

The arrival at the fence is that of the worst path from each index register, read at its first cell placed inside
the filter fence. The net counts come from ``scripts/cut_nets.py`` with the cuts of ``make top-cut-nets``.

The index registers now reach the fence about 60 ps earlier, but the placed figures hardly move, since repair
works every path up to its 20 ps margin. Before repair both runs read worse than top-r22, and the worst path
there lies inside the filter. From its first filter cell to the counter it took 1,036 ps in top-r23a against
956 ps on top-r22.
The worst groups at ``4_place`` are, by start and end pattern:

- top-r22: ``home_wr_ready -> home_wr_data[*]`` +10.8 ps (92), ``sample_indexN[*] -> u_filter/bankN[*]``
  +14.4 ps (2,002)
- top-r23a: ``pc_iso_en -> gen_clamp[*].u_clamp_strip_high.iso`` -2.7 ps (6), the sample indices +10.7 ps
  (1,942), ``u_sample_merge/last_pick[*] -> u_sample_merge/sample_indexN[*]`` +14.4 ps (16)
- top-r23b: the sample indices +16.8 ps (1,560), ``enable -> u_filter/bankN[*]`` +25.3 ps (482),
  ``home_wr_ready -> home_wr_data[*]`` +34.9 ps (128)

Top-r23a moved 280 buffer flops down towards the foot, which put 249 sample nets across the boundary between
partition rows 3 and 2, and it displaced what used the middle of the spine's foot. In top-r23b the boundary
carries 128 sample nets. In both runs the table bus registers (``tbl_line[*]``) settled in the band east of
the fences (y 0.5 to 36.5 um, against y 96.7 to 116.9 um on top-r22), so 39 or 40 table-bus nets cross the
spine's mouth, and the reset synchronizers left the band (y 275 um in top-r23a, 105 to 116 um in top-r23b).

Results at the tree stage
-------------------------

========================================  ===============  ===============  ===============
SS, ``func``, propagated clocks           top-r22          top-r23a         top-r23b
========================================  ===============  ===============  ===============
setup WNS before repair                   -84.0 ps         -312.6 ps        -110.6 ps
setup WNS after repair (``5_cts``)        -72.5 ps         -117.5 ps        -46.6 ps
setup TNS after repair                    -134.4 ps        -5,597.3 ps      -216.6 ps
hold WNS at FF                            -75.2 ps         -49.0 ps         -55.1 ps
sample index to filter, platform values   +24.3 ps         -16.1 ps         +38.2 ps
sample index to filter, fitted values     +0.9 ps          -23.5 ps         +30.4 ps
root sinks, tree                          490.0 to 659.4   520.9 to 678.0   502.3 to 677.0
root sinks, balanced, outside the         622.1 to 655.4   646.7 to 677.2   647.9 to 678.3
reset synchronizers
========================================  ===============  ===============  ===============

With the registers alone the tree stage ends at -46.6 ps. The sample indices keep +38.2 ps on the platform's
values and +30.4 ps on the fitted ones, against +24.3 ps and +0.9 ps on top-r22, and no longer lead. The worst
groups on the platform's values are the clock-gate enables:

- ``gen_clamp[*].u_clamp_spine.iso -> u_cg_drain.u_icg/ENA`` -46.6 ps (top-r22 -72.5 ps on the same pattern)
- ``age_tick -> u_cg_filter.u_icg/ENA`` -26.9 ps
- ``gen_clamp[*].u_clamp_spine.iso -> u_cg_sample.u_icg/ENA`` -26.2 ps
- ``u_drain_engine/drain_request -> u_cg_bus.u_icg/ENA`` -8.8 ps

TNS after repair is worse than top-r22's (-216.6 ps against -134.4 ps), and the latest balanced root sink
arrives 22.9 ps later (678.3 ps, ``gen_clamp[4].u_clamp_strip_high.iso``). The WNS and TNS in the table come
from the flow's ``5_cts_repair.log``. The sample-index rows come from a fresh session on ``5_cts.odb`` with
propagated clocks, which reads the same WNS but another TNS (-248.3 ps on top-r22, -108.4 ps on top-r23b).

Top-r23a lost at the tree stage for two reasons. The sample clock gate followed its fenced sinks down to
y 74.5 um (220.6 um on top-r22), so the clamped ``smp_valid`` of the upper rows reach its enable from up to
about 330 um away, and ``gen_clamp[*].u_clamp_spine.iso -> u_cg_sample.u_icg/ENA`` became the worst path (-117.5 ps).
On the fitted values the worst sample-index path took 936.6 ps from clock pin to data pin against
898.1 ps on top-r22. It reached the fence about 60 ps earlier, so its part inside the filter grew by about
100 ps, and the sample indices went from +0.9 ps to -23.5 ps. Repair's 100 passes ended with the sample gate's
enable still the worst endpoint.

Unchecked
---------

- The global-route stage and its repair on the fitted layer values were not run, so the -67 ps of top-r22's
  global-route database has no counterpart here.
- Each run was placed once. The filter's own part of the sample paths differs by about 100 ps between
  top-r23a and top-r22, and one placement per run does not separate the run-to-run spread from the effect
  of the fence.
- Nets across the spine's mouth were counted at placement only. Congestion and routing at the mouth were not
  checked.
- The moves of the table-bus registers and the reset synchronizers were not constrained or examined further.
