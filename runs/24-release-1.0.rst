.. ===========================================================================
.. 24-release-1.0.rst : release 1.0, make signoff from a clean checkout
.. ===========================================================================

=======================================================
Run 24: release 1.0, make signoff from a clean checkout
=======================================================

Release 1.0 is commit b65a2e1. ``make signoff`` ran on a clean clone of it,
with an empty build folder and an empty ``HOME``, and with the sign-off
command's thread count raised (``SIGNOFF="signoff run -j 10"``). It
synthesized both levels, built them to GDS with their hand-off views, ran the
sign-off command at both levels with ``--release``, and then ``make checks``.
It took 3,702 s (62 minutes) and exited 0.

Two runs of the same kind came before it. The first, on commit 5eb609d,
built the same layouts and gave the same sign-off verdicts, but the strict
antenna deck wrote no report with the default relative check folder, so the
check failed on the missing file. Commit 01200b1 gives the decks an absolute
report path. Its run again gave SIGNOFF PASS at both levels and was stopped
in ``make checks`` once the open-tool proof of top mutant 100 (commits
0e767c4 to b65a2e1) was ready, which changes no layout input.

Before the via fix of run 23, ``signoff run --release`` on the layouts of
commit 22fdf5e passed at both levels (site 30 checks, top 30), so the release
bars added nothing that those layouts missed.

1 Layouts
=========

The final databases are equal to those of the sign-off runs of run 23, built
separately from commit 586f957, so the layout flow repeats exactly. The GDS
files differ only in their time stamps.

==========  ==================  ==================  ===========================
Level       final.odb SHA-256   Cells placed        Die
==========  ==================  ==================  ===========================
fmb_site    c59074391762        11,520              1,464.48 x 1,099.98 um
fmb_top     0bd85e1d92b5        16,396              6,118.08 x 1,243.62 um
==========  ==================  ==================  ===========================

2 Sign-off
==========

::

   SIGNOFF PASS fmb_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fmb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   setup/func/slow_1p08V_125C 0.47367 ns (at least 0), lane[0].u_ingress.pin_valid$_DFF_PN0_/Q to lane[3].u_ingress.fail_ready$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C 0.065464 ns (at least 0), u_tap.u_acknowledge.stage[0]$_DFF_PN1_/Q to u_tap.u_acknowledge.stage[1]$_DFF_PN1_/D
   drop/VSS 0.44028 % (at most 0.5), 4.75 mV at clkbuf_1_0_0_clk (3078.96, 835.769)

The lock check is not applicable in a clone outside the project's tree, which
has no locked limits beside it; ``signoff lock`` passes in the project. The
verdict lists of both levels are in ``runs/reports``, without the lock check's line. The following
table gives the sign-off figures against those of the README.

=====================================  =====================  =====================
Figure                                 This run               README
=====================================  =====================  =====================
site setup / hold                      +0.286 / +0.107 ns     +0.286 / +0.107 ns
top setup / hold                       +0.474 / +0.065 ns     +0.474 / +0.065 ns
site IR VDD / VSS (slow)               0.29 / 0.24 %          0.29 / 0.24 %
top IR VDD / VSS (slow)                0.35 / 0.44 %          0.35 / 0.44 %
site / top power (slow, sign-off)      19.8 / 88.4 mW         19.8 / 88.4 mW
synthesized cells, site / top          8,072 / 8,838          8,072 / 8,838
coverage lines / branches, site        99.6 / 99.7 %          99.6 / 99.7 %
coverage lines / branches, top         99.3 / 96.7 %          99.3 / 96.7 %
mutants all / control, site            93.3 / 100 %           93.3 / 100 %
mutants all / control, top             96.7 / 95 %            96.7 / 95 %
=====================================  =====================  =====================

The site's survivors are 5, proved equal in the module ``site_ctrl`` (case
``equal_site_6``, named after its number in an earlier draw), and 10, which
the pin check catches. The top's are 15, which the pin check catches, and
100 (see section 4).

3 Own checks
============

``make checks`` ran every own check on the final netlists and layouts of
this build. The following table gives each with its result line.

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
four-state reset           9 of 9 runs pass (RTL, synthesized and final netlists, three
                           seeds each), 38 control outputs known
scan shift, site           2 chains of 1,030 flops, pattern out after exactly 1,030 cycles
scan shift, top            8 chains of 1,424 to 1,510 flops, 69 flops without scan
supply sources, top        35 checks, 0 failed
power ratios (slow)        idle 8.5 % (2.156 of 25.362 mW), one site 31.6 % (8.007 mW),
                           no bank enabled in idle
flat timing                +0.271 ns setup (slow, in a partition), +0.065 ns hold (fast,
                           in the top), every mode and corner
pin checks                 24 of 24 runs (12 on RTL, 12 on synthesized netlists), 0 errors
clock report               pass, table in the integration notes, section 4.2
BIST and TAP, routed SDF   4 of 4 runs pass at slow and fast, 60,526 of 60,526 instances
                           annotated, 0 counted timing violations
strict antenna deck, site  0 failing and 0 standing markers
strict antenna deck, top   0 failing and 0 standing markers
mutant proofs              equal_site_6 equivalent and equal_site_6_low not equivalent
                           (equivalence checker), equal_top_100 equivalent and
                           equal_top_100_differs not equivalent (open tools), each as
                           expected
=========================  ==============================================================

The power datasheet (Rangitoto-FMB power) was written again by ``make
power-report`` on this build after the run, with the same figures as the
check.

The proof of top mutant 100 is the open tools' (``scripts/prove_open.tcl``),
since the equivalence checker ended without an answer on it twice (run 19).
Its claim: from any sequence of the free inputs and of each bank's read data,
shared by both designs, the mutant and the unedited ``fmb_site`` agree in
every cycle on every output and on the bank pins wherever the macro acts on
them. The reset is low in the first cycle alone, ``scan_en`` and
``test_mode`` are held low, inputs change only at the clock edge, and every
register without a reset starts at zero in both designs, so the proof does
not cover other start values of those registers. The kit's clock gate is read
as its registers' enable. pdr runs on four fixed register orders side by
side, and order 3 gave the proof; the other three had no answer in 300 s. The
case ``equal_top_100_differs`` (the node 1 word loaded from bank 2) comes out
not equivalent, with a failing trace at frame 521, after the bank clear.

4 Open
======

- Site mutant 10 and top mutant 15 keep a clock gate open that no port
  shows. The pin check catches both, but they survive the sign-off draw, whose
  bench may not bind checks onto the gates (signoff/pending).
- Neither level holds fill, and the kit's density deck fails on both; fill is
  left to the chip (integration notes, section 9).
- The top's VSS drop is 0.44 % of its 0.5 % share.
- The kit's density deck was not run on this build, since it fails on any
  layout without fill (run 21).
- Sign-off's DRC left out the kit's extra rules, as its note says for a level
  of over 10,000 cells.
