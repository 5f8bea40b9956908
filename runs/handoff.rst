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
The three SPEF files from sign-off are one file, since the kit has one extraction rule set.
The step stops on a missing input and on one older than the routed database, which was seen with a sign-off folder
that did not exist and with one whose files were dated back::

    hand-off input missing: /tmp/nothere/parasitics/TT.spef
    hand-off input older than build/staysail_part/6_final.odb: /tmp/oldso/parasitics/TT.spef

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
top at SS with the partition's FF model                ``worst hold slack -92.892 ps differs from sign-off's
                                                       -7.680 ps``
partition GDS with the top's LEF                       ``the LEF describes staysail_top, not staysail_part``
partition LEF made 100 um tall, ``sp_req_valid``       ``outline top edge at 93.1500 um, LEF at 100.0000 um``
removed                                                and ``1 labels name no LEF pin, first sp_req_valid``
partition's FF model against its SS timing             all 230 output setup checks off, 890 of 921 in all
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
