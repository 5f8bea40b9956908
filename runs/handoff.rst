Hand-off views and the UPF check
================================

We wrote the UPF of both levels, the check that holds the top's UPF to its netlist (``make own-upf``), the
collection of hand-off views (``make handoff``) with an SDC for each mode that stands alone, and the read-back of
those views (``make handoff-check``).
Every run below used one thread.

UPF check
---------

The check passes on the synthesized top and fails on the placed one.
Its three failing cases fail with their own findings.

==================================================  ==========  ==============  ==============  ========
netlist                                             clamps      isolation       partition bits  findings
                                                    traced      flops           with a load
==================================================  ==========  ==============  ==============  ========
``build/staysail_top/1_synth.v``                    1565        16              1565 of 1840    0
``build/staysail_top/4_place.odb`` (placed top)     1544        16              1565 of 1840    42
case ``upf_wrong_clamp`` on ``1_synth.v``           1565        16              1565 of 1840    2
case ``upf_missing_port`` on ``1_synth.v``          1564        16              1564 of 1840    1
case ``upf_missing_instance`` on ``1_synth.v``      1564        16              1565 of 1840    2
==================================================  ==========  ==============  ==============  ========

The 275 bits without a load are the configuration outputs that the top leaves open, and the UPF lists them under
``ISO_NONE``.
The synthesized netlist has no supply connections, so its rails were not checked.
On the placed database all 3,136 supply pins of the clamps, the isolation flops and the partitions were on the
nets that the UPF gives them.

On the placed top, 21 partition outputs drive a ``BUFx2_ASAP7_75t_L`` in the top ahead of their clamp::

    FAIL coverage: u_part0/fnc_req reaches place6997/A (BUFx2_ASAP7_75t_L), which is not its clamp gen_clamp[0].u_clamp_spine.gen_bit[183].u_and
    FAIL clamp: gen_clamp[0].u_clamp_spine.gen_bit[183].u_and does not take u_part0/fnc_req on either input

They are partition 0's ``fnc_req``, ``hrq_valid`` and two ``smp_slot`` bits, partition 4's ``smp_hit``, eight
``smp_line`` bits and one ``smp_slot`` bit, and partition 7's four ``scan_out`` bits and three ``drn_data`` bits.
The ``place`` prefix marks the buffers that timing-driven global placement adds.
Such a buffer sits on VDD with its input floating while VDDS is off, which costs short-circuit current and is not
what the UPF describes, although the clamp behind it still holds its output.
Twenty of them are already in the database after timing-driven global placement, and repair adds one.
An earlier placement of the same flow had 23, and the one after it, from the newest synthesis, has 34 (68
findings), which its clock-tree database ``5_2_balanced.odb`` keeps.

The fix belongs to the top's flow.
We tried one part of it outside the flow: the global placement stage repeated on one core from the same grid
database, with all 1,840 partition output nets marked do-not-touch first.

=================================================  ==========  ==========
after global placement, same grid database         flow        trial
=================================================  ==========  ==========
buffers between a partition pin and its clamp      20          0
nets from a partition pin longer than 20 um        38          55
longest such net (half perimeter)                  92.5 um     133.1 um
worst setup slack, estimated wires                 -224.9 ps   -248.7 ps
=================================================  ==========  ==========

Do-not-touch alone removes the buffers, but the placer then pulls some clamps far from their pins (partition 7's
``scan_out`` clamps toward the south band), and those nets can no longer be repaired.
The top's flow should therefore place each clamp cell beside its partition pin, in the strip or the spine as the
floorplan intends, and fix it there before global placement, and keep its input net from buffering in every
stage after.
Until then the check fails on every placed or routed top, and so does ``make handoff-top``.

Hand-off of the partition
-------------------------

``make handoff-part`` collected the partition's set from the routed database of run part-r9 and its sign-off run
(SIGNOFF PASS).
The LEF and the three Liberty views written there are byte-identical to those in ``build/staysail_part/views``,
which the flow wrote from the same database with eight threads.
Since commit 8a73925 those Liberty views stay in ``session/views`` and the set holds the libraries rewritten from
them (section *Partition model from its own port timing*).
The three SPEF files from sign-off are one file, since the kit has one extraction rule set.
Since top-r24 the model is made by ``make part-model`` into ``build/staysail_part/model_views``, where the top's
flow and sign-off read it too, with ``max_transition : 320`` on every input but ``clk``, and ``make handoff-part``
copies it. On part-r9, before the limits were added, ``make part-model`` wrote the same six libraries as
``make handoff-part`` at commit 8570638, byte for byte; the collection then took 26 seconds.
The step stops on a missing input and on one older than the routed database, which was seen with a sign-off folder
that did not exist and with one whose files were dated back::

    hand-off input missing: /tmp/nothere/parasitics/TT.spef
    hand-off input older than build/staysail_part/6_final.odb: /tmp/oldso/parasitics/TT.spef

That check went by dates, so it also refused ``13_eco``'s sign-off outputs once ``make top-eco7`` had rebuilt the
database byte for byte after sign-off. Since then ``scripts/handoff/check_inputs.py`` judges the inputs by the
sign-off run's report. The database and every other file that the run read must have the hashes that the report
recorded, and the run's own outputs are taken from its folder, which each run empties first. Anything else (the
sequencing logs) must be no older than the run's netlist. On ``13_eco`` and part-r9 the partition's 9 inputs, the
top's 12 and the top's 3 partition views pass. ``make handoff-check-case`` shows it failing three ways::

    hand-off input build/staysail_part/6_final.odb was not read by the sign-off run of build/signoff/staysail_top/report.json
    hand-off input build/staysail_top/13_eco.odb differs from what the sign-off run of build/handoff/check/cases/inputs_run/report.json read
    hand-off input older than /work/main/build/handoff/check/cases/inputs_run/layout/final.v: build/handoff/check/cases/sim_old.log

Hand-off of the top
-------------------

``make handoff-top`` ran on the routed database of top-r22 (``6_final``) and its sign-off run, which misses
sign-off, because the top's flow was being rebuilt. The UPF check passed on the sign-off power netlist (34,320
instances, 1,565 clamps traced, 16 isolation flops, 0 failed), and the view script wrote the LEF and the Liberty at
SS, TT and FF (1,672 pins each), one corner a session, on parasitics extracted from the routed database. The set
holds the GDS, both netlists, the SPEF of each corner, an SDC for each mode and the UPF, under
``build/handoff/staysail_top`` with its manifest. The top's setup, hold, slew, port skew and routing misses stand in
``signoff/pending``, so it is the set of a top that is not signed off. ``make handoff`` took 6 min 53 s for both
levels.

``make handoff`` ran again on top-r23's final database (``10_eco``, flow at commit 36bc389) and its sign-off run,
and on part-r9. The UPF check passed on the sign-off power netlist (34,599 instances, 1,565 clamps traced, 16
isolation flops, 0 failed). The set now also holds sign-off's node voltages of each rail at both levels and the
sequencing simulation's logs on the same netlists. The top's open items (clock-pin slew, the routing spot with
its short, flat timing) stand in ``signoff/pending``, so this too is the set of a top that is not signed off.

``make handoff`` and ``make handoff-check`` ran again on the final database of the seventh ECO round
(``13_eco``, flow at commit a454ede), which has SIGNOFF PASS, with its recorded sign-off run and part-r9. The
UPF check passed on the sign-off power netlist (34,590 instances, 1,565 clamps traced, 16 isolation flops, 0
failed). Every SDC session passed, with the top's worst slack reproduced against sign-off within the tolerance
at each corner and mode, and both GDS files matched their LEF. The partition's model failed its port
comparison at every corner, as before (691 of 921 checks over 1 ps; pending row ``handoff_partition_model``).

=========  ==========  ========  ============  ============  ============  ============
level      mode        corner    setup (ps)    sign-off      hold (ps)     sign-off
=========  ==========  ========  ============  ============  ============  ============
top        func        SS        4.111         4.111         10.651        10.651
top        func        TT        77.137        87.966        6.337         6.337
top        func        FF        112.778       129.265       1.926         1.926
top        shift       SS        4,187.403     4,187.403     10.651        10.651
top        shift       TT        4,372.196     4,361.367     6.337         6.337
top        shift       FF        4,479.186     4,462.699     1.926         1.926
=========  ==========  ========  ============  ============  ============  ============

``func_iso`` reads as ``func``. At TT and FF setup differs from sign-off by the distance between the SS register
and that corner's own (10.829 and 16.487 ps), inside the tolerance, as in the earlier runs.

``make handoff`` and ``make handoff-check`` ran again on top-r26's ``10_eco``, the fourth ECO round, which has
SIGNOFF PASS with flat timing passing on it, with its recorded sign-off run (commit 763ac64) and part-r9, on
cores 11 to 14 beside the release runs. ``make handoff`` took about 6 minutes and ``make handoff-check`` 22. The
UPF check passed on the sign-off power netlist (34,662 instances, 8 partitions, 1,565 clamps traced, 16 isolation
flops, 0 failed), the top's manifest lists 20 files, both GDS files matched their LEF, every SDC session of both
levels read back, and the partition's model passed its port comparison at every corner, at the probe and at the
driven point, with the derates of both levels' SDCs.

=========  ==========  ========  ============  ============  ============  ============
level      mode        corner    setup (ps)    sign-off      hold (ps)     sign-off
=========  ==========  ========  ============  ============  ============  ============
top        func        SS        5.767         5.767         14.175        14.175
top        func        TT        105.534       110.238       7.710         7.710
top        func        FF        156.201       163.478       5.047         5.047
top        shift       SS        4,204.013     4,204.013     14.175        14.175
top        shift       TT        4,405.353     4,400.649     7.710         7.710
top        shift       FF        4,506.081     4,498.804     5.047         5.047
=========  ==========  ========  ============  ============  ============  ============

``func_iso`` reads as ``func``. At TT and FF setup differs from sign-off by 4.704 and 7.277 ps, the distance
between the SS reference register and that corner's own, within the tolerance of 4.929 and 7.376 ps.

Earlier, before the top was routed, ``make handoff-top`` stopped at once on its missing inputs::

    hand-off input missing: build/staysail_top/6_final.odb
    hand-off input missing: build/signoff/staysail_top/layout/final.v

Hand-off SDC
------------

The project SDCs take their port delays from ``at_mean_arrival`` and ``mean_clock_arrival``, which the sign-off
installation provides and an integrator does not have.
``make handoff`` therefore times each sign-off mode of each level once, as sign-off does (routed database,
sign-off's SPEF, the corner's Liberty, the project SDC with the tree built, propagated clocks and on-chip
variation), and writes the constraints back out with ``write_sdc`` (``scripts/handoff/resolve_sdc.tcl``).

=========  ==============================================  ======================================
level      files                                           port delays count from
=========  ==============================================  ======================================
partition  ``staysail_part_func.sdc``, ``_shift.sdc``      ``u_drain/drn_data[9]$_DFFE_PP_/CLK``
top        ``staysail_top_func.sdc``, ``_func_iso.sdc``,   ``u_filter/bank0[47]$_DFF_P_/CLK``
           ``_shift.sdc``
=========  ==============================================  ======================================

In the written SDC every port delay names the register that ``at_mean_arrival`` chose, with ``-reference_pin``,
and the top's reset bound is a number (1,582.0 ps in func and func_iso and 10,582.0 ps in shift, the period plus
the mean clock arrival at SS).
The written files hold no ``source`` and carry ``set_operating_conditions -analysis_type on_chip_variation``,
which ``write_sdc`` leaves out and the derates need.
Times are in ps and capacitances in fF, as in the kit's Liberty.

The mean clock arrival is taken at SS.
Setup is signed off at SS, where the specification states the clock and the port budgets, and the reset bound is a
late-path limit, which the top's SDC already takes at the slow corner when a session holds several.
At TT and FF the constraints then differ from the project SDC's in two known ways:

* The port delays count from the SS register, whose clock arrives 2.4 ps (TT) and 3.2 ps (FF) from the register
  that the partition's own resolution at that corner picks, and 2.6 ps and 4.5 ps at the top.
* The top's reset bound keeps SS's arrival, so it is looser by the difference of the mean arrivals, 143.8 ps at
  TT and 224.7 ps at FF, on paths from ``rst_n`` and ``vdds_rst_n`` only.

Read-back of the SDC and the slack
----------------------------------

``make handoff-check-sdc`` reads each level's hand-off netlist, SPEF, SDC and the kit's Liberty (with the flat
timing's copies of the sequential libraries, whose clock gates pass an edge in shift) in a fresh ``sta``
session, which never loads ``/opt/signoff``.
The session fails on a ``source`` or a helper call in the SDC, on any warning from ``read_sdc``, on an unannotated
driver that has a load, and on anything that ``check_setup -verbose`` reports.
It then compares the worst setup and hold slack with the figures in sign-off's ``report.json``, and the slack of
every endpoint and check with a session that times the project SDC on the routed database at the same corner.
The tolerance is 0.1 ps at SS.
At TT and FF the tolerance grows by the measured distance between the SS register and that corner's own, and an
endpoint may differ by more only where its worst path in either session starts at a port that the SDC bounds by
``set_max_delay`` (the resets).

Every one of the 15 sessions passed, with ``read_sdc`` silent and ``check_setup`` clean.
At SS every endpoint agreed exactly (19,171 checks in the partition's func, 23,366 in the top's func).
The partition is part-r9 and the top is top-r22's routed ``6_final``, both against their own sign-off runs.

=========  ==========  ========  ============  ============  ============  ============  ===================
level      mode        corner    setup (ps)    sign-off      hold (ps)     sign-off      register apart (ps)
=========  ==========  ========  ============  ============  ============  ============  ===================
part       func        SS        20.750        20.750        17.328        17.328        0
part       func        TT        118.120       115.703       9.190         9.190         2.416
part       func        FF        168.378       165.185       1.775         2.241         3.193
part       shift       SS        4,630.715     4,630.715     17.328        17.328        0
part       shift       TT        4,733.845     4,736.262     9.190         9.190         2.416
part       shift       FF        4,789.474     4,792.667     1.775         2.241         3.193
top        func        SS        -64.001       -64.001       -7.680        -7.680        0
top        func        TT        94.758        92.111        -5.900        -5.900        2.648
top        func        FF        156.012       151.491       -12.709       -12.709       4.521
top        func_iso    SS        -64.001       -64.001       -7.680        -7.680        0
top        func_iso    TT        94.758        92.111        -5.900        -5.900        2.648
top        func_iso    FF        156.012       151.491       -12.709       -12.709       4.521
top        shift       SS        4,222.471     4,222.471     -7.680        -7.680        0
top        shift       TT        4,382.592     4,385.239     -5.900        -5.900        2.648
top        shift       FF        4,476.886     4,481.406     -12.709       -12.709       4.521
=========  ==========  ========  ============  ============  ============  ============  ===================

Away from SS, 1,065 to 1,719 of the partition's endpoint checks and 3,625 to 4,555 of the top's moved by more
than 0.1 ps, nearly all of them within the register's distance.
Beyond it, 14 checks in the top's func and func_iso moved (up to 229.2 ps at FF, at the VDDS reset synchronizer's
recovery check), and 804 at TT and 681 at FF in shift, where ``scan_mode`` passes the resets to every register.
All of them start at ``rst_n`` or ``vdds_rst_n``.
An integrator who times the top at FF with this SDC therefore sees reset paths that are up to 229 ps more
optimistic than sign-off's, with every other path within 4.5 ps.

GDS against LEF
---------------

``make handoff-check-gds`` reads each GDS in a fresh KLayout session (``scripts/handoff/check_gds.py``).
The GDS must have exactly one top cell, named for its level, whose outline matches the LEF's ``SIZE`` to within
one database unit.
Every LEF pin must have a label of the same name on one of its own shapes on the same metal, and every label must
name a LEF pin.

=========  ==================  =========  ==========  ==============================
level      outline (um)        LEF pins   labels      result
=========  ==================  =========  ==========  ==============================
partition  93.096 x 93.150     466        466         pass
top        210.222 x 428.760   1,672      1,678       pass, VDD and VSS twice more on
                                                      M1 and M2
=========  ==================  =========  ==========  ==============================

The partition is part-r9's ``6_final.gds`` and the top is top-r22's ``6_final.gds``.

Partition model against the partition
-------------------------------------

``make handoff-check-ports`` times every port of the partition at each corner twice, in sessions of one corner
(``scripts/handoff/port_timing.tcl``).
One session reads the partition's netlist and SPEF, and the other the partition's Liberty model alone in a shell
whose ports are wired straight to its pins.
Both get the same probe constraints (zero port delays against the ideal edge, no driving cell, 4 fF loads, and
the func SDC's case analysis and reset exceptions), and each gets the derates that its level's sign-off applies:
the partition's own inside, and the top's on the model.
Every input's worst setup and hold slack and every output's are compared, 921 checks a corner.
The tolerance is 1 ps, and the check fails at every corner on part-r9's views:

======  ===========  ==========  ==========  ==========  ==========
corner  kind         setup (ps)  hold (ps)   bare setup  bare hold
======  ===========  ==========  ==========  ==========  ==========
SS      inputs       +15.5 to    +16.3 to    0.0         0.0
                     +26.4       +21.9
SS      outputs      +0.1 to     +12.0 to    +0.1 to     +12.6 to
                     +0.3        +93.6       +0.3        +98.6
TT      inputs       +11.6 to    +12.0 to    0.0         0.0
                     +19.6       +16.3
TT      outputs      +0.1 to     +8.0 to     +0.1 to     +8.5 to
                     +0.2        +69.9       +0.2        +73.6
FF      inputs       +9.3 to     +9.6 to     0.0         0.0
                     +16.0       +13.1
FF      outputs      +0.1 to     +5.8 to     +0.1 to     +6.1 to
                     +0.3        +57.0       +0.3        +60.0
======  ===========  ==========  ==========  ==========  ==========

The figures are the model's slack minus the partition's own, so a positive one is optimism in the top's view.
The input ranges leave out ``rst_n``, which is listed below.
The bare columns repeat the comparison without any derate, which gives no verdict but shows what the model's
arcs carry.
We read three causes from them:

* ``write_timing_model`` writes the arcs without the session's derates. At the top the top's 5% reaches the model's
  delay arcs, so clock-to-output agrees, but not its setup and hold constraints, which leaves every input
  optimistic by the derate on the partition's own path and clock latency.
* An output has one clock-to-output table, from the late path. The early path is lost, so the top's hold checks
  on partition outputs see the long path. The worst is ``sp_dec_wait`` at 93.6 ps, then ``sp_req_ready`` and
  ``sp_dec_accept``, whose shortest paths are much shorter than their longest.
* ``rst_n`` becomes an ordinary setup check against the partition's clock pin, which counts the partition's clock
  latency, while the partition's SDC bounds it without latency. The model is 275.3 ps looser at SS, 206.2 ps at TT
  and 165.1 ps at FF.

The views come from ``flow/staysail_part/views.tcl``, which is part of the partition's flow and was left as it is.
The top's sign-off times the partitions by this model, so its setup and hold across the partition boundary are
optimistic by these amounts.
The flat timing (``make own-flat-timing``) times both netlists and does not use the model, so it is the figure to
judge the boundary by until the views carry the early arcs and the derates.

Partition model from its own port timing
----------------------------------------

The three causes above sit in ``write_timing_model`` itself, and ``flow/staysail_part/views.tcl`` stays as it is,
because the top's flow reads its output.
``make handoff-part`` therefore keeps that Liberty in ``session/views`` and rewrites it for the hand-off set, one
corner at a time, from the partition's own timing at its ports (commit 8a73925).
Two ``sta`` sessions on one thread do it.

``scripts/handoff/measure_ports.tcl`` times sign-off's netlist on sign-off's SPEF of the corner, on the probe
constraints of the comparison (zero port delays against the ideal edge, the hand-off func SDC's case analysis and
reset exceptions).
It takes:

* each input's setup and hold slack for each edge, as the slack of the port's pin, with the partition's own
  derates, at 6 clock transitions (0 to 160 ps) and 10 data transitions (0, the kit's index of 5 to 320 ps, 640
  and 1,280 ps);
* each output's early and late arrival and slew for each edge, without derates, at the same clock transitions and
  at the 7 loads of ``write_timing_model``'s axis (0.36 to 23.04 fF);
* each input's net capacitance with the smaller and with the larger pin capacitances of its loads.

``scripts/handoff/write_model.tcl`` times the raw model in a shell on the same probe, where each check's
constraint plus its slack is the slack that a zero constraint would have, the check's base.
Each input check becomes a table over clock and data transition whose entries are the base less the measured
slack, so the model's slack is the partition's own with its derates.
For ``rst_n`` the base holds the partition's ``set_max_delay -ignore_clock_latency``, so the bound no longer
counts the clock latency, and the falling edge, which ``write_timing_model`` left out, is checked too.
Each output's clock-to-output arc becomes a table over clock transition and load, indexed by the load plus the
model pin's own capacitance, which a timer adds to the net.
Each corner gets two libraries: ``staysail_part_CORNER.lib`` with the late arcs and the larger input capacitances,
and ``staysail_part_CORNER_early.lib`` with the early arcs and the smaller ones.
The checks are the same in both, and the clock pin keeps ``write_timing_model``'s latency arcs.

We rewrite the raw file rather than write our own, so that the header, the buses, the pins and their order, the
load axis and the latency arcs stay ``write_timing_model``'s, and only what was measured is replaced.
The early arcs need a library of their own.
OpenSTA keeps only the last of two timing groups with the same pins, type and condition: with a late and an early
``rising_edge`` group in one file, ``report_edges`` gave the late delays on both.
Timers read an early and a late library as a pair (OpenSTA ``read_liberty -min`` and ``-max``), and the comparison
reads them so.

Four more faults of the raw model turned up while the generator was built, and the tables above carry their fix:

* Its output arcs add the driver's delay from its own table to a lumped load, without the output wire's
  resistance. With an ideal clock and 20 fF loads they were 0.6 to 1.4 ps optimistic at every corner
  (131 outputs over 1 ps).
* It writes the larger pin capacitance for early paths too. A ``BUFx2_ASAP7_75t_L`` driving an input then reaches
  the model later than the partition's own pin, and input hold reads up to 1.5 ps optimistic at SS (second new
  case below).
* Its arcs have no clock transition. In a probe session outside make, on part-r9, 45 ps on the clock pin at SS, as the top's
  tree gives it (43 to 47 ps at the pins of ``u_part0``, ``u_part3`` and ``u_part6`` on ``13_eco``, 21 to 24 ps at
  FF), made the partition's latency 11.3 to 13.4 ps longer, and 23 ps at FF 4.1 to 5.3 ps longer. Input hold and
  output setup read that much optimistic through the raw model.
* Its checks are numbers, with no data transition. With inputs through ``BUFx2_ASAP7_75t_L`` and an ideal clock
  they were 1.1 to 2.1 ps off at SS even without derates, and at the top's worst pin, with 919 ps of
  transition, 208 ps (below).

One hazard of the measurement itself: OpenSTA keeps each net's reduced parasitics from the load that the net was
first timed with, so ``set_load`` alone moved the outputs by up to 2 ps at 4 fF.
The SPEF is read again for every load.

The comparison now judges two points at every corner, each with the model's two libraries and the top's derates
against the partition's own timing with its derates:

* the probe, as before (ideal inputs and clock, 4 fF), at which the views were written and the generator measured;
* the driven point, at which the generator measured nothing: every input but the clock through
  ``BUFx2_ASAP7_75t_L``, 30 ps of transition on the clock pin, and 20 fF on every output.

The tolerance is 1 ps at both.
The top times the model at points like the second one, so the model must be as close there as at the probe, and
nothing in the construction should cost more than interpolation between table points and a lumped pin load.
The clock keeps a set transition and no driving cell, because the model's clock pin is one lumped 8.5 fF load:
through ``BUFx2_ASAP7_75t_L`` the model's clock arrives later than over the partition's routed clock net, and in a
probe session every port but ``rst_n`` then differed by more than 1 ps, up to 2.3 ps at SS and 2.8 ps at FF.

The result, on part-r9's netlist and sign-off SPEF, model minus the partition's own slack in ps, worst value with
the count over 1 ps in brackets. Before is ``write_timing_model``'s Liberty as the top's flow reads it (one file for
both kinds of path), after is the pair that ``make handoff-part`` wrote at commit 8a73925. ``rst_n`` is left out of
the input setup row and shown apart.

======  ============  ===============  ==============  ===============  ==============
corner  checks        probe, before    probe, after    driven, before   driven, after
======  ============  ===============  ==============  ===============  ==============
SS      input setup   +26.42 (230)     +0.00 (0)       +20.35 (230)     -0.31 (0)
SS      input hold    +21.86 (230)     -0.00 (0)       +29.98 (230)     +0.28 (0)
SS      output setup  +0.26 (0)        +0.04 (0)       +10.86 (230)     +0.27 (0)
SS      output hold   +93.64 (230)     -0.03 (0)       +91.61 (230)     -0.29 (0)
SS      ``rst_n``     +275.29 (1)      +0.00 (0)       +276.93 (1)      -0.06 (0)
SS      all           691 of 921       0 of 921        921 of 921       0 of 921
TT      input setup   +19.64 (230)     -0.00 (0)       +13.77 (230)     -0.24 (0)
TT      input hold    +16.25 (230)     -0.00 (0)       +23.48 (230)     +0.23 (0)
TT      output setup  +0.25 (0)        +0.02 (0)       +9.50 (230)      -0.29 (0)
TT      output hold   +69.88 (230)     -0.01 (0)       +61.88 (142)     +0.33 (0)
TT      ``rst_n``     +206.21 (1)      +0.00 (0)       +207.52 (1)      -0.06 (0)
TT      all           691 of 921       0 of 921        833 of 921       0 of 921
FF      input setup   +15.97 (230)     -0.00 (0)       +11.06 (230)     -0.19 (0)
FF      input hold    +13.11 (230)     -0.00 (0)       +19.21 (230)     +0.19 (0)
FF      output setup  +0.27 (0)        +0.01 (0)       +8.04 (230)      -0.33 (0)
FF      output hold   +57.02 (230)     -0.01 (0)       +50.08 (37)      +0.35 (0)
FF      ``rst_n``     +165.12 (1)      +0.00 (0)       +166.25 (1)      -0.05 (0)
FF      all           691 of 921       0 of 921        728 of 921       0 of 921
======  ============  ===============  ==============  ===============  ==============

At the driven point before, the clock's 30 ps makes the partition's latency longer, which covers part of the
missing early arc, so fewer output holds are over at TT and FF than at the probe.
At the probe the inputs agree to 0.001 ps because the generator measured there, so only the outputs, whose 4 fF
lies between two load points, and the second point can fail the model.
The session at SS ends::

    by port kind, model minus inside (ps):
        ports   check  count     lowest     median    highest  over 1 ps
        input   setup    231     -0.312     -0.251     -0.065  0
        input   hold     230     +0.214     +0.229     +0.277  0
        output  setup    230     -0.218     +0.199     +0.272  0
        output  hold     230     -0.289     -0.168     +0.272  0
    HANDOFF PORTS PASS: model SS, derates of staysail_top_func.sdc, driven

``make handoff-part`` took 7 min 21 s and ``make handoff-check-ports`` 4 min 59 s.
The check passes at every corner at both points, so the pending row ``handoff_partition_model`` is removed.
The pair without derates is still compared at the probe without a verdict, and now shows the derates that the
checks carry: inputs 2.0 to 26.4 ps pessimistic at SS without the top's derates, outputs within 0.05 ps.

The top's read-back in ``make handoff-check-sdc`` now times the partitions with the views that the top's sign-off
read, ``build/staysail_part/views``, because it holds the SDC to sign-off's slack, and sign-off never saw the new
model.
Read with the new late library at SS in func, it fails at 4,250 endpoints (worst setup -28.961 ps against
sign-off's 4.111 ps), the largest change being 366.7 ps at ``u_part0/rst_n``, whose bound no longer counts the
partition's clock latency and now covers the falling edge.
All 15 read-back sessions pass again.
In probe sessions outside make, on the hand-off top netlist and SPEF, with the func SDC resolved at the same corner and both
new libraries, the top's boundary now reads close to ``make own-flat-timing`` on the same databases:

======  ============================================  ============  =============  ===========
corner  check at the boundary                         flow's views  new libraries  flat timing
======  ============================================  ============  =============  ===========
SS      setup, ``scan_in[27]`` into ``u_part5``       +178.0 ps     -30.5 ps       -36.0 ps
TT      hold, ``sp6_req_data[102]`` into ``u_part6``  +13.0 ps      -7.6 ps        -9.0 ps
FF      hold, ``sp6_req_data[102]`` into ``u_part6``  +6.0 ps       -10.4 ps       -10.0 ps
======  ============================================  ============  =============  ===========

With the flow's views the same sessions give sign-off's worst slack (setup 4.111 ps at SS, hold 6.337 ps at TT and
1.926 ps at FF, none of them at the boundary), so the flow's views hide 208 ps of setup at SS on the first path,
where the partition's pin sees 919 ps of transition and the raw model's checks are numbers.
The 5.5 ps left at SS is on a net of 69 fF in the top that reaches ``u_part5``'s pin with 919 ps of transition.
There the partition's first cell sits behind its own resistive net, which the model shows only as a lumped load
and a table measured with an ideal ramp at the pin (pending row ``partition_input_slew``).

Not checked, or checked only in probe sessions:

* The output transition tables are measured but not compared: the comparison reads slack at the ports only.
* The clock pin's lumped capacitance (above), and the latency arcs of the clock pin, which stay
  ``write_timing_model``'s, taken with an ideal clock.
* Past 160 ps on the clock, 1,280 ps on an input or 23.04 fF on an output, the tables are extrapolated.
* Only mode ``func`` is modelled. ``scan_en`` and ``scan_mode`` are constants there and carry no check, as before.
* Only OpenSTA has read the libraries. Another timer's reading of the early one as its early library is untried.
* The top's flow and sign-off still read the flow's views, so the top's sign-off figures are those of the old
  model. The figures of the top through the new libraries come from probe sessions, not from a make target.

Failing cases
-------------

``make handoff-check-case`` corrupts or mismatches one view at a time and requires each comparison to fail with
its own finding:

=====================================================  ========================================================
view                                                   finding
=====================================================  ========================================================
``constraints/staysail_part.sdc`` as the hand-off SDC  ``the SDC holds 'source /opt/signoff/sdc.tcl'``
func SDC with ``sp_req_valid`` renamed                 ``read_sdc gave 3 warnings, first 'Warning 366: ...
                                                       port 'sp_req_vld' not found``, and ``check_setup``
                                                       reports the port without an input delay
partition SPEF without its first net                   ``1 unannotated and 0 partially unannotated drivers
                                                       with a load``
top at SS with the partition's FF model                ``worst hold slack -50.168 ps differs from sign-off's
                                                       10.651 ps``
partition GDS with the top's LEF                       ``the LEF describes staysail_top, not staysail_part``
partition LEF made 100 um tall, ``sp_req_valid``       ``outline top edge at 93.1500 um, LEF at 100.0000 um``
removed                                                and ``1 labels name no LEF pin, first sp_req_valid``
partition's FF model against its SS timing             all 230 output setup checks off, 917 of 921 in all
SS model without its early arcs (late library read     all 230 output hold checks off at the driven point, up
for early paths too)                                   to 101.0 ps, 451 of 921 in all
SS early library with ``write_timing_model``'s input   passes at the probe, and at the driven point 221 input
capacitance                                            holds off by up to 1.5 ps
=====================================================  ========================================================

The make targets run outside CI. ``make signoff`` collects the set after both sign-off runs and then runs
``handoff-check`` and ``handoff-check-case`` among the project's own checks.

Drain ready at the top
----------------------

The interface now states that the partition uses ``drn_ready`` unregistered, with its 600 ps budget.
On the current placed top, each partition's ``drn_ready`` comes from its merge stage's grant flop through an
inverter, and for partitions 0 and 4 one buffer more.
Timed against the partition's SS Liberty with ideal clocks and estimated wires, the worst of the eight arrives
199 ps into the cycle, 517 ps ahead of its required time (``u_part4``).
This is a placement figure and not sign-off.

Not checked
-----------

* The UPF is read only by our own check. OpenROAD's ``read_upf`` knows a subset of the commands and stops at
  ``upf_version``, and no other UPF tool is installed, so the syntax rests on the standard's text as we read it,
  in particular the ``-instance`` pairs of cell and isolated port.
* The partition's UPF is copied into its hand-off set, and nothing checks it against the partition's netlist.
* The rails of a clamp are checked only on a database or a power netlist. ``make own-upf`` reads the sign-off
  netlist without supplies by default, and ``make handoff-top`` gives it the power netlist.
* The hand-off SDC is read back only by OpenSTA, the one timer installed. Its ``-reference_pin`` options name
  register clock pins, with ``$`` and brackets in the names, and another timer's reading of them is untried.
* The top's own Liberty model is not compared with the top's timing. It comes from the same ``write_timing_model``,
  so the missing early arcs and derates above are likely to apply to it too.
* The GDS check compares the outline and the pin labels only. Obstructions, pin shapes without a label and the
  layers below the labels are not compared with the LEF.
* The power netlists and the SPEF's name map are not read back apart from what the sessions above read.
