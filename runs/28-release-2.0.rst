.. ===========================================================================
.. 28-release-2.0.rst : release 2.0, the respin that folds eco1 in
.. ===========================================================================

========================================================
Run 28: release 2.0, the respin that folds eco1 into RTL
========================================================

Release 2.0 is a new set of base layers. The banks are held inert in test
mode by the RTL instead of by the metal change eco1, the spare groups stand
beside the logic that they serve, ``jtag_tap`` and ``bist_seq`` stand in the
west end with a register stage beside each partition's BIST pins, the
partition clock pins are set again on the routed top, and the scan ports
have budgets by mode. eco/eco1 and its two configurations left main; release
1.2 builds from its own commit, 80b4f17. The runs below decided each step,
and ``make signoff`` from a clean checkout closed it (section 6).

1 Bank gates
============

``fmb_site`` holds every bank's ``A_MEN`` low while ``test_mode`` is high,
and the BIST port's ``A_BIST_MEN`` and ``A_BIST_EN`` with it, each gate
between the last register and the bank pin (specification, section 11). The
first routed site gave sign-off setup slack +0.038 ns, on a path from
``u_path.l2_valid`` into bank 2's ``A_DIN[2]`` through two delay cells of
hold repair (1.85 ns of them), with 1.3 ns slews on its first nets. The
enables themselves had +0.11 to +0.32 ns. The layout with the new spare
groups (section 3) placed the channels again, and sign-off then gave the
following worst setup slack into each enable at slow in the functional mode,
with sign-off's parasitics.

==========  ==============  ==============
Pin         Release 1.1     Release 2.0
==========  ==============  ==============
bank 0      +0.403 ns       +0.302 ns
bank 1      +0.425 ns       +0.194 ns
bank 2      +0.351 ns       +0.402 ns
bank 3      +1.653 ns       +1.618 ns
==========  ==============  ==============

Every enable meets setup with the gate, so every bank is held on its enable,
the datasheet's way, and no strobe is gated. Synthesis folds ``test_mode``
into the last stage of each enable, which cost about 300 cells and 0.11 ns of
the partition's estimated period. Bank 1's enable, at +0.194 ns, is now the
partition's worst setup path, where release 1.2's was a bank read path at
+0.371 ns.

2 Top placement
===============

The first two top layouts of the 2.0 netlist stopped at global routing
(GRT-0116). The first, with timing-driven placement and no region for the
BIST stages, ended with 369 gcell edges short of tracks in the south band
east of the centre. The second held the four ``bist_port`` stages in small
exclusive regions beside their partition's pins: global placement grew from
2.00 to 2.46 mm of wire, the placer spread the dump lanes' credit buffers
(``lane[N].u_dump.record_memory``) along the south band, into the channels
and up to the north band (55 to 265 mm of their nets' wire), and global
routing ended with 6,849 edges short. The stages' registers were then placed
one a row in the same boxes and held firm, and global placement ended at
2.04 mm, but global routing still ended with 478 edges short, in a column at
x 2,981 to 2,995 um across the south band beside a strap of the top's grid.

The same placement run on the constraints of the commit before gave 2.22 mm,
so the timing-driven weights, not the netlist, spread the cells. Without
them global placement ended at 1.70 mm, global routing closed with no edge
short, and setup slack at global route was +1.01 ns against +0.19 ns. The
top's global placement is therefore routability driven alone.

.. code-block:: text

   timing driven, regions    GPL-1018 Final HPWL (um): 2458511   GRT overflow 6849
   timing driven, firm       GPL-1018 Final HPWL (um): 2042531   GRT overflow  478
   routability only, firm    GPL-1018 Final HPWL (um): 1697834   GRT overflow    0

``jtag_tap`` and ``bist_seq`` stand in a region of the west end, x 15.84 to
96.48 um and y 1,047.06 to 1,239.84 um, which keeps a strip of 12 um along
the west edge free for buffers. Its 294 cells, the two units' 106 registers
among them, stand from x 15.84 to 89.89 um. In release 1.2 those registers
stood from x 4 to 790 um.

3 Spare groups
==============

The partition's groups stand in the upper channel beside the control pins of
banks 0 and 1, in the lower channel beside those of banks 2 and 3, east of
the column beside the dump walker, and at the input FIFO. The top's lane and
root groups hold their flops on the free clock and the TAP group on ``tck``,
and the merge, crossing and configuration groups hold no flops. The routed
layout built before this change had 10 spare outputs with no free via
position, eco1's two among them, four covered by their group's tie nets and
six by other nets. Each spare output now keeps one via position free under a
routing blockage of 0.29 um on Metal2 and Metal3. A first form that blocked
the whole pin outline gave 123 shorts to the tie nets in the check-only
route. Positions and distances are in the specification, section 6.9.

4 Partition clock pins
======================

After routing and extraction the top measures each partition's offset from
the mean arrival of its own flops at slow and sets the buffers in front of
the pin again (``flow/top/clock_pins.tcl``). On an earlier layout of the 2.0
top it brought ``u_site2`` from -0.111 to +0.012 ns, ``u_site0`` from -0.064
to -0.031 ns and ``u_site1`` from -0.052 to -0.018 ns in one pass, with seven
buffers added or resized and ten nets touched, and the router moved the
wires of one other net beside them. On the release layout every pin already
lay within 0.05 ns and the step changed nothing:

.. code-block:: text

   clock pins: u_site0     -0.012   -0.012   +0.007   +0.007  buf_8 buf_8
   clock pins: u_site1     +0.017   +0.017   +0.005   +0.005  buf_8 buf_8
   clock pins: u_site2     -0.023   -0.023   -0.002   -0.002  buf_8 buf_8
   clock pins: u_site3     -0.015   -0.015   +0.011   +0.011  buf_8 buf_8

The columns are slow before and after, fast before and after, in ns, and the
buffers in front of the pin.

5 Scan port budgets
===================

The top's scan ports take 40 % of the shift period in shift, 16 ns, and a
token 10 % of the core period in func and bist, 0.87 ns, where release 1.2
took 40 % in every mode. A first form gave them no share outside in func and
bist, which sign-off's sdc check refused in both modes ("max above 0"), in
the top's whole run and in CI's early check. Capture is timed by the shift
mode (specification, section 7.4).

6 Release build
===============

``make signoff`` ran on a clean clone of commit 90603ff, the release
commit, with an empty build folder, an empty ``HOME`` and ``SIGNOFF="signoff
run -j 12"``. It synthesized both levels, built both to GDS with their
hand-off views, ran the sign-off command with ``--release`` on both levels
and then ``make checks``, and exited 0 after 4,639 s (77 minutes).

The final databases have the SHA-256 prefixes 1414cacb8236 (site) and
5100cd26b816 (top), equal to those of the project's own build from which
runs/signoff.csv was recorded.

::

   SIGNOFF PASS fmb_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fmb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable in a clone outside the project's tree. In
the project, ``signoff run --only lock`` passes for both levels. The verdict
lists are in ``runs/reports``, without the lock check's line. Sign-off's notes say what it did not run: the
kit's extra DRC rules (a release of over 10,000 cells), the density check,
and the equivalence checks with ``test_mode`` high.

The figures of runs/signoff.csv come from a run with ``--record`` of every
check but drc and lvs on the same layouts, since sign-off writes its record
only in a run of its own. That run was made in the project's build at commit
1412491, whose layout inputs are those of the release commit and whose
databases have the same prefixes as the release build's. This record first
named commit c3e8d32 for it, which the repository does not hold, and the
commit message of 9dfd88b names 1412491. The commits after 90603ff change
records, documents and the pictures, which ``make figures`` and ``make
power-report`` wrote in the same clone after the run, and how the placed
check and the Makefile are written (458f1e5, ef4fd9b), which give the same
verdicts on the release layouts; none changes a layout input.

7 Own checks
============

``make checks`` in that run gave the following.

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
four-state reset           9 of 9 runs pass (RTL, synthesized, final), 38 control
                           outputs known
scan shift, site           2 chains of 1,030 flops; 4 of 4 banks watched over 3,348
                           cycles with 2 captures, 0 accessed or switched
scan shift, top            8 chains of 1,351 to 1,594 flops; 16 of 16 banks watched over
                           5,040 cycles with 2 captures, 0 accessed or switched
placed top                 supply sources and spare groups, 55 checks, 0 failed
routed site and top        68 checks in each mode at the site, 60 at the top, 0 failed;
                           380 of 380 and 444 of 444 spare pins with a clear access point
power ratios (slow)        idle 9.4 % (2.428 of 25.887 mW), one site 32.4 % (8.379 mW),
                           no bank enabled in idle; banks in scan shift 3.084 mW, 0
                           enables
IR along the south buses   largest sum 0.717 % (VSS, ``u_site1``) against 1.6 %; VDD
                           0.479 to 0.542 %
flat timing                +0.194 ns setup (slow, bank 1's enable in ``u_site1``),
                           +0.072 ns hold (fast, in the TAP), every mode and corner;
                           partitions' flops 0.015 to 0.054 ns ahead of the top's at
                           slow
pin checks                 12 of 12 runs on the RTL and 12 of 12 on the final netlists,
                           0 errors; 380 test-mode edges at each bank, 0 accesses, 0
                           ``A_BIST_EN`` changes; every bank pin low and still across
                           each ``test_mode`` change
clock report               pass: registers on the partition port paths within 0.321 ns
                           (slow) and 0.155 ns (fast) across the levels
BIST and TAP, routed SDF   4 of 4 runs pass at slow and fast, 60,102 of 60,102
                           instances annotated, 0 counted timing violations
strict antenna deck        0 failing and 0 standing markers at both levels
mutant proofs              equal_site_5 equivalent, equal_site_5_low not, equal_top_100
                           equivalent, equal_top_100_differs not, each as expected
=========================  ==============================================================

The project's build ran the same checks first, and two failed there, which
led to the last two script changes before the release commit. The routed
top's constraint check counted six reset endpoints unconstrained in shift,
which the reset pins reach through the test bypass bounded by
``set_max_delay`` as sign-off accepts (ef03fdd). The timed BIST run failed at
both corners on the bench's check of ``fail{s}_ready`` 0.1 ns after a core
reset and on the cells' checks inside the new test mode window (80d970a).
The density deck was not run (signoff/pending).

8 Before and after
==================

The following table gives the figures of release 2.0 against those of
release 1.2 (runs/27).

=======================================  =======================  =======================
Figure                                   1.2                      2.0
=======================================  =======================  =======================
site setup / hold, sign-off              +0.374 / +0.094 ns       +0.194 / +0.070 ns
top setup / hold, sign-off               +0.380 / +0.065 ns       +0.438 / +0.072 ns
flat timing setup / hold                 +0.367 / +0.065 ns       +0.194 / +0.072 ns
site IR, VDD / VSS (slow, sign-off)      0.278 / 0.249 %          0.265 / 0.243 %
top IR, VDD / VSS (slow, sign-off)       0.359 / 0.379 %          0.430 / 0.396 %
south-bus IR, largest sum                0.711 %                  0.717 %
site / top power (slow, sign-off)        19.88 / 89.38 mW         19.96 / 89.41 mW
idle / one site against full load        9.1 / 32.0 %             9.4 / 32.4 %
banks in scan shift (slow)               3.19 mW                  3.08 mW
placed cells, site / top                 11,653 / 16,790          11,739 / 15,667
spare cells, site / top                  114 / 168                152 / 180
synthesized cells, site / top            8,072 / 8,838            8,370 / 8,979
clock skew across the levels, slow       0.256 ns                 0.321 ns
partitions' flops against the top's      0.08 to 0.17 ns ahead    0.015 to 0.054 ns ahead
(flat, slow)
``u_tap`` and ``u_bist`` registers, x    4 to 790 um              15.84 to 89.89 um
longest scan chain                       1,525 flops              1,594 flops
mutants all / control, site              96.7 / 100 %             96.7 / 100 %
mutants all / control, top               96.7 / 95 %              93.3 / 90 %
=======================================  =======================  =======================

Where 2.0 holds a figure less well, the cause is as follows. The site's
setup slack is that of bank 1's enable, which now carries its gate on the
one-cycle update path (section 1). The site's hold slack, +0.070 ns, is on
the path from ``scan_in[1]`` into the first flop of that chain at the fast
corner, in the functional mode, where release 1.2's worst hold path was
+0.094 ns; repair leaves hold at its margin on such short paths. The top's
IR drop peaks in the north band above ``u_site0``, at x 488 to 601 um, over
the feeders that now also carry the current of the TAP and BIST sequencer in
the west end. The skew across the levels grew with the top's clock tree,
whose mean insertion delay at slow rose from 2.665 to 2.834 ns once the
west end held clocked cells 2.9 mm from the clock pin, while the partitions'
offsets fell. The
synthesized cells grew by about 300 in the site, where synthesis folds
``test_mode`` into the banks' enables. The top's placed cells fell by 1,123,
since placement without timing weights needed fewer repair buffers. The
top's mutant figures are of a new draw over the new RTL (section 9).

9 Open
======

- The top's draw over the 2.0 RTL leaves survivors 18, 23 and 104 (all or
  control), each of which keeps a root clock gate open where no port shows
  it. The pin checks catch the same edits (cases pins_wake_count,
  pins_bist_gate_test and pins_wake_pending_inverted), but the sign-off bench
  may not bind checks onto the gates (signoff/pending). Survivor 100 is
  proved equal to the RTL, as in release 1.2. The site's draw leaves survivor
  5 alone, the edit of release 1.2's survivor 6, proved equal.
- The flat timing check puts ``u_site2``'s flops 0.054 ns ahead of the
  top's at slow, against the 0.05 ns aim that the clock-pin step meets by
  its own measure (-0.023 ns). The step takes the partition view's insertion
  delay and its own extraction; the flat check takes every flop on
  sign-off's parasitics (signoff/pending).
- Neither level holds fill, and the kit's density deck was not run.
- The gates on the banks' enables are seen by neither scan nor BIST; the
  chip's test program needs a functional pattern (integration notes).
- Sign-off compares the logic with ``test_mode`` low only, so the behaviour
  in test mode rests on the project's scan shift check and pin checks.
- The timed runs leave out the cells' checks inside each test mode window,
  since the bench runs ``clk`` at its functional period there.
- The clock-pin step moved the wires of one untouched net on an earlier
  layout; it changed nothing on the release layout.
- The spare access check models pin access by geometry; no trial metal-only
  reconnect was run.

10 Runs that failed or were dropped
===================================

Besides the attempts of sections 1, 2 and 5, the following runs did not
stand.

===========================================  ==============================================================
Run                                          Result and what followed
===========================================  ==============================================================
CI on commit a53551a                         FAIL at the top's early check, sign-off's sdc check on the
                                             scan budgets of 0 ns; mended in d3c0caf
a whole sign-off of both levels with         refused: sign-off writes the record only in a run of its own,
``--release --record``                       not in a release run; the record came from a run of every
                                             check but drc and lvs (commit 1412491)
a whole sign-off of the top while an         refused, since another run used the same folder; run again
earlier one still ran                        after it
the TAP pins moved to the south of the west  the top's tree latency rose 0.11 ns instead of 0.31 ns with the
edge, on the 1.2 netlist                     TAP in the north-west corner, but the BIST hop grew; dropped,
                                             since the pins are part of the chip's interface
the top's root spare group at the middle of  it stood on the supply tap under the clock pin, and
the root gate row                            ``scan_out[7]`` missed setup by 4.2 ns in func; moved beside
                                             the four site root gates
===========================================  ==============================================================
