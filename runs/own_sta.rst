Own checks: flat timing, SLVT share, utilization and IR maps
=============================================================

Sign-off judges each level on its own, so the top sees each partition copy only through its Liberty view and
counts only its own registers for clock skew. We time the two levels together, count the SLVT share and the
utilization from the final databases, measure the top's region widths, and draw the static drop of each supply
net from sign-off's output. Each check is a make target with a case target that must fail on a bad input kept
in ``tests/cases``:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - target
     - judges
     - cases
   * - ``own-flat-timing``
     - setup at SS and TT, hold at FF and TT, in ``func``, ``func_iso`` and ``shift``, with every net annotated
     - missing partition SPEF, 400 ps of setup uncertainty, no top SPEF
   * - ``own-slvt``
     - SLVT instances at most 32% at each level and in all
     - top cells swapped to SLVT
   * - ``own-utilization``
     - partition at 53% after floorplan and at most 58% routed, the top's strips, spine, channels, north margin
       and band at their settings, all but the band within 12 um
     - spine widened to 20 um, 3,000 buffers added to the partition
   * - ``own-ir-maps``
     - nothing, it draws ``doc/ir_*.png`` and fails on a missing or unreadable file
     - truncated CSV, CSV cut at a line end

The clock measurement of the flat check (insertion delay and skew over the flops of both levels, and the port
flops against their mean) is printed and not judged.

Flat timing setup
-----------------

Each session is one corner and one mode in OpenSTA, with the 15 cell libraries of that corner and the register
file's typical view under a 10% derate. It reads the partition's ``layout/final.v`` and the top's netlist,
links ``staysail_top``, reads the top's SPEF and then the partition's SPEF once per copy with
``read_spef -path u_partN``, and sources ``constraints/staysail_top.sdc`` with ``SIGNOFF_MODE`` set, after
``::clock_tree_built``, so the port delays count from the mean arrival at the flops of both levels.
Nine sessions take about 35 minutes on two cores (170 to 275 s each).

Two things in the kit and the timer had to be handled:

- The ICG cells' clock arcs carry ``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` at 1 by case analysis the
  flops behind a gate got no clock edge at all. On the partition alone in shift, 9,132 endpoints were timed with
  the condition removed and 3,165 with the stock library, where the lane flops read ``-INF`` as their clock arrival.
  The check runs on run-time copies of the sequential libraries without that line.
- The first version kept the path ends of the boundary search while it ran the next search, and OpenSTA freed
  them, so three sessions stopped with a segmentation fault. The make rule caught it, because a log without a
  verdict fails. Each list is now printed before the next search.

Development run on the top's clock tree
---------------------------------------

The routed top and its sign-off outputs do not exist yet, so the check ran on the partition's sign-off outputs
(part-r8) and a netlist that ``scripts/sta/placed_top.tcl`` wrote from a copy of the top's ``5_2_balanced.odb``
(tree built and balanced, before post-tree repair), with placement-estimated parasitics for all three corners.
These figures are for development only and say nothing about the final top::

    make own-flat-timing-placed STA_PLACED_DB=build/own_sta/top_5_2_balanced.odb STA_OUT=build/own_sta/cts

========  ==========  ========  ===========  =======  ==========  ==========  =======  ==========
corner    mode        setup     setup        hold     hold        latency     skew     port
                                boundary              boundary                         flops
========  ==========  ========  ===========  =======  ==========  ==========  =======  ==========
SS        func        -289.8    -289.8                            680.9       82.9     36.0
SS        func_iso    -289.8    -289.8                            680.9       82.9     29.4
SS        shift       +4263.4   +4263.4                           680.9       82.9     43.0
TT        func        -28.6     -28.6        -60.7    -10.4       508.9       69.4     30.6
TT        func_iso    -28.6     -28.6        -60.7    -10.4       508.9       69.4     30.6
TT        shift       +4412.5   +4412.5      -60.7    -10.4       508.9       69.4     30.6
FF        func                               -72.3    -16.8       411.8       75.3     40.7
FF        func_iso                           -72.3    -16.8       411.8       75.3     40.7
FF        shift                              -72.3    -16.8       411.8       75.3     40.7
========  ==========  ========  ===========  =======  ==========  ==========  =======  ==========

All figures are in ps. Latency is the mean over all 39,958 flops (4,822 in the top, 4,392 in each copy), skew is their spread, and the
last column is the largest offset of a flop on a port path from that mean. The partition copies sit 669 to 693 ps
deep at SS with 59 ps of spread inside each, against 634 to 699 ps for the top's own flops.

Paths that start and end in ``u_part0`` compare with the partition's own sign-off (part-r8) as follows. Hold
agrees within 0.6 ps. Sign-off's worst setup is a port path (``drn_ready`` to ``u_drain/drn_data[16]``, +20.75 ps
against the partition's budget), which flat timing replaces with the real path from the merge stage.

=================  ================  ================
figure             flat, u_part0     partition alone
=================  ================  ================
setup, SS, func    +36.6 ps          +20.7 ps
hold, TT, func     +9.2 ps           +9.2 ps
hold, FF, func     +2.8 ps           +2.2 ps
=================  ================  ================

The worst setup paths cross the boundary, and they are not register paths. They are ``vdds_rst_n`` to each
partition's reset synchronizer::

    Startpoint: vdds_rst_n (input port clocked by clk)
    Endpoint: u_part4/_1876_/A (internal path endpoint)
                     29.34    1.84  727.61 ^ u_part3/g_lane[0].u_lane/u_fp32_add/in_a[20]$_DFF_P_/CLK
         3    2.73   60.60  326.32 1289.53 v u_part4/input4543/Y (HB2xp67_ASAP7_75t_SL)
                           1000.00 1000.00   max_delay
                                   -289.76   slack (VIOLATED)

The SDC bounds the resets with ``set_max_delay -ignore_clock_latency`` of one period, but the zero input delay
carries the mean-arrival reference pin, and the launch counts from that pin's 728 ps. The reset then has about
270 ps from the pin, and the 562 ps it takes fail. A partition flop serves as reference here because the flat
mean includes the copies. At the top alone the reference is one of its own flops, whose arrival counts into the
launch in the same way.
Inside the partition, the reset input's port buffer is an ``HB2xp67`` hold cell of 326 ps.

The rest of the setup list is clock-gate enables at the top (``u_cg_table.u_icg/ENA`` -155.0 ps,
``gen_part_gate[1].u_cg_part.u_icg/ENA`` from ``sp1_req_valid`` -99.9 ps). Hold at FF misses at the top's
``pc_drain_req`` and ``home_ack`` flops (-72.3 and -57.7 ps) and at scan inputs of the merge chain, which the top's
post-tree repair has not yet seen. Across the boundary, hold misses by up to -16.8 ps at FF on ``sp6_req_*``
into the partition's P0 registers.

Cases
-----

On the same development inputs, each case of ``own-flat-timing-case`` failed with its own finding::

    FLAT TIMING FAIL: missing file tests/cases/sta_missing.spef
    FLAT TIMING FAIL: setup slack -525.0 ps at SS in func
    FLAT TIMING FAIL: 32929 unannotated and 3124 partially unannotated drivers, first clk home_ack ...

The last one reads no top SPEF. With every file read, the annotation report lists only the 616 dummy loads of
the partition's clock tree (77 in each copy), whose outputs drive no net, and the check counts them apart.
``own-slvt-case``, ``own-utilization-case`` and ``own-ir-maps-case`` fail as expected on their edits::

    SLVT FAIL: staysail_top has 100.00% SLVT instances, over 32%
    UTILIZATION FAIL: spine is 20.000 to 20.000 um, not the SPINE_UM of 12 um; spine is 20.000 um wide, over the 12 um limit
    UTILIZATION FAIL: routed utilization 72.57% is outside 53% to 58%
    IR MAP FAIL: VDDS: tests/cases/ir_truncated.voltage.csv line 6 has 4 fields, not 6
    IR MAP FAIL: VDDS: worst drop 0.095 mV in tests/cases/ir_cut.voltage.csv differs from 1.960 mV in tests/cases/ir_cut_report.txt

SLVT share and utilization
--------------------------

On the routed partition (``build/staysail_part/6_final.odb``) and the placed top (``4_place.odb``, with
``STA_TOP_DB`` given, since ``6_final.odb`` of the top does not exist yet):

================  ========  ======  ==========  ==========
level             cells     SLVT    instances   area
================  ========  ======  ==========  ==========
staysail_part     27,634    497     1.80%       2.12%
staysail_top      32,729    952     2.91%       2.56%
all (8 + top)     253,801   4,928   1.94%       2.18%
================  ========  ======  ==========  ==========

The partition's core is 90.936 x 90.990 um. Its floorplan holds 52.99% (cells with scan flops and register files,
before taps) and the routed partition 56.71% (with taps, tree and repair). The placed top's die is
210.222 x 428.760 um, with strips of 6.000 to 6.030 um, a spine of 12.000 um, channels of 4.002 um, a north margin
of 4.122 um and a band of 40.032 um, so ``own-utilization`` passes on it.

Final top
---------

All four checks and their cases ran again on top-r23's final database (``13_eco``, the seventh ECO round, flow
at commit a454ede) with part-r9, against the two sign-off runs. Flat timing read the parasitics of the first
sign-off run of ``13_eco`` (``build/signoff/staysail_top_13eco``), whose netlist and SPEF files match the
recorded run's byte for byte but for the SPEF date line; the other three read the recorded run.

==============================  ==============================================================================
check                           result
==============================  ==============================================================================
``own-flat-timing``             fails: setup at SS -36.0 ps across the partition boundary (``scan_in[27]`` into
                                ``u_part5``, then ``tbl_line[12]`` into ``u_part4`` at -31.2 ps and
                                ``scan_in[4]`` into ``u_part0`` at -26.3 ps; 12 endpoints), +36.6 ps inside
                                ``u_part0``; hold -10.0 ps at FF and -9.0 ps at TT, on ``sp6_req_data`` passing
                                the top into ``u_part6``, +3.1 ps inside at FF; shift passes setup
``own-slvt``                    passes: partition 1.80%, top 5.84%, both levels 2.34%
``own-utilization``             passes: 52.99% at the partition's floorplan, 56.71% routed; strips 6.030 um,
                                spine 12.000 um, channels 4.002 um, band 40.032 um
``own-ir-maps``                 draws the three maps: top VDD 0.500% (3.50 mV), top VDDS 1.774% (12.42 mV, at
                                ``u_part6``), partition VDDS 0.279% (1.96 mV)
==============================  ==============================================================================

On ``10_eco`` flat timing read setup -33.9 ps at SS and hold -11.1 ps at FF and -7.4 ps at TT, on the same
paths. The top's sign-off passes these paths because it reads them through the partition's Liberty model,
which has no early clock-to-output arc and no derate (run record *Hand-off views and the UPF check*). The
worst one shows what the model leaves out. ``scan_in[27]`` reaches ``u_part5`` over a 69 fF net from one BUFx6f,
and the partition's own hold buffer at that input, an HB4xp67, then takes 559 ps.

Slew at the partitions' inputs
------------------------------

``make own-partition-slew`` (``scripts/sta/partition_input_slew.tcl``) reads the top's sign-off netlist and SS
parasitics with the partition's SS Liberty view and the SDC in ``func``, and reports the slew at every input
pin of every partition copy against the 320 ps that the partition's first cells allow. The model carries no
limit on those pins and the SDC sets none, so neither the top's repair nor sign-off's ``electrical`` check reads
them. On ``10_eco`` it fails: 216 of 1,888 pins over 320 ps, worst 1069.5 ps at ``u_part0/scan_mode``, then
``u_part4/scan_mode``, ``u_part5/scan_in[3]`` (918.5 ps), ``u_part0/rst_n`` (702.0 ps) and the table bus (up to
650.5 ps). On ``13_eco`` it fails the same way: 216 of 1,888 pins, worst 1069.6 ps at ``u_part0/scan_mode``.
Its case reads the same run with a limit of 100,000 ps, which must pass, and without parasitics, which must
fail.

Boundary paths for the fifth ECO round
--------------------------------------

The partition's Liberty model hides what a boundary path does inside a partition, so the top's own sessions
cannot choose the top's cells on such a path. ``make boundary-resize`` times the paths from the subpartition
request ports flat (``scripts/sta/boundary_paths.tcl``, which reads the design as ``flat_timing.tcl`` does,
through ``scripts/sta/flat_read.tcl``): hold at FF and TT and setup at SS, on the sign-off runs in
``build/signoff``. ``scripts/sta/boundary_resize.py`` then lists each BUFx2 input buffer with under 5 ps of hold
at FF or TT as an HB2xp67 (an HB3xp67 under -3 ps at FF or -1 ps at TT), and stops if a chosen cell is not a
BUFx2 in every input file or keeps under 100 ps of setup at SS. On ``10_eco`` (1,400 endpoints from 1,392
ports) it chose 547 HB2xp67 and 205 HB3xp67, which ``flow/staysail_top/eco_round5_resize.tcl`` holds. Its case
(``make boundary-resize-case``, in CI) feeds it a path through an inverter and a path with 50 ps of setup, both of
which it must refuse, and a good path, whose buffer it must choose. The first run of the case passed the
inverter, since the TT file's master replaced the FF file's; the generator now checks every file's master.

Flat timing on the fifth round's second version (``11_eco``, flow at commit 4f5ad5e, from a sign-off run with
``--only slack,clocks,electrical``; SS and FF in ``func`` only, by ``make own-flat-timing``'s session rules with
``STA_OUT`` and ``TOP_OUT`` pointed at that run):

==============================  =================  =================
flat timing, ``func``           ``10_eco``         ``11_eco``
==============================  =================  =================
setup at SS, worst              -33.9 ps           -35.0 ps
setup across the boundary       -33.9 ps           -35.0 ps (``scan_in[27]``; then ``scan_in[4]`` -21.8,
                                                   ``tbl_slot[1]`` -16.1, ``tbl_line[5]`` -7.6)
setup inside ``u_part0``        +36.6 ps           +36.6 ps
hold at FF, worst               -11.1 ps           -5.4 ps (a scan hop inside the sample merge, as sign-off)
hold across the boundary, FF    -11.1 ps           +4.7 ps
hold inside ``u_part0``, FF     +3.1 ps            +3.1 ps
==============================  =================  =================

The five table-bus chains that were sized pass; two other table-bus bits now miss. ``11_eco`` is not the final
database (run record *Top run r23: spine-foot fence, partition edge keepouts and the ECO stage*), so the checks
above stand on ``10_eco``.

IR maps
-------

``doc/ir_part_VDDS.png`` is drawn from the partition's sign-off ``ir/VDDS.voltage.csv`` (part-r8, unchanged in part-r9): 63,559
terminals, worst drop 1.956 mV, 0.279% of 0.7 V, at a register-file supply terminal (57.5, 26.6 um). The worst
drop read from the CSV must match the figure in the net's sign-off log, so a file cut at a line end fails too.
The top's maps (``doc/ir_VDD.png``, ``doc/ir_VDDS.png``) are drawn from top-r23's final sign-off run (``10_eco``).

Not run or not met
------------------

- Flat timing fails across the partition boundary on the final top (section "Final top"), and on the fifth
  round's ``11_eco`` too (section "Boundary paths for the fifth ECO round"). TT and the other modes were not run
  on ``11_eco``.
- The development run fails setup and hold (table above). The reset budget is a matter for the constraints, and
  the rest for the top's repair.
- Flops are found with ``all_registers`` in OpenSTA, which sees no database, so the mean that the SDC computes
  for the port budgets includes the 32 register files, while the clock table here leaves them out.
