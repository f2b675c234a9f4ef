# Castro-CCE

Castro-CCE is the fixed-ratio (2:1) color compression encoder in the render output path of a mobile GPU.
It takes 4x2-pixel spans of RGBA8 from the render output unit in any order, with a shading-rate code per
2x2 quad, and writes every 8x8 block as exactly 1,024 bits (four 256-bit beats) to the L2 write port. The
output depends only on a block's final pixels and footprint map. The block is one flat ASAP7 hard macro,
`castro_cce`, with eight SRAM macros, closed at 870 ps (1.15 GHz) on the core clock. The same layout serves
the 1.06 GHz grade (943 ps). It has eight encoder lanes and encodes one block every eight cycles.

![Routed layout](doc/layout_routed.png)

## Release 1.3

Release 1.3 is commit a9f1c6b. It is a functional ECO on the routed layout of release 1.2, so that the
outline, pins, clock tree and every other cell stay as a top integrated them. A `CTRL` write that
`reg_rst_n` cut could turn the core on in release 1.2 and leave a block open with `STATUS.idle` at 0 for
ever. The core now synchronizes the `reg_rst_n` pin itself and takes up a set enable only after five core
cycles with the pin seen high (Castro-CCE interface, Resets). The test that failed on release 1.2 is run
r18 (`runs/r18_cut_write_test.rst`), the ECO on the routed database is run r19
(`runs/r19_functional_eco.rst`), the whole sign-off of both configurations that recorded
`runs/signoff.csv` is run r20 (`runs/r20_whole_signoff_1_3.rst`), and the release run is r21
(`runs/r21_release_1_3.rst`). The design review table (`doc/design_review.rst`) gives the findings E-1 to
E-10 and what covers each. Release 1.3 is signed off by `signoff/castro_cce_eco1.toml`, and release 1.2's
configuration `signoff/castro_cce.toml` still passes on the database below it.

| target | limit | release 1.3 (r20) | release 1.2 (r16) |
|---|---|---|---|
| core clock, setup at SS (sign-off) | 870 ps (goal `period_ns` at most 0.870), no negative slack; goal 25 ps | +52.5 ps | +52.5 ps |
| hold, both modes, every corner (sign-off) | no negative slack; goal 6 ps | +11.9 ps at FF | +11.8 ps at FF |
| throughput, sustained workload | at least 0.875 of the lanes' rate | 0.940 at 8 lanes | 0.940 |
| latency without contention | at most 32 cycles | 30 cycles | 30 cycles |
| clock tree on `clk`, insertion and flop skew (own script) | at most 350 ps and 80 ps | 292.7 and 30.2 ps at SS, 174.3 and 19.2 ps at FF | the same |
| `clk` port skew | at most 43.5 ps | 12.4 ps | 12.4 ps |
| SLVT share (own script) | at most 32% of cells | 6.96% | 6.97% |
| IR drop, VDD and VSS (estimate) | 3% per rail | 1.66%, 2.35% | 1.66%, 2.35% |
| power at the workload, TT (estimate) | no limit | 63.34 mW | 63.33 mW |
| DRC and router markers | none | 0 and 0 (DRC on a sample of windows) | 0 and 0 |
| placed cells, cell area | about 48,000 cells | 46,956, 7,892.1 um2 | 46,936, 7,888.6 um2 |
| outline | die at most 37,551 um2 | 237.33 x 158.22 um, abstract equal to release 1.2's | 237.33 x 158.22 um |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 and 20 of 20 | the same |
| gate simulation | every bench run on both netlists | 24 of 24 | 24 of 24 |
| register transfer cut by `reg_rst_n` | the enable never reaches the core (interface) | 70 cuts and the review's cases pass (r18) | fails (r18) |
| ECO | changes only the cells it lists | 20 cells added, none moved, removed or resized (`frozen`, `make eco-cells`) | |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS castro_cce_eco1, 30 passed (r20) | SIGNOFF PASS castro_cce, 30 passed (r16) |
| release sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS castro_cce_eco1, 32 passed, faults 3 of 3, record 26 of 26 (r21) | SIGNOFF PASS, 32 passed (r17) |

Open at release 1.3, each written down where it is measured:

- One gcell edge stays one track over at the output buffer's pin edge after the first route and after
  repair in release 1.2 (run r16). The ECO keeps that routed layout, and detailed routing is clean.
- A synchronizer that resolves late is simulated nowhere. The cut bound of four core cycles rests on the two
  reading reviews and the edge counts of the interface.
- A host that samples `reg_ack` later than four core cycles after its rise can miss the acknowledge of a
  write whose enable reached the core. A longer hold would break the locked testbench (finding E-6).
- The mask of the transfer cycle in the core's idle flag (E-8) is shown by no port test, and the scheduler's
  extra stall as an ingest hold ends (E-10) is stated in the interface and not tested.
- The `reg_rst_n` pin's path into the core's new synchronizer is bounded only by release 1.2's one-`reg_clk`
  limit on the pin (55 ps at SS in run r19), because the constraints are frozen with release 1.2.
- Carried over from release 1.2: the SRAM figures rest on typical-only views and are estimates, DRC judges a
  sample of windows, `LANES` 5 to 7 run at the 4-lane rate, the view SDCs are exact only at the corner that
  binds each bound, the plan file's unused reads (about 0.47 mW) are left, the 301 SRAM input hold buffers
  were not traced, and the extra clock power of the output head register's gate was not separated.

## Earlier releases

- Release 1.2 is commit 932fe91, the 1.15 GHz grade of release 1.1, closed at 870 ps with the same function.
  Its whole sign-off is run r16 (`runs/r16_whole_signoff_1_2.rst`) and its release run r17
  (`runs/r17_release_1_2.rst`). The RTL freeze record (`runs/r05_rtl_freeze.rst`) gives its three RTL
  changes.
- Release 1.1 is commit f0a6b52. It recovered power, clock quality and area at the same targets, with a
  clock gate on each macro clock pin and on each ingest slot. Its whole sign-off is run r13 and its release
  run r14 (`runs/r13_whole_signoff_1_1.rst`, `runs/r14_release_1_1.rst`).
- Release 1.0 is commit cf1cb16, signed off by the release run r10 (`runs/r10_release_1_0.rst`), with
  `runs/signoff.csv` of that release recorded by run r09 at commit cc36e1e.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification, the interface (ports, registers, collisions, resets), the integration notes and the design review table |
| `eco/` | the functional ECO of release 1.3: the RTL and bench patches that make applies to copies, the ECO's design description, its stage script and the list of the cells it adds |
| `model/` | the bit-exact reference model and the throughput model |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench (`tb/castro_cce_tb.sv`) and the pending list (`tb/pending`), both locked by the specification after release 1.0, and the unit benches (`tb/unit/`) |
| `tests/` | generated test vectors (`tests/cases/`, from `tests/gen_cases.py`, under the lock with the bench), and the bad inputs that the project's own checks, the ECO stage and the views check must fail on |
| `constraints/` | functional and scan-shift constraints |
| `flow/` | the layout settings and hooks: floorplan, macros, pins, power grid, scan |
| `scripts/` | the project's own checks (floorplan, placement, scan shift, netlist reset, clock tree, Vt share) and the layout picture |
| `signoff/` | the sign-off configurations of release 1.2 and of the ECO, and the specification's limits |
| `views/` | the hand-off views that a top reads: LEF, SS and FF Liberty of the functional and the shift mode, func and shift SDC |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | everything that names the synthesis, simulation, equivalence and place-and-route tools |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off bench check, synthesis,
the layout flow through global placement and repair, equivalence of the placed netlist against the RTL,
the early sign-off checks on the placed DEF, the placed check (legal cells and macros, connected supplies)
and the floorplan check, one after another. The bench check of release 1.3's configuration
(`signoff/castro_cce_eco1.toml`, on the patched RTL) runs beside them, and CI fails when either fails.

`make signoff` rebuilds release 1.2 from synthesis to GDS with its hold and setup stage, runs the functional
ECO of release 1.3 on that routed database and builds the hand-off views from the ECO's layout. It then runs
the whole sign-off of both configurations in both modes at every corner, release 1.2's into
`build/signoff/full` and release 1.3's into `build/signoff/eco1`, the project's own checks on the ECO's
layout (scan shift, four-state reset, clock tree, Vt share, hold buffers) and the ECO's own checks. A failing
step does not stop the others. `make signoff SIGNOFF_ARGS=--release` is the release run of both.

The ECO's own checks are `make eco-cells`, which compares the ECO's final DEF with release 1.2's and fails
on any added, removed, resized or moved cell that `eco/cells.txt` does not list exactly, and `make eco-lef`,
which fails when the abstract written from the ECO's layout differs from the one written from release 1.2's
layout by the same rule. `make eco-checks-test` shows both failing on planted bad inputs.

Other targets: `make synth`, `make bench` (every bench run in the four-state simulator),
`make bench-verilator`, `make equivalence`, `make flow-place`, `make floorplan-check`, `make flow-final`,
`make flow-eco`, `make flow-eco1`, `make eco-sources`, `make eco-planted-test`, `make views`, `make views-check`, `make own-checks-test`.
`make macro-access` and `make register-activity` measure the SRAM access rates in the workload and the
ungated registers that hold, against a sign-off run's activity and power (`tests/activity/README.rst`).
Results go to `build/`, which is never committed. Besides the models' timing, `make views-check` compares
every port delay and mean clock arrival in the view SDCs with the ones that the flat run's mean arrivals
give, and `make views-check-test` shows it failing on a moved model arc, a moved shift-mode arc and a moved SDC budget.

The project needs the machine's tools: the `signoff` command (sign-off is only what its `SIGNOFF PASS`
says), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and the team's
synthesis, simulation, equivalence and place-and-route tools, whose versions and steps are in
`tools/README.rst`.
