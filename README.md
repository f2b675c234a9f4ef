# Castro-CCE

Castro-CCE is the fixed-ratio (2:1) color compression encoder in the render output path of a mobile GPU.
It takes 4x2-pixel spans of RGBA8 from the render output unit in any order, with a shading-rate code per
2x2 quad, and writes every 8x8 block as exactly 1,024 bits (four 256-bit beats) to the L2 write port. The
output depends only on a block's final pixels and footprint map. The block is one flat ASAP7 hard macro,
`castro_cce`, with eight SRAM macros, closed at 943 ps (1.06 GHz) on the core clock. It has eight encoder
lanes and encodes one block every eight cycles.

![Placed layout](doc/layout_placed.png)

The block is **not signed off**. It is placed on its floorplan. Clock tree, routing, GDS and the whole
sign-off run are the next work, and the open items are listed in `signoff/pending`.

## Targets and results

Each figure names the commit whose files produced it and the run record in `runs/`.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, setup at SS after placement | 943 ps, WNS no worse than -47 ps before the tree | +71.7 ps, TNS 0 | 44c45e4, r02 |
| hold at SS and FF | no violation | -17.2 ps before the tree (register-file write addresses) | 44c45e4, r02 |
| throughput, sustained workload | at least 0.875 of the lanes' rate | 940 spans per kcycle = 0.940 at 8 lanes | bench `test=workload` |
| latency without contention | at most 24 + 64/lanes = 32 cycles | 30 cycles | bench `test=latency` |
| standard cells | about 48,000 (estimate) | 42,904 synthesized, 45,526 after placement and repair | f34e545, r01; 44c45e4, r02 |
| lanes | 4 to 8 | 8 | r01 |
| SLVT share | at most 32% | 1.0% of synthesized cells | r01 |
| utilization after global placement and repair | 46% at RTL freeze | 46.65% | 44c45e4, r02 |
| outline | 3:2, set at RTL freeze | 235.71 x 157.14 um (not frozen) | 44c45e4 |
| clock tree insertion and skew | at most 350 ps and 80 ps | not built yet | |
| IR drop | 3% per rail | not run yet | |
| DRC, LVS, antennas | clean | not routed yet | |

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
| `scripts/` | the floorplan check and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | everything that names the synthesis, simulation, equivalence and place-and-route tools |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off bench check, synthesis,
the layout flow through global placement and repair, equivalence of the placed netlist against the RTL,
the early sign-off checks on the placed DEF and the floorplan check, and fails on any failing step.

Other targets: `make synth`, `make bench` (every bench run in the four-state simulator),
`make bench-verilator`, `make equivalence`, `make flow-place`, `make floorplan-check`, `make signoff`.
Results go to `build/`, which is never committed.

The project needs the machine's tools: the `signoff` command (sign-off is only what its `SIGNOFF PASS`
says), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and the team's
synthesis, simulation, equivalence and place-and-route tools, whose versions and steps are in
`tools/README.rst`.
