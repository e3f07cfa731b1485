.. ===========================================================================
.. 19-bench-checks-mutants.rst : checks at the pins, survivors and proofs
.. ===========================================================================

=====================================================
Run 19: testbench checks at the pins, mutant proofs
=====================================================

The clock-gate and bank-enable rules of the specification were held only by
RTL assertions, which the sign-off command's mutant runs strip. A first bench
file bound checkers onto the bank macro, the clock-gate cell and the
partition's ports. The sign-off design check refused it::

   fail bench/inside: ... tb/fmb_pin_checks.sv:575 bind RM_IHPSG13_1P_512x64_c2_bm_bist,
   :592 bind sg13g2_slgcp_1, :599 bind fmb_site

Its gate-level runs also flatten the clock-gate cells, and its top-level
mutant runs flatten the partitions, so a bound checker would see nothing
there. The file stays as the project's own check (``make check-pins``, with
a failing case for each checker under ``tests/cases/pins_*``), outside the
sign-off bench.

What the sign-off bench can see is the exact length of a BIST run at the
pins: a word offered to a site under BIST is taken exactly 5,646 cycles of
``clk`` after the request (5,639 cycles of the partition, interface datasheet
6.2). A root gate left open makes the site see the request a cycle early, and
two more cycles on entry show at once. The collapse run also gained a phase
that drives every bank's pending queue to its bound of b + 2.

The following table gives the mutant figures of the sign-off command on the
same RTL before and after the bench changes.

=======================  ==============  ==============
Draw                     Before          After
=======================  ==============  ==============
top, all                 26 of 30        28 of 30
top, control             18 of 20        19 of 20
site, all                26 of 30        27 of 30
site, control            19 of 20        20 of 20
=======================  ==============  ==============

The whole runs of run 22 gave 27 of 30 and 20 of 20 at the partition and 29
of 30 and 19 of 20 at the top, with the collapse phase of commit 22fdf5e.

Two survivors held to change no output were given to the equivalence
checker (``make prove-equal-mutants``). The partition's ``site_idle``
mutant (site_ctrl, ``init_done & ~clear_active`` stuck at 1) was proved
equivalent from reset in 0.8 s, and the same edit stuck at 0 was found to
differ, as it must. The walker's ``node1_arrive`` stuck at 1 needs the
partition around it, with a bank model whose output changes only after a
read; the proof from reset was undecided after 547, 813, 1,067 and 1,165 s,
and the partition's own netlist against its RTL was undecided from reset
too. It stays in the pending list, and the target fails on it.

Not done: a bench change that also kills the leaf queue's bit-6 mutant
(site 26) was made after the whole runs and is not part of this release.
