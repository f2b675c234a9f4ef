# Castro-CCE

Castro-CCE is the fixed-ratio (2:1) color compression encoder in the render output path of a mobile GPU.
It takes 4x2-pixel spans of RGBA8 from the render output unit in any order, with a shading-rate code per
2x2 quad, and writes every 8x8 block as exactly 1,024 bits (four 256-bit beats) to the L2 write port. The
output depends only on a block's final pixels and footprint map. The block is one flat ASAP7 hard macro,
`castro_cce`, with eight SRAM macros, closed at 943 ps (1.06 GHz) on the core clock. It has eight encoder
lanes and encodes one block every eight cycles.

![Routed layout](doc/layout_routed.png)

## Release 1.1

Release 1.1 is commit f0a6b52, and later commits change only run records and documents. It recovers power,
clock quality and area on the released block at the same targets, with every limit and goal of the
specification unchanged. A `make signoff SIGNOFF_ARGS=--release
THREADS=8` from a clean checkout of it, with an empty build folder and an empty `HOME`, ended in
`SIGNOFF PASS castro_cce` with nothing pending (run r14, `runs/r14_release_1_1.rst`). The whole sign-off that
recorded `runs/signoff.csv` is run r13 at commit adb0bfd, whose layout r14 rebuilt byte for byte. The
baseline and the cause of each item are in `runs/r11_baseline_release_1_0.rst`, and the runs that decided the
recovery in `runs/r12_recovery.rst`. The RTL was frozen at commit f34e545, and the freeze record
(`runs/r05_rtl_freeze.rst`) gives the two RTL changes of release 1.1 and their reasons. There is one level
and no hardened partition, so sign-off's timing is already flat. The hand-off views are in `views/` (LEF,
Liberty, SDC) and `build/views/` (GDS, netlists, SPEF, after `make views`), and the integration notes are in
`doc/integration.rst`.

What changed since release 1.0 (commit cf1cb16):

- Each of the ten macro clock pins has a clock gate enabled by that pin's accesses, because the macro views
  charge their clock energy on every edge. The gate stands at the pin and hangs from a tap buffer beside the
  tree branch it uses, so the branch no longer drives long wires to the macros.
- Each ingest slot's tag and span mask have clock gates of their own, because those 2,048 flops held in more
  than 97% of cycles on the free clock.
- Hold repair may use the HB delay cells, and the ECO stage accepts 12 ps after routing the cells that it
  repairs to 13 ps.
- The views check compares the budgets in the view SDCs with flat timing, the pending list is
  `tb/pending` beside the locked bench, and releases are named by commit.

| figure | release 1.0 (r10) | release 1.1 (r14) |
|---|---|---|
| power at the workload, TT (sign-off, estimate) | 71.85 mW | 59.53 mW |
| macros (18.00 mW of it stated in the limits for IR) | 48.32 mW | 39.78 mW |
| sequential | 11.57 mW | 9.04 mW |
| internal | 43.91 mW | 32.38 mW |
| switching | 8.80 mW | 8.02 mW |
| clock | 5.48 mW | 5.07 mW |
| leakage | 1.14 mW | 1.13 mW |
| clock insertion and flop skew at SS (own script) | 311.5 ps, 63.1 ps | 280.1 ps, 25.0 ps |
| clock insertion and flop skew at FF (own script) | 186.0 ps, 40.1 ps | 165.0 ps, 18.9 ps |
| `clk` port skew (sign-off, limit 47.2 ps) | 28.9 ps | 10.0 ps |
| hold buffers | 2,989 (254.0 um2) | 2,295 (147.6 um2) |
| logic cells, cell area | 49,793, 8,075.6 um2 | 45,901, 7,755.7 um2 |
| setup at SS (sign-off) | +56.0 ps | +48.7 ps |
| hold, worst of both modes and all corners (sign-off) | +11.9 ps (FF) | +9.5 ps (FF) |
| IR drop, VDD and VSS | 2.65%, 2.76% | 1.59%, 2.21% |

Tried and not taken, with figures in `runs/r12_recovery.rst`: RVT among the flow's threshold voltages (1.2 mW
less power for 23 ps less setup, because at TT the macros leak ten times what the cells do), hold repair at
global route alone (470 more hold buffers), and an ECO aim of 15 ps (1,898 more buffers).

Open, each written down where it is measured: after timing repair the global route keeps 5 gcell edges over
at the output buffer's pin edge (detailed routing is clean), the ingest gates added about 300 hold buffers on
scan hops that were not traced, the plan file's unused reads (about 0.47 mW) are left, the SRAM figures rest
on typical-only views and are estimates, DRC judges a sample of windows, `LANES` 5 to 7 run at the 4-lane
rate, and the view SDCs are exact only at the corner that binds each bound.

## Release 1.0

Release 1.0 is commit cf1cb16, signed off by the release run r10 (`runs/r10_release_1_0.rst`), with
`runs/signoff.csv` of that release recorded by run r09 at commit cc36e1e.

## Targets and results

Each figure names the commit whose files produced it and its run record in `runs/`. Run r14 (release 1.1,
commit f0a6b52) rebuilt r13's layout byte for byte and read every sign-off figure below as r13 did.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, setup at SS (sign-off, extracted) | 943 ps, no negative slack; goal 25 ps | +48.7 ps | adb0bfd, r13 |
| hold at SS and FF, both modes (sign-off) | no negative slack; goal 6 ps | +9.5 ps at FF, +31.2 ps at SS | adb0bfd, r13 |
| setup at SS after placement | WNS no worse than -47 ps | +71.7 ps | 44c45e4, r02 |
| throughput, sustained workload | at least 0.875 of the lanes' rate | 940 spans per kcycle = 0.940 at 8 lanes, on the RTL and both netlists | adb0bfd, r13 |
| latency without contention | at most 24 + 64/lanes = 32 cycles | 30 cycles | adb0bfd, r13 |
| clock tree insertion on `clk` | at most 350 ps | 280.1 ps at SS, 165.0 ps at FF | adb0bfd, r13 (own script) |
| clock skew on `clk` | at most 80 ps | 25.0 ps at SS, 18.9 ps at FF (flops) | adb0bfd, r13 (own script) |
| `clk` port skew | at most 47.2 ps | 10.0 ps | adb0bfd, r13 |
| SLVT share | at most 32% of cells | 5.44% | adb0bfd, r13 (own script) |
| IR drop | 3% per rail | VDD 1.59%, VSS 2.21% (estimate: typical-only memory views) | adb0bfd, r13 |
| power at the workload | no limit | 59.53 mW (estimate), 71.85 mW in release 1.0 | adb0bfd, r13 |
| DRC, routing markers | none | 0 and 0 (DRC on 77 of 384 windows) | adb0bfd, r13 |
| global route overflow | none | 5 gcell edges after timing repair (5 at the first route); detailed routing without a violation | adb0bfd, r13 |
| hold buffers | no limit | 2,295 (648 on scan hops, 251 on SRAM inputs, 564 on input ports), against 2,989 in release 1.0 | adb0bfd, r13 (own script) |
| standard cells | about 48,000 (estimate) | 39,235 synthesized, 45,901 placed with hold and tree buffers | adb0bfd, r13 |
| lanes | 4 to 8 | 8 | r01 |
| outline | 3:2, 46% after placement and repair at the freeze; die at most 37,551 um2 | 237.33 x 158.22 um, 37,550 um2; 45.38% in release 1.1 | 75638f7, r05; adb0bfd, r13 |
| coverage | 90% of lines and branches | 100% and 100% | adb0bfd, r13 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | adb0bfd, r13 |
| netlist simulation (gatesim) | every bench run on both netlists | 24 of 24 | adb0bfd, r13 |
| ECO stage | changes only what it claims | 203 buffers added, no cell moved, removed or resized (`frozen`) | adb0bfd, r13 |
| hand-off views | equal to the committed ones, agree with flat timing | rebuilt 5 of 5; views check within 2.19 ps (bound 5 ps) | adb0bfd, r13 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable | adb0bfd, r13 |
| release sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS, 32 passed (lock, rebuilt, faults, frozen, goals and record among them), 2 not applicable | f0a6b52, r14 |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification, the interface (ports, registers, collisions, resets), the integration notes and the design review table |
| `model/` | the bit-exact reference model and the throughput model |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench (`tb/castro_cce_tb.sv`) and the pending list (`tb/pending`), both locked by the specification after release 1.0, and the unit benches (`tb/unit/`) |
| `tests/` | generated test vectors (`tests/cases/`, from `tests/gen_cases.py`, under the lock with the bench), and the bad inputs that the project's own checks, the ECO stage and the views check must fail on |
| `constraints/` | functional and scan-shift constraints |
| `flow/` | the layout settings and hooks: floorplan, macros, pins, power grid, scan |
| `scripts/` | the project's own checks (floorplan, placement, scan shift, netlist reset, clock tree, Vt share) and the layout picture |
| `signoff/` | the sign-off configuration and the specification's limits |
| `views/` | the hand-off views that a top reads: LEF, SS and FF Liberty, func and shift SDC |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | everything that names the synthesis, simulation, equivalence and place-and-route tools |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off bench check, synthesis,
the layout flow through global placement and repair, equivalence of the placed netlist against the RTL,
the early sign-off checks on the placed DEF, the placed check (legal cells and macros, connected supplies)
and the floorplan check, and fails on any failing step. `make signoff` rebuilds the level from synthesis to
GDS, runs the ECO stage on the routed database and builds the hand-off views, runs the whole sign-off in both
modes at every corner, and then the project's own checks (scan shift, four-state reset, clock tree, Vt share,
hold buffers). `make signoff SIGNOFF_ARGS=--release` is the release run.

Other targets: `make synth`, `make bench` (every bench run in the four-state simulator),
`make bench-verilator`, `make equivalence`, `make flow-place`, `make floorplan-check`, `make flow-final`,
`make flow-eco`, `make eco-planted-test`, `make views`, `make views-check`, `make own-checks-test`.
`make macro-access` and `make register-activity` measure the SRAM access rates in the workload and the
ungated registers that hold, against a sign-off run's activity and power (`tests/activity/README.rst`).
Results go to `build/`, which is never committed. Besides the models' timing, `make views-check` compares
every port delay and mean clock arrival in the view SDCs with the ones that the flat run's mean arrivals
give, and `make views-check-test` shows it failing on a moved model arc and on a moved SDC budget.

The project needs the machine's tools: the `signoff` command (sign-off is only what its `SIGNOFF PASS`
says), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and the team's
synthesis, simulation, equivalence and place-and-route tools, whose versions and steps are in
`tools/README.rst`.
