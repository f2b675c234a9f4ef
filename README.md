# Castro-CCE

Castro-CCE is the fixed-ratio (2:1) color compression encoder in the render output path of a mobile GPU.
It takes 4x2-pixel spans of RGBA8 from the render output unit in any order, with a shading-rate code per
2x2 quad, and writes every 8x8 block as exactly 1,024 bits (four 256-bit beats) to the L2 write port. The
output depends only on a block's final pixels and footprint map. The block is one flat ASAP7 hard macro,
`castro_cce`, with eight SRAM macros, closed at 870 ps (1.15 GHz) on the core clock. The same layout serves
the 1.06 GHz grade (943 ps). It has eight encoder lanes and encodes one block every eight cycles. Two
derivatives lay out the same function for other chips: `castro_cce_ns` in a 2:3 outline and `castro_cce_wb`
with one 256x256 macro per partial-buffer bank.

![Routed layout](doc/layout_routed.png)

## Release 1.7

Release 1.7 adds `castro_cce_wb`, release 1.5's function for a chip whose memory set has a 256-bit-wide,
256-entry macro. Each bank of the partial-block buffer is one `fakeram7_256x256` instead of two
`fakeram_256x128`, with one clock gate at its clock pin, so the block has six SRAM macros. Its sources are
release 1.5's patched sources with the wrapper `cce_pbuf_ram` replaced by `wb/cce_pbuf_ram.sv`, and
`make wb-sources-check` shows every other file byte-equal. The die, the pins, the clocks, the budgets and the
targets are castro_cce's, so a top takes it in castro_cce's place. The floorplan was designed on paper
(Castro-CCE specification, Derivative with one macro per partial-buffer bank) and reviewed before the first
layout (findings J-1 to J-15 in `doc/design_review.rst`). The two banks stand as one facing pair around a
16 um channel, bank 0 mirrored, so that both banks' pins of one bit share an M4 track: each write bit crosses
the channel as one wire and each read bit meets its bank mux there. The register files and the output buffer
keep castro_cce's places. `flow/wb/` holds the derivative's settings and macro places, and its tree hook
keeps every port's buffer through the repairs after the tree. Release 1.4's, 1.5's and `castro_cce_ns`'s
final DEFs are rebuilt byte for byte.

Release 1.7 also traces `castro_cce_ns`'s scan-hop hold buffers (run r36) and simulates the register port with
late synchronizers: `make regs-late` runs the register unit of the patched sources with each synchronizer
taking its normal or one more edge at random, over the handshake, `CTRL` writes, status reads and both
resets, and checks the handshake and the core's enable on every access (seed 1: 4,897 accesses, 370 enable
take-ups, no error). `make regs-late-test` shows it failing on a copy whose enable hold is one cycle short.

![castro_cce_wb's routed layout](doc/layout_wb_routed.png)

Run r35 (`runs/r35_wb_first_layout.rst`) is the derivative's first layout beside release 1.4's placement, run
r36 (`runs/r36_ns_scan_hops.rst`) the trace of `castro_cce_ns`'s scan-hop hold buffers, run r37 the whole
sign-off of the four configurations with `--record`, and run r38 (`runs/r38_release_1_7.rst`) the release run
from a clean checkout of 86a7c62.

| target | limit | castro_cce_wb | release 1.5 (castro_cce_eco2) |
|---|---|---|---|
| core clock, setup at SS (sign-off) | 870 ps, no negative slack; goal 25 ps | +73.3 ps (r38) | +28.2 ps (r38) |
| hold, both modes, every corner (sign-off) | no negative slack; goal 6 ps | +12.1 ps at FF (r38) | +10.6 ps at FF (r38) |
| die, aspect, utilization after repair (own script) | 37,551 um2, 46% (at most 46.5%) | 237.33 x 158.22 um, 3:2, 45.81% (r38) | the same die, 46.01% |
| pins on their edges and at release 1.4's places (own scripts) | castro_cce's | 695 signal pins on their edges, buses in order; abstract's 697 pins equal to release 1.4's (r38) | the same |
| SRAM macros | | 2 `fakeram7_256x256`, 2 `fakeram7_64x256`, 2 `fakeregfile_64x64` | 4 `fakeram_256x128` and the same four |
| clock tree insertion and skew, SS and FF (own script) | 350 ps and 80 ps | 284.4 / 30.7 ps, 167.3 / 19.5 ps (r38) | 278.9 / 31.3 ps, 165.1 / 22.7 ps |
| port skew at SS (sign-off) | 43.5 ps | 12.5 ps (r38) | 13.7 ps |
| SLVT share (own script) | at most 32% of cells | 7.10% (r38) | 6.41% |
| hold buffers (own script) | none unattributed | 1,851 (r38) | 1,891 |
| partial-buffer accesses per cycle, steady workload (own script) | | each bank 0.463 reads, 0.470 writes (r38) | each bank's two macros together the same |
| power at the workload, TT (estimate) | no limit | 56.56 mW (r38) | 62.70 mW |
| IR drop, VDD and VSS (estimate) | 3% per rail | 1.66% and 2.16% (r38) | 1.66% and 2.16% |
| throughput, sustained workload | at least 0.875 of the lanes' rate | 0.940 at 8 lanes (r38) | 0.940 |
| latency without contention | at most 32 cycles | 30 cycles (r38) | 30 cycles |
| spare cells (own script) | every cell within 40 um of a cluster; flops on `reg_clk` | 33 clusters, 4 flops on `reg_clk`, within 36.2 um (r38) | 34 clusters, none on `reg_clk` |
| scan shift, four-state reset (own scripts) | every chain, no unknown control output | 17 chains, 2,145 cycles; pass (r38) | the same |
| equivalence (own check and sign-off) | proved | placed and final netlists to the derivative's sources (`make wb-equivalence`, `wb-final-equivalence`, r38) | ECO netlist to the patched sources |
| views against flat timing (own check) | within 5 ps | 5,580 figures, worst 0.64 ps (r38) | 5,580, worst 1.44 ps |
| coverage, mutants, gate simulation | 90%; 26 of 30 and 14 of 20; every bench run | 100%; 30 of 30 and 20 of 20; 24 of 24 (r38) | the same |
| release sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS castro_cce_wb (r38) | SIGNOFF PASS castro_cce, castro_cce_eco2 and castro_cce_ns (r38) |

Open at release 1.7, each written down where it is measured:

- The wrapper's unit bench compares read data only in the cycle after a read, where the specification
  defines it. A copy of the wrapper that loads its read select on every cycle survives the bench, since the
  data it changes are undefined (the Stall section). We take that mutant as equivalent.
- `castro_cce_wb` keeps every port's buffer through the repairs after the tree, which release 1.4 and
  `castro_cce_ns` do not set, since their repairs left every port buffered. Its setup depends on the repair's
  draw: with the port nets held instead, the same placement read +15.8 ps (run r35).
- `castro_cce_ns`'s 370 scan-hop hold buffers against `castro_cce`'s 230 are traced to launch flops that the
  repair after the tree sized up to SDFHx4, in chain 16 and the packer, each of whose hops the ECO stage's 13
  ps aim gives one delay cell, not to the stitch order or the west-edge ports (run r36). A later layout that
  kept those flops small would save about 130. No layout was changed, and why the packer flops were sized
  up was not traced.
- The late-synchronizer bench lets four mutants of the register unit survive: the request register without its
  acknowledge term (equivalent for a host that keeps the protocol), the flags' quiet window removed, the
  generation echo after one cycle instead of three, and idle not masked by an accepted span. The last two
  are not observable at 870 or 943 ps with three cycles between accesses, and the unit's own bench passes
  them too.
- The ECO stage judges its 12 ps hold margin on the router's extraction, which reads sign-off's worst shift
  hop 1.13 ps higher than sign-off does (run r31). The models' 0.26 ps shift is traced to 11 neighbour nets,
  and moves of at most 0.02 ps to 385 others that were not split further (run r31).
- Carried over from release 1.4: `castro_cce`'s setup depends on the placement draw, and its 25 ps goal is
  met through the ECO stage's setup repair (run r26). The E-10 test fails on the order of reads, not on the
  single extra stall. The F-9 runt is not simulated. `castro_cce` has no spare flop on `reg_clk`, and its
  second-nearest cluster can lie 52.2 um from a cell (55.2 um in `castro_cce_wb`).
- Carried over from release 1.3: the SRAM figures rest on typical-only views and are estimates (the 256x256
  macro's Liberty charges an access what a 256x128's does), DRC judges a sample of windows (77 of 384),
  `LANES` 5 to 7 run at the 4-lane rate, the view SDCs are exact only at the corner that binds each bound,
  the SRAM input hold buffers were not traced, and the extra clock power of the output head register's gate
  was not separated.

## Earlier releases

- Release 1.6 is commit 9b9a7b2, `castro_cce_ns` in a 2:3 outline with the streams on the north and south
  edges, signed off by runs r33 and r34 (`runs/r34_release_1_6.rst`).
- Release 1.5 is commit b66dcef, a metal-only ECO on release 1.4's routed layout that stops the plan file's
  unused reads, signed off by runs r29 and r30 (`runs/r30_release_1_5.rst`).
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
| `wb/` | `castro_cce_wb`'s partial-buffer wrapper and design description |
| `sim/macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench (`tb/castro_cce_tb.sv`), the pending list (`tb/pending`) and the unit benches (`tb/unit/`) |
| `tests/` | generated test vectors (`tests/cases/`, from `tests/gen_cases.py`), and the bad inputs that the project's own checks, the ECO stage and the views check must fail on |
| `constraints/` | functional and scan-shift constraints; `constraints/wb/` the derivative's copies, generated by `make wb-constraints` |
| `flow/` | the layout settings and hooks: floorplan, macros, pins, power grid, spare cells, scan, views; `flow/ns/` and `flow/wb/` the derivatives' settings and macro places |
| `scripts/` | the project's own checks (floorplan, placement, spare cells, scan shift, netlist reset, clock tree, Vt share, hold buffers, views, abstract, derived sources), the scan-hop trace and the layout picture |
| `eco/` | release 1.5's RTL patch, the design description of the patched copy and the ECO's layout script |
| `signoff/` | the sign-off configurations of release 1.4's layout, of the ECO and of both derivatives, and the specification's limits |
| `views/` | the hand-off views that a top reads: LEF, SS and FF Liberty of the functional and the shift mode, func and shift SDC; the derivatives' in `views/ns/` and `views/wb/` |
| `runs/` | the run table (`runs.csv`), `runs/signoff.csv` as the sign-off command recorded it, and a record of each run that decided something |
| `tools/` | everything that names the synthesis, simulation, equivalence and place-and-route tools |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off bench check (bench,
coverage and mutants), synthesis, the layout flow through global placement and repair, equivalence of the
placed netlist against the RTL, the early sign-off checks on the placed DEF, the placed check (legal cells
and macros, connected supplies), the spare check on the placed layout and the floorplan check, then
`castro_cce_ns`'s placement, floorplan check and placed-netlist equivalence, then `castro_cce_wb`'s wrapper
bench, placement, floorplan check and placed-netlist equivalence, one after another. The ECO configuration's
bench check runs beside them.

`make signoff` builds release 1.4's layout from synthesis to GDS with its ECO stage, release 1.5's metal-only
ECO on it and the hand-off views from the ECO's layout, then each derivative's layout and views. It runs the
four sign-off configurations two at a time (`signoff/castro_cce.toml` into `build/signoff/full`,
`signoff/castro_cce_eco2.toml` into `build/signoff/eco2`, `signoff/castro_cce_ns.toml` into
`build/signoff/ns`, `signoff/castro_cce_wb.toml` into `build/signoff/wb`), then the project's own checks on
release 1.4's layout (scan shift, four-state reset, clock tree, Vt share, hold buffers, spare cells), the
ECO's checks (equivalence with the patched RTL, scan shift, four-state reset and spare check on the ECO's
layout, the planner's read limit and the workload's access counts), the register port with late
synchronizers, the views checks, the comparison of the abstract with release 1.4's, and each derivative's
own checks (for `castro_cce_wb` also the constraint copies, the derived sources, the wrapper bench, the
equivalence of its final netlist, the abstract against release 1.4's and the workload's access counts). A
failing step does not stop the others. `make signoff SIGNOFF_ARGS=--release` is the release run.

Other targets: `make synth`, `make bench` (every bench run in the four-state simulator),
`make bench-verilator`, `make unit-front`, `make regs-late`, `make planner-reads`, `make equivalence`,
`make flow-place`, `make flow-final`, `make flow-eco`, `make eco-sources`, `make eco2-synth`,
`make flow-eco2`, `make eco2-equivalence`, `make eco-checks`, `make views`, `make views-update`,
`make views-check`, `make lef-check`, `make spare-cells`, `make eco2-spare-cells`, `make scan-hop-trace`,
`make layout-picture`, `make layout-picture-routed` and `make layout-picture-eco2`. The derivatives' steps
are the same targets with `ns-` or `wb-` in front (`make wb-synth`, `wb-flow-place`, `wb-flow-grt`,
`wb-flow-eco`, `wb-flow-report`, `wb-views`, `wb-views-update`, `wb-checks`, `wb-equivalence`,
`wb-final-equivalence`, `wb-floorplan-check-test`, `wb-layout-picture` and others), with `wb-sources`,
`wb-sources-check`, `wb-constraints`, `wb-constraints-check`, `wb-pbuf-unit` and `wb-macro-access` for
`castro_cce_wb` alone. Each own check shows that it fails on planted bad inputs: `make own-checks-test`,
`make placed-check-test`, `make floorplan-check-test`, `make spares-placed-test`,
`make eco2-spare-cells-test`, `make planner-reads-test`, `make views-check-test`, `make lef-check-test`,
`make eco-planted-test`, `make regs-hold-test`, `make regs-late-test`, `make wb-sources-check-test` and
`make wb-pbuf-unit-test`. `make macro-access` and `make register-activity` measure the SRAM access rates and
the ungated registers that hold (`tests/activity/README.rst`), and `make eco2-macro-access` and
`make wb-macro-access` the access rates of the patched RTL and of the derivative. Results go to `build/`,
which is never committed.

The project needs the machine's tools: the `signoff` command (sign-off is only what its `SIGNOFF PASS`
says), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and the team's
synthesis, simulation, equivalence and place-and-route tools, whose versions and steps are in
`tools/README.rst`.
