# Castro-CCE

Castro-CCE is the fixed-ratio (2:1) color compression encoder in the render output path of a mobile GPU.
It takes 4x2-pixel spans of RGBA8 from the render output unit in any order, with a shading-rate code per
2x2 quad, and writes every 8x8 block as exactly 1,024 bits (four 256-bit beats) to the L2 write port. The
output depends only on a block's final pixels and footprint map. The block is one flat ASAP7 hard macro,
`castro_cce`, with eight SRAM macros, closed at 943 ps (1.06 GHz) on the core clock. It has eight encoder
lanes and encodes one block every eight cycles.

![Routed layout](doc/layout_routed.png)

The block is signed off: a whole `make signoff` from a clean checkout of commit 402a197 ended in
`SIGNOFF PASS castro_cce: 29 passed`, with every figure within 2% of `runs/signoff.csv`, and the
project's own checks passed after it (run r08, `runs/r08_whole_signoff_steering.rst`; the first such run,
r07 at 4bcd779, passed as well). Its RTL is frozen at commit f34e545 (see `runs/r05_rtl_freeze.rst`).
There is one level and no hardened partition, so sign-off's timing is already flat. `signoff/pending`
is empty.

## Targets and results

Each figure names the commit whose files produced it and its run record in `runs/`.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, setup at SS (sign-off, extracted) | 943 ps, no negative slack | +42.3 ps | 75638f7, r04; 402a197, r08 |
| hold at SS and FF (sign-off) | no negative slack | +2.4 ps at FF | 75638f7, r04; 402a197, r08 |
| setup at SS after placement | WNS no worse than -47 ps | +71.7 ps | 44c45e4, r02 |
| throughput, sustained workload | at least 0.875 of the lanes' rate | 940 spans per kcycle = 0.940 at 8 lanes | 85bd0d0, bench `test=workload` |
| latency without contention | at most 24 + 64/lanes = 32 cycles | 30 cycles | 85bd0d0, bench `test=latency` |
| clock tree insertion on `clk` | at most 350 ps | 291.1 ps at SS, 172.9 ps at FF | 75638f7, r04; 402a197, r08 (own script) |
| clock skew on `clk` | at most 80 ps | 44.0 ps at SS, 27.9 ps at FF | 75638f7, r04; 402a197, r08 (own script) |
| SLVT share | at most 32% of cells | 2.43% | 75638f7, r04; 402a197, r08 (own script) |
| IR drop | 3% per rail | VDD 2.65%, VSS 2.76% (estimate: typical-only memory views) | 75638f7, r04; 402a197, r08 |
| DRC, routing markers | none | 0 and 0 | 75638f7, r04; 402a197, r08 |
| standard cells | about 48,000 (estimate) | 42,904 synthesized, 55,407 placed with taps, hold and tree buffers | f34e545, r01; 75638f7, r03 |
| lanes | 4 to 8 | 8 | r01 |
| outline | 3:2, 46% after placement and repair | 237.33 x 158.22 um, 37,550 um2, 46.05% | 75638f7, r05 |
| coverage | 90% of lines and branches | 100% and 100% | 85bd0d0; 402a197, r08 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 402a197, r08 |
| netlist simulation (gatesim) | every bench run on both netlists | 24 of 24 | d53cd53, r06; 402a197, r08 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (record included), 5 not applicable | 402a197, r08 |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification, the interface (ports, registers, collisions, resets) and the design review table |
| `model/` | the bit-exact reference model and the throughput model |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench (`tb/castro_cce_tb.sv`) and unit benches (`tb/unit/`) |
| `tests/` | generated test vectors (`tests/cases/`, from `tests/gen_cases.py`) and tests of the floorplan check |
| `constraints/` | functional and scan-shift constraints |
| `flow/` | the layout settings and hooks: floorplan, macros, pins, power grid, scan |
| `scripts/` | the project's own checks (floorplan, placement, scan shift, netlist reset, clock tree, Vt share) and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | everything that names the synthesis, simulation, equivalence and place-and-route tools |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off bench check, synthesis,
the layout flow through global placement and repair, equivalence of the placed netlist against the RTL,
the early sign-off checks on the placed DEF, the placed check (legal cells and macros, connected supplies)
and the floorplan check, and fails on any failing step. `make signoff` rebuilds the level from synthesis to
GDS, runs the whole sign-off in both modes at every corner, and then the project's own checks.

Other targets: `make synth`, `make bench` (every bench run in the four-state simulator),
`make bench-verilator`, `make equivalence`, `make flow-place`, `make floorplan-check`, `make signoff`.
Results go to `build/`, which is never committed.

The project needs the machine's tools: the `signoff` command (sign-off is only what its `SIGNOFF PASS`
says), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and the team's
synthesis, simulation, equivalence and place-and-route tools, whose versions and steps are in
`tools/README.rst`.
