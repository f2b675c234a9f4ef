Release run of release 1.7
==========================

Run r38 is the release run: ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone of 86a7c62,
with an empty build folder and an empty ``HOME``. It took 104 min 47 s and every step passed::

   SIGNOFF PASS castro_cce: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS castro_cce_eco2: 32 passed; not applicable: antenna, levels
   PASS  faults       3 of 3 items passed, 783 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS castro_cce_ns: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       3 of 3 items passed, 706 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS castro_cce_wb: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       3 of 3 items passed, 790 s
   PASS  record       26 of 26 items passed, 0 s
   signoff: passed flow-final flow-eco eco-sources flow-eco2 views ns-flow ns-views wb-flow wb-views signoff signoff-ns signoff-eco2 signoff-wb project-checks eco-checks views-check lef-check ns-checks ns-views-check wb-checks wb-access wb-views-check

The sign-off runs went two at a time at eight threads each, ``castro_cce`` beside ``castro_cce_ns``, then
``castro_cce_eco2`` beside ``castro_cce_wb``, and memory stayed below 25 GB. The final DEFs came out as in run
r37: release 1.4's 3811a672..., release 1.5's fd46eb91..., ``castro_cce_ns``'s 9fb44bf4... and
``castro_cce_wb``'s 3c6e640f.... The committed views in ``views/``, ``views/ns/`` and ``views/wb/`` equal the
rebuilt ones byte for byte (each configuration's ``rebuilt`` item). The commits after 86a7c62 change documents
and one comment of the synchronizer stand-in, and no input of a layout or a check's result.

=========================================  ==============  ===============  ===============  ===============
figure (sign-off)                          castro_cce      castro_cce_eco2  castro_cce_ns    castro_cce_wb
=========================================  ==============  ===============  ===============  ===============
setup at SS                                +28.20 ps       +28.16 ps        +42.77 ps        +73.26 ps
hold at FF, func and shift                 +10.80,         +10.62,          +11.74,          +12.12,
                                           +11.87 ps       +11.87 ps        +12.43 ps        +12.12 ps
port skew at SS                            13.7 ps         13.7 ps          15.1 ps          12.5 ps
power at the workload, TT (estimate)       63.19 mW        62.70 mW         62.30 mW         56.56 mW
IR drop, VDD and VSS (estimate)            1.66%, 2.36%    1.66%, 2.16%     1.81%, 1.82%     1.66%, 2.16%
throughput, latency                        0.940, 30       0.940, 30        0.940, 30        0.940, 30
                                           cycles          cycles           cycles           cycles
coverage, mutants                          100%, 100%      100%, 100%       100%, 100%       100%, 100%
cells in the final layout                  47,629          47,629           48,704           47,313
=========================================  ==============  ===============  ===============  ===============

Own checks of ``castro_cce_wb``::

   PASS constraints: constraints/wb/func.sdc is constraints/func.sdc with the macro renamed
   PASS sources: 15 files byte-equal to build/eco2/src/rtl, 1 replaced (cce_pbuf_ram.sv)
   SCAN SHIFT PASS: 17 chains, 2145 cycles of 10.0 ns
   NETLIST X PASS
   VT SHARE PASS: 7.10% SLVT, limit 32%
   CLOCK TREE PASS at slow: insertion 284.4 ps (limit 350), skew 30.7 ps (limit 80)
   CLOCK TREE PASS at fast: insertion 167.3 ps (limit 350), skew 19.5 ps (limit 80)
   hold buffers 1851 (120.2 um2): scan hop 260, SRAM input 276, other 1315, unconnected 0
   PASS floorplan_utilization: 45.81% (44436 cells 7570 um2 + macros 9166 um2 over core 36532 um2), at most 46.5% in the die sized for 46%
   FLOORPLAN CHECK PASS
   LEF PASS: outline, 697 pins, their order and shapes equal the reference's, 0 notes on obstructions and antenna areas
   Verdict: EQUIVALENT (exit 0)   (final netlist against the derivative's sources)
   PASS pbuf_wb_tb: 5485 cycles, 2767 reads compared, 2442 writes, 453 conflicts, 343 scan_en cycles, addresses 256/256 per bank
   PASS swapped_half: ERROR 1037000: rd_data bits 255:128 differ: bank 1 address 0 ...
   PASS wrong_select: ERROR 1035000: bank_select[1] differs: reference 1 wrapper 0
   SPARE CELLS PASS
   MACRO ACCESS PASS
   MACRO ACCESS TEST PASS
   VIEWS CHECK PASS: 5580 figures within 5 ps (worst 0.64 ps)

The register port with late synchronizers (``make regs-late``, in the ECO checks) passed three seeds on the
patched sources, and ``make regs-late-test`` failed the copy with a short hold on the cut-write check, as it
must::

   cce_regs_late_tb seed 1: PASS
   cce_regs_late_tb seed 2: PASS
   cce_regs_late_tb seed 3: PASS
   PASS late short hold: ERROR 120981000: enable rose at clk edge 9 after CTRL.enable was set, but the reg_rst_n pin fell 5.515 ns after that edge, less than seven clk periods ...

The placed netlist's equivalence, the wrapper bench, the placement and the floorplan check of
``castro_cce_wb`` also ran in CI on a fresh clone of 86a7c62 beside this run (``ci: 17 passed, 0 failed``,
15 min 31 s).
