Top run r21: global-route estimate against extraction
=====================================================

Top-r21 was repaired at global route to -31.5 ps of setup at SS on ``estimate_parasitics -global_routing``, and
sign-off read -100.8 ps on the extracted routed top. We timed the global-route database twice in one OpenROAD
session with sign-off's timing setup (SS Liberty of all three Vt flavours, the partition's SS view, ``func``,
5% OCV, propagated clocks), first on sign-off's ``SS.spef`` and then on the estimate. The two sides read
-100.8 ps and -31.5 ps, exactly the figures of sign-off and of the route stage, so the gap lies in the
parasitics alone. ``make own-estimate`` runs the comparison (``scripts/sta/estimate_vs_extraction.tcl``).

Cause
-----

The estimate takes its RC per um from the platform's ``setRC.tcl`` (``set_layer_rc`` on M1 to M7 from a
correlation on four small designs, ``set_wire_rc`` for placement, cut resistances on V1 to V8).
``flow/common/design_setup.tcl`` adds ``set_wire_rc -clock -layer M5``, which applies to placement estimates
only. The global route's guides and the routed wires put the long nets on the same layers, within a few um a
layer, so layer assignment is not the fault::

    net                    guides (um)               routed (um)                    extracted
    net7407                M6 13.7, M7 112.9         M6 13.5, M7 111.2              32.3 fF
    u_filter/net6870       M6 26.2, M7 120.8         M6 27.9, M7 100.7, M2-M5 40.5  40.2 fF
    clknet_1_1_0_clk       M6 1.7, M7 118.0          M6 1.3, M7 118.0               30.4 fF

What the estimate misses is capacitance on M3, M5 and M7. The extraction gives M7 about 0.24 fF/um against the
platform's 0.147, since top wires run between the partitions' M6 routing and the M8 straps. The
resistance-aware layer assignment moved the long nets of the spine and the band up to M7, so every long net of
the worst paths sits there. On the worst path (``u_rst_sync.stage2`` to ``u_cg_table.u_icg/ENA``) the
extraction read 32.3 fF and 42.3 ps of wire delay on ``net7407``, where the estimate read 19.9 fF and 22.8 ps. On
the sample-index paths, ``u_filter/net6870`` read 40.2 fF and 79.2 ps against 24.4 fF and 33.8 ps. With the
platform's values the data arrivals of the 30 worst paths were 64 to 103 ps early, while the clock arrivals
at the gates and synchronizers agreed within 13.4 ps.

Per-layer values were fitted by least squares over every net of 5 um or more. Resistance was fitted to the
routed lengths (from the routed DEF) with each cut taken out at its own resistance, and capacitance to the routed
lengths and to the guides' lengths.

=====  ========================  =================================  =========================
layer  platform (ohm/um, fF/um)  extracted per routed um (ohm, fF)  file, C per guide um (fF)
=====  ========================  =================================  =========================
M2     46.2, 0.185               30.7, 0.160                        0.192
M3     36.3, 0.154               31.6, 0.189                        0.194
M4     20.3, 0.189               18.5, 0.192                        0.187
M5     19.3, 0.172               19.1, 0.232                        0.232
M6     11.9, 0.176               12.2, 0.164                        0.182
M7     12.5, 0.147               12.6, 0.242                        0.248
=====  ========================  =================================  =========================

The cut resistances of ``setRC.tcl`` are those that sign-off's extraction uses, and stay as they are.

Fix
---

``flow/common/estimate_rc.tcl`` is written by ``make own-estimate-rc`` (``scripts/sta/guide_lengths.tcl``, then
``scripts/sta/derive_layer_rc.py``) from the routed DEF, the extracted SS SPEF and the global-route guides. It
sources ``setRC.tcl`` and then overrides M2 to M7: resistance per um from the routed fit (11,105 nets) and
capacitance per um of guide from the signal nets (10,603 nets). Fitted to the guides, the capacitance also
covers detours that the guides do not show. The stages that estimate would source it in place of
``setRC.tcl`` in ``design_setup.tcl``. That change is not made yet.

Results
-------

All figures come from ``make own-estimate`` on top-r21's ``6_1_global_route.odb`` and sign-off's ``SS.spef``
of ``6_final.odb``. Arrivals above 1 ns are read to 1 ps, because the timer's JSON report gives four digits.

==========================  ==============  ==================  ==================
top-r21, SS, func           extracted       estimate, platform  estimate, new file
==========================  ==============  ==================  ==================
setup WNS                   -100.8 ps       -31.5 ps            -95.7 ps
setup TNS                   -97.13 ns       -0.12 ns            -84.23 ns
==========================  ==============  ==================  ==================

Slack of the 20 worst extracted paths (one for each endpoint), in ps:

==  ==============================  ===================================  =========  ========  ========
#   startpoint                      endpoint                             extracted  platform  new file
==  ==============================  ===================================  =========  ========  ========
1   ``u_rst_sync.stage2``           ``u_cg_table.u_icg/ENA``             -100.8     +13.1     -59.3
2   ``gen_clamp[7]...iso``          ``u_cg_drain.u_icg/ENA``             -97.4      -31.5     -71.7
3   ``u_rst_sync.stage2``           ``u_cg_filter.u_icg/ENA``            -90.9      +5.7      -92.2
4   ``sample_index1[7]``            ``u_filter/bank1[38]``               -84.0      +14.5     -66.0
5   ``sample_index1[7]``            ``u_filter/bank1[50]``               -83.9      +14.0     -66.5
6   ``gen_clamp[7]...iso``          ``u_cg_sample.u_icg/ENA``            -83.8      -3.1      -62.9
7   ``drain_request``               ``home_addr[3]``                     -83.8      +20.1     -25.6
8   ``u_rst_sync.stage2``           ``u_table_master.tag[107]``          -83.7      +16.9     -44.0
9   ``drain_request``               ``home_addr[20]``                    -82.9      +6.5      -37.9
10  ``sample_index1[7]``            ``u_filter/bank1[238]``              -82.3      +15.8     -61.8
11  ``sample_index1[7]``            ``u_filter/bank1[226]``              -82.2      +16.7     -60.7
12  ``drain_request``               ``home_addr[32]``                    -81.5      +23.6     -17.8
13  ``sample_index1[7]``            ``u_filter/bank1[230]``              -81.5      +14.1     -63.5
14  ``sample_index1[7]``            ``u_filter/bank1[250]``              -81.3      +15.6     -62.3
15  ``u_rst_sync.stage2``           ``u_table_master.tag[123]``          -81.2      +23.9     -35.5
16  ``sample_index1[7]``            ``u_filter/bank1[862]``              -81.1      +18.1     -60.3
17  ``sample_index1[7]``            ``u_filter/bank1[222]``              -80.9      +17.3     -60.1
18  ``sample_index1[7]``            ``u_filter/bank1[86]``               -80.8      +14.6     -62.9
19  ``sample_index1[7]``            ``u_filter/bank1[138]``              -80.5      +14.7     -62.7
20  ``sample_index1[7]``            ``u_filter/bank1[1006]``             -80.3      +18.0     -62.3
==  ==============================  ===================================  =========  ========  ========

The data parts of the paths now agree within about 20 ps, but the clock tree's estimate went late. Late
arrivals of the rising edge, in ps:

=====================================  =========  ========  ========
clock pin                              extracted  platform  new file
=====================================  =========  ========  ========
``u_rst_sync.stage2/CLK``              689.9      683.8     743.9
``u_vdds_rst_sync.stage2/CLK``         684.9      680.7     740.1
``u_cg_table.u_icg/CLK``               435.9      435.7     502.2
``u_cg_filter.u_icg/CLK``              498.7      488.3     556.5
``u_cg_drain.u_icg/CLK``               482.8      481.5     549.5
``gen_part_gate[0].u_cg_part.u_icg``   325.3      321.2     387.3
``gen_merge[1].u_cg_merge.u_icg``      535.1      541.2     609.2
=====================================  =========  ========  ========

With the new file every gate and synchronizer is clocked 54 to 74 ps late. The launch and capture clocks move
together, so WNS comes within 5.1 ps, but single paths are up to 58 ps optimistic where the capture branch moved
more than the launch branch (``drain_request`` to ``home_addr[32]``). The clock tree has two kinds of net that
one table per layer cannot serve. Its 27 root nets carry a double-spacing rule and extract at 0.148 fF per
guide um (M7 0.165, M6 0.102), against 0.248 on a signal net's M7 (``net9183``: 17.9 fF extracted, 30.8 fF
estimated). The delay-buffer and balance chains are short nets that the estimate routes between gcell centres,
and each reads 1 to 3 fF more than extracted.

Failed or not checked
---------------------

- ``make own-estimate`` fails on the new file: WNS agrees within 5.1 ps, but path slacks differ by up to 58 ps and
  every clock arrival at the gates and synchronizers by 54 to 74 ps, against a limit of 10 ps.
- ``make own-estimate-case`` runs the platform's values and must fail on WNS: it fails with "setup WNS differs by 69.3 ps", and the gates and synchronizers there agree within 13.4 ps.
- The file is not yet sourced by the route stages, and no global route or repair has been run with it.
- Only setup at SS in ``func`` was compared. Hold at FF and the other modes were not.
- The values are fitted on top-r21 alone, and the clock nets' own values (NDR root nets, short chains) are not
  modelled. The fit's scatter is large (33% RMS on net capacitance), so single nets can still be far off.
