.. ===========================================================================
.. 25-mutant-100-proof.rst : proofs of top mutant 100 that were tried
.. ===========================================================================

================================================
Run 25: proofs of top mutant 100 that were tried
================================================

Top mutant 100 (``u_site2.u_walker.node1_arrive`` stuck at 1) loads the
walker's level 1 word from bank 1's read data in every cycle, where the RTL
loads it only in the cycle after a walker read. It survives every bench run,
and it is equal to the RTL only because nothing reads bank 1 between the
walker's read and the last use of that word. Several proofs were tried in
the site partition, whose walker every lane carries. The following table
gives each, in the order tried, on commit 22fdf5e's RTL, which the later
commits do not change.

=====================================================  ==============================================
Attempt                                                Result
=====================================================  ==============================================
equivalence checker, mode reset, budget 1,800 s        no answer after 1,165 s, 1,269 registers of
(run 19)                                               the golden unknown
the same, unset registers chosen after reset,          no answer after about 900 s, no relation
budget 3,600 s                                         between the registers found
open tools on the checker's prepared designs:          proved, pdr at frame 14, 42 s in all
miter, scorr -F 3, pdr
open tools reading the RTL (first project script)      no answer, pdr at frame 468 after 300 s
the same with the draft's form of the bank-pin         no answer, pdr at frame 258 after 337 s
compare
the same, register order permuted with seed 3          proved, 106 s
pdr on four fixed orders side by side (commit          proved by order 3, 388 s; in the release
0e767c4)                                               run 367 s
=====================================================  ==============================================

pdr's search on this miter depends on the order of the registers, and the
proof that the first attempt found in 42 s came from the order in which the
checker's prepared designs list them. The project's script therefore runs
four fixed orders side by side and takes any answer, each being sound. The
failing case ``equal_top_100_differs`` came out not equivalent on every
version of the script (failing trace at frame 521, after the 512-cycle bank
clear), and the script stops on a clock gate of another form (seen once, on
a copy that clocks ``u_mbist`` with ``clk & mbist_active``).

Not settled: the proof rests on one order of four, so an RTL change may
leave it without an answer again, and it takes the registers without a
reset as starting at zero in both designs.
