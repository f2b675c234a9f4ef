# Castro-CCE

Castro-CCE is the fixed-ratio (2:1) color compression encoder in the render output path of a mobile GPU.
It takes 4x2-pixel spans of RGBA8 from the render output unit in any order, with a shading-rate code per
2x2 quad, and writes every 8x8 block as exactly 1,024 bits (four 256-bit beats) to the L2 write port. The
output depends only on a block's final pixels and footprint map. The block is one flat ASAP7 hard macro,
`castro_cce`, with eight SRAM macros, closed at 870 ps (1.15 GHz) on the core clock. The same layout serves
the 1.06 GHz grade (943 ps). It has eight encoder lanes and encodes one block every eight cycles.

![Routed layout](doc/layout_routed.png)

## Release 1.4

Release 1.4 lays the block out again from RTL in release 1.3's outline, pins, pin order and macro places,
with release 1.3's function folded into the RTL and three changes:

- **Cut rule for a host that captures `reg_ack` at the rising edge.** The constraints describe a host that
  captures `reg_ack` 5 ns after its rise. The core now holds a set enable for eight `clk` cycles with the
  `reg_rst_n` pin seen high, so that a write cut before that capture never reaches the core (Castro-CCE
  interface, Resets). The bench's host captures at the rising edge, and `reg_reset_cut` sweeps the pin
  0.5 to 8 ns after `reg_ack` at 870 and 943 ps; it failed on release 1.3's RTL (run r22,
  `runs/r22_cut_rule_bench.rst`). The constraints bound the pin's path into the core to half a `clk`
  period. The review of the change is findings F-1 to F-9 in `doc/design_review.rst`.
- **Bank choice as an ingest hold ends (E-10).** Ingest names the span that it writes next and the
  scheduler avoids that bank in every cycle. The `conflicts` run's hold-end pairs failed before the change
  (run r22), and the workload's throughput stays 0.940 (run r26).
- **Spare cells.** 578 spares in 34 clusters (408 gates, 68 tie cells, 102 scan flops) lie within 38.5 um
  of every standard cell, for a metal-only fix after tape-out. The plan and the way to make such a fix are
  in the specification (Floorplan, Spare cells); runs r23 and r26 measured them.

The layout also moves the write feeds into four columns (run r24) and puts the power via stacks on routing
tracks (run r25), so that both global routes end without overflow. The ECO stage on the routed layout
repairs hold and setup. Run r26 (`runs/r26_whole_signoff_1_4.rst`) is the whole sign-off that recorded
`runs/signoff.csv`, and run r27 (`runs/r27_release_1_4.rst`) is the release run from a clean checkout at 60029d2: SIGNOFF PASS castro_cce, 32 passed, faults 3 of 3,
record 26 of 26, with every own check, the views check and the abstract's comparison passing.

| target | limit | release 1.4 | release 1.3 (r20) |
|---|---|---|---|
| core clock, setup at SS (sign-off) | 870 ps, no negative slack; goal 25 ps | +28.2 ps (r26) | +52.5 ps |
| hold, both modes, every corner (sign-off) | no negative slack; goal 6 ps | +10.8 ps at FF (r26) | +11.9 ps at FF |
| throughput, sustained workload | at least 0.875 of the lanes' rate | 0.940 at 8 lanes (r26) | 0.940 |
| latency without contention | at most 32 cycles | 30 cycles (r26) | 30 cycles |
| clock tree on `clk`, insertion and flop skew (own script) | at most 350 ps and 80 ps | 278.9 and 31.3 ps at SS, 165.1 and 22.7 ps at FF (r26) | 292.7 and 30.2 ps at SS |
| `clk` port skew | at most 43.5 ps | 13.7 ps (r26) | 12.4 ps |
| SLVT share (own script) | at most 32% of cells | 6.41% (r26) | 6.96% |
| IR drop, VDD and VSS (estimate) | 3% per rail | 1.66%, 2.36% (r26) | 1.66%, 2.35% |
| power at the workload, TT (estimate) | no limit | 63.19 mW (r26) | 63.34 mW |
| global route overflow, first route and after repair | none (goal) | 0 and 0 edges (r26) | 1 and 1 edges |
| DRC and router markers | none | 0 router markers; DRC on a sample of windows (r26) | 0 and 0 |
| cells, cell area | about 48,000 cells | 47,629, 7,995 um2; 47,051, 7,913 um2 for the same layout less its spares (r26) | 46,956, 7,892 um2 |
| utilization after repair | no limit | 46.01% with spares, 45.79% without (r26) | 45.75% |
| spare cells (own script) | every standard cell within 40 um of a cluster | 578 in 34 clusters, within 38.5 um (r26) | none |
| outline and pins | die at most 37,551 um2; release 1.3's outline and pins | 237.33 x 158.22 um; abstract's outline, 697 pins, order and shapes equal release 1.3's (r26) | the same |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 and 20 of 20 (r26) | the same |
| gate simulation | every bench run on both netlists | 24 of 24 (r26) | 24 of 24 |
| register transfer cut by `reg_rst_n` | a write cut before the host's capture never reaches the core | every cut case passes at 870 and 943 ps, with 54 swept transfers at each grade (r22, at 46fccda) | fails (r22) |
| views against flat timing (own check) | within 5 ps | 5,580 figures, worst 1.43 ps (r26) | |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS castro_cce, 30 passed (r26) | SIGNOFF PASS castro_cce_eco1, 30 passed |
| release sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS castro_cce, 32 passed, faults 3 of 3, record 26 of 26 (r27) | SIGNOFF PASS castro_cce_eco1, 32 passed (r21) |

Open at release 1.4, each written down where it is measured:

- Setup at 870 ps depends on the placement draw (runs r24 and r25). The 25 ps goal is met on the release
  layout by the ECO stage's setup repair; without it sign-off read +24.0 ps (run r26). At one of three other
  draws the first global route ended one edge over (run r25).
- The E-10 test fails on the order of reads before the change, not on the single extra stall of a hold's
  last cycle, which no load of ours produced (run r22).
- A synchronizer that resolves late is not simulated, and a runt on the core's enable at the edge where the
  hold ends (F-9) is not tested, since gate simulation has no delays.
- There is no spare flop on `reg_clk`. The second-nearest cluster lies up to 52.2 um from a cell (run r26).
  The spare check reads dont_touch from the placement's list of spares, because the DEF carries no such
  flag. A metal-only ECO was tried only on run r23's layout.
- The twelve bench runs take 3.4 s in the sign-off command's build but 42.7 s in `tb/run_bench.sh`, which
  builds without optimization, above the 40 s that the sign-off command's guide gives (run r22).
- Carried over from release 1.3: the SRAM figures rest on typical-only views and are estimates, DRC judges a
  sample of windows (77 of 384 in run r26, 37,126 markers in 15 stock rules that sign-off does not judge),
  `LANES` 5 to 7 run at the 4-lane rate, the view SDCs are exact only at the corner that binds each bound,
  the plan file's unused reads (about 0.47 mW) are left, the SRAM input hold buffers were not traced, and
  the extra clock power of the output head register's gate was not separated.

## Earlier releases

- Release 1.3 is commit a9f1c6b, a functional ECO on release 1.2's routed layout that keeps a cut `CTRL`
  write out of the core, signed off by runs r20 and r21 (`runs/r21_release_1_3.rst`).
- Release 1.2 is commit 932fe91, the 1.15 GHz grade of release 1.1 closed at 870 ps, signed off by runs r16
  and r17 (`runs/r17_release_1_2.rst`).
- Release 1.1 is commit f0a6b52, which recovered power, clock quality and area with clock gates on the macro
  clocks and ingest slots, signed off by runs r13 and r14 (`runs/r14_release_1_1.rst`).
- Release 1.0 is commit cf1cb16, signed off by run r10 (`runs/r10_release_1_0.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification, the interface (ports, registers, collisions, resets), the integration notes, the design review table and the layout pictures |
| `model/` | the bit-exact reference model and the throughput model |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench (`tb/castro_cce_tb.sv`), the pending list (`tb/pending`) and the unit benches (`tb/unit/`) |
| `tests/` | generated test vectors (`tests/cases/`, from `tests/gen_cases.py`), and the bad inputs that the project's own checks, the ECO stage and the views check must fail on |
| `constraints/` | functional and scan-shift constraints |
| `flow/` | the layout settings and hooks: floorplan, macros, pins, power grid, spare cells, scan, views |
| `scripts/` | the project's own checks (floorplan, placement, spare cells, scan shift, netlist reset, clock tree, Vt share, hold buffers, views, abstract) and the layout picture |
| `signoff/` | the sign-off configuration and the specification's limits |
| `views/` | the hand-off views that a top reads: LEF, SS and FF Liberty of the functional and the shift mode, func and shift SDC |
| `runs/` | the run table (`runs.csv`), `runs/signoff.csv` as the sign-off command recorded it, and a record of each run that decided something |
| `tools/` | everything that names the synthesis, simulation, equivalence and place-and-route tools |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off bench check (bench,
coverage and mutants), synthesis, the layout flow through global placement and repair, equivalence of the
placed netlist against the RTL, the early sign-off checks on the placed DEF, the placed check (legal cells
and macros, connected supplies), the spare check on the placed layout and the floorplan check, one after
another.

`make signoff` builds the layout from synthesis to GDS, runs the ECO stage on the routed database and builds
the hand-off views from its layout. It then runs the whole sign-off into `build/signoff/full`, the project's
own checks on the final layout (scan shift, four-state reset, clock tree, Vt share, hold buffers, spare
cells), the views check and the comparison of the abstract with release 1.3's. A failing step does not stop
the others. `make signoff SIGNOFF_ARGS=--release` is the release run.

Other targets: `make synth`, `make bench` (every bench run in the four-state simulator),
`make bench-verilator`, `make unit-front`, `make equivalence`, `make flow-place`, `make flow-final`,
`make flow-eco`, `make views`, `make views-update`, `make views-check`, `make lef-check`,
`make spare-cells`, `make layout-picture` and `make layout-picture-routed`. Each own check shows that it
fails on planted bad inputs: `make own-checks-test`, `make placed-check-test`, `make floorplan-check-test`,
`make spares-placed-test`, `make views-check-test`, `make lef-check-test`, `make eco-planted-test` and
`make regs-hold-test`. `make macro-access` and `make register-activity` measure the SRAM access rates and the
ungated registers that hold (`tests/activity/README.rst`). Results go to `build/`, which is never committed.

The project needs the machine's tools: the `signoff` command (sign-off is only what its `SIGNOFF PASS`
says), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and the team's
synthesis, simulation, equivalence and place-and-route tools, whose versions and steps are in
`tools/README.rst`.
