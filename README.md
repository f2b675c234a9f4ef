# Castro-CCE

Castro-CCE is the fixed-ratio (2:1) color compression encoder in the render output path of a mobile GPU.
It takes 4x2-pixel spans of RGBA8 from the render output unit in any order, with a shading-rate code per
2x2 quad, and writes every 8x8 block as exactly 1,024 bits (four 256-bit beats) to the L2 write port. The
output depends only on a block's final pixels and footprint map. The block is one flat ASAP7 hard macro,
`castro_cce`, with eight SRAM macros, closed at 943 ps (1.06 GHz) on the core clock. It has eight encoder
lanes and encodes one block every eight cycles.

![Routed layout](doc/layout_routed.png)

## Release 1.0

Release 1.0 is commit cf1cb16. A `make signoff SIGNOFF_ARGS=--release THREADS=8` from a clean
checkout of it, with an empty build folder and an empty `HOME`, ended in `SIGNOFF PASS castro_cce` with
`lock`, `rebuilt`, `faults`, `frozen`, `goals` and `record` judged and nothing pending (run r10,
`runs/r10_release_1_0.rst`, which also gives the SHA-256 of the built GDS, netlists and parasitics). The
whole sign-off that recorded `runs/signoff.csv` is run r09 at commit cc36e1e, whose layout r10 rebuilt byte
for byte. The RTL is frozen at commit f34e545 (`runs/r05_rtl_freeze.rst`). There is one level and no hardened
partition, so sign-off's timing is already flat. The hand-off views are in `views/` (LEF, Liberty, SDC) and
`build/views/` (GDS, netlists, SPEF, after `make views`), and the integration notes are in
`doc/integration.rst`.

Closed: every target of the specification's limits, hold at its cause (+11.9 ps, 2,989 hold buffers against
8,440), the ECO stage with its planted test, the hand-off views with their check, and the frozen outline in
the limits. Open, each written down where it is measured: the global route's first pass ends 5 gcell edges
over at the output buffer's write-data band (the reroute after timing repair ends with none), the SRAM
figures rest on typical-only views and are estimates, DRC judges 77 of 384 windows, `LANES` 5 to 7 run at the
4-lane rate, and the view SDCs are exact only at the corner that binds each bound.

## Targets and results

Each figure names the commit whose files produced it and its run record in `runs/`. Run r10 (release 1.0,
commit cf1cb16) rebuilt r09's layout byte for byte and read every sign-off figure below as r09 did.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, setup at SS (sign-off, extracted) | 943 ps, no negative slack; goal 25 ps | +56.0 ps | cc36e1e, r09 |
| hold at SS and FF, both modes (sign-off) | no negative slack; goal 6 ps | +11.9 ps at FF, +28.8 ps at SS | cc36e1e, r09 |
| setup at SS after placement | WNS no worse than -47 ps | +71.7 ps | 44c45e4, r02 |
| throughput, sustained workload | at least 0.875 of the lanes' rate | 940 spans per kcycle = 0.940 at 8 lanes, on the RTL and both netlists | cc36e1e, r09 |
| latency without contention | at most 24 + 64/lanes = 32 cycles | 30 cycles | cc36e1e, r09 |
| clock tree insertion on `clk` | at most 350 ps | 311.5 ps at SS, 186.0 ps at FF | cc36e1e, r09 (own script) |
| clock skew on `clk` | at most 80 ps | 63.1 ps at SS, 40.1 ps at FF (flops) | cc36e1e, r09 (own script) |
| SLVT share | at most 32% of cells | 5.19% | cc36e1e, r09 (own script) |
| IR drop | 3% per rail | VDD 2.65%, VSS 2.76% (estimate: typical-only memory views) | cc36e1e, r09 |
| DRC, routing markers | none | 0 and 0 (DRC on 77 of 384 windows) | cc36e1e, r09 |
| global route overflow | none | 0 after the reroute that follows timing repair (5 at the first route) | cc36e1e, r09 |
| hold buffers | no limit | 2,989 (337 on scan hops, 438 on SRAM inputs), against 8,440 in r08 | cc36e1e, r09 (own script) |
| standard cells | about 48,000 (estimate) | 42,904 synthesized, 49,793 placed with hold and tree buffers | f34e545, r01; cc36e1e, r09 |
| lanes | 4 to 8 | 8 | r01 |
| outline | 3:2, 46% after placement and repair; die at most 37,551 um2 | 237.33 x 158.22 um, 37,550 um2, 46.05% | 75638f7, r05; cc36e1e, r09 |
| coverage | 90% of lines and branches | 100% and 100% | cc36e1e, r09 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | cc36e1e, r09 |
| netlist simulation (gatesim) | every bench run on both netlists | 24 of 24 | cc36e1e, r09 |
| ECO stage | changes only what it claims | 107 buffers added, no cell moved, removed or resized (`frozen`) | cc36e1e, r09 |
| hand-off views | equal to the committed ones, agree with flat timing | rebuilt 5 of 5; views check within 4.61 ps (bound 5 ps) | cc36e1e, r09 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | cc36e1e, r09 |
| release sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS, 32 passed (lock, rebuilt, faults, frozen, goals and record among them), 2 not applicable | cf1cb16, r10 |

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
