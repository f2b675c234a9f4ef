Functional ECO 1 on the release 1.2 layout
==========================================

Run r19 applies the RTL change of ``eco/rtl.patch`` to the routed and signed-off layout of release 1.2 (commit
932fe91, DEF SHA-256 2ba5c882...) as a functional ECO. The change is in ``cce_regs``. Three new registers in
``reg_clk``, ``enable_age[1:0]`` and ``enable_core``, pass a set CTRL enable to the core only after it has stood
for four edges with the register side out of reset, and bit 1 of the synchronizer into the core now samples
``enable_core`` in place of ``ctrl_enable``. The layout was rebuilt from scratch with ``make flow-final`` and
``make flow-eco`` at eight threads, and its DEF matched the release's hash.

Method
------

The patched RTL is synthesized with the release's synthesis script into ``build/eco1/synth``, which gives the
names of the new registers and is ``files.synth`` of the ECO's sign-off configuration. ``make flow-eco1`` then
runs ``eco/eco1.tcl`` on the ``eco`` variant's ``6_final.odb`` and writes the ``eco1`` variant.

We wrote the netlist edit as a script instead of copying the synthesized cone. The new logic is six gates
on three nets that already lie beside ``ctrl_enable``: its QN output, its D input (the next enable with the
register reset applied) and the QN output of ``u_reg_reset.stage2``. The synthesized cone reaches back to the
ports and would have repeated the CTRL write decode, and its gate and net names do not match the layout's.
The equivalence check covers the hand-written logic.

- The three flops are SDFHx1 with QN alone and take the names that synthesis gives them.
- ``enable_age`` counts through AOI211 gates from the reset, the enable and the age's QN outputs.
  ``enable_core`` takes a NOR3 of the enable and the age ANDed with ``ctrl_enable``'s D input. An inverter
  drives ``u_sync_to_core.stage1[1]``.
- The cells start at ``ctrl_enable``'s place and are legalized with every other cell locked. They land within
  1.6 um of it.
- The flops hang on ``clknet_leaf_6_reg_clk`` and the scan enable net of the nearest ``reg_clk`` scan flop,
  ``core_quiet[0]``. They follow it in the ``reg_clk`` chain, so that this chain gains three flops and one hop
  changes. The 16 ``clk`` chains are unchanged, and the stage fails if any chain differs from this.
- Nets whose pins changed lose their wires and are routed again with the incremental global route and the
  detailed router, and the fill is placed again around the new cells.
- Every new or rewired endpoint met its hold aim of 13 ps after routing, so no delay cell was added. A
  trial run with an aim of 25 ps (not kept) put HB1xp67 delay cells ahead of six of the eight endpoints, which
  then read 27.7 ps or more, with no other cell moved and no routing violation.

Cells changed
-------------

Every change is listed in ``eco1/eco1_changes.txt``. No cell of the release layout moved, was resized or was
removed. The stage fails when one does, and it did fail on a probe copy of the script that swapped two flops.

=============================================  ====================  ======================================
cell                                           master                role
=============================================  ====================  ======================================
``u_regs.enable_age[0]$_SDFFE_PP0P_``          SDFHx1_ASAP7_75t_L    age, low bit
``u_regs.enable_age[1]$_SDFFE_PP0P_``          SDFHx1_ASAP7_75t_L    age, high bit
``u_regs.enable_core$_SDFF_PP0_``              SDFHx1_ASAP7_75t_L    enable as the core sees it
``u_regs.eco1_age_low_inverter``               INVx1_ASAP7_75t_L     age low bit, true value
``u_regs.eco1_age_low_gate``                   AOI211x1_ASAP7_75t_L  next age, low bit
``u_regs.eco1_age_high_gate``                  AOI211x1_ASAP7_75t_L  next age, high bit
``u_regs.eco1_enable_ready_gate``              NOR3x1_ASAP7_75t_L    enable set and age 3
``u_regs.eco1_enable_core_gate``               AND2x2_ASAP7_75t_L    next ``enable_core``
``u_regs.eco1_enable_core_inverter``           INVx1_ASAP7_75t_L     into ``u_sync_to_core.stage1[1]``
=============================================  ====================  ======================================

Timing
------

The stage's own extraction, in the flow's functional constraints with ``scan_en`` free and in the shift
constraints, reads the whole layout unchanged within 0.2 ps. The new endpoints have at least 15.7 ps of hold
at the fast corner, and bit 1 of the synchronizer meets its 870 ps maximum delay with 754 ps to spare::

   ECO1 after u_regs.enable_age\[0\]$_SDFFE_PP0P_/SI           setup  4873.05 ps  hold    17.95 ps
   ECO1 after u_regs.enable_core$_SDFF_PP0_/D                  setup  2496.97 ps  hold    31.93 ps
   ECO1 after u_regs.u_sync_to_core.stage1\[1\]$_DFF_P_/D      setup   754.36 ps  hold      INF ps
   ECO1 after u_regs.core_quiet\[1\]$_DFF_P_/SI                setup  4878.72 ps  hold    15.71 ps

Sign-off's slack and electrical groups (``--only slack,electrical``) passed on the ECO layout with the same
worst figures as run r16 read on the release layout:

==============================  =========================  =========================
figure                          release 1.2 (r16)          ECO 1 (r19)
==============================  =========================  =========================
setup at SS, func               +52.5 ps                   +52.5 ps
hold at FF, func and shift      +11.8 ps                   +11.8 ps
setup at SS, shift              not recorded               +4,521.9 ps
ECO stage, setup at SS          +25.82 ps                  +25.82 ps
ECO stage, hold at FF           +12.73 ps                  +12.72 ps
ECO stage, hold at FF, shift    +12.73 ps                  +12.73 ps
cells added, removed, moved     0                          9, 0, 0
nets rerouted                   0                          17
router violations               0                          0
==============================  =========================  =========================

Routing
-------

The stage routed 16 nets again: the nine new nets, the clock leaf, the scan enable net, the register reset,
``ctrl_enable``'s D and QN nets, the synchronizer's old input and the old scan hop into ``core_quiet[1]``. The
router also changed the wires of one neighbour, ``u_regs._1350_``. Detailed routing ended with 0 violations
and 0 antenna violations, and sign-off's routing group passed. Sign-off's frozen check counts the same
17 nets.

Checks run
----------

- ``make eco1-equivalence``, the ECO netlist against the patched RTL, EQUIVALENT (exit 0) in 49 s. The
  release netlist without the patch failed the same job (exit 1).
- ``make eco1-scan-shift``: ``SCAN SHIFT PASS: 17 chains, 2127 cycles of 10.0 ns``, 11,756 of 11,756 scan
  flops in the chains.
- ``make eco1-netlist-x``: ``NETLIST X PASS``.
- Sign-off, ``--only frozen,equiv,rtl,routing,placement`` against the release's ``eco/6_final.def``. Frozen
  logic and clock tree needed this except list, and nothing else changed::

     u_regs.enable_age[0], u_regs.enable_age[1], u_regs.enable_core,
     u_regs.u_sync_to_core.stage1[1], u_regs.core_quiet[1],
     u_regs.enable_age[0]$_SDFFE_PP0P_, u_regs.enable_age[1]$_SDFFE_PP0P_, u_regs.enable_core$_SDFF_PP0_

Not checked
-----------

- No whole sign-off was run, so crossings, drc, lvs, antenna, power, IR drop, gate-level simulation, the
  bench and the views are open for the ECO. The crossing entry for the core's enable still names
  ``u_regs.ctrl_enable``, whose synchronizer now samples ``u_regs.enable_core``.
- The project's clock tree, hold buffer and Vt share checks were not run on the ECO layout, and the views
  were not written from it.
- Synthesis of the patched RTL names CTRL.enable ``u_regs.ctrl_enable$_SDFF_PP0_``, where the layout keeps the
  release's ``u_regs.ctrl_enable$_SDFFE_PP0P_``. Sign-off's equiv and rtl checks paired them.
