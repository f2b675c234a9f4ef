Whole sign-off of release 1.1
=============================

Run r13 is the whole ``make signoff SIGNOFF_ARGS=--record THREADS=8`` of commit adb0bfd from a fresh clone
beside the locked limits, with an empty build folder and an empty ``HOME``. It records ``runs/signoff.csv``
anew, because the macro clock gates, the ingest slot gates and the HB delay cells (record r12) moved every
power, area and timing figure. It took 26 minutes. The verdict line is::

   SIGNOFF PASS castro_cce: 30 passed; not applicable: antenna, levels, faults, record

``faults`` runs only at a release, and ``record`` was written, not compared (24 figures). The project's own
checks passed after it: scan shift (17 chains, 2,193 cycles), the four-state reset run, Vt share (5.44% SLVT),
the clock tree and the hold buffers. The final DEF is the same file as that of run E of record r12
(SHA-256 bf0a5bac...), so the flow repeated exactly at 8 threads.

Figures
-------

=====================================  ====================  ====================
figure                                 r09 (release 1.0)     r13
=====================================  ====================  ====================
setup at SS                            +56.0 ps              +48.7 ps
hold, worst of both modes (FF)         +11.9 ps              +9.5 ps (func), +11.6 ps (shift)
hold at TT and SS                      +17.7 ps, +28.8 ps    +18.6 ps, +31.2 ps
power at the workload (TT)             71.85 mW              59.53 mW
macros                                 48.32 mW              39.78 mW
sequential                             11.57 mW              9.04 mW
internal                               43.91 mW              32.38 mW
switching                              8.80 mW               8.02 mW
clock                                  5.48 mW               5.07 mW
leakage                                1.14 mW               1.13 mW
IR drop, VDD and VSS                   2.65%, 2.76%          1.59%, 2.21%
``clk`` port skew (limit 47.2 ps)      28.9 ps               10.0 ps
clock skew, sign-off                   59.0 ps               21.8 ps
clock slew                             27.9 ps               25.7 ps
insertion and skew at SS (own script)  311.5 ps, 63.1 ps     280.1 ps, 25.0 ps
insertion and skew at FF (own script)  186.0 ps, 40.1 ps     165.0 ps, 18.9 ps
synthesized cells                      42,904                39,235
placed logic cells                     49,793                45,901
cell area                              8,075.6 um2           7,755.7 um2
hold buffers                           2,989 (254.0 um2)     2,295 (147.6 um2)
ECO stage                              107 cells added       203 cells added
DRC, router violations                 0, 0                  0, 0
throughput, latency                    0.940, 30 cycles      0.940, 30 cycles
coverage, mutants                      100%, 30/30 and 20/20 100%, 30/30 and 20/20
=====================================  ====================  ====================

Power, IR and every figure on an SRAM path are estimates, because the SRAM views are typical only. The
macros' figure includes the 18.00 mW that the limits state for the IR check, and the views' own share fell
from 30.32 to 21.78 mW.

Hold buffers by class (``make hold-buffers``):

==============================  ========  =========
class                           buffers   area um2
==============================  ========  =========
scan hop                             648       38.4
SRAM input                           251       15.5
SRAM input through logic               3        0.2
input port to register               564       44.2
gated capture, ungated launch         13        0.8
other register pairs                 763       45.4
paths of several classes              53        3.1
total                               2295      147.6
==============================  ========  =========

Left open
---------

* After timing repair the global route keeps 5 gcell edges over at the output buffer's pin edge
  (x = 215 um). Detailed routing ends with no violation.
* Scan hops take 648 hold buffers against 337 in r09. They grew with the ingest slot gates and were not
  traced.
* DRC judged a sample of the windows, as in r09.
