# Staysail-HPU

Staysail-HPU is the scatter-add privatization unit of one GPU L2 slice, in ASAP7 at 1.0 GHz.
Eight partitions (`staysail_part`, `u_part0` to `u_part7`) on the switched rail VDDS each serve one subpartition: they compare every request with their copy of the hot-line table and add integer and FP32 updates of hot lines into private partials held in four register files.
The top (`staysail_top`, on VDD) samples the traffic into a counting filter, installs and evicts hot lines in all eight copies, drains the partials to the home bank as masked reduce-add writes, and clamps the partitions' outputs while VDDS is off.
The design has 16 hot lines per partition (`HOT_LINES`, on `fakeregfile_64x64`), 32 register files in all.

<img src="doc/layout_top.png" height="300" alt="floorplan of the routed top"> <img src="doc/layout_part.png" height="300" alt="routed partition">

The floorplan of the routed top (left, run top-r23 at `6_final`, before the timing ECO) shows the eight partitions in two columns with their four register files each, the spine between the columns (pale yellow), the channels between the rows (pale blue), the strips along the die edges (pale pink) and the south band (beige). The top's cells are coloured by unit where they are placed: counting filter red, table master blue, drain engine orange, merge chain green, sample merge purple, home port brown, table bus cyan, configuration olive, clamps and isolation flops pink, clock gates and reset synchronizers black (drawn as 3 um marks). Gates of flattened units have lost their unit's name, so each takes the unit of the nearest named cells that it drives. Grey is the rest: buffers, the clock tree, the scan-output gates and 96 gates that reach no named cell (3,938 of the top's 34,381 cells, fillers, decaps and taps not drawn). The three fences (filter, band logic and the spine's foot) are outlined in black. The routed partition (right: the four register files in the middle third, M5 and M6 shown; run part-r9) also gives the register files in the top's picture. Pictures made by `make pictures` (the top's stage is `TOP_PICTURE_STAGE`, by default the ECO's `7_eco`), which also draws the south end of the spine, where top-r21's routing markers gathered (`doc/layout_top_spine_south.png`, top-r22).

## Targets and results

The design is **not signed off**. The partition has SIGNOFF PASS from `signoff` (run part-r9, 29 checks, repeated on the current limits with the outline goal). The top is routed, streamed and through its second whole sign-off run in `func`, `func_iso` and `shift` (top-r22: flow at commit 3678a6e, detailed route on twelve threads, sign-off configuration at 2f12adf with the limits of e198893). Electrical limits and LVS now pass. Setup at SS (-64.0 ps), hold on a few scan inputs (-12.7 ps at worst), port skew (57.5 ps), clock-pin slew at TT (171.9 ps), 7 router markers and 2 deck markers stay open. Top-r22's changes and their causes are in `runs/top_r22_closure.rst`, and every miss stands in `signoff/pending`. Figures name the run in `runs/runs.csv` and its commit.
Register-file figures rest on a typical-only view with a 10% derate and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS, partition | 1.0 GHz, setup slack >= 0 | +20.7 ps, routed, sign-off `slack` passes at SS, TT, FF in `func` and `shift` | part-r9, 9eb9433 |
| hold at FF, partition | >= 0 with 8 ps uncertainty | +2.2 ps (sign-off) | part-r9, 9eb9433 |
| clock at SS, top | 1.0 GHz | **-64.0 ps** routed (sign-off `slack`, 1,957 of 11,482 endpoints, -60.4 ns in all, nearly all from the sample indices into the filter's counters); TT +92.1 ps, FF +151.5 ps; top-r21 read -100.8 ps | top-r22, 3678a6e |
| hold, top | >= 0 | **-12.7 ps** at FF, -5.9 ps at TT, -7.7 ps at SS, on 2 to 10 scan inputs fed from the sample merge (sign-off) | top-r22, 3678a6e |
| routing, DRC and LVS, top | clean | **7** router markers (metal spacing at two partitions' inner edges), **2** deck markers (M5.W.3 on the clock pin's shape), LVS clean: 0 shorts and 0 opens; top-r21 had 1,617, 163 and 46 shorts | top-r22, 3678a6e |
| flat timing across both levels | >= 0 | setup at SS -64.0 ps on the top's paths, -1.7 ps across the partition boundary, +36.6 ps inside `u_part0`; hold -5.9 ps at TT and -12.7 ps at FF, -4.2 ps across the boundary at FF (`make own-flat-timing`) | top-r22, part-r9 |
| throughput | 32 word updates per cycle | 32.000 (`bench_word_updates_per_cycle`, run `test=workload`) | CI bench, c602496 |
| decision latency | at most 3 cycles | exactly 3, asserted on every decision in all 12 bench runs | CI bench, c602496 |
| same-word integer updates | one per cycle | no stall, asserted in `test=mixed_kind` | CI bench, c602496 |
| coverage | 90% of lines and branches | top 708 of 709 lines and 307 of 308 branches, partition all (sign-off `coverage`, in CI) | CI, c602496 |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 15 of 20, partition 29 of 30 and 19 of 20 | CI, c602496 |
| SLVT share | at most 32% of cells | partition 1.80%, top 3.4% routed (`make own-slvt`) | part-r9; top-r22, 3678a6e |
| partition utilization | 53% | 52.99% at floorplan, 56.71% after routing (`make own-utilization`) | part-r9, 61e05b7 |
| channels and spine | at most 12 um | spine 12.00 um, channels 4.00 um, strips 6.00 um on the placed top (`make own-utilization`) | top-r12; own check at 61e05b7 |
| static IR drop, partition share | 0.4% of 0.7 V | 0.279% on VDDS (worst node of sign-off's `ir` output), map in `doc/ir_part_VDDS.png` | part-r8 and part-r9, 9eb9433 |
| static IR drop, top share | 2.0% | VDD 0.849%, VDDS 1.774% (at `u_part6`), VSS 1.475% (sign-off `ir`), maps in `doc/ir_VDD.png` and `doc/ir_VDDS.png` | top-r22, 3678a6e |
| power, top | | 318.4 mW on `test=workload` at TT, each partition at its own run's 38.67 mW (sign-off `power`) | top-r22, 3678a6e |
| idle power | at most 15% of full load | 1.57% (1.606 mW of 102.371 mW standard-cell power, full load on `test=workload` as in sign-off's power) on the routed netlists with their TT parasitics | own check, top-r22 |
| sequencing simulation | no unknown top output, no accept while VDDS is off | passes: no accept and no unknown output while VDDS is off, 1,004 of 1,004 home writes replayed against the model | own check on the routed netlists, top-r22 |
| scan shift | every chain | 36 chains, 47,126 bits, none wrong, on the routed netlists | own check, top-r22 |
| outline | at most 92,000 um2 (top) and 8,700 um2 (partition) | 90,134.8 um2 and 8,671.9 um2 (sign-off `goals` passes at both levels) | top-r22; part-r9 |
| size, partition | 25,000 instances planned | 27,634 cells after routing (25,319 at synthesis) | part-r9, 9eb9433 |
| size, top | 34,000 instances planned (first estimate 16,000) | 34,312 cells routed; 218,561 cells at both levels | top-r22, 3678a6e |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`), integration notes (`doc/integration.rst`, with the power intent and the hand-off views), model notes (`doc/models.rst`).
- Murphi models of the protocol and of the partition pipeline, with twelve variants that each show one rule to be needed (`make model`, outside CI).
- Full RTL of both levels, the reference model and the self-checking bench (12 runs, all passing), coverage and mutants above their bars at both levels, judged in CI.
- RTL freeze, at commit b017d12. The last changes zero the home write lanes outside the mask, clear the home port on `rst_n` and gate every `scan_out` bit with `scan_mode`. Later changes go in as ECOs. No RTL changed for top-r22.
- Partition flow to GDS, with SIGNOFF PASS on its whole run (part-r9, 29 checks on the current RTL, bench and limits, the outline goal of 8,700 um2 among them at 8,671.9 um2) and its hand-off views (`make handoff-part`).
- Top flow to GDS (`make top-gds`) and its second whole sign-off run (top-r22). The spine's mouth no longer gathers the routing: the table master and the drain engine are fenced in the band, which took the nets across the mouth from 633 to 445 at placement (`make top-cut-nets`), and the detailed route ended at 7 markers after 40 minutes where top-r21 left 1,617 after two hours. LVS is clean and the electrical limits pass, slew included (`scan_mode` is freed for repair).
- Global-route estimate: layer values fitted to top-r21's extraction (`flow/common/estimate_rc.tcl`, `make own-estimate-rc`) for repair at global route, and `make own-estimate`, which compares the estimate with extraction path by path (`runs/top_r21_estimate.rst`).
- Clock: the pin stands at the spine's foot, the reset synchronizers stay on the early branch, and the root sinks are balanced again on the route estimate after global route. `make clock-groups` gives insertion delay, spread and the derate's cost by group of sinks (`runs/top_r21_clock_groups.rst`).
- Hold repair runs at SS, TT and FF together at global route, in bounded calls, since one call stalls on a single pin (`runs/top_r22_closure.rst`).
- The timing ECO's crash is explained: extraction rewrote every wire in place and the router then read the untouched nets as open, so extraction now runs in a session of its own (`runs/top_r21_eco.rst`).
- UPF for both domains (`upf/`), with the clamps named as the cells that the RTL places. `make own-upf` passes on the routed top.
- The project's own checks, each with a case that shows that it can fail, run by `make signoff`: flat timing across both levels, scan shift through all 36 chains, four-state reset, VDDS-off sequencing, idle power, SLVT share, utilization and channel widths, IR maps and the UPF check. Their run records are in `runs/own_*.rst`. On top-r22's routed top all of them pass but flat timing.

Open:

- Top setup at SS: -64.0 ps after routing (1,957 endpoints). Nearly all run from the sample indices, which global placement left in the spine at y = 166 to 178 um, into the filter's counters in the band. A placement probe that fences the sample merge's 56 output registers at the spine's foot read -46.6 ps after the tree against top-r22's -72.5 ps (`runs/top_r23_sample_probe.rst`); it is not in the flow yet. The clock gates' enables from the isolation flops and the reset synchronizers follow.
- Top hold: 2 to 10 scan inputs fed from the sample merge miss by up to 12.7 ps at FF after routing, although global route's repair left +5.0 ps.
- Clocks: port skew 57.5 ps at SS (limit 50 ps; three isolation flops early), and 17 register clock pins over 60 ps of slew at TT, up to 171.9 ps at the reset synchronizers, whose balancing chains the rebalancing removed.
- Routing: 7 router markers (metal spacing where top wires meet `u_part2`'s and `u_part7`'s inner edges) and 2 deck markers (M5.W.3: the clock pin's shape is 48 nm wide, an even multiple of M5's minimum width).
- Timing ECO (`make top-eco`): on top-r22 its repair reached -26.1 ps of setup at SS and +5.2 ps of hold at FF on its own extraction (from -64.0 and -12.7 ps), and it buffered the clock pins over the slew limit, but its detailed route was still running at this landing (24 markers after its fourth pass). The routed top above is `6_final` without a patch, and the patched top has no sign-off run.
- Eight mutants survive the default draws (six at the top, two in the partition). None changes a port of the top, and the bench may not look inside the design, so they stand (`runs/coverage.rst`).
- The top came out at twice its first estimate of 16,000 instances. The specification now plans 34,000 from a count by unit (*Staysail-HPU specification*, section "Size of the top"), most of it the counting filter (12,816 cells with 2,083 flops), the merge chain and the table master. The `cells` setting stays at 32,000, and the size check passes (28,065 of the 48,000 it allows).

## Building

Tools the project needs: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, the ORFS ASAP7 platform in `$FLOW_HOME`, `rumur` for the models, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design, coverage and mutants at both levels through `signoff`, the partition through legal placement, early sign-off of both levels, and the floorplan checks with their failing cases |
| `make signoff` | the whole sign-off run of each level, then every own check with its failing case, with a summary |
| `make bench-local` | the twelve bench runs in Verilator, without `signoff` |
| `make part-place`, `make part-route`, `make part-gds`, `make part-views` | partition stages; each stage writes a checkpoint under `build/staysail_part/` and redoes itself when the content of its inputs changes |
| `make top-place`, `make top-cts`, `make top-route`, `make top-gds` | top stages, reading the partition's views from its routed database |
| `make top-eco`, `make top-signoff TOP_STAGE=7_eco` | timing ECO on the routed top (extraction in a session of its own, repair, route of the changed nets, fill) and its sign-off run |
| `make top-cut-nets`, `make clock-groups`, `make own-estimate` | nets across the spine's mouth and row boundaries by stream and unit; the clock tree by sink group with the derate's cost; the route estimate against extraction, path by path |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF, an SDC for each mode resolved to stand alone, and UPF of both levels under `build/handoff/` |
| `make handoff-check`, `make handoff-check-case` | each hand-off view read back in a fresh session (slack against sign-off at every corner and mode, GDS against LEF, the partition's Liberty model against its netlist), and the corrupted views that each comparison must reject |
| `make model` | both Murphi models and their failing variants |
| `make formal` | the proof that the prefix adder equals `a + b` |
| `make pictures` | the layout pictures above |

`.ci/run` installs what it needs and runs `make ci`.
One tool fault is worked around in CI: `signoff`'s mutant runner once stopped with 'Text file busy' when it started a bench script that another of its threads still held open. CI repeats a bench-and-mutants step once for that message alone.
Items that are not met yet stand in `signoff/pending`.
`signoff run signoff/staysail_top.toml -D top_results=DIR` signs off the top's database, stream and synthesized netlist from another folder than `build/staysail_top`.
The main sizes and margins are derived in `doc/spec.rst`, and each run that decided something has a record in `runs/`.
