# Castro-CCE

Castro-CCE is the fixed-ratio (2:1) color compression encoder in the render output path of a mobile GPU.
It takes 4x2-pixel spans of RGBA8 from the render output unit in any order, with a shading-rate code per
2x2 quad, and writes every 8x8 block as exactly 1,024 bits (four 256-bit beats) to the L2 write port. The
output depends only on a block's final pixels and footprint map. The block is one flat ASAP7 hard macro,
`castro_cce`, with eight SRAM macros, closed at 870 ps (1.15 GHz) on the core clock, and the same layout
serves the 1.06 GHz grade (943 ps) of releases 1.0 and 1.1. It has eight encoder
lanes and encodes one block every eight cycles.

![Routed layout](doc/layout_routed.png)

## Release 1.2

Release 1.2 is commit 932fe91, a 1.15 GHz speed grade of release 1.1: the same function, `LANES` of 8,
macros, die and pin sides, closed at 870 ps instead of 943 ps. Every other target of the specification is
unchanged, and the port budgets stay absolute. The whole sign-off that recorded `runs/signoff.csv` is run r16
at commit 380683d (`runs/r16_whole_signoff_1_2.rst`), which ended in `SIGNOFF PASS castro_cce`. The release
run `make signoff SIGNOFF_ARGS=--release THREADS=8` from a clean checkout of 932fe91, with an empty build
folder and an empty `HOME`, ended in `SIGNOFF PASS castro_cce` with nothing pending (run r17,
`runs/r17_release_1_2.rst`), on the same final DEF as r16. The baseline at 870 ps is run r15 (`runs/r15_baseline_870.rst`), and the freeze
record (`runs/r05_rtl_freeze.rst`) gives the three RTL changes of release 1.2 and their reasons. Release 1.1
stays buildable from its commit, f0a6b52.

What changed since release 1.1:

- The constraints set each period once, and the reset and crossing bounds and the scan ports' functional
  budgets follow it. A `period_ns` goal of at most 0.870 fails sign-off on a looser clock.
- `out_ready`, the planner's slot match and ingest's slot search now select last between precomputed
  values. The output register is a head register with three store slots that `out_ready` never shifts.
- The scan chains are restitched along the clock tree after it is built, and read through delay cells,
  which had broken one chain at 870 ps.
- The lower output-buffer macro is turned and 241 write-data pins get a feed from the east strip.
- The hand-off views have one SPEF for the kit's one RC set, and Liberty models of the shift mode at SS and
  FF. The views check compares both modes, and a third release fault moves a shift arc.

| figure | release 1.1 (r13/r14) | release 1.2 (r16) |
|---|---|---|
| clock period | 943 ps | 870 ps |
| setup at SS (sign-off) | +48.7 ps | +52.5 ps |
| hold, worst of both modes and all corners (sign-off) | +9.5 ps (FF) | +11.8 ps (FF) |
| power at the workload, TT (sign-off, estimate) | 59.53 mW | 63.33 mW |
| macros | 39.78 mW | 41.43 mW |
| sequential | 9.04 mW | 9.81 mW |
| internal | 32.38 mW | 35.33 mW |
| switching | 8.02 mW | 8.84 mW |
| clock | 5.07 mW | 5.63 mW |
| leakage | 1.13 mW | 1.15 mW |
| IR drop, VDD and VSS | 1.59%, 2.21% | 1.66%, 2.35% |
| clock insertion and flop skew at SS (own script) | 280.1 ps, 25.0 ps | 292.7 ps, 30.2 ps |
| clock insertion and flop skew at FF (own script) | 165.0 ps, 18.9 ps | 174.3 ps, 19.2 ps |
| `clk` port skew (sign-off) | 10.0 ps (limit 47.2) | 12.4 ps (limit 43.5) |
| SLVT share (own script) | 5.44% | 6.97% |
| hold buffers | 2,295 (648 on scan hops) | 1,897 (213 on scan hops) |
| logic cells, cell area | 45,901, 7,755.7 um2 | 46,936, 7,888.6 um2 |
| global route over, first route and after repair | 5, 5 edges | 1, 1 edge |

Open, each written down where it is measured: one gcell edge stays one track over at the output buffer's
pin edge after the first route and after repair (detailed routing is clean), the SRAM input hold buffers
rose from 251 to 301, the extra clock power of the head register's gate was not separated, the plan file's
unused reads (about 0.47 mW) are left, the SRAM figures rest on typical-only views and are estimates, DRC
judges a sample of windows, `LANES` 5 to 7 run at the 4-lane rate, and the view SDCs are exact only at the
corner that binds each bound.

## Release 1.1

Release 1.1 is commit f0a6b52. It recovers power,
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

Open at release 1.1, each written down where it was measured: after timing repair the global route kept 5 gcell edges over
at the output buffer's pin edge (detailed routing is clean), the ingest gates added about 300 hold buffers on
scan hops that were not traced, the plan file's unused reads (about 0.47 mW) are left, the SRAM figures rest
on typical-only views and are estimates, DRC judges a sample of windows, `LANES` 5 to 7 run at the 4-lane
rate, and the view SDCs are exact only at the corner that binds each bound.

## Release 1.0

Release 1.0 is commit cf1cb16, signed off by the release run r10 (`runs/r10_release_1_0.rst`), with
`runs/signoff.csv` of that release recorded by run r09 at commit cc36e1e.

## Targets and results

Each figure names the commit whose files produced it and its run record in `runs/`. The figures are those of
release 1.2 at 870 ps; release 1.1's are in the table above and in `runs/r13_whole_signoff_1_1.rst`.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, setup at SS (sign-off, extracted) | 870 ps (goal `period_ns` at most 0.870), no negative slack; goal 25 ps | +52.5 ps | 380683d, r16 |
| hold at SS and FF, both modes (sign-off) | no negative slack; goal 6 ps | +11.8 ps at FF, +29.6 ps at SS | 380683d, r16 |
| setup at SS after placement | WNS no worse than -47 ps | +71.7 ps | 44c45e4, r02 |
| throughput, sustained workload | at least 0.875 of the lanes' rate | 940 spans per kcycle = 0.940 at 8 lanes, on the RTL and both netlists | 380683d, r16 |
| latency without contention | at most 24 + 64/lanes = 32 cycles | 30 cycles | 380683d, r16 |
| clock tree insertion on `clk` | at most 350 ps | 292.7 ps at SS, 174.3 ps at FF | 380683d, r16 (own script) |
| clock skew on `clk` | at most 80 ps | 30.2 ps at SS, 19.2 ps at FF (flops) | 380683d, r16 (own script) |
| `clk` port skew | at most 43.5 ps (5% of the period) | 12.4 ps | 380683d, r16 |
| SLVT share | at most 32% of cells | 6.97% | 380683d, r16 (own script) |
| IR drop | 3% per rail | VDD 1.66%, VSS 2.35% (estimate: typical-only memory views) | 380683d, r16 |
| power at the workload | no limit | 63.33 mW at 870 ps (estimate), 59.53 mW in release 1.1 at 943 ps | 380683d, r16 |
| DRC, routing markers | none | 0 and 0 (DRC on a sample of windows) | 380683d, r16 |
| global route overflow | none | 1 gcell edge by 1 track after timing repair (1 at the first route); detailed routing without a violation | 380683d, r16 |
| hold buffers | no limit | 1,897 (213 on scan hops, 301 on SRAM inputs, 585 on input ports), against 2,295 in release 1.1 | 380683d, r16 (own script) |
| standard cells | about 48,000 (estimate) | 39,976 synthesized, 46,936 placed with hold and tree buffers | 380683d, r16 |
| lanes | 4 to 8 | 8 | r01 |
| outline | 3:2, 46% after placement and repair at the freeze; die at most 37,551 um2 | 237.33 x 158.22 um, 37,550 um2; 45.75% in release 1.2 | 75638f7, r05; 380683d, r16 |
| coverage | 90% of lines and branches | 100% and 100% | 380683d, r16 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 380683d, r16 |
| netlist simulation (gatesim) | every bench run on both netlists | 24 of 24 | 380683d, r16 |
| ECO stage | changes only what it claims | 151 buffers added, no cell moved, removed or resized (`frozen`) | 380683d, r16 |
| hand-off views | equal to the committed ones, agree with flat timing in both modes | rebuilt 7 of 7; views check in both modes through the three release faults | 380683d, r16; 932fe91, r17 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable | 380683d, r16 |
| release sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS, 32 passed (lock, rebuilt, faults 3 of 3, frozen, goals and record among them), 2 not applicable | 932fe91, r17 |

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
