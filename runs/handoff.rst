Hand-off views and the UPF check
================================

We wrote the UPF of both levels, the check that holds the top's UPF to its netlist (``make own-upf``), and the
collection of hand-off views (``make handoff``).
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

``make handoff-part`` collected the partition's set from the routed database of run part-r8 and its sign-off run
in 1 min 53 s.
The LEF and the three Liberty views written there are byte-identical to those in ``build/staysail_part/views``,
which the flow wrote from the same database with eight threads.
The three SPEF files from sign-off are one file, since the kit has one extraction rule set.
The step stops on a missing input and on one older than the routed database, which was seen with a sign-off folder
that did not exist and with one whose files were dated back::

    hand-off input missing: /tmp/nothere/parasitics/TT.spef
    hand-off input older than build/staysail_part/6_final.odb: /tmp/oldso/parasitics/TT.spef

Hand-off of the top
-------------------

``make handoff-top`` ran on the routed top-r21 and its first whole sign-off run. The UPF check passed on the
sign-off power netlist (1,565 clamps traced, 16 isolation flops, 0 failed), and the view script wrote the LEF
and the Liberty at SS, TT and FF (1,672 pins each), one corner a session, on parasitics extracted from the
routed database. The set holds the GDS, both netlists, the SPEF of each corner, the SDC and the UPF, under
``build/handoff/staysail_top`` with its manifest. It is the set of a top that misses sign-off: its setup,
hold, slew, port skew and routing misses stand in ``signoff/pending``.

Earlier, before the top was routed, ``make handoff-top`` stopped at once on its missing inputs::

    hand-off input missing: build/staysail_top/6_final.odb
    hand-off input missing: build/signoff/staysail_top/layout/final.v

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
