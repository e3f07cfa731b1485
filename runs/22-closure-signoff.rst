.. ===========================================================================
.. 22-closure-signoff.rst : whole sign-off at the slow corner, outline held
.. ===========================================================================

==================================================
Run 22: whole sign-off with slow-corner power, IR
==================================================

Both levels were built from commit 17fed0a's flow (the layouts are the same
at 22fdf5e, whose later changes touch no layout input) and signed off whole
from a clean clone of commit 22fdf5e, with ``--record``. The locked limits now
judge power and IR drop at the slow corner (1.08 V, 125 C) and hold each
level's die area to its frozen outline.

::

   SIGNOFF PASS fmb_site: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fmb_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   drop/VDD  0.34269 % (at most 0.5), 3.7 mV at clkbuf_4_0_0_clk (1582.54, 793.308)
   drop/VSS  0.48472 % (at most 0.5), 5.24 mV at clkbuf_7_0_0_clk (1574.64, 790.409)

The following table gives the figures before (run 16, typical corner for
power and IR, layouts of commit aaa278d) and after.

================================  ========================  ========================
Figure                            Run 16                    Run 22
================================  ========================  ========================
site setup / hold                 +0.413 / +0.110 ns        +0.386 / +0.102 ns
top setup / hold                  +0.302 / +0.099 ns        +0.120 / +0.076 ns
site IR VDD / VSS                 0.33 / 0.24 % (typical)   0.27 / 0.24 % (slow)
top IR VDD / VSS                  0.32 / 0.42 % (typical)   0.34 / 0.48 % (slow)
site power (sign-off)             24.7 mW (typical)         19.7 mW (slow)
top power (sign-off)              110.3 mW (typical)        88.1 mW (slow)
site synthesized cells            8,972                     8,072
mutants site all / control        87 / 95 %                 90 / 100 %
mutants top all / control         90 / 90 %                 96.7 / 95 %
================================  ========================  ========================

The power check of the project (``make power-report`` on the same layouts)
gives 25.09 mW of standard cells and 83.95 mW in all at slow on the full-load
window, 2.07 mW idle (8.3 %) and 7.90 mW with one site busy (31.5 %).

The top's setup fell from +0.302 to +0.120 ns on the merge path from
``lane[0].u_dump.count[2]`` to ``u_merge.merge_memory[0][65]``, which the
flow's own timing after the ECO puts at +0.285 ns. The flow reads the same
path 0.44 ns faster than sign-off, most of it on the long south-band wires
(``max_length9397`` drives its load in 0.562 ns in the flow and 0.902 ns at
sign-off): sign-off's extraction gives those wires more resistance than the
layout tool's. Not traced further. The top's VSS drop is 0.015 % inside its
share, with its worst point at the north-west corner of site 1.

Flat timing of the whole hierarchy (``make check-flat-timing`` from the clean
clone, on the parasitics of these sign-off runs) passes every mode and
corner: +0.118 ns setup at the slow corner on the same merge path, +0.076 ns
hold at the fast corner, +0.378 ns setup inside a partition.

Not run on these layouts: ``make checks`` as one target and ``signoff run
--release``. ``make
prove-equal-mutants`` leaves top mutant 100 undecided, and the density deck
fails on both levels (run 21).
