.. ===========================================================================
.. 32-release-2.4.rst : release 2.4, power and top area recovered
.. ===========================================================================

=====================================================
Run 32: release 2.4, power and top area recovered
=====================================================

Release 2.4 recovers the power and the top's area that the mends of release
2.3 cost, with the behaviour of release 2.3 at the ports of ``fmb_top`` and
``fmb_site`` unchanged. The ports, pins, outline, clocks, modes, corners and
locked limits are those of release 2.3, which builds from 3095a60. Both levels
were laid out again and signed off once.

1 Power at full load
====================

Release 2.3 missed release 2.2's targets at full load at slow, 21.6 mW of
standard-cell power and 8.54 mW of logic, at 23.37 and 9.08 mW. The four sites
took 1.86 mW more than in 2.2: their 69 new registers of the claim windows
were clocked in every cycle from the free-running tree, with the leaf buffers
and the tree above them, and selected by fail number through eight-way
multiplexers. ``make check-power-ratios`` now judges both targets and the idle
target of 2.28 mW beside the ratios, and fails on the figures of the 2.3
layouts (case ``power_targets_2_3``).

Each attempt was laid out in full and measured by ``make check-power-ratios``
on its final layouts. The figures are in mW at slow.

======  ===================================================  ==============  =====  =====  =====
Build   Change                                               Standard cells  Logic  Idle   Top
                                                             at full load                  cells
======  ===================================================  ==============  =====  =====  =====
2.3     (3095a60)                                            23.374          9.083  1.823  15,761
1       claim windows held by fail age, 21 bits in place of  22.419          8.724  1.822  16,844
        48; push number loaded at the collapse; the fail
        and collapse counts' upper bits loaded on a carry
        (404ce85)
2       every counter's upper bits on a carry; synthesis     20.915          8.493  1.783  15,172
        gates up to eight registers, the fanout limit, in
        place of five or six (c525b4c, 89bb10a)
3       the partition's early port registers delayed         21.012          8.501  2.205  15,662
        (94adfec)
4       the top's repair on global routes on estimates that  20.990          8.459  1.753  14,390
        foretell the extraction (39cb1bd), released
======  ===================================================  ==============  =====  =====  =====

The claim windows are the same windows read differently. A fail's pops and
pushes are held by its age, the number of fails issued since it, and move on
by one age at each issue, so the window of bank b is its first b pop bits and
its first five push bits, without a selection by fail number. The bits that
lie beyond a window are not kept. The twelve bench runs and seven random
seeds gave the same results on the RTL, the sign-off bench's claim cases
among them, and site mutant 94, which loads the push number in every cycle but
a fail's exit, is proved equal to the RTL from reset (case ``equal_site_94``).

Before build 1, the eight numbered slots were tried with one enable a slot,
in synthesis alone: optimization reduced each bit's enable to its own, so
synthesis gated none of them, with a fewest-bits bound of 1, 4 or 6 alike,
and that form was dropped. The age windows of build 1 are small sets too and
stay on the free clock, 21 registers in place of 48. Build 1's routed top
then needed 1,436 cells of repair (section 3). In the second, synthesis gates fell from 362 to 283 in the partition and from 516 to
395 at the top, and the tree above the gates lost 0.54 mW. Its top failed the
tree-stage skew report (section 2), so its figures were measured on a run with
the report's margin set to zero and were not released. Build 3 brought a jump
of idle power, 0.46 mW in the top's logic, from hold buffers on the fail
inputs that the bench drives in idle: build 3's top held 2,067 hold cells,
build 4's 1,173.

2 Skew across the levels
========================

Build 2's top stopped at the tree-stage report: the partition-path registers
spread 0.440 ns across the levels against 0.41 ns. The partition's 108 port
registers spread 0.183 ns, against 0.077 ns in 2.3: nine of them on two leaves
of the free clock lay 0.10 to 0.12 ns before their mean at slow, ahead of
those behind the register-level gates. The partition's tree stage now gives
such registers one delay buffer before their clock pins (``sg13g2_buf_2`` and
``sg13g2_buf_1`` on this build), and they lie -0.055 to +0.032 ns about their
mean. The report then gave 0.260 ns.

3 Top repair on global routes
=============================

With the port-register step, the top's routed layout kept +0.029 ns of setup,
below the floor of +0.15 ns. Detailed routing took the merge paths of the
south band from +0.20 ns on global routes to -1.40 ns, for example a
``sg13g2_nand3_1`` driving 434 um of wire to the merge memory at 1.79 ns of
slew, and repair after detailed routing stopped at +0.03 ns. Build 1 had lost
the same paths to -1.03 ns and its repair took 1,197 buffers. Repair on global
routes worked on the platform's wire values, on which that driver looked fast
enough. Two trials ran from build 3's tree:

=============================================  ==============  ================  ===========  ===========
Top, slow, from the same tree                  setup on the    setup after        hold cells   placed cells
                                               routed layout   repair                          
=============================================  ==============  ================  ===========  ===========
as build 3                                     -1.402 ns       +0.030 ns          2,067        15,662
0.6 ns more setup uncertainty at the merge     -0.244 ns       +0.407 ns          2,011        15,709
memory during repair on global routes
repair on global routes on estimates that      +0.369 ns       +0.470 ns          1,173        14,390
foretell the extraction
=============================================  ==============  ================  ===========  ===========

The second stands (39cb1bd). With the extraction forecast, hold repair on
global routes took 480 cells in place of 1,243, and repair after detailed
routing added 203 cells, against the cap of 300.

4 Checks and cases
==================

Counting reaches the saturation of a 32-bit counter only after 2^32 - 1
events, which no bench run reaches, so the sign-off bench cannot see site
mutant 16, which lets the low bits of ``solid_fails`` wrap at its top.
``make check-counters`` runs a testbench of the site controller that sets
each counter near a carry or three below its top before it counts, and
catches the same edit (case ``counters_wrap``, 23 errors). The change of the
counters' carries is tested by it as well.

The site RTL moved the top's draw by one: the walker's mutant is 100 (99
before), proved as before, and the wake mutant 105 (104), caught by the pin
checks. The scan shift case ``scan_gate_before_register`` names the nets of
the new placed netlist.

The first candidate's ``make checks`` failed the open-tool proof of the
walker's mutant: pdr left ``equal_top_100`` undecided after 300 s on each of
its five register orders. abc's ``dprove`` proved it in 23 s, and the proof
now runs it beside the five orders (5b96b15); ``equal_top_100_differs`` is
still found unequal. A release run started on bba5209 was stopped at its
site sign-off for this.

5 Release run
=============

The release commit is 5b96b15. ``make signoff`` ran on a clean clone of it,
with an empty build folder and an empty HOME, and ``SIGNOFF="signoff run -j
10"`` on the make command line. It synthesized and laid out both levels and
signed off the site and then the top with ``--release``. The final databases
have the SHA-256 prefixes a4592a114fc9 (``fmb_site``) and 849a65736e68
(``fmb_top``), equal to those of the candidate build from which the power
figures, the stage table and runs/signoff.csv come.

.. code-block:: text

   SIGNOFF PASS fmb_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fmb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The figures of both levels against release 2.3 follow.

======================================  ===============  ===============
Figure                                  release 2.3      release 2.4
======================================  ===============  ===============
setup / hold, site (ns)                 +0.553 / +0.088  +0.572 / +0.095
setup / hold, top (ns)                  +0.355 / +0.078  +0.476 / +0.081
flat check setup / hold (ns)            +0.355 / +0.078  +0.475 / +0.081
placed cells, site / top                11,441 / 15,761  11,301 / 14,390
cells added after detailed routing      191              203
standard cells at full load, slow (mW)  23.37            20.99
logic at full load, slow (mW)           9.08             8.46
clock network at full load, slow (mW)   14.22            12.46
idle, slow (mW)                         1.82             1.75
skew across the levels, tree / routed   0.288 / 0.255    0.260 / 0.307
port registers about their mean, top    0.418            0.450
clock slew, typical, site / top (ps)    145.8 / 139.7    141.6 / 140.2
reset bound to a ready, slow (ns)       4.484            2.969
south-bus IR, largest (%)               0.702            0.723
mutants, site / top (%)                 96.7 / 93.3      93.3 / 93.3
======================================  ===============  ===============

The release run's own ``make checks`` passed every check, and ``make
signoff`` exited 0 after 6,888 s. Its checks gave the following lines.

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 1378 to 1589 cycles, 16 banks quiet
   check_placed: fmb_top, mode func, 61 checks, 0 failed
   pin table: PASS
   power ratios: PASS in 116 s
   load cells 20.990 mW (target 21.60) met, load logic 8.459 mW (8.54) met, idle cells 1.753 mW (2.28) met
   ir south bus: PASS, largest sum 0.723 % (VSS u_site1) against 1.600 %
   flat timing: PASS
   clock offsets: PASS
   reset bound: PASS
   test_mode timing: PASS
   views check: PASS
   clock report: PASS
   timed slow/fast: 8 runs, 0 counted timing violations
   deck markers: PASS, 0 failing markers (antenna, site and top)
   equal_site_5, equal_site_94: equivalent; equal_top_100: equivalent (dprove)
   COUNTERS PASS

The kit's density deck ran on the candidate build's GDS, whose records
equal the release run's but for the dates in their library and cell headers.
It gives the site 27 markers in 13 rules and the top 173 in 12, as neither
holds fill (signoff/pending). The stage table was read on the candidate
build, whose databases the release run rebuilt byte for byte. CI
(``.ci/run`` on a clean clone, empty HOME) passed on 5b96b15 in 1,033 s and
on 816b60f, whose later commits change only documents, records, the
datasheet generator and the pictures, in 1,175 s.

Three runs on the way failed and decided what followed:

- The candidate's sign-off failed its record check at both levels, since the
  figures moved beyond 2 % (site: 8,285 synthesized cells against 8,500, 19.28
  mW against 19.85 mW). A sign-off with ``--record`` alone, site then top,
  renewed runs/signoff.csv (bba5209); the command refuses ``--record`` beside
  ``--release``.
- The candidate's ``make checks`` ran while the top's sign-off was still
  running, so the checks that read the last sign-off run (flat timing, clock
  offsets, hand-off parasitics, views, south-bus IR, reset bound and
  ``test_mode`` timing) took the top of release 2.3 and failed or gave its
  figures; for example the flat check put the partitions 0.088 to 0.214 ns
  ahead at slow. Run again after the top's sign-off, each passed, and the
  release run's own checks, which follow its sign-off, agree.
- The same ``make checks`` found ``equal_top_100`` undecided (section 4).

6 Noticed and left alone
========================

- The top's port registers lie up to 0.450 ns from their mean at slow,
  within sign-off's 0.5 ns: the port-register step aims at 0.40 ns on global
  routes, and ``lane[1].u_ingress.fail_ready`` came out 0.05 ns further on
  the routed top.
- Sign-off's clocks check counts 215 port registers in the partition and
  gives them within 0.152 ns of their mean, where the partition's step and
  the clock report count 108 and give 0.055 and 0.054 ns.
- The clock report gives the top's ``up_clk`` port registers within 0.202 ns
  of their mean and sign-off within 0.086 ns, on port sets that differ.
- The estimate that foretells the extraction put the top's global routes at
  +0.357 ns before repair, where the platform's values gave +0.151 ns, and
  the routed top then kept +0.369 ns, so the forecast is the nearer of the
  two on these paths.
- The partition's port-register step repeats the insert, measure and remove
  sequence of the top's port-register step, as the top's step already
  repeats its group step's; a shared procedure would serve all three.
- The paths from the top's ``scan_in`` pins were not measured on this build
  for the integration notes, only those to ``scan_out``.
