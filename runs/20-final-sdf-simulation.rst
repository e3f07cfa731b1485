.. ===========================================================================
.. 20-final-sdf-simulation.rst : BIST and TAP runs with routed delays
.. ===========================================================================

=================================================
Run 20: BIST and TAP runs on the timed netlists
=================================================

The testbench's BIST and TAP runs were simulated on the top's final netlist
with the four partitions' final netlists in it, each level annotated with
the SDF that the layout writes from its routed database on the corner's
hand-off parasitics. The slow corner takes the maximum delays, the fast
corner the minimum ones, and the cells' and banks' timing checks are on.
The layouts were those in ``build/`` at commit dea530b (``final.odb`` of the
partition 0741e822, of the top 1a64138e). The command was ``make
sim-final-sdf``, with the testbench of commit dea530b and a passive monitor
of the TAP pins beside it, which printed each instruction and data scan. The
monitor is not part of the project. The testbench reports a TAP or BIST
status value only where it differs from the expected one.

Both fast-corner runs passed. Both slow-corner runs failed the testbench's
dump comparison, while the BIST status and every TAP read were as expected.
Neither corner gave a timing check violation outside the two kinds that the
target does not count. The results are given in the following table.

======  =====  =========================  ==================  ===================  ========
Corner  Run    Testbench                  Violations counted  Instances annotated  Run time
                                          (not counted)
======  =====  =========================  ==================  ===================  ========
slow    bist   BENCH FAIL, 2 errors       0 (80)              60,117 of 60,117     57 s
slow    tap    BENCH FAIL, 9 errors       0 (88)              60,117 of 60,117     24 s
fast    bist   BENCH PASS                 0 (2)               60,117 of 60,117     52 s
fast    tap    BENCH PASS                 0 (2)               60,117 of 60,117     20 s
======  =====  =========================  ==================  ===================  ========

The run time covers compilation and simulation on one thread. The slow bist
run simulated 22,277 core cycles, the tap run 6,350.

1 Log lines
===========

The TAP run at the fast corner read IDCODE after reset, over 64 bits, by
instruction, after a reset by TMS, after TAP resets and during traffic. It
passed BYPASS with the bypass instruction and four undefined ones, and read
BIST_STATUS as zero before and after a BIST_CTRL write without start. The
slow run printed the same TAP lines.

::

   test tap, core clock 8.70 ns
   TAP 6187.9 ns IDCODE (IR 0010): 32 bits in 0000000000000000 out 0000000010000001
   TAP 8947.9 ns IDCODE (IR 0010): 64 bits in ffffffff00000000 out 0000000010000001
   TAP 13027.9 ns BYPASS (IR 1111): 40 bits in 000000a53c96f00d out 0000004a792de01a
   TAP 15227.9 ns other (bypass) (IR 0000): 40 bits in 000000a53c96f00d out 0000004a792de01a
   TAP 25027.9 ns BYPASS (IR 1111): 8 bits in 000000000000005a out 00000000000000b4
   TAP 31907.9 ns BIST_CTRL (IR 1000): 5 bits in 000000000000000f out 0000000000000000
   TAP 34787.9 ns BIST_STATUS: busy 0 done 0 pass 0000 refused 0000 selected 0000
   TAP 36667.9 ns IDCODE (IR 0010): 32 bits in 0000000000000000 out 0000000010000001
   FIGURE cycles 6346
   BENCH PASS
   sdf annotation: 60117 of 60117 instances fully annotated from 5 files (top 15709, 4 partitions 44408)
   timed fast tap: BENCH PASS, 0 timing violations (2 expected), 20 s

The BIST run gives one pass flag a site, which covers the site's four banks.
All four sites passed, then two sites with fails refused while the third
selected site passed, and a cleared site passed alone. The slow run gave the
same status lines.

::

   TAP 56667.9 ns BIST_STATUS: busy 0 done 1 pass 1111 refused 0000 selected 1111
   TAP 117427.9 ns BIST_STATUS: busy 0 done 1 pass 0001 refused 0110 selected 0111
   TAP 177867.9 ns BIST_STATUS: busy 0 done 1 pass 0100 refused 0000 selected 0100
   FIGURE cycles 22277
   BENCH PASS
   timed fast bist: BENCH PASS, 0 timing violations (2 expected), 52 s

The slow runs ended as follows.

::

   ERROR 179242.300 ns [bist] site 1 record 39 (dump 2): expected LEAF 0040000000000000, seen LEAF 0000000000000000
   ERROR 179892.300 ns [bist] site 3 record 61 (dump 4): expected LEAF 00c0000000000000, seen LEAF 0080000000000000
   timed slow bist: BENCH FAIL: 2 errors in test bist, 0 timing violations (80 expected), 57 s
   ERROR 37802.300 ns [tap] site 3 record 19 (dump 4): expected LEAF 0040000000000000, seen LEAF 0000000000000000
   ERROR 54602.300 ns [tap] site 3 record 100 (dump 4): expected COUNT0 0000000000000064, seen COUNT0 000000000000006b
   timed slow tap: BENCH FAIL: 9 errors in test tap, 0 timing violations (88 expected), 24 s

2 Slow corner
=============

The testbench reads ``fail{s}_ready`` at the falling edge of ``clk`` and the
upload outputs at the falling edge of ``up_clk``. The interface datasheet
(Top-level ports) allows these outputs to change up to 3.5 ns and 4.5 ns
before the next rising edge, counted from the mean clock arrival at the port
registers. A monitor of the pins measured the latest change after the
rising edge in the slow runs. Both exceed the half period and stay within
the budgets. The testbench then misses a taken fail word, which the design
counts twice (COUNT0 107 for 100 words), and reads upload words before their
last bits have settled.

The figures are given in the following table, with the runs of a scratch
copy of the testbench that reads the outputs 0.9 ns (core) and 0.4 ns
(upload) after the falling edge, outside the project.

===========================================  ======================  =====================
Figure                                       Read at falling edge    Read later (copy)
===========================================  ======================  =====================
latest ``fail{s}_ready`` change after clk    4.366 ns (half 4.35)    same
latest upload output change after up_clk     5.068 ns (half 5.00)    same
slow bist                                    BENCH FAIL, 2 errors    BENCH PASS, 0 counted
slow tap                                     BENCH FAIL, 9 errors    BENCH PASS, 0 counted
===========================================  ======================  =====================

The design is not at fault in these two runs. The testbench must read the
outputs within the budgets, for example 1 ns before the next rising edge,
before the slow runs can pass.

3 Annotation
============

Three faults of a first annotation were found and fixed before these runs.

The banks' Liberty times ``A_DOUT`` from ``A_CLK`` alone, while the kit's
bank model also has a path from ``A_BIST_CLK``, which the design ties to
the same clock. The simulator took the shorter of the two paths, whose
model default is 1 ns. ``flow/sdf.tcl`` now gives the BIST clock the same
rows as ``A_CLK``.

The top's SDF holds the partitions' cells with the arcs of their timing
views. Annotated as written, the simulator timed each partition at its pins
as well as inside (300 paths and 612 checks on the partition cells, and one
hold violation on ``u_site0`` itself). Left out, 164 wires into the
partitions' pins were unresolved. The layout now writes a copy for this
simulation (``fmb_top_CORNER_flat.sdf``) in which each partition keeps only
those wires, as port delays.

The figures are given in the following table.

=======================================  ============================  ============================
Figure                                   First annotation              Final
=======================================  ============================  ============================
bank 0 of site 0, A_DOUT after A_CLK     1.000 ns (slow and fast)      6.324 to 6.516 ns slow,
                                                                       2.325 to 2.383 ns fast
instances partly annotated               16 (the banks)                0
wires into partitions unresolved         164                           0
=======================================  ============================  ============================

4 Violations not counted
========================

Two kinds of violation are expected and not counted. At the slow corner 79
setup checks fail between 6.0 and 6.9 ns, on clock gates and registers of
both levels, while the resets asserted at 1 ns spread through registers that
start unknown. None falls after the resets are released at 201 ns. The rest
are setup checks of first synchronizer stages (``stage[0]``) of the upload
FIFO's Gray pointers and of the TAP's done flag: 1 and 9 at the slow corner,
2 in each run at the fast corner. No hold check failed in any run.

5 Failing cases
===============

The target was seen to fail on three bad inputs:

* a core clock of 2.8 ns (``TIMED_ARGS=+period_ns=2.8``, fast corner, tap):
  10 setup violations counted at the banks' inputs (the first at
  30,737.847 ns on ``u_site0.u_bank2.u_macro``, short by 0.009 ns), and
  BENCH FAIL with 40 errors
* the partition's fast SDF with one cell taken out (``SITE_LAYOUT`` pointed
  at a copy): ``fmb_tb.dut.u_site0 has 11101 of 11102 instances annotated``
  for each partition, while the testbench passed
* the typical corner, which has no SDF: ``no delays for the corner typ``

A core clock of 4.0 ns at the fast corner still passed, with no counted
violation, because the paths that the two runs exercise are that short.

6 Not checked
=============

The typical corner was not simulated. The simulator flagged 4 negative
timing checks per partition at the slow corner as infeasible, which were not
traced. The wires from a level's last driver to its own output pins (78 in
the partition, 86 at the top, 0.6 ps at most) are not applied. The testbench
of the working tree, with its pin checks, was run once, at the fast corner
on the tap run, and passed.

Bench fixed
===========

The testbench now reads each output at its output delay before the next
rising edge of its clock, as a receiver would: ``fail{s}_ready`` 3.5 ns before
the edge of ``clk``, the upload outputs 4.5 ns before the edge of ``up_clk``
(commit 22fdf5e). Inputs are still driven at the falling edge. The same
change fixed the order of two processes that share one random sequence where
``clk`` and ``up_clk`` fall at the same instant, and a check of an IR scan cut
short by a TAP reset. The sign-off command's twelve runs give the same logs
as before at both levels. ``make sim-final-sdf`` on the same layouts then
gave the following.

======  =====  =============  ==============================  ====================
Corner  Run    Testbench      Timing violations counted       Annotation
                              (not counted)
======  =====  =============  ==============================  ====================
slow    bist   BENCH PASS     0 (82)                          60,117 of 60,117
slow    tap    BENCH PASS     0 (88)                          60,117 of 60,117
fast    bist   BENCH PASS     0 (0)                           60,117 of 60,117
fast    tap    BENCH PASS     0 (2)                           60,117 of 60,117
======  =====  =============  ==============================  ====================

At the slow corner ``fail{s}_ready`` settles 0.83 ns before it is read and the
upload outputs 0.43 ns before; the bench times the budgets from the clock pin,
not from the mean arrival at the port registers, so it is stricter than the
interface datasheet by the insertion delay. The BIST length check (5,646
cycles at the pins) holds in all four runs.


``make sim-final-sdf`` was run again from a clean clone of commit 22fdf5e on
the same layouts, with the same four results (BENCH PASS, 0 counted
violations; 82, 88, 0 and 2 not counted; 60,117 of 60,117 instances
annotated).
