Whole sign-off of release 1.7
=============================

Run r37 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the working build at 82fc60d, the first whole
sign-off of the four configurations. It found release 1.4's, release 1.5's and ``castro_cce_ns``'s databases
unchanged, built ``castro_cce_wb``'s views, ran the four sign-off configurations side by side at four threads
each, and wrote the rows of ``castro_cce_wb`` into ``runs/signoff.csv``. It took 74 min 57 s and every step
passed::

   SIGNOFF PASS castro_cce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS castro_cce_eco2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS castro_cce_ns: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS castro_cce_wb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: passed flow-final flow-eco eco-sources flow-eco2 views ns-flow ns-views wb-flow wb-views signoff signoff-eco2 signoff-ns signoff-wb project-checks eco-checks views-check lef-check ns-checks ns-views-check wb-checks wb-access wb-views-check

The final DEFs came out as release 1.4's 3811a672..., release 1.5's fd46eb91..., ``castro_cce_ns``'s
9fb44bf4... (run r34) and ``castro_cce_wb``'s 3c6e640f... (run r35). The views' faults are planted only at a
release, and ``record`` is not judged while it is written.

The four sign-off runs side by side took 42 min, against about 17 min each one after another (runs r33 and
r35), but used up to 45.7 GB of the machine's 48 GB. Seven minutes in, with 2.6 GB left, we paused
``castro_cce_wb``'s run by hand (SIGSTOP on its processes) for about four minutes, until 18 GB were free, and
left a script to pause it again under 3 GB, which it never had to. ``make signoff`` now runs the four two at a
time at ``THREADS`` each.

==========================================  ==============  ===============  ===============  ===============
figure (sign-off)                           castro_cce      castro_cce_eco2  castro_cce_ns    castro_cce_wb
==========================================  ==============  ===============  ===============  ===============
setup at SS                                 +28.20 ps       +28.16 ps        +42.77 ps        +73.26 ps
hold at FF, func and shift                  +10.80,         +10.62,          +11.74,          +12.12,
                                            +11.87 ps       +11.87 ps        +12.43 ps        +12.12 ps
port skew at SS                             13.7 ps         13.7 ps          15.1 ps          12.5 ps
power at the workload, TT (estimate)        63.19 mW        62.70 mW         62.30 mW         56.56 mW
IR drop on the worse rail (estimate)        2.36%           2.16%            1.82%            2.16%
cells in the final layout                   47,629          47,629           48,704           47,313
==========================================  ==============  ===============  ===============  ===============

``castro_cce_wb``'s two 256x256 macros draw 2.95 and 2.96 mW at the workload, each about what one of release
1.5's four 256x128 macros draws (2.98 to 3.00 mW), because the macro's Liberty charges one access the same
internal energy. That is the 6.1 mW between its power and release 1.5's. The drop takes 6 mW per bank from
the limits and reads 1.66% on VDD and 2.16% on VSS, as release 1.5's.

The project's own checks on ``castro_cce_wb``'s final layout, beside ``castro_cce_ns``'s in this run:

==================================================  ==============================  ==============================
figure (own check)                                  castro_cce_wb                   castro_cce_ns
==================================================  ==============================  ==============================
utilization after repair (floorplan check)          45.81%                          46.08%
clock tree insertion and skew, SS                   284.4 ps, 30.7 ps               283.1 ps, 39.0 ps
clock tree insertion and skew, FF                   167.3 ps, 19.5 ps               167.3 ps, 23.8 ps
SLVT share                                          7.10%                           8.85%
hold buffers (scan hop, SRAM input, other)          1,851 (260, 276, 1,315)         1,967 (370, 222, 1,375)
scan shift, four-state reset                        17 chains, 2,145 cycles; pass   17 chains, 2,145 cycles; pass
spare cells                                         33 clusters, 4 flops on         34 clusters, 4 flops on
                                                    ``reg_clk`` in clusters 10 and  ``reg_clk``
                                                    14, every cell within 36.2 um
views against flat timing                           5,580 figures, worst 0.64 ps    5,580 figures, worst 2.18 ps
==================================================  ==============================  ==============================

``make wb-checks`` also passed the constraint copies against their generator, the derived sources (15 files
byte-equal to release 1.5's patched copy, the wrapper replaced) and their test, the wrapper's unit bench and
its two planted faults, the abstract against release 1.4's (697 pins, their order and shapes equal), and the
equivalence of the final netlist with the derivative's sources. ``make wb-macro-access`` counted each bank's
accesses in the workload's steady window (13,066 cycles): 6,055 and 6,054 reads, 6,143 writes each, and
868 and 869 idle cycles, with every enable's duty equal to the sign-off run's activity.
