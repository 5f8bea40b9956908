# Staysail-HPU

Staysail-HPU is the scatter-add privatization unit of one GPU L2 slice, in ASAP7 at 1.0 GHz.
Eight partitions (`staysail_part`, `u_part0` to `u_part7`) on the switched rail VDDS each serve one subpartition: they compare every request with their copy of the hot-line table and add integer and FP32 updates of hot lines into private partials held in four register files.
The top (`staysail_top`, on VDD) samples the traffic into a counting filter, installs and evicts hot lines in all eight copies, drains the partials to the home bank as masked reduce-add writes, and clamps the partitions' outputs while VDDS is off.
The design has 16 hot lines per partition (`HOT_LINES`, on `fakeregfile_64x64`), 32 register files in all.

<img src="doc/layout_top.png" height="300" alt="top after repair on its global route"> <img src="doc/layout_part.png" height="300" alt="routed partition">

The top after repair on its global route (left: eight partitions in two columns, the spine between them, the south band below; run top-r21) and the routed partition (right: the four register files in the middle third, M5 and M6 shown; run part-r9). Pictures made by `make pictures` (the top's with `PICTURE_STAGE=6_1_global_route`).

## Targets and results

The design is **not signed off**. The partition has SIGNOFF PASS from `signoff` (run part-r9, recorded at commit 9eb9433). The top has its tree, repair and a global route with no overflow (top-r21, commit e3c4ed1). Its detailed route had not converged when this state was recorded (236 violations after 17 passes, 589 after a rip-up pass and one more), so the top's GDS, its whole sign-off run in `func`, `func_iso` and `shift`, and the own checks that need its parasitics are open (`signoff/pending`). On the top's netlist after repair at global route, which detailed routing leaves unchanged but for fill, `signoff`'s logic checks (size, structure, equiv, rtl, crossings) and its placement, grid and macro checks pass, and so do the own sequencing, scan shift, four-state reset, idle power and UPF checks. Figures name the run in `runs/runs.csv` and its commit.
Register-file figures rest on a typical-only view with a 10% derate and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS, partition | 1.0 GHz, setup slack >= 0 | +20.7 ps, routed, sign-off `slack` passes at SS, TT, FF in `func` and `shift` | part-r9, 9eb9433 |
| hold at FF, partition | >= 0 with 8 ps uncertainty | +2.2 ps (sign-off) | part-r9, 9eb9433 |
| clock at SS, top | 1.0 GHz | -31.5 ps (TNS -93.7 ps) after repair on global-route parasitics (flow figure); -68.2 ps after the tree | top-r21, e3c4ed1 |
| hold at FF, top | >= 0 | +5.8 ps after repair on global-route parasitics (flow figure) | top-r21, e3c4ed1 |
| throughput | 32 word updates per cycle | 32.000 (`bench_word_updates_per_cycle`, run `test=workload`) | CI bench, e3c4ed1 |
| decision latency | at most 3 cycles | exactly 3, asserted on every decision in all 12 bench runs | CI bench, e3c4ed1 |
| same-word integer updates | one per cycle | no stall, asserted in `test=mixed_kind` | CI bench, e3c4ed1 |
| coverage | 90% of lines and branches | top 708 of 709 lines and 307 of 308 branches, partition all (sign-off `coverage`, in CI) | CI, e3c4ed1 |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 15 of 20, partition 29 of 30 and 19 of 20 | CI, e3c4ed1 |
| SLVT share | at most 32% of cells | partition 1.80%, top 5.3% after repair at global route (flow figure) | part-r9; top-r21, e3c4ed1 |
| partition utilization | 53% | 52.99% at floorplan, 56.71% after routing (`make own-utilization`) | part-r9, 61e05b7 |
| channels and spine | at most 12 um | spine 12.00 um, channels 4.00 um, strips 6.00 um on the placed top (`make own-utilization`) | top-r12; own check at 61e05b7 |
| static IR drop, partition share | 0.4% of 0.7 V | 0.279% on VDDS (worst node of sign-off's `ir` output), map in `doc/ir_part_VDDS.png` | part-r8 and part-r9, 9eb9433 |
| static IR drop, top share | 2.0% | not run yet (needs the top's sign-off run) | |
| idle power | at most 15% of full load | 1.13% (1.518 mW of 134.8 mW standard-cell power) on top-r21's netlist after repair at global route, with its clock tree but no top parasitics | own check, 3a9c693 |
| sequencing simulation | no unknown top output, no accept while VDDS is off | passes: no accept and no unknown output while VDDS is off, no unknown output at all after the first reset, 1,004 of 1,004 home writes replayed against the model | own check on top-r21's netlist after repair at global route, e3c4ed1 |
| size, partition | 25,000 instances planned | 27,634 cells after routing (25,319 at synthesis) | part-r9, 9eb9433 |
| size, top | 16,000 instances planned | 35,270 cells after repair at global route (**twice the estimate**, see below) | top-r21, e3c4ed1 |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`), integration notes (`doc/integration.rst`, with the power intent and the hand-off views), model notes (`doc/models.rst`).
- Murphi models of the protocol and of the partition pipeline, with twelve variants that each show one rule to be needed (`make model`, outside CI).
- Full RTL of both levels, the reference model and the self-checking bench (12 runs, all passing), coverage and mutants above their bars at both levels, judged in CI.
- RTL freeze, at commit b017d12. The last changes zero the home write lanes outside the mask, clear the home port on `rst_n` and gate every `scan_out` bit with `scan_mode`. With them the sequencing simulation passes, and `signoff`'s logic checks pass on the top's netlist (top-r21). Later changes go in as ECOs.
- Partition flow to GDS, with SIGNOFF PASS on its whole run (part-r9, 27 checks) and its hand-off views (`make handoff-part`).
- UPF for both domains (`upf/`), with the clamps named as the cells that the RTL places. `make own-upf` passes on top-r21's database after repair at global route.
- The project's own checks, each with a case that shows that it can fail, run by `make signoff`: flat timing across both levels, scan shift through all 36 chains, four-state reset, VDDS-off sequencing, idle power, SLVT share, utilization and channel widths, IR maps and the UPF check. Their run records are in `runs/own_*.rst`.
- Top clock tree and global route: root sinks balanced, clamps fixed beside their partition pins, clock nets routed from M4 with resistance-aware layer assignment, and a global route with no overflow (`runs/top_r19_r21_route.rst`).

Open:

- Top: detailed routing, GDS and the sign-off run in `func`, `func_iso` and `shift`. The detailed route of top-r21 went from 24,770 violations after its first pass to 236 after seventeen (most of them on M3), back to 1,630 in the rip-up pass that followed and 589 after the next, and was still running when this state was recorded. Setup at SS is about 30 ps short after repair on global-route parasitics.
- The own checks that need the routed top's parasitics (flat timing, idle power, IR maps) wait for its sign-off outputs. Flat timing on top-r21's repaired tree (placement parasitics, development inputs) fails only on setup at SS (-86.3 ps inside the top, +70.7 ps across the boundary, so the partitions' reset path no longer fails it); at TT it reads +25.5 ps setup and +8.4 ps hold, at FF +3.0 ps hold (+3.2 ps across the boundary).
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
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF, SDC and UPF of both levels under `build/handoff/` |
| `make model` | both Murphi models and their failing variants |
| `make formal` | the proof that the prefix adder equals `a + b` |
| `make pictures` | the layout pictures above |

`.ci/run` installs what it needs and runs `make ci`.
One tool fault is worked around in CI: `signoff`'s mutant runner once stopped with 'Text file busy' when it started a bench script that another of its threads still held open. CI repeats a bench-and-mutants step once for that message alone.
Items that are not met yet stand in `signoff/pending`.
`signoff run signoff/staysail_top.toml -D top_results=DIR` signs off the top's database, stream and synthesized netlist from another folder than `build/staysail_top`.
The main sizes and margins are derived in `doc/spec.rst`, and each run that decided something has a record in `runs/`.
