# Staysail-HPU

Staysail-HPU is the scatter-add privatization unit of one GPU L2 slice, in ASAP7 at 1.0 GHz.
Eight partitions (`staysail_part`, `u_part0` to `u_part7`) on the switched rail VDDS each serve one subpartition: they compare every request with their copy of the hot-line table and add integer and FP32 updates of hot lines into private partials held in four register files.
The top (`staysail_top`, on VDD) samples the traffic into a counting filter, installs and evicts hot lines in all eight copies, drains the partials to the home bank as masked reduce-add writes, and clamps the partitions' outputs while VDDS is off.
The design has 16 hot lines per partition (`HOT_LINES`, on `fakeregfile_64x64`), 32 register files in all.

<img src="doc/layout_top.png" height="300" alt="routed top"> <img src="doc/layout_part.png" height="300" alt="routed partition">

The routed top (left: eight partitions in two columns, the spine between them, the south band below; run top-r21) and the routed partition (right: the four register files in the middle third, M5 and M6 shown; run part-r9). Pictures made by `make pictures`, which also draws the south end of the spine, where the top's routing markers gather (`doc/layout_top_spine_south.png`).

## Targets and results

The design is **not signed off**. The partition has SIGNOFF PASS from `signoff` (run part-r9, recorded at commit 9eb9433, and passing again on the current RTL and bench). The top is routed, streamed and through its first whole sign-off run in `func`, `func_iso` and `shift` (top-r21, route at commit 83f9f75, sign-off configuration at 2f12adf, figures recorded in `runs/signoff.csv`), whose third run reads SIGNOFF OPEN with 24 checks passed (power, ir, levels and record among them). It misses setup at SS (-100.8 ps), hold at TT (-3.5 ps), slew, port skew, and the routing, DRC and short markers of one hot spot at the south end of the spine. The record is `runs/top_r21_first_signoff.rst`, and every miss stands in `signoff/pending`. Figures name the run in `runs/runs.csv` and its commit.
Register-file figures rest on a typical-only view with a 10% derate and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS, partition | 1.0 GHz, setup slack >= 0 | +20.7 ps, routed, sign-off `slack` passes at SS, TT, FF in `func` and `shift` | part-r9, 9eb9433 |
| hold at FF, partition | >= 0 with 8 ps uncertainty | +2.2 ps (sign-off) | part-r9, 9eb9433 |
| clock at SS, top | 1.0 GHz | **-100.8 ps** routed (sign-off `slack`, 2,410 of 11,482 endpoints, -97.1 ns in all); TT +115.0 ps; -31.5 ps was the estimate after repair at global route | top-r21, 83f9f75 |
| hold, top | >= 0 | **-3.5 ps** at TT on one endpoint (sign-off), +2.4 ps at SS, +0.2 ps at FF | top-r21, 83f9f75 |
| routing, DRC and LVS, top | clean | **1,617** router markers, 163 deck markers, 46 shorts, 0 opens, nearly all in a 14 x 16 um box at the south end of the spine | top-r21, 83f9f75 |
| flat timing across both levels | >= 0 | setup at SS -100.8 ps inside the top, +65.4 ps across the boundary; hold -6.6 ps at TT and -2.2 ps at FF inside the top (`make own-flat-timing`) | top-r21, part-r9 |
| throughput | 32 word updates per cycle | 32.000 (`bench_word_updates_per_cycle`, run `test=workload`) | CI bench, c602496 |
| decision latency | at most 3 cycles | exactly 3, asserted on every decision in all 12 bench runs | CI bench, c602496 |
| same-word integer updates | one per cycle | no stall, asserted in `test=mixed_kind` | CI bench, c602496 |
| coverage | 90% of lines and branches | top 708 of 709 lines and 307 of 308 branches, partition all (sign-off `coverage`, in CI) | CI, c602496 |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 15 of 20, partition 29 of 30 and 19 of 20 | CI, c602496 |
| SLVT share | at most 32% of cells | partition 1.80%, top 5.3% routed (`make own-slvt`) | part-r9; top-r21, 83f9f75 |
| partition utilization | 53% | 52.99% at floorplan, 56.71% after routing (`make own-utilization`) | part-r9, 61e05b7 |
| channels and spine | at most 12 um | spine 12.00 um, channels 4.00 um, strips 6.00 um on the placed top (`make own-utilization`) | top-r12; own check at 61e05b7 |
| static IR drop, partition share | 0.4% of 0.7 V | 0.279% on VDDS (worst node of sign-off's `ir` output), map in `doc/ir_part_VDDS.png` | part-r8 and part-r9, 9eb9433 |
| static IR drop, top share | 2.0% | VDD 0.598%, VDDS 1.774% (at `u_part6`), VSS 1.475% (sign-off `ir`), maps in `doc/ir_VDD.png` and `doc/ir_VDDS.png` | top-r21, 83f9f75 |
| power, top | | 318.9 mW on `test=workload` at TT, each partition at its own run's 38.67 mW (sign-off `power`) | top-r21, 83f9f75 |
| idle power | at most 15% of full load | 1.31% (1.802 mW of 137.96 mW standard-cell power) on the routed netlists with their TT parasitics | own check, top-r21 |
| sequencing simulation | no unknown top output, no accept while VDDS is off | passes: no accept and no unknown output while VDDS is off, 1,004 of 1,004 home writes replayed against the model | own check on the routed netlists, top-r21 |
| scan shift | every chain | 36 chains, 47,126 bits, none wrong, on the routed netlists | own check, top-r21 |
| size, partition | 25,000 instances planned | 27,634 cells after routing (25,319 at synthesis) | part-r9, 9eb9433 |
| size, top | 16,000 instances planned | 35,270 cells routed (**twice the estimate**, see below); 218,154 cells at both levels | top-r21, 83f9f75 |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`), integration notes (`doc/integration.rst`, with the power intent and the hand-off views), model notes (`doc/models.rst`).
- Murphi models of the protocol and of the partition pipeline, with twelve variants that each show one rule to be needed (`make model`, outside CI).
- Full RTL of both levels, the reference model and the self-checking bench (12 runs, all passing), coverage and mutants above their bars at both levels, judged in CI.
- RTL freeze, at commit b017d12. The last changes zero the home write lanes outside the mask, clear the home port on `rst_n` and gate every `scan_out` bit with `scan_mode`. With them the sequencing simulation passes, and `signoff`'s logic checks pass on the top's netlist (top-r21). Later changes go in as ECOs.
- Partition flow to GDS, with SIGNOFF PASS on its whole run (part-r9, 27 checks; 28 checks on the current RTL and bench) and its hand-off views (`make handoff-part`).
- Top flow to GDS (`make top-gds`): global route with its repair and detailed route as separate stages, fill and the stream with the partitions' layout. Top-r21 is routed with 0 open nets and streamed.
- First whole sign-off run of the top in `func`, `func_iso` and `shift`, recorded (`runs/top_r21_first_signoff.rst`); the latest run reads SIGNOFF OPEN, with every miss in `signoff/pending`. Power and IR pass: VDD 0.598%, VDDS 1.774% and VSS 1.475% against the top's 2.0% share.
- UPF for both domains (`upf/`), with the clamps named as the cells that the RTL places. `make own-upf` passes on the routed top.
- The project's own checks, each with a case that shows that it can fail, run by `make signoff`: flat timing across both levels, scan shift through all 36 chains, four-state reset, VDDS-off sequencing, idle power, SLVT share, utilization and channel widths, IR maps and the UPF check. Their run records are in `runs/own_*.rst`. On the routed top all of them pass but flat timing.
- Top clock tree and global route: root sinks balanced, clamps fixed beside their partition pins, clock nets routed from M4 with resistance-aware layer assignment, and a global route with no overflow (`runs/top_r19_r21_route.rst`).

Open:

- Top setup at SS: -100.8 ps after routing (sign-off and flat timing agree), against -31.5 ps estimated after repair at global route. Hold misses by 3.5 ps at TT in sign-off (one endpoint, `pc_drain_req` into `drain_request`), and flat timing reads -6.6 ps at TT and -2.2 ps at FF inside the top.
- Top routing: 1,617 router markers, 163 DRC markers and 46 shorts, nearly all of them in a 14 x 16 um box at the south end of the spine. Its cells are no denser than elsewhere in the spine, but 2,060 nets cross y = 40 um there and in the strips, and global route saw no overflow. The route of top-r21 stopped after pass 17, the first rip-up pass (236 markers after pass 16, 1,630 after it); the route stage now ends after pass 16. The next probes hold back more global-route capacity over the mouth of the spine, judged by detailed route.
- Top slew (74 pins at SS, worst 0.768 ns on the `scan_mode` input of the `scan_out` gates; the scan enable at FF) and port skew (62.2 ps at SS, limit 50 ps, at `drain_request`).
- The timing ECO stage (`make top-eco`) repairs on the routed top's own extraction, but its detailed route stopped with a segmentation fault, so no patched top exists.
- Eight mutants survive the default draws (six at the top, two in the partition). None changes a port of the top, and the bench may not look inside the design, so they stand (`runs/coverage.rst`).
- The spine is the top's routing bottleneck: it holds about half of the top's cells, and 561 nets cross its middle on about 770 vertical tracks.
- The top is twice its planned size. Most of it is the counting filter (two banks of 256 four-bit counters, about 2,100 flops and their update logic), the table master and the merge chain. The size check still passes (the `cells` setting of 32,000 allows 48,000).

## Building

Tools the project needs: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, the ORFS ASAP7 platform in `$FLOW_HOME`, `rumur` for the models, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design, coverage and mutants at both levels through `signoff`, the partition through legal placement, early sign-off of both levels, and the floorplan checks with their failing cases |
| `make signoff` | the whole sign-off run of each level, then every own check with its failing case, with a summary |
| `make bench-local` | the twelve bench runs in Verilator, without `signoff` |
| `make part-place`, `make part-route`, `make part-gds`, `make part-views` | partition stages; each stage writes a checkpoint under `build/staysail_part/` and redoes itself when the content of its inputs changes |
| `make top-place`, `make top-cts`, `make top-route`, `make top-gds` | top stages, reading the partition's views from its routed database |
| `make top-eco`, `make top-signoff TOP_STAGE=7_eco` | timing ECO on the routed top and its sign-off run (the ECO's detailed route does not complete yet) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF, SDC and UPF of both levels under `build/handoff/` |
| `make model` | both Murphi models and their failing variants |
| `make formal` | the proof that the prefix adder equals `a + b` |
| `make pictures` | the layout pictures above |

`.ci/run` installs what it needs and runs `make ci`.
One tool fault is worked around in CI: `signoff`'s mutant runner once stopped with 'Text file busy' when it started a bench script that another of its threads still held open. CI repeats a bench-and-mutants step once for that message alone.
Items that are not met yet stand in `signoff/pending`.
`signoff run signoff/staysail_top.toml -D top_results=DIR` signs off the top's database, stream and synthesized netlist from another folder than `build/staysail_top`.
The main sizes and margins are derived in `doc/spec.rst`, and each run that decided something has a record in `runs/`.
