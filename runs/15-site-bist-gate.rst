.. ===========================================================================
.. 15-site-bist-gate.rst : the BIST gate through reset, site sign-off
.. ===========================================================================

====================================================
Run 15: BIST engine's gate through reset, site PASS
====================================================

The top's sign-off on the layout of run 14 failed ``gatesim`` on the final
netlist in two of 24 runs: ``test=bist`` and ``test=commands`` with the
random start state of seed 2, where site 3 reported a failed BIST run. The
partitions run there from their RTL, beside the top's netlist.

A rerun of sign-off's own build with monitors on the engine showed the cause.
The site's reset came up low at time zero, so its reset pins saw no falling
edge, and the engine sat behind a gate that a reset left closed. Its compare
stage thus kept its random start value (1) until the first run, and the first
comparison after the start set the failure flag. Every gate of a top unit is
open through a reset (specification, section 4.2); the engine's was not.

The fix (commit 3556270) adds a reset hold register on the site clock that
keeps the engine's gate open through a reset and the first edge after it
(specification, section 9.3). It adds one register and 154 um2 of cells, and
widens the partition's core by one site column (0.48 um); the outline is
then 1,464.48 x 1,099.98 um. Sign-off's ``gatesim`` on the top then passed 24
of 24 runs (``--only gatesim``).

The partition was signed off whole twice on this layout: after the fix, and
after the clock-gate assertions of commit aaa278d, which leave the netlist as
it was. Both gave SIGNOFF PASS with 28 checks passed; the figures of the
second are in the following table, and the excerpt is in
``runs/reports/fmb_site-signoff.txt``.

==========================  ===================
Figure                      Value
==========================  ===================
setup slack, slow           +0.413 ns
hold slack, fast            +0.110 ns
IR drop VDD / VSS           0.33 % / 0.24 %
DRC markers, LVS            0, clean
power, full-load window     24.7 mW
synthesized cells           8,972
die area                    1.6109 mm2
mutants caught, all         26 of 30
==========================  ===================

The mutants that survive, and why, are listed in the README. Not judged by
the run: density in DRC, and the inside of the banks, which are the kit's
black boxes.
