.. ===========================================================================
.. 16-top-signoff.rst : sizing ECO on the routed top, whole sign-off
.. ===========================================================================

=============================================
Run 16: sizing ECO and whole top sign-off
=============================================

Flat timing on the layout of run 15's partition (commit dd7e1c9) failed by
0.115 ns at the slow corner, on a path of the top alone: from
``u_merge.last_site[1]`` to ``u_merge.merge_memory[0][33]``, through three
repair buffers on long wires of the south band. Sign-off of the top had it at
+0.048 ns, the flow at +0.487 ns. The flow read its extracted wires at their
nominal capacitance at every corner, where sign-off takes 12 % more at the
slow corner; the 0.8 ns that the repair keeps in hand was meant to cover that
and did not on this path.

Two trials came first, and were dropped:

=============================================  =====================================================
Trial                                          Result
=============================================  =====================================================
repair on routed wires with corner-scaled      772 buffers added; the second detailed routing ended
capacitance and 0.4 ns in hand                 with 77,734 markers, and the extraction found 2,304
                                               nets touching another net
the partition's views also taken from scaled   the top's placement moved, global routing overflowed
parasitics                                     at the south band near x 2,690 um and detailed
                                               routing failed (81,325 markers) before any repair
=============================================  =====================================================

A third attempt on the failed routing of the first trial, a second antenna
repair and legalization after the repair round, left 77,827 markers and was
dropped with it.

The layout of commit 5a629f9 keeps the repair and the views as before, and
adds a stage after routing (``9_eco``) that reads the routed top with each
corner's capacitance scaled as sign-off scales it and only resizes cells,
aiming at 0.3 ns in hand. The router then mends the nets whose cells changed,
with no marker. The flat timing check reads sign-off's own parasitics of both
levels (commit 04af291).

The figures of the layout are given in the following table.

=========================================  ==================  ==================
Figure                                     Flow, scaled wires  Sign-off / check
=========================================  ==================  ==================
setup slack, slow corner                   +0.301 ns           +0.302 ns
hold slack, fast corner                    +0.097 ns           +0.099 ns
flat timing, setup (slow) / hold (fast)    -                   +0.136 / +0.094 ns
static IR drop VDD / VSS                   -                   0.32 % / 0.42 %
router markers, antenna violations         0, 0                0, 0
=========================================  ==================  ==================

The worst flat path is ``u_merge.last_site[1]`` to
``u_merge.merge_memory[1][30]``, in the top, 0.17 ns below sign-off's figure
for the same layout. The flat design times the partitions from their routed
netlists and sign-off from their views; the cause of the difference on a
path of the top alone was not traced.

The top was then signed off whole with ``signoff run signoff/fmb_top.toml``
on the layout built from commit aaa278d, right after the partition's run 15
on the same commit. The run gave SIGNOFF PASS with 30 checks passed in 38
minutes, most of it the kit's deck (2,297 s, main and extra rules, no
marker); the excerpt is in ``runs/reports/fmb_top-signoff.txt``. The deck
and LVS take the partition as a black box verified by its own run, and the
levels check passed against it. Its main figures are sign-off's setup +0.302
ns and hold +0.099 ns, 110.3 mW on the full-load window, and 8,838
synthesized cells.

Not judged by the run: density in DRC (the check notes it), the inside of
the partitions and banks, which their own runs and the kit cover, and the
top's timing with the partitions flat, which the project's check covers.

The project's own checks (``make checks``) on the same layouts of both
levels gave four-state 38 of 38 control outputs known after reset on the RTL,
synthesized and final netlists (seeds 1 to 3), scan shift through the 2
chains of the partition and the 8 of the top (1,492 to 1,637 cycles), power
ratios of 7.7 % in idle (2.43 of 31.74 mW) and 30.9 % with one site busy
(9.82 mW) with no bank enabled in idle, and the flat timing above. Each of
these checks, and the assertion cases, stopped on its bad case.

Mutants that the top's run leaves alive, with the reason each one survives:

==============================================  ===================================================
Survivor                                        Reason
==============================================  ===================================================
5: ``mbist.v`` ENTER label, ``settle`` only     the first BIST run after a reset spends two more
                                                core cycles in ENTER; the bank-enable rules hold,
                                                the specification gives the run's length only as
                                                about 5,700 cycles, and the TAP that reads the
                                                result samples once a TCK period, 4.6 core cycles
6: ``pending_queue.v`` lookup of a whole entry  level 1 slot 4, which no run fills: a level-b queue
                                                held at most b+2 entries (plan, section 3.6), and
                                                slots fill lowest first
18: ``site_wake.v`` quiet count                 the gate never closes; caught by the assertion
                                                ``gate_closes`` in RTL runs (``make
                                                test-assertions``), which the mutant runs on
                                                netlists do not carry
100: ``dump_walker.v`` node 1 arrival           equivalent: during a DUMP only the walker reads
                                                bank 1, and the bank holds its output between reads
104: ``fail_ingress.v`` word pending            keeps a site's gate open while the site idles; no
                                                port shows it, and no assertion covers it yet. The
                                                site's clock tree up to its register-level gates
                                                would then run in idle, which raises the idle
                                                ratio of ``make check-power-ratios``; by how much
                                                was not measured
==============================================  ===================================================

The reasons for survivors 6 and 100 were found by reading the RTL; the
queue bound by a scratch copy of the RTL with a counter of queue entries,
over all twelve bench runs. The bench runs and mutant draws behind this
table were made with the sign-off command's ``--only bench,mutants`` on the
RTL with and without the three assertions, and left the same survivors.

The partition's survivors (run 15) are of the same kinds: its BIST gate held
open and its engine clocked on the falling edge (caught by
``clock_only_in_run`` and ``engine_clock_phase`` in RTL runs), level 2 slot 4
and level 1 slot 5 of the queues, and a condition of ``site_idle`` that is
equivalent once a reset has passed, because ``init_done`` is low only while
a CLEAR is requested or runs, which the BIST decision already excludes.
