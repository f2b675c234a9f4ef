# Castro-CCE

Castro-CCE is the fixed-ratio (2:1) color compression encoder in the render output path of a mobile GPU.
It takes 4x2-pixel spans of RGBA8 from the render output unit in any order, with a shading-rate code per
2x2 quad, and writes every 8x8 block as exactly 1,024 bits (four 256-bit beats) to the L2 write port. The
output depends only on a block's final pixels and footprint map. The block is one flat ASAP7 hard macro,
`castro_cce`, with eight SRAM macros, closed at 870 ps (1.15 GHz) on the core clock. The same layout serves
the 1.06 GHz grade (943 ps). It has eight encoder lanes and encodes one block every eight cycles.

![Routed layout](doc/layout_routed.png)

## Release 1.5

Release 1.5 is release 1.4's routed layout with one change made in metal alone: the planner no longer reads
the plan-state register file for a total that P1 takes from P2 or P3, so that the file's read clock idles
(Castro-CCE specification, Pipeline). The change is `eco/rtl.patch`, applied by make to a copy of `rtl/`.
`eco/eco2.tcl` connects three spare gates of cluster 13 (a NAND2, an AO22 and a NOR3) in front of the read
enable of release 1.4's final database, and places, sizes and moves nothing. `rtl/`, the bench, the
constraints and the flow stay release 1.4's, and `make signoff` rebuilds release 1.4's layout, then the ECO.

![The ECO's nets and spare cluster 13](doc/layout_eco2.png)

The planner's unit bench holds the patched RTL to no read taken from P2 or P3 and to no needed read left
out. It failed on release 1.4's RTL with 1,289 and 123 such reads (run r28, `make planner-reads-test`). The
review of the change is findings G-1 to G-4 in `doc/design_review.rst`. Run r28
(`runs/r28_read_enable_eco.rst`) records the test, the ECO stage and a first sign-off, and run r29 is the
whole sign-off of both configurations with `--record`. Run r30 (`runs/r30_release_1_5.rst`) is the release
run from a clean checkout of 0126e1a: SIGNOFF PASS castro_cce (30 passed) and castro_cce_eco2 (32 passed,
faults 3 of 3, record 26 of 26), with every own check, the ECO's checks, the views check and the abstract's
comparison passing.

| target | limit | release 1.5 | release 1.4 (r26) |
|---|---|---|---|
| core clock, setup at SS (sign-off) | 870 ps, no negative slack; goal 25 ps | +28.2 ps (r30) | +28.2 ps |
| hold, both modes, every corner (sign-off) | no negative slack; goal 6 ps | +10.6 ps at FF (r30) | +10.8 ps at FF |
| plan-file reads in the workload, unused among them (own script) | none whose total P1 takes from P2 or P3 | 8,393 and 144, all repeats in a stall (r28) | 11,254 and 3,005 |
| power at the workload, TT (estimate) | no limit | 62.70 mW (r30) | 63.19 mW |
| IR drop, worse rail (estimate) | 3% per rail | 2.16% (r30) | 2.36% |
| throughput, sustained workload | at least 0.875 of the lanes' rate | 0.940 at 8 lanes (r30) | 0.940 |
| latency without contention | at most 32 cycles | 30 cycles (r30) | 30 cycles |
| spare cells used and left (own script) | metal-only change from the spares | 3 of cluster 13 used (NAND2, AO22, NOR3), 33 of 34 of each left, within 38.7 um (r30) | 578 in 34 clusters |
| frozen layers against release 1.4's final DEF (sign-off) | base layers, clock tree, ports, pins, M8 and M9 unchanged | 0 cells added, removed, resized or moved, 12 nets rerouted (r30) | |
| equivalence of the ECO's netlist to the patched RTL | proved | proved (r30) | |
| scan shift, four-state reset (own scripts) | every chain, no unknown control output | 17 chains, 2,145 cycles; pass (r30) | the same |
| outline and pins (own script) | release 1.4's abstract | outline, 697 pins, order and shapes equal release 1.4's (r30) | equal release 1.3's |
| views against flat timing (own check) | within 5 ps | 5,580 figures, worst 1.44 ps (r30) | 5,580, worst 1.43 ps |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 and 20 of 20 (r30) | 100%; 30 of 30, 20 of 20 |
| gate simulation | every bench run on both netlists | 24 of 24 (r30) | 24 of 24 |
| release sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS castro_cce and castro_cce_eco2, nothing open (r30) | SIGNOFF PASS castro_cce, 32 passed (r27) |

Open at release 1.5, each written down where it is measured:

- The review's directed cases S1 to S5 are not in the planner's bench as such, which stalls each stage
  several hundred times instead (run r28).
- The timing models move by up to 0.26 ps against release 1.4's, for a cause that was not traced, and the
  ECO stage's shift-mode hold reads 11.35 or 13.00 ps depending on whether a global-route estimate was taken
  first (run r28).
- Carried over from release 1.4: setup depends on the placement draw, and the 25 ps goal is met through the
  ECO stage's setup repair (run r26). The E-10 test fails on the order of reads, not on the single extra
  stall. A late synchronizer and the F-9 runt are not simulated. There is no spare flop on `reg_clk`, and
  the second-nearest cluster can lie 52.2 um from a cell.
- Carried over from release 1.3: the SRAM figures rest on typical-only views and are estimates, DRC judges a
  sample of windows (77 of 384), `LANES` 5 to 7 run at the 4-lane rate, the view SDCs are exact only at the
  corner that binds each bound, the SRAM input hold buffers were not traced, and the extra clock power of
  the output head register's gate was not separated.

## Earlier releases

- Release 1.4 is commit 31ab9f9, laid out again from RTL in release 1.3's outline with the cut rule, the bank
  choice of E-10 and 578 spare cells, signed off by runs r26 and r27 (`runs/r27_release_1_4.rst`).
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
| `eco/` | release 1.5's RTL patch, the design description of the patched copy and the ECO's layout script |
| `signoff/` | the sign-off configurations of release 1.4's layout and of the ECO, and the specification's limits |
| `views/` | the hand-off views that a top reads: LEF, SS and FF Liberty of the functional and the shift mode, func and shift SDC |
| `runs/` | the run table (`runs.csv`), `runs/signoff.csv` as the sign-off command recorded it, and a record of each run that decided something |
| `tools/` | everything that names the synthesis, simulation, equivalence and place-and-route tools |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off bench check (bench,
coverage and mutants), synthesis, the layout flow through global placement and repair, equivalence of the
placed netlist against the RTL, the early sign-off checks on the placed DEF, the placed check (legal cells
and macros, connected supplies), the spare check on the placed layout and the floorplan check, one after
another. The ECO configuration's bench check runs beside them.

`make signoff` builds release 1.4's layout from synthesis to GDS with its ECO stage, then release 1.5's
metal-only ECO on it and the hand-off views from the ECO's layout. It runs the whole sign-off of both
configurations (`signoff/castro_cce.toml` into `build/signoff/full`, `signoff/castro_cce_eco2.toml` into
`build/signoff/eco2`), the project's own checks on release 1.4's layout (scan shift, four-state reset, clock
tree, Vt share, hold buffers, spare cells), the ECO's checks (equivalence with the patched RTL, scan shift,
four-state reset and spare check on the ECO's layout, the planner's read limit and the workload's access
counts), the views check and the comparison of the abstract with release 1.4's. A failing step does not
stop the others. `make signoff SIGNOFF_ARGS=--release` is the release run.

Other targets: `make synth`, `make bench` (every bench run in the four-state simulator),
`make bench-verilator`, `make unit-front`, `make planner-reads`, `make equivalence`, `make flow-place`,
`make flow-final`, `make flow-eco`, `make eco-sources`, `make eco2-synth`, `make flow-eco2`,
`make eco2-equivalence`, `make eco-checks`, `make views`, `make views-update`, `make views-check`,
`make lef-check`, `make spare-cells`, `make eco2-spare-cells`, `make layout-picture`,
`make layout-picture-routed` and `make layout-picture-eco2`. Each own check shows that it fails on planted
bad inputs: `make own-checks-test`, `make placed-check-test`, `make floorplan-check-test`,
`make spares-placed-test`, `make eco2-spare-cells-test`, `make planner-reads-test`, `make views-check-test`,
`make lef-check-test`, `make eco-planted-test` and `make regs-hold-test`. `make macro-access` and
`make register-activity` measure the SRAM access rates and the ungated registers that hold
(`tests/activity/README.rst`), and `make eco2-macro-access` the access rates of the patched RTL. Results go
to `build/`, which is never committed.

The project needs the machine's tools: the `signoff` command (sign-off is only what its `SIGNOFF PASS`
says), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and the team's
synthesis, simulation, equivalence and place-and-route tools, whose versions and steps are in
`tools/README.rst`.
