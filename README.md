# Staysail-HPU

Staysail-HPU is the scatter-add privatization unit of one GPU L2 slice, in ASAP7 at 1.0 GHz.
Eight partitions (`staysail_part`, `u_part0` to `u_part7`) on the switched rail VDDS each serve one subpartition: they compare every request with their copy of the hot-line table and add integer and FP32 updates of hot lines into private partials held in four register files.
The top (`staysail_top`, on VDD) samples the traffic into a counting filter, installs and evicts hot lines in all eight copies, drains the partials to the home bank as masked reduce-add writes, and clamps the partitions' outputs while VDDS is off.
The design has 16 hot lines per partition (`HOT_LINES`, on `fakeregfile_64x64`), 32 register files in all.

<img src="doc/layout_top.png" height="300" alt="placed top"> <img src="doc/layout_part.png" height="300" alt="placed partition">

The placed top (left: eight partitions in two columns, the spine between them, the south band below) and the placed partition (right: the four register files in the middle third). Pictures from the placed databases of runs top-r8 and part-r5, made by `make pictures`.

## Targets and results

The design is **not signed off**: the partition has SIGNOFF PASS from `signoff` (run part-r8 at commit 1b5d6d1, repeated once the bench's `test=murphi` run was committed), while the top has no routed database yet and the project's own scripts in `signoff/pending` are not written. Figures name the run in `runs/runs.csv` and its commit.
Register-file figures rest on a typical-only view with a 10% derate and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at SS, partition | 1.0 GHz, setup slack >= 0 | +20.7 ps, routed, sign-off `slack` passes at SS, TT, FF in `func` and `shift` | part-r8, 1b5d6d1 |
| hold at FF, partition | >= 0 with 8 ps uncertainty | +2.2 ps (sign-off) | part-r8, 1b5d6d1 |
| clock at SS, top | 1.0 GHz | +12.3 ps after placement, ideal clocks (flow figure, not sign-off) | top-r9, 5a63e73 |
| hold at FF, top | >= 0 | +14.3 ps after placement (flow figure) | top-r9, 5a63e73 |
| throughput | 32 word updates per cycle | 32.000 (`bench_word_updates_per_cycle`, run `test=workload`) | CI bench, c31c42d |
| decision latency | at most 3 cycles | exactly 3, asserted on every decision in all 12 bench runs | CI bench, c31c42d |
| same-word integer updates | one per cycle | no stall, asserted in `test=mixed_kind` | CI bench, c31c42d |
| SLVT share | at most 32% | partition 1.7%, top 3.0% | part-r6, top-r8 |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 15 of 20, partition 29 of 30 and 19 of 20 | signoff `--only mutants`, 0b67134 |
| partition utilization | 53% | floorplan at 53%, 56.7% with taps and repair buffers after routing | part-r6, c31c42d |
| channels and spine | at most 12 um | held by `scripts/check_top_floorplan.tcl` on the placed top | top-r9, 5a63e73 |
| static IR drop, partition share | 0.4% of 0.7 V | 0.285% on VDDS, VSS within the share (sign-off `ir`) | part-r8, 1b5d6d1 |
| static IR drop, top share | 2.0% | not run yet | |
| idle power | at most 15% of full load | not measured yet | |
| sequencing simulation | no unknown top output, no accept while VDDS is off | not built yet (the RTL bench checks the clamps in `test=power`) | |
| size, partition | 25,000 instances planned | 27,634 cells after routing (25,329 at synthesis) | part-r8, 1b5d6d1 |
| size, top | 16,000 instances planned | 32,777 cells after placement (**twice the estimate**, see below) | top-r9, 5a63e73 |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`), integration notes (`doc/integration.rst`), model notes (`doc/models.rst`).
- Murphi models of the protocol and of the partition pipeline, with twelve variants that each show one rule to be needed (`make model`, outside CI).
- Full RTL of both levels, the reference model and the self-checking bench (12 runs, all passing), mutants above the bars at both levels.
- Partition flow to GDS: routed with zero router and DRC markers. Its whole sign-off run (part-r8, recorded in `runs/signoff.csv`) gives SIGNOFF PASS: 27 checks passed, static drop, coverage, mutants and gate simulation included.
- Top flow through placement at 1.0 GHz.

Open:

- Top: clock tree, routing, GDS and its sign-off run; the UPF; the scan shift simulation through all 36 chains; the four-state reset and sequencing netlist simulations; flat timing; idle power; the IR maps.
- The top is twice its planned size. Most of it is the counting filter (two banks of 256 four-bit counters, about 2,100 flops and their update logic), the table master and the merge chain. The size check still passes (the `cells` setting of 32,000 allows 48,000).
- RTL freeze has not been declared, and coverage is not yet in CI.

## Building

Tools the project needs: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, the ORFS ASAP7 platform in `$FLOW_HOME`, `rumur` for the models, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design and mutants at both levels through `signoff`, the partition through legal placement, early sign-off of both levels, and the floorplan checks with their failing cases |
| `make bench-local` | the twelve bench runs in Verilator, without `signoff` |
| `make part-place`, `make part-route`, `make part-signoff` | partition stages; each stage writes a checkpoint under `build/staysail_part/` and redoes itself when the content of its inputs changes |
| `make top-place` | top stages through placement, reading the partition's views |
| `make model` | both Murphi models and their failing variants |
| `make formal` | the proof that the prefix adder equals `a + b` |
| `make pictures` | the layout pictures above, from the placed databases |

`.ci/run` installs what it needs and runs `make ci`.
One tool fault is worked around in CI: `signoff`'s mutant runner once stopped with 'Text file busy' when it started a bench script that another of its threads still held open. CI repeats a bench-and-mutants step once for that message alone.
Items that are not met yet stand in `signoff/pending`.
The main sizes and margins are derived in `doc/spec.rst`, and each run that decided something has a record in `runs/`.
