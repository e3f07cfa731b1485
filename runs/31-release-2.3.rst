.. ===========================================================================
.. 31-release-2.3.rst : release 2.3, four RTL faults mended at the ports
.. ===========================================================================

=====================================================
Run 31: release 2.3, faults at the ports
=====================================================

Release 2.3 mends four faults that a check of the release 2.2 RTL at the ports
of ``fmb_top`` and ``fmb_site`` found against the requirements and the
interface datasheet, narrows two exemptions of the project's checks, and
corrects eight points of the interface datasheet. Both levels were laid out
again and signed off once. The ports, pins, outline, clocks, modes, corners
and locked limits are those of release 2.2, which builds from 152f63e. The
testbench is no longer locked and gained a test for each fault, which fails
on the 2.2 RTL and passes on 2.3.

1 Fail rate with a short free list
==================================

Issue rule 3 issued a fail only into an empty pipeline while any free list
held fewer than four entries. With three leaves left and the map otherwise
full, a site took one fail in about 12 cycles, whether or not the fail
needed an entry:

==========================================  ===============  ===============
200 fails into existing leaves, full rate   release 2.2      release 2.3
==========================================  ===============  ===============
three entries left in bank 3                2,002 cycles     339 cycles
three entries left in bank 2 or bank 1      the same         the same
==========================================  ===============  ===============

Dropping the rule alone lets three fails in flight claim the last entry
(design review, R18). A claim is now judged in the fail's cycle 0 on the
bank's count register, with the entries that the last b fails took added
back and those that the last five fails freed left out, and must exceed b.
The count register and one bit a fail and bank take a pop or push from the
second cycle after it, so every pop or push still to come belongs to a fail
inside those windows, no claim meets an empty list, and the outcome is a
function of the stream. The interface datasheet, section 3.2, states it, and
the reference model follows it. The cost is up to one, two and three unused
entries of banks 1 to 3, and an entry freed by a collapse is granted from the
sixth fail after it.

Two consequences were mended with it. Drops now meet other fails in flight,
so a younger fail into a region whose overflow flag is being set takes the
flag, and a region counts one overflow. Only a collapse or a flag write takes
an issue gap, so a drop into a flagged region costs no cycle.

The first bench runs caught the rule at the full rate but not the windows:
seven mutants of the window bits survived (site 76.7 % caught), since fails
two cycles apart leave every recent pop and push still to come. Claims
behind fails spaced 3 to 13 cycles apart, at every window position, caught
all seven.

2 BIST status and select
========================

With ``tck`` stopped across a run, BIST_STATUS read the run before with
``done`` high (14'h0406 where 14'h0442 was due), because the result fields
were loaded only where the TAP saw the synchronized done flag rise, and a run
between two TCK edges never shows it low. They are now also loaded at the
edge at which the TAP sees the acknowledge of its own request. With
``trst_n`` 4 to 18 ns after the Update-DR of a start, the select was cleared
after ``bist_seq`` had taken the request, which gave a run on no site. The
select is now loaded only at a start and has no TAP reset. On 2.3 the sweep
of ``trst_n`` from 0 to 30 ns drops the request at 3 or 4 of 16 delays and
gives a whole run at the others.

3 Upload at a core reset
========================

The read side of the upload FIFO went on loading records for two ``up_clk``
edges after the fall of ``rst_n``, while the core's reset tree cleared the
write side's pointers and the merge FIFO at any phase of the write clock, so
a write could put a merge word into a slot not yet read. Three designs were
tried:

- The read side stopped by a reset synchronizer that the pin clears at once.
  The reset-bound session measured the stop at 7.17 ns after the fall at slow
  (2.66 ns at fast), through 2.52 ns of buffers to the synchronizer and two
  weak inverters before the load gates, against the first clear of the upload
  FIFO's write pointers at 4.43 ns (1.77 ns). Not enough.
- The write side without any asynchronous clear, stopped and emptied on
  clock edges by a synchronizer of the pin, writing only free slots until
  then, with the read side still stopped from the pin. The timed run
  ``upload_reset`` at fast then showed a setup violation at ``read_gray[2]``
  1.7 ns after the fall: a stop cleared at once reaches the read side's
  enables at any phase of ``up_clk``, and the load gates of ``up_data`` could
  go metastable.
- Both sides stopped through a synchronizer of the pin on their own clock, as
  released. Every record that leaves after the fall is whole: at most those
  that the first two ``up_clk`` edges load, three where the synchronizer takes
  the fall an edge late (interface datasheet, section 8.2).

On 2.2 the bench's sweep of 24 phases took two or three records during each
reset; every core reset of every run now counts them by edge.

4 Review of the fixes
=====================

The fixes were reviewed by reading the requirements and the specification
alone (design review, cases U5 to U14). The serious cases: the specification
stated the count's lag one cycle too long, which would have let a sixth fail
pop an empty list (the RTL was right, the text was corrected); and with
``up_clk`` stopped through a core reset the read side keeps a stale write
pointer, so ``clk`` and ``up_clk`` must now run through each reset that
reaches them (section 8.1). Six minor cases are stated in the documents.

5 Clock leaves on the routed top
================================

The first layout of the new RTL failed sign-off's clocks check at the
typical corner: 154.9 ps at 11 register clock pins, behind two clock gates.
Placement estimates had held the gates' leaves to the 0.22 ns aim at slow,
routing took 18 of them to 0.248 ns, and a gate has no other size. On the
routed top such a gate now takes a buffer among its registers and its wire
is rerouted: the check then passed at 145.8 ps, setup +0.484 ns, hold
+0.079 ns.

The layout of the synchronized upload read side (c82bcfe) then stopped at
the tree-stage clock report: the top's partition-path registers spread
0.836 ns across the levels against 0.41 ns. Lane 1's ``busy_seen`` and
``ready_seen`` lay 0.44 ns before the group's window on a free-clock leaf
that also drove later group registers, so the group step skipped that leaf,
and a ``sg13g2_buf_1`` between the two registers reached 0.30 ns of slew.
Sixteen passes in place of six changed nothing. The step now splits a mixed
leaf's early registers off in ``buf_1``, ``_2`` or ``_4``, and such a split
stands where it narrows the group; the group spread fell to 0.248 ns and the
report gave 0.288 ns (d856005). Sign-off's clocks check on that layout then
failed port skew at the top: lane 1's ``fail_ready`` and ``pin_valid``, port
registers on the same leaf, lay 0.525 ns before the port registers' mean
against 0.5 ns. After the group step, an early port register of the core
clock now takes a delay buffer (e6a75b4), and sign-off gave 0.418 ns.

=============================  ===================  =====================
Top, slow                      before               after
=============================  ===================  =====================
group spread at the tree       0.691 ns             0.248 ns
skew across the levels, tree   0.836 ns (fail)      0.288 ns
port register from its mean    0.525 ns (fail)      0.418 ns
=============================  ===================  =====================

The new placed site netlist renamed the nets that the scan shift case
``scan_gate_before_register`` edits, so its edit matched nothing and CI's
case passed the check (CI on d856005, before the fix); the case names the
new nets.

6 Exemptions
============

The record tag's static crossing named the whole bus; it names bits 2:0
alone, and the crossing check judges bits 5:3 as clocked paths (14 of 14
items passed). The timed runs' core-reset exemption covered 6,389 instances
under one reason; what the reset reaches is now sorted into lists, each
under its own reason or none (``tb/timed_exemptions.toml``), and
``upload_reset`` runs at slow and fast.

7 Mutant proof
==============

On this RTL the walker's mutant is number 99 of the top's draw (100 before),
and the open-tool proof stayed undecided after 300 s of pdr on each of its
four register orders. A fifth order, seed 4, proved it in 23 s, so the proof
runs five orders.

8 Release run
=============

The release commit is 3095a60. ``make signoff`` ran on a clean clone of it,
with an empty build folder and an empty HOME, and ``SIGNOFF="signoff run -j
10"`` on the make command line. It synthesized and laid out both levels and
signed off the site and then the top with ``--release``. The final databases
have the SHA-256 prefixes 516346aeef6c (``fmb_site``) and d29888d66f44
(``fmb_top``), equal to those of the candidate build from which
runs/signoff.csv, the stage table and the power figures come.

.. code-block:: text

   SIGNOFF PASS fmb_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fmb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The figures of both levels against release 2.2 follow.

======================================  ===============  ===============
Figure                                  release 2.2      release 2.3
======================================  ===============  ===============
setup / hold, site (ns)                 +0.285 / +0.092  +0.553 / +0.088
setup / hold, top (ns)                  +0.539 / +0.084  +0.355 / +0.078
flat check setup / hold (ns)            +0.285 / +0.084  +0.355 / +0.078
placed cells, site / top                11,245 / 15,521  11,441 / 15,761
cells added after detailed routing      223              191
standard cells at full load, slow (mW)  21.13            23.37
logic at full load, slow (mW)           8.28             9.08
clock network at full load, slow (mW)   12.78            14.22
idle, slow (mW)                         1.87             1.82
skew across the levels, tree / routed   0.283 / 0.303    0.288 / 0.255
port registers about their mean, top    0.215            0.418
clock slew, typical, site / top (ps)    141.1 / 143.9    145.8 / 139.7
reset bound to fail0_ready, slow (ns)   4.233            4.484
south-bus IR, largest (%)               0.680            0.702
mutants, site / top (%)                 96.7 / 93.3      96.7 / 93.3
======================================  ===============  ===============

The standard cells take 2.25 mW more at full load: the four sites 1.86 mW
(logic +0.78, clock network +1.08 mW), for the 69 registers a site of the
claim windows and their logic, and the top 0.39 mW. The targets of release
2.2 on power and the top's area are missed and stand in signoff/pending.

``make checks`` ran on the candidate build, with the same databases, beside
the release run. Every check passed but ``check-pins``: in the ``bist`` run,
the refusals with TCK held low for 4,200 and 8,200 clk cycles open the BIST
gate for the handshake's end a few edges after TCK resumes, while the lanes
have been idle for longer than the pin checks' 200 cycles, and the rule
judged that gate by idle alone. Commit b42683a counts a resume of TCK after a
long stop as activity for that gate. ``check-pins`` then passed on the RTL
and the final netlists, and all 27 failing cases of the pin checks are still
detected. The release run's own ``make checks``, with the rule of 3095a60,
failed ``check-pins`` in the same place and passed every other check, the
timed runs, antenna decks and mutant proofs included; ``make signoff`` there
exited 2 after about 7,200 s on that one check.

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 1384 to 1601 cycles, 16 banks quiet
   check_placed: fmb_top, mode func, 61 checks, 0 failed
   pin table: PASS
   power ratios: PASS in 175 s
   ir south bus: PASS, largest sum 0.702 % (VSS u_site1) against 1.600 %
   flat timing: PASS
   clock offsets: PASS
   reset bound: PASS
   test_mode timing: PASS
   views check: PASS
   clock report: PASS
   timed slow/fast: 8 runs, 0 counted timing violations
   deck markers: PASS, 0 failing markers (antenna, site and top)
   equal_site_5: equivalent; equal_top_99: equivalent (pdr, order 4)

The kit's density deck, run by the project's deck script on the candidate
build's GDS, gives the site 27 markers in 13 rules and the top 174 in 12, as
neither holds fill (signoff/pending). CI (``.ci/run`` on a clean clone, empty
HOME) passed on 1eba536 in 1,302 s and on deb6061 in 983 s.
