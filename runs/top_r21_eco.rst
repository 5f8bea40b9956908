Top run r21: the timing ECO on the routed top
=============================================

The ECO stage repairs setup and hold on top-r21's routed, filled database (``6_final.odb``, commit 83f9f75)
with extracted parasitics, routes again only the nets whose cells or pins changed, and fills. Its first run
(commit 2b6ec34) stopped in detailed route with a segmentation fault. These runs found the cause, changed the
stage, and ran it again as far as the router's first pass.

Cause
-----

The first run extracted the parasitics in the same session that later routed, and the router's first pass
then found the whole top broken::

    ECO: 19 cells added, 627 changed, 1591 nets touched, 1572 wires destroyed
        Completing 100% with 1537794 violations.
    Error: _13798_ 2 pin not visited #guides = 7
    Error: checkConnectivity break, net scan_in[12]
    make: *** [mk/flow_top.mk:118: build/staysail_top/7_eco.odb] Segmentation fault

The log holds 7,899 reports of pins that the wires did not reach, on at least 7,038 nets, and none of these nets
is among the 1,607 that the ECO routes again (``_13798_`` joins two cells that repair left alone).
``extract_parasitics`` orders the wire of every net before it extracts, and it writes that form back into the
database. On top-r21 it rewrote all 38,264 wires. A comparison of the DEF before and after extraction found the
same segments and vias on every net, but every wire is now written as ordered paths, and the router's patches
are gone from 22,958 nets::

    before   + ROUTED M2 ( 104409 360639 ) ( 104517 * )  ... NEW M2 ( 104409 360225 ) RECT ( -23 -9 0 9 )
    after    + ROUTED M1 ( 104409 360225 ) VIA12 VIA23 ( * 359955 ) VIA23 ( 104373 * ) ...

The detailed router reads these rewritten wires back as open. We reduced it to a window of the routed top,
12 x 12 um at x = 100 um, y = 210 um, with its 601 cells and the 320 nets that lie wholly inside it (every
other cell and net deleted from a copy of ``6_final.odb``). The same ``detailed_route -droute_end_iter 1``
was run on the window as read, and after ``extract_parasitics`` with the kit's rules:

====================================  ======================  =================  ================
window of top-r21, 320 routed nets    markers after pass 0    nets not reached   result
====================================  ======================  =================  ================
as read                               0                       0                  routed, 11 s
after ``extract_parasitics``          4,320                   22                 stops, DRT-0206
====================================  ======================  =================  ================

::

    Error: _13798_ 2 pin not visited #guides = 7
    [ERROR DRT-0206] checkConnectivity error.

The window takes no repair, legalization, new guide or fill, so extraction alone is enough to break the
route. On the whole top the same state ended in the segmentation fault instead of DRT-0206.

Fix
---

- Extraction moved to ``eco_extract.tcl``, a session of its own that reads ``6_final.odb`` and writes only
  ``7_eco_input.spef``. ``eco.tcl`` reads that SPEF at each corner and never extracts, so the router sees the
  wires as the route stage wrote them. Read back in the ECO's session, the SPEF gives the same figures as
  before (-100.8 ps setup at SS, -1.2 ps hold at FF).
- A net now also loses its wires when its pins changed. Setup repair swapped the inputs of 12 cells, whose
  location and master stay as they were, and the old check missed 16 nets whose pins had changed.
- Detailed route keeps its nine passes (0 to 8). A version that ended after pass 2 was tried on windows of the
  ECO's database (below) and dropped again.

Run of the changed stage
------------------------

``make top-eco`` on ``6_final.odb`` (4 threads, with the first two changes) extracted in about half a minute
and repeated the first run's repair with the same counts:

==================================  ==============================================================
repair on top-r21's SPEF            result
==================================  ==============================================================
slew and capacitance                12 cells resized, 13 buffers inserted (22 slew misses)
setup                               714 cells resized (568 of them Vt swaps), 3 buffers, 12 pin swaps
hold                                3 buffers
nets routed again                   1,607 (16 by their pins alone), 1,588 wires destroyed
==================================  ==============================================================

Setup repair ended at -59.3 ps by its own estimate, which leaves the repaired nets without wire parasitics
(EST-0027), so the figure is optimistic. Pin access took 3 min 22 s. The router's first pass then grew past
16 GB within four minutes, and the run was stopped there, because it was limited to 12 GB. The cause is the
size of the routed top and not the ECO: the router's first pass on the unchanged ``6_final.odb`` grew from
1.4 GB to 12.4 GB in its first three minutes, and top-r21's own route peaked at 15.7 GB. The stage therefore
has not yet completed on top-r21, and there is no ``7_eco.odb``, GDS or marker count.

Route on windows of the ECO's database
--------------------------------------

To check the route within that memory, the ECO was run up to detailed route and its database written. Windows of
it were cut as above, keeping the cells inside and the nets that lie wholly inside, and routed with the ECO's
layers and ``-droute_end_iter`` 2 or 6. The same 40 um window of ``6_final.odb`` gives the markers that were
there before. The DEF of each window was compared net by net before and after the route:

==========================================  ========  =======  ==============  =======
window, passes                              rerouted  wired    wired nets      markers
                                            nets      nets     moved
==========================================  ========  =======  ==============  =======
20 x 20 um at x 80, y 20 um, passes 0 to 2  184       1,138    0               4
40 x 40 um at x 80, y 0 um, ``6_final``     0         6,528    not compared    5
40 x 40 um at x 80, y 0 um, passes 0 to 2   532       5,997    0               55
40 x 40 um at x 80, y 0 um, passes 0 to 6   532       5,997    17              0
==========================================  ========  =======  ==============  =======

Every rerouted net was routed, and no window reported a net that its wires did not reach. Passes 0 to 2 leave
the wired nets exactly as they were, but not the markers that the new wires make. Pass 3 cleared all 55 in the
large window and stopped the route there, and it moved 17 wired nets to do so, among them ``filter_clk``,
``home_clk`` and two leaf nets of the filter's clock. The stage keeps its nine passes, and the wires that it
moves near its markers are the price of a clean patch. On the whole top the later passes will also work on
the 1,630 markers at the spine's mouth, which the windows do not contain.

Timing before the ECO, on the stage's own extraction of ``6_final.odb`` at each corner, in ``func``, without
sign-off's 5% OCV (``implement`` gives the same figures):

======  ==============  ==============  =============  =============
corner  setup WNS       setup TNS       hold WNS       hold TNS
======  ==============  ==============  =============  =============
SS      -100.8 ps       -97,097.6 ps    -1.5 ps        -1.5 ps
TT      +117.3 ps       0               -5.4 ps        -5.4 ps
FF      +171.9 ps       0               -1.2 ps        -1.2 ps
======  ==============  ==============  =============  =============

Sign-off's run of top-r21 read -100.8, +115.0 and +170.4 ps setup and +2.4, -3.5 and +0.2 ps hold at SS, TT
and FF. The figures after the ECO are not measured, since the route did not finish.

Not checked
-----------

- The ECO's detailed route, fill, GDS and router markers on the whole top, its run time and memory, and timing
  after the ECO at any corner.
- What passes 3 to 8 do to the 1,630 markers at the spine's mouth, and how many untouched nets they move there.
- The clock nets that pass 3 moved in the window were not timed.
- Repair of the changed nets on wire-load estimates (EST-0027) was kept as it was.
