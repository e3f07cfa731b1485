.. ===========================================================================
.. plan.rst : specification of the fail-map builder
.. ===========================================================================

==============================
Rangitoto-FMB specification
==============================

1 Design
========

Rangitoto-FMB is the quadtree fail-map builder of a memory tester's
fail-capture ASIC. It takes one fail stream from the compare block for each of
four DUT sites, records every fail in a compressed map of that site, and sends
the maps to the host interface as depth-first dumps on one upload stream. It is
built in IHP SG13G2 for 115 MHz at the slow corner (1.08 V, 125 C), and holds
16 SRAMs and 60,501 placed cells without fill, 11,245 in each partition and
15,521 at the top (runs/30-release-2.2.rst). Of these cells, 59,713 serve the
function and 788 are spare cells for fixes in metal (section 6.9).

The design has two levels. The top level ``fmb_top`` is a strip between the
compare block to the north and the host interface to the south. It holds four
copies of the hardened site partition ``fmb_site`` in one row, from
``u_site0`` at the west end to ``u_site3`` at the east end. Each partition
keeps the map of one site in four 512 x 64 single-port SRAMs, one for each
level of the quadtree. Its logic descends the tree, allocates and frees nodes,
dumps the map and tests the SRAMs. The top level carries the fail and record
streams along the strip, decodes configuration, merges the records of the four
sites and passes them to the upload clock. It also holds the TAP and the BIST
sequencer.

The names in the following table are fixed, because the locked sign-off limits
use them.

===============  ==========================================================
Item             Name
===============  ==========================================================
top level        ``fmb_top``
site partition   ``fmb_site``, instances ``u_site0`` to ``u_site3``, west to
                 east
core clock       ``clk``, 8.70 ns (115 MHz)
upload clock     ``up_clk``, 10.0 ns (100 MHz), asynchronous to ``clk``
TAP clock        ``tck``, 40 ns (25 MHz), asynchronous to ``clk``
timing modes     ``func``, ``shift``, ``bist``
===============  ==========================================================

In ``func`` the design captures fails and uploads maps. In ``shift`` every
clock runs at 25 MHz to shift the scan chains. In ``bist`` the memory BIST
engines run at 115 MHz while capture is stopped.

2 Function
==========

Each 32-bit word on a fail stream is a fail or a configuration word. A fail
names one of the 512 regions of its site and a row and column within that
64 x 64 region. The site descends the region's quadtree through its four banks
and sets the fail's bit in an 8 x 8 leaf, creating the nodes that the path
lacks. A node whose four children are full becomes solid and returns them to
the free lists, and a fail into a solid part of the map changes nothing. A
fail that needs a new node where its free list cannot grant it (section 3.5)
is dropped and counted, and its region is marked overflowed. Each site takes
one fail every two cycles, which is 230 M fails/s for the four sites, and one
more cycle for each level that a collapse climbs and for the first overflow of
a region.

Configuration words run the site commands CLEAR and DUMP, or write the top's
registers. DUMP sends the map as 64-bit records with an 8-bit tag, and the top
merges the records of the four sites onto the upload stream.

The interface datasheet specifies what is seen at the ports and registers,
fully enough to verify from. Its sections cover the function as listed in the
following table.

===========================================================  ==========
Subject                                                      Section
===========================================================  ==========
top-level ports, handshakes and port budgets                 1
stream words, site and top registers                         2
fail map, behaviour in stream order, counters                3
CLEAR, DUMP and record formats                               4
merge and back-pressure of the upload                        5
TAP, memory BIST and scan                                    6
power states                                                 7
resets, their minimum lengths and their effects              8
outcome where requests meet on one address or resource       9
site partition ports                                         10
===========================================================  ==========

3 Site partition
================

3.1 Units
---------

The site partition is built from the following units.

==================  =========================================================
Unit                Contents
==================  =========================================================
``site_input``      port register, FIFO of ``FIFO_DEPTH`` words, word decode
``site_ctrl``       issue, capture, CLEAR, DUMP and BIST sequencing, counters,
                    ``busy``, BIST port registers
``node_level``      one per bank 0 to 2: read, update and write of the bank,
                    carried path state, pending collapse writes
``leaf_level``      bank 3: bit set, eight partial full terms, full decision
``free_list``       one per bank 1 to 3: head registers, count, push and pop
``dump_walker``     depth-first walk, a capture register beside each bank,
                    record output register
``mbist``           March C- engine, expanded patterns and comparators
``fmb_sram``        bank wrapper, ``RM_IHPSG13_1P_512x64_c2_bm_bist``
==================  =========================================================

``FIFO_DEPTH`` is 32. Trial synthesis gave 7,342, 7,815 and 8,634 cells at
depths of 8, 16 and 32 (runs/01-site-fifo-depth.rst). The deepest FIFO lets a
site absorb the longest burst while collapses stall its
pipeline.

3.2 Bank words
--------------

A root or node word of banks 0 to 2 has the following layout. The state bits
sit at bits 28 to 35, next to the macro's control pins, because they decide
the write enables.

=======  ==============================================
Bits     Field
=======  ==============================================
8:0      child 0 pointer
17:9     child 1 pointer
26:18    child 2 pointer
27       overflow flag (bank 0 only)
35:28    child states, child c at bits 29+2c:28+2c
44:36    child 3 pointer
63:45    zero
=======  ==============================================

A leaf word of bank 3 is the 8 x 8 bitmap, bit {row[2:0], column[2:0]}. A free
entry of banks 1 to 3 holds the index of the next free entry in bits 8:0 and
zero elsewhere.

3.3 Pipeline
------------

The FIFO issues one fail into the pipeline's input register at most every
second cycle. Cycle 0 is the cycle in which the fail is in that register.

=====  =====================================================================
Cycle  Action
=====  =====================================================================
0      fail in the input register
1      bank 0 read (root of the region)
2      bank 0 write if the child on the path is empty; level 1 decision and
       both candidate pointers registered
3      bank 1 read, from the selected pointer
4      bank 1 write if the child on the path is empty; level 2 decision
5      bank 2 read
6      bank 2 write if the child on the path is empty; level 3 decision
7      bank 3 read
8      bank 3 write of the fail's bit; eight partial full terms registered
9      leaf full decision and collapse height registered
10     collapse decided: pushes, pending writes, correction of younger fails
=====  =====================================================================

Each bank alternates a read slot and a write slot for every fail, so the next
fail into a node reads the node after the older fail's write. A fail reaches
its leaf write exactly 8 cycles after its input register. Fails in flight
never stall.

A write to an existing node uses the bit mask and changes only the child that
it allocates. The write's enable in banks 0 to 2 is asserted only where the
child on the path reads empty, after correction, and that decision uses only
the corrected state bits. A newly allocated node or leaf is written whole
(mask all ones) with its known content, one partial child or one leaf bit,
because the entry still holds its free-list link. An allocating fail does not
read its new entry. It uses that read slot to read the link of the new list
head instead. Bank 3 is written whenever a fail reaches it, with its enable
from registers.

A fail stops at the first solid child, and enables no bank below that point.

Each fail carries its path through the pipeline: the region, the pointer of
each node and leaf, the four child states of each node that it has read, and
a stopped flag.

3.4 Issue rule
--------------

A fail is issued only when both of the following hold:

1. no fail was issued in the previous cycle;
2. every collapse or overflow flag write decided since the last issue has had
   its gap: each one delays the next issue by one cycle, so that its issue is
   at least three cycles after the one before it, which leaves one free slot
   in each bank as the gap passes (bank 0 first, banks 1 to 3 two cycles
   apart).

The free counts never hold a fail back, so a site takes one fail every two
cycles however full its map is, with one more cycle for each level that a
collapse climbs and for the first overflow of a region. A dropped fail into a
region whose flag is already set writes nothing and costs nothing.

A site configuration word at the head of the FIFO waits until no fail is in
cycles 1 to 10 and no collapse write is pending.

3.5 Allocation
--------------

At the first empty child on its path, at level L, a fail claims one entry from
every list b below L, and is dropped unless each of those lists grants the
claim. It then pops one entry from list L+1 in its cycle 2L+2, writes the
parent's child partial with that pointer, and pops from each deeper list as it
descends.

List b grants a claim where its count exceeds b after two corrections: the
entries that the last b fails took from it are added back, and the entries
that the last five fails returned to it are left out (interface datasheet,
section 3.2). The claim is judged in cycle 0 from the count register and from
bits held by fail age, the number of fails issued since a fail: for bank b a
pop bit for each of the last b fails and a push bit for each of the last
five, 21 bits in all, which move on by one age at each issue. A pop or push
decided in cycle c is registered beside the list at the edge that ends cycle
c, and the count register and the bit of the fail's age take it at the next
edge, so both hold it from cycle c + 2. Pops from list b are decided in cycle 2b and pushes in cycle 10.
In cycle 0 an older fail's pop from list b is therefore still to come only if
that fail was issued in the last 2b + 1 cycles, which makes it one of the
last b, and its push only if it was issued in the last 11 cycles, one of the
last five. CLEAR sets every count in each of its 512 cycles, and a command
waits for the pending writes that follow the last collapse, so no push of a
fail before it reaches a count after it. The corrected count is therefore a bound from
below on the entries that the list holds when the fail pops, whatever the
older fails do, and a claim never meets an empty list. It is also a function
of the stream alone, not of the spacing of issue, so the outcome is the same
whatever the timing of the fails. The cost is that up to one, two and three
entries of banks 1 to 3 stay unused after fails that take none, and an entry
that a collapse returns is granted from the sixth fail after it.

Each list holds its head and the entry after it in registers, with a count of
free entries. A pop hands out the head and moves the second register up. The
allocating fail's free read slot reads the link of the new head into the
second register. The pop itself is registered, so that the bank's late read
data only load a register beside the list: the head follows a cycle later,
and a pop on the edge where the link read returns takes its entry from the
returning link. A push and a pop on one edge hand the pushed entry straight
out. Allocation never stalls.

3.6 Collapse
------------

In cycle 9 the leaf full decision, registered from the eight partial terms of
cycle 8, and the carried states give the collapse height: the leaf is freed,
and each node above it whose other three children are solid is freed too. In
cycle 10 the collapse is decided:

- each freed entry is pushed onto its list: the head at once, the count
  register two cycles later (3.5), and its link write, the old head, becomes
  pending;
- the first node above the freed ones that is not freed gets a pending write
  that makes the child solid (a root is never freed);
- the carried state of every younger fail that holds one of these nodes is
  corrected, and a younger fail whose path now passes a solid child stops
  without writing and counts as a fail into a solid child.

Each bank takes at most one collapse write a collapse. Pending writes wait in
a queue for each bank, and each is made in the first cycle in which the bank
has no fail access. Every read of a node with a pending write is corrected by
it. Where a collapse frees a node, every older pending write to that node is
cancelled, so that only the link write remains. A pending link write is
cancelled if its entry is allocated first, because the allocation writes the
whole word. A pop's link read of an entry whose link write is pending takes
the link from the queue. A push while a pop's link read is outstanding cancels
that read, because the old head, which becomes the pushed entry's link, then
fills the second register. A collapse can therefore never be detected twice.

An overflow sets the region's flag by a pending write to bank 0 in the same
way. Every younger fail in flight into the same region takes the flag into its
carried state, so that a region's overflow is counted once, as a read of the
root after the decision sees the pending write.

The queue of bank b holds b + 2 entries, which is the most that can wait
there. A fail decides at most one pending write for each bank, in its cycle
10, and only when it collapses or overflows. A dropped fail never collapses,
so the flag write takes the place of the fail's collapse write in bank 0.
Cancellations only remove entries. Each collapse or flag write decided between
the input registers of two fails adds one cycle to their spacing (3.4), and
so one free slot in every bank between the two fails' accesses. The j-th of
these writes is given the free slot in the older fail's cycle 2b + 2 + j, or
in the cycle after its decision where that is later. These slots are
distinct, and the j-th decision comes no earlier than the older fail's cycle
2j - 2, so every write has its own free slot within 2b + 3 cycles of its
decision. Fails are at least two cycles apart, so at most b + 2 writes are
decided within any 2b + 3 cycles. Bank b therefore never holds more than
b + 2 writes, and a new write finds at most b + 1 waiting.

The bound is reached by six fails issued two cycles apart that all collapse
at height 3, in different regions. They hold bank b from cycle 2b + 1 to
2b + 12 of the first fail, their gaps move the seventh fail's input register
to cycle 14, and bank b has its first free slot in cycle 2b + 13. The writes
decided in cycles 10 to 2b + 12 then wait, as the following table shows. An
overflow flag write counts as the height-3 write of bank 0, so the bound
holds with fails dropped at the full rate.

====  ===============================================  ==========  =======  =====
Bank  Pending writes                                   First free  Writes   Queue
                                                       slot cycle  waiting  depth
====  ===============================================  ==========  =======  =====
0     solid child (height 3)                           13          2        2
1     solid child (height 2), link (height 3)          15          3        3
2     solid child (height 1), link (heights 2 and 3)   17          4        4
3     link of the freed leaf (every collapse)          19          5        5
====  ===============================================  ==========  =======  =====

3.7 Commands and BIST
---------------------

CLEAR writes all four banks at once, one address a cycle: the root of address
a is all zero, and entry a of banks 1 to 3 holds the link a + 1. The lists
then hold entries 0 to 511 in order, with counts of 512.

DUMP reads the banks depth-first through the same ports. Each bank's read data
is captured in a register beside that bank in the cycle after the read,
because one register fed from the whole bank column cannot meet the late read
data. The record is formed from that register in the next cycle, so each ROOT,
NODE32, NODE16 and LEAF record takes one cycle more than its read. The walker
reads only while the record output register is free, and stops while it is
full.

BIST drives the four macros' BIST ports from one engine. A_BIST_EN changes
only in a cycle in which both the functional and the BIST memory enables were
low in the cycle before and stay low in the cycle after. The data, mask and
expected words are expanded next to each bank from one data bit. In test mode
the banks are inert on both ports and ``A_BIST_EN`` is held low (section 11).
A core reset during a run breaks the rule above, and the CLEAR after the reset
makes the banks whole again (interface datasheet, section 8.2).

4 Top level
===========

4.1 Units
---------

The top level holds the following units. Section 6.4 places them on the strip.

==================  ==========================================================
Unit                Contents
==================  ==========================================================
``fail_ingress``    one per stream: pin register at the stream's pins,
                    removal of top configuration words, discard of the fails
                    of a disabled site, a queue of three words with the
                    insertion of BROADCAST commands, port register toward the
                    site
``cfg_regs``        ``SITE_ENABLE`` and its copy beside the ingress stages
``dump_pipe``       one per site: port register beside the site's dump pins,
                    credit buffer of five records beside the merge
``upload_merge``    round-robin merge of the four record streams, one record
                    at a time, into a FIFO of two records on ``clk``
``upload_cdc``      asynchronous FIFO of eight records with Gray pointers
                    from ``clk`` to ``up_clk``, upload output register
``jtag_tap``        IEEE 1149.1 TAP with IDCODE, BYPASS, BIST_CTRL and
                    BIST_STATUS
``bist_seq``        BIST sequencer on ``clk``, started from the TAP through a
                    handshake, drives the BIST ports of the sites
``bist_port``       one per site: register stage beside the site's BIST pins,
                    request toward the site and status back
``site_wake``       one per site: wake request and root clock gate
``unit_wake``       root clock gates of the top units
wrappers            ``fmb_clock_gate``, ``fmb_sync``, ``fmb_reset_sync``
==================  ==========================================================

A fail word is taken into the pin register of its stream in the north band,
directly above its partition. A word for the site passes through the queue and
the top-side port register into the site's port register. The queue holds the
words that arrive while the site's credit is spent. ``fail{s}_ready`` is high
only while the queue has room for the word in the pin register, the word that
may be accepted at the next edge and one more. A BROADCAST command enters the
queue of every stream behind the words accepted up to the edge of the
BROADCAST word (interface datasheet, section 2.3).

A record leaves the site's output register for the port register of its lane,
beside the site's dump pins. It crosses the south band in one cycle into the
lane's credit buffer beside the merge, over up to about 2.7 mm of wire for
``u_site3``. The buffer gives the site its ready only while four more records
fit, one for each register between the count and the buffer, so a record in
flight never stalls. The four lanes meet in ``upload_merge`` near the clock pin
at the centre of the strip.

4.2 Root clock gates
--------------------

Every site and every top unit on ``clk`` has a root clock gate
(``fmb_clock_gate``), which passes the clock while its enable is high and
always in test mode. The fifteen gates stand in one row beside the clock pin
(section 5.4). The following table lists what each one clocks and what holds
it open.

================  ==============================  =========================================
Gate              Clocks                          Open while
================  ==============================  =========================================
site, 4           the partition                   the site's wake request is set
ingress, 4        ``fail_ingress`` beyond its     a word is in the pin register, a top
                  pin register                    register is written, a BROADCAST command
                                                  is to be stored or sent, a word is queued
                                                  or offered, or the site's first CLEAR
                                                  has not ended
dump lane, 4      ``dump_pipe``                   the site's gate is open, or a record is in
                                                  the port register or the credit buffer
configuration     ``cfg_regs``                    ``SITE_ENABLE`` is written, and for the
                                                  edge that copies it
merge             ``upload_merge``, write side    a record is in a credit buffer or in the
                  of ``upload_cdc``               merge FIFO, or an upload reset is seen on
                                                  ``clk``
BIST              ``bist_seq`` beyond its         a run is in progress, or the synchronized
                  request synchronizer, the four  request differs from the acknowledge
                  ``bist_port`` stages
================  ==============================  =========================================

Every gate of a top unit is open through a core reset and the first edge after
its release, which a reset hold register on the free clock provides. From then
on the unit's own state decides. Its enable is taken from the unit's registers
and from registers that feed it through a few gates, because the gate takes
its enable while the clock is low before the edge that it passes. A unit's
gate closes at the first edge at which nothing is in the unit or on its way
into it. A dump lane follows its site's gate, because a site sends records
only on its own clock edges.

A site's gate is open while its wake request is set. The request is set by any
of the following:

- a transfer toward the site, which is a word in its pin register, queue or
  top-side port register, or a BROADCAST command;
- a BIST request from ``bist_seq`` to the site;
- a core reset, from its assertion until after its release.

The request clears only after the site's ``busy`` output has stayed low for
eight consecutive cycles with no word on its way to the site and no BIST
request held. ``busy`` resets high. Eight cycles exceed the three-cycle round
trip from the top-side port register through the site's port register and back
through ``busy``, which leaves a margin for a word that has just entered the
site. The eight-cycle rule applies to the sites only, since a site reports its
state across two registers while a top unit's gate follows the unit's own
registers.

In idle every root gate is closed and no bank is enabled. Of the function,
only 55 registers and 20 register-level clock gates stay on the free clock:
the valid bit of each stream's pin register, its ``fail{s}_ready`` and its
copy of the site's ready, the site wake logic, the core reset synchronizer,
the synchronizers on ``clk`` of the upload FIFO and of the BIST request, and
the reset hold. The data bits of the pin registers are behind register-level
gates on the free clock, which open only for an accepted word, so that a word
at the pins is never missed. Ten of the top's spare flops are on the free
clock as well, beside the ingress lanes and the root gates, and the TAP
group's two on ``tck`` (section 6.9). The ``up_clk`` side of ``upload_cdc``
and ``jtag_tap`` have register-level gates only.

4.3 Crossings
-------------

The clocks ``clk``, ``up_clk`` and ``tck`` are asynchronous to each other in
``func`` and ``bist``. Every crossing between them uses one of the schemes in
the following table.

==============================  ====================  ========================================  ======
Signal                          From, to              Scheme                                    Stages
==============================  ====================  ========================================  ======
upload FIFO write pointer       ``clk``, ``up_clk``   Gray code, synchronizer                   4
upload FIFO read pointer        ``up_clk``, ``clk``   Gray code, synchronizer                   4
upload FIFO words               ``clk``, ``up_clk``   qualified: read only below the
                                                      synchronized write pointer
core reset, both sides          pin, ``up_clk`` and   level synchronizer of the ``rst_n``       2
                                ``clk``               pin on each clock, stops and empties
                                                      each side on its own clock edges
upload reset, far-side clear    ``up_clk``, ``clk``   level synchronizer, clears and blocks     2
                                                      the write side
BIST request                    ``tck``, ``clk``      level synchronizer, resets high,          2
                                                      four-phase handshake
BIST site select                ``tck``, ``clk``      qualified: loaded at a start only, no
                                                      TAP reset, held while the request is
                                                      high
BIST acknowledge                ``clk``, ``tck``      level synchronizer, resets high           2
BIST done and running           ``clk``, ``tck``      level synchronizer                        2
BIST result fields              ``clk``, ``tck``      qualified: loaded on ``tck`` where the
                                                      acknowledge of the TAP's request or a
                                                      rise of done is seen, held until the
                                                      next run ends
``rst_n``, ``up_rst_n``         pin, own clock        reset synchronizer: asynchronous          2
                                                      assertion, synchronous release
``trst_n``                      pin, ``tck``          direct asynchronous reset of the TAP
``scan_en``, ``test_mode``      pin, every clock      static in ``func`` and ``bist``
==============================  ====================  ========================================  ======

The upload reset's far-side clear passes a level synchronizer (``fmb_sync``)
on ``clk`` for its assertion as well as its release, so the write side is
cleared only on its own clock edges. The core reset reaches both sides of the
upload FIFO in the same way, through a level synchronizer of the ``rst_n`` pin
on each clock, and no register of either side takes the core reset's
asynchronous clear. The core's reset tree clears the merge FIFO that feeds
the write side over several nanoseconds while the write clock runs. Were the
write side's pointers cleared in that spread, a write-clock edge could write
a mixed word into a slot not yet read, and a stop cleared from the pin would
change the read side's enables at any phase of ``up_clk``. As it is, the
write side writes only free slots until it stops, two ``clk`` edges after the
fall, and the read side stops two or three ``up_clk`` edges after the fall,
before a pointer written in the spread can pass the pointer synchronizer.
The pointer synchronizers have four stages and the far-side clears two, so a
reset of one side reaches the far side as a clear before the far side can see
a pointer that the same reset has cleared, and the clear holds the far side's
reads or writes for as long as it lasts. The merge FIFO and the lanes write
their memories under the reset tree, but only core-domain logic that the
same reset clears reads them, and it reads no slot before writing it again
after the release. The interface datasheet, section 8, gives the outcome at
the ports.

The write side of the upload FIFO runs on the merge gate. Its read-pointer
synchronizers and the far-side clear of the upload reset stay on the free
clock, so that neither is seen late after the gate has closed. The result
fields of a BIST run settle in ``bist_seq`` before its done flag rises, and
stay until the next run starts.

The upload FIFO holds eight words. A pointer takes up to five cycles of the far
clock to cross, so a slot that the read side frees is written again and read
again after about 95 ns. Eight words then carry about 85 % of the upload rate
of one word every 10 ns. No target sets the upload rate, which the host's
back-pressure and the dump walkers limit as well.

4.4 BIST handshake
------------------

The TAP starts a BIST run through a four-phase handshake. An Update-DR of
BIST_CTRL with the start bit set raises the TAP's request and loads the site
select, which only the next start changes. ``bist_seq`` sees the request
through its synchronizer, registers the select, runs the selected sites and
raises the acknowledge when the run ends. The TAP sees the acknowledge, loads
the run's result fields at that edge and drops the request. ``bist_seq``
lowers the acknowledge once it has seen the request low, and the TAP takes no
new start while it holds its request or still sees the acknowledge high.

A TAP reset clears the TAP's request but not the select, so a request that
``bist_seq`` has already taken runs on the select that came with it, and one
that it has not taken is dropped. The result of a run that the TAP no longer
waits for is loaded where the TAP sees the synchronized done flag rise.

A core reset sets the acknowledge and the core side's copy of the request
high. ``bist_seq`` therefore ignores the request until it has seen it low, and
a request that was raised before the reset starts no run after it. Once
``tck`` runs, the TAP sees the acknowledge high and drops a request that it
still holds, even where ``tck`` was stopped during the reset. ``busy`` and
``done`` then read zero until the next run ends.

``bist_seq`` stands in the west end, up to 5.6 mm from the BIST pins of
``u_site3``. Each site's request, done, pass and refused lines therefore pass
one register stage, ``bist_port``, beside that site's BIST pins, and the long
hop from the sequencer is a path between registers within one cycle. The
stage adds one cycle in each direction, which the sequencer absorbs because it
acts on levels alone: it releases a site only once the site's request and
done are both low. The stages run on the BIST gate and clear on the core
reset. A site's wake request takes the sequencer's request one cycle ahead of
the stage, so that the site's clock runs at the edge at which the site first
samples the staged request.

5 Clocking and modes
====================

5.1 Clocks
----------

The design has three clocks, listed in the following table with their periods
in nanoseconds in each mode.

==========  ==========================  ======  ======  =======
Clock       Source and pin              func    bist    shift
==========  ==========================  ======  ======  =======
``clk``     chip clock, south centre    8.70    8.70    40.0
``up_clk``  host interface, south       10.0    10.0    40.0
            centre
``tck``     test port, west end         40.0    40.0    40.0
==========  ==========================  ======  ======  =======

In ``shift`` the three clocks are driven in phase and are timed as related
clocks, so that the chains are timed across domains through their lockup
latches.

5.2 Modes
---------

The three timing modes set the test inputs as shown below.

=========  ===========  =============  ==============================================
Mode       ``scan_en``  ``test_mode``  Timed
=========  ===========  =============  ==============================================
``func``   0            0              capture, upload and TAP paths, with the
                                       banks' functional ports in use
``bist``   0            0              as ``func``, with the banks' BIST ports in
                                       use and ``A_BIST_EN`` high
``shift``  1            1              scan shift through every chain, every clock
                                       gate open, resets from their pins
=========  ===========  =============  ==============================================

``test_mode`` changes only while ``rst_n`` is asserted and ``clk``,
``up_clk`` and ``tck`` run in phase at 25 MHz, and only between 5 ns and
12 ns after their common rising edge, as seen at the pins. The change reaches
1,964 clock-gate test enables, 729 reset pins through the test bypass, 32 bank
pins and 2 data pins, so it must settle away from every edge that clocks them.
The window ends well before the falling edge of ``tck`` at 20 ns, which clocks
the TAP's update registers behind two clock gates. A window of 15 to 25 ns
missed setup there by 9.1 ns at slow on the layout of release 2.0. ``make
check-test-mode-timing`` holds the routed ``test_mode`` tree to the window
(section 10.4).

5.3 Corners and uncertainty
---------------------------

Setup is signed off at the slow corner and hold at the slow and fast corners,
with extracted parasitics and a 5 % derate on cells and nets, early and late.
The corners are listed in the following table. The kit's fast SRAM view is
characterized at -55 C, the nearest to the cells' -40 C that it provides.

=========  ==============================  ================================
Corner     Standard cells                  SRAM
=========  ==============================  ================================
slow       1.08 V, 125 C                   1.08 V, 125 C
typical    1.20 V, 25 C                    1.20 V, 25 C
fast       1.32 V, -40 C                   1.32 V, -55 C
=========  ==============================  ================================

Every clock has a setup uncertainty of 0.25 ns and a hold uncertainty of
0.05 ns in every mode.

5.4 Clock distribution and gating
---------------------------------

The core clock enters at the centre of the south edge, 3,059 um from the west
end. The fifteen root gates of section 4.2, four for the sites and eleven for
the top units, stand in one row in the second cell row from the south edge,
12 um apart and centred on the pin. In idle the gated branches therefore stop
beside the pin, and a stopped branch draws no power along the strip. The free
clock still runs along the strip, to the registers of section 4.2 that stay on
it and to the top's spare flops (section 6.9).

Each site's gated trunk runs along the south band to the clock pin at the
middle of its partition's south edge. The trunks to ``u_site1`` and
``u_site2`` are about 0.8 mm long, and those to ``u_site0`` and ``u_site3``
about 2.3 mm. Leaf clusters hold at most 8 sinks, the cells' fanout limit.

The tree builder aims at a slew of 0.30 ns at the register clock pins of both
levels, with a skew limit of 0.34 ns. At its own aim of about 0.09 ns and
0.15 ns of skew, as in release 2.1, the partition's tree took 539 buffers,
135 of them above the register-level gates, which pass every cycle of a busy
site. At 0.30 ns it takes 185, and the top's tree of ``clk`` falls from 983
buffers to 766. The skew limit is the reserve that the builder keeps at that
slew for what routing adds. A limit of 0.25 ns at the top gave the same tree
(runs/30-release-2.2.rst). The skew between the levels, which the port
budgets count, is set by the steps below and not by this limit. The
following table gives the clock network's power in mW by part at full load
at the slow corner, the four sites and the top together (Rangitoto-FMB
power, section 5).

============================  ===========  ===========
Part                          Release 2.1  Release 2.4
============================  ===========  ===========
root gates                    0.057        0.062
trunks to the partitions      0.280        0.388
tree above the gates          7.876        6.062
register-level gates          3.262        2.610
leaf buffers                  5.271        3.215
bank clock buffers            0.123        0.127
clock network                 16.869       12.463
registers' clock pins         4.335        4.309
============================  ===========  ===========

Sign-off holds the slew at every register clock pin within 150 ps at the
typical corner. On these trees the typical slew is about 0.63 of the slow
one, so after the tree the flow holds the slow slew at the register clock
pins within 0.22 ns, which keeps about 8 % in hand. A driver over that limit
takes the next size of its cell. A register-level gate, whose cell has one
size, first moves beside its registers, and where it is still over the limit
a buffer (``sg13g2_buf_4``) among them takes its loads. At the tree's own aim
19 register clock pins of the partition lay over 150 ps at typical, up to
173.6 ps, and 238 of the top, up to 182.7 ps. On the release 2.2 build the
tree stage sharpens 18 drivers in the partition, two of them gates that moved
and then took a buffer, and 114 at the top. Routing still left 21 of the
top's pins over 150 ps, up to 168.6 ps, so the top's ECO sharpens the leaves
again on the routed layout, 28 drivers on that build. There a gate over the
limit, which has no other size, takes the buffer among its registers and its
wire is routed again, since routing can take a gate's leaf up to 0.03 ns
past the placement estimate at slow.

The tree builder balances a partition's clock pin against the latest
insertion delay that the partition's slow timing view gives, which would put
the partition's flops ahead of the top's. A partition's flops must instead
meet the top's registers at the far end of its port paths, because the port
budgets of section 7.3 count from those registers. Each partition is
therefore aimed at the mean arrival of the top's registers that drive its
inputs or take its outputs (ingress, dump lane, BIST port stage, wake and
configuration), 111 registers for each partition. The paths of the clock,
reset, test and scan pins are left out, and so are the TAP and BIST registers
in the west end, which talk to no partition directly. Release 2.0 aimed at
the mean of every top flop on ``clk``, those 2.9 mm away in the west end
included.

A partition's offset is the arrival at its clock pin, plus the mean insertion
delay of its port registers, less the aim. These are the partition's 108
flops that take a functional input at their data pin or drive a functional
output, the registers whose skew the port budgets of section 7.3 count. The
partition's insertion file, written with its timing views on its sign-off
parasitics (section 12), gives their mean insertion delay at eight slews at
its clock port, from 0 to 0.8 ns, and the flow reads it at the pin's slew of
each corner. A second file gives the mean over all 2,111 flops. The top side
is timed on the routed top, extracted as sign-off extracts it
(section 12.1). Release 2.1 counted every flop of the partition, whose mean
lay 0.039 ns after that of its port registers at slow. Release 2.0 took a
slew correction from the model's clock-tree-path table and the slow slew at
the fast corner, which put the fast figure 17 ps late.

The tree builder balances each branch behind the root gates on its own, so
the top's registers on the partition paths would lie about 0.45 ns apart
along the strip once routed. After the tree and its sharpened leaves the flow
therefore brings them into a window of 0.20 ns as one group, the 452
registers that drive or take a pin of any partition other than its clock.
They are measured at the slow corner on parasitics estimated from global
routes with the kit's extraction rules. The estimate from placement alone
misplaced single registers against each other by up to 0.40 ns, this one by
up to 0.14 ns. A cluster that lies late gets a larger buffer or inverter
above it, and an early one a smaller cell or a delay buffer
(``sg13g2_buf_1``) before it, at the highest tree cell whose group registers
all lie on that side of the window. A change stands only where it brings the
clusters nearer the window, does not widen the group and keeps the slew at
the cell's loads within the flow's limit for register clock pins. No cell
above a partition's clock pin or a port register changes, since the port
budgets count from the port registers, and no cell under which the group
holds less than a tenth of the clock pins. Where an early cluster's leaf also
drives a port register, or group registers on the other side of the window,
the delay buffer drives the cluster's early group registers alone, in the
size (``sg13g2_buf_1``, ``_2`` or ``_4``) that keeps their slew, and it stands
where it narrows the group. On the release 2.2 build the step resized 16 tree cells and
added 19 delay buffers, and the group's spread on the estimate fell from
0.440 to 0.279 ns at slow.

Sign-off holds each port register of a level within 0.5 ns of the mean of
its clock's port registers. A port register of the top on a short branch of
the free clock among the gated ones can lie further out, and the group step
holds the cells above it, so after the group step each one more than 0.40 ns
before the mean takes a delay buffer before its own clock pin, pass by pass,
which leaves 0.1 ns for routing.

The partition's 108 port registers, from which the top's aim counts, lie
mostly behind register-level gates, and the few on a leaf of the free clock
lie ahead of them. After its tree and sharpened leaves the partition's flow
measures them at slow on placed wires, and the early ones of a leaf that lie
more than 0.06 ns before the mean take one delay buffer before their clock
pins (``sg13g2_buf_1``, ``_2`` or ``_4``, the smallest that keeps the slew
limit), pass by pass. On the release 2.4 build nine registers on two leaves
lay 0.10 to 0.12 ns early and took two buffers, and the port registers lie
-0.055 to +0.032 ns about their mean at slow.

After the tree the flow adds buffers (``sg13g2_buf_8``, up to six) in front
of each partition's clock pin toward the aim, on the same estimate of global
routes, since the estimate from placement put the partitions 0.1 to 0.15 ns
ahead of the group. On the release 2.2 build ``u_site0`` and ``u_site3`` take
two and ``u_site1`` and ``u_site2`` one.

A second step after routing (``flow/top/clock_pins.tcl``) measures each
offset at slow and fast on the routed top, extracted as sign-off extracts
it. Where the slow offset lies more than 0.04 ns from zero, it sets the
count of buffers in front of the pin that the offset calls for, at the
measured delay of the buffer nearest the pin, and tries one buffer fewer and
one more as well as the chain as it stands. In each trial it sizes the
chain's buffers and the trunk's last buffer one at a time, among
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, while the estimate
comes nearer the aim, and it keeps the trial nearest the aim. An offset under
three quarters of a buffer's delay is left to sizes alone where they bring
the pin inside the window. A buffer moves a pin by about 0.1 ns and a size by
0.03 to 0.09 ns. The trunk's last buffer is sized only where it drives
nothing but the chain or the pin and the diodes beside it, so that its size
moves that partition alone. It lets the step bring a partition earlier once
its delay buffers are gone. ``sg13g2_buf_2`` is not used, because its slew
moved the partition by more than the estimate gave, and the step had swung
``u_site3`` between -0.10 and +0.10 ns with it.

Only those cells are placed again, with every other cell held, their nets'
wires are removed and routed again, and the level is extracted again. The
step then measures every offset again. A pass that leaves a pin outside
0.04 ns is followed by another, up to four passes. Each pass scales a
partition's estimated change by its gain, the ratio of the change measured
in the pass before to the one estimated, because a new chain's slew moves
the partition's insertion delay by more than the estimate gives. A pin still
outside 0.04 ns after the last pass stops the stage with the pin's name and
offset. The window leaves 0.01 ns of the limit of 0.05 ns for the flat check,
which judges the pins again on sign-off's parasitics. The following table
gives the step's offsets in ns on the release 2.2 build, where one pass
brought every pin inside the window (runs/30-release-2.2.rst).

=============  ========  ========  ========  ========  ===================
Partition      slow      slow      fast      fast      buffers in front
               before    after     before    after     after the step
=============  ========  ========  ========  ========  ===================
``u_site0``    -0.077    +0.006    -0.030    -0.000    buf_8 buf_16
``u_site1``    -0.144    +0.022    -0.107    -0.050    buf_4
``u_site2``    -0.189    +0.006    -0.120    -0.035    buf_8 buf_8 buf_8
``u_site3``    -0.031    -0.031    +0.028    +0.028    buf_8 buf_8
=============  ========  ========  ========  ========  ===================

A negative offset puts the partition's flops ahead of the top's registers.
The step gave the second buffer in front of ``u_site0`` the size
``sg13g2_buf_16`` and the trunk's last buffer before it ``sg13g2_buf_4``,
gave the buffer in front of ``u_site1`` the size ``sg13g2_buf_4``, and added
two in front of ``u_site2``. It changed seven buffers and ten nets, moved no
other cell and routed one other net again. Every partition keeps at least
one buffer in front of its pin. In release 2.1 the step removed the only
buffer in front of ``u_site3``, which would have left it nothing to remove
had the pin landed late.

The flat timing check measures the same offsets on the flat netlist with
sign-off's parasitics in the functional mode, from the same registers. It
finds each partition's port registers over the timed paths through its pins,
as the partition's view finds them at its ports, and lists their count. It
fails where an offset exceeds 0.05 ns at slow, and gives the other corners'
figures without a limit. The following table gives its offsets in ns on the
release 2.1 build, whose check counted every flop of the partition. The
release run gives those of release 2.2 (runs/30-release-2.2.rst).

=============  ========  ========  ========
Partition      slow      typical   fast
=============  ========  ========  ========
``u_site0``    -0.036    -0.044    -0.039
``u_site1``    -0.003    -0.022    -0.024
``u_site2``    -0.014    -0.013    -0.007
``u_site3``    -0.031    -0.041    -0.042
=============  ========  ========  ========

The step's figure and the flat check's must agree within 0.02 ns for each
partition at slow and at fast, which ``make check-clock-offsets`` holds. On
the release 2.1 build they lie 1 to 3 ps apart. In release 2.0 the step gave
-0.023 to +0.017 ns against the mean of every top flop, while the flat check
put the partitions 0.015 to 0.054 ns ahead, ``u_site2`` beyond the limit.

The clock skew between the levels is held to the following limit at every
corner, and ``make clock-report`` fails above it.

=====================================================  ========  ======================================
Registers                                              Limit     Reason
=====================================================  ========  ======================================
registers on the partition port paths of both levels   0.5 ns    the clock skew between the levels
(the top's registers that drive or take a partition              that the partition port budgets allow
pin, and the partition's port registers)                         (section 7.3)
=====================================================  ========  ======================================

A partition's port registers are counted at the latency of its clock pin at
the top plus their own insertion delay from the pin. The scan ports carry no
functional data and are left out.

The same skew is checked after the tree stage, on the top's ``7_cts``
database with parasitics estimated from its global routes as above and the
partition at its final views (``make clock-report-tree``). The flow runs the
check before the top's global routing and stops there where the skew exceeds
the limit less a margin for routing. In the builds of the following table
routing moved the skew by -0.043 to +0.081 ns from its figure after the
tree, since the estimate on global routes misplaces single registers by up
to 0.14 ns against each other. The margin is therefore 0.09 ns, and after
the tree stage the skew must stay within 0.41 ns at every corner. The table
gives the skew across the levels in ns after the tree stage and routed.

===============================  ========  ========  ========  ========  ========  ========
Build                            Slow      Slow      Change    Fast      Fast      Change
                                 tree      routed              tree      routed
===============================  ========  ========  ========  ========  ========  ========
release 2.1                      0.467     0.424     -0.043    0.099     0.098     -0.001
release 2.2 before grouping      0.440     0.471     +0.031    0.221     0.199     -0.022
release 2.2                      0.283     0.303     +0.020    0.183     0.180     -0.003
release 2.2, window of 0.15 ns   0.282     0.363     +0.081    0.182     0.169     -0.013
===============================  ========  ========  ========  ========  ========  ========

Both trees before grouping would have stopped at the check.

The port budgets of sections 7.3 and 7.4 count from the mean arrival at the
port registers of each level. Sign-off's clocks check holds these registers
near their mean at every corner, so the clock report gives their spread and
their farthest distance from the mean as figures, with no limit of its own.
In release 1.1 the top's port registers on ``clk`` spread 0.156 ns at the slow
corner, against the tree builder's aim of 0.15 ns, and the partition's
0.101 ns (runs/26-release-1.1.rst).

Inside the partition each bank's clock pins (``A_CLK``, ``A_BIST_CLK``) take a
buffer of their own (``sg13g2_buf_8``) beside the bank, fed from the nearest
ungated net that drives leaf buffers. The bank then clocks at the level of the
leaf buffers with a sharp edge, on which its clock-to-output depends
(runs/03-site-bank-clock.rst).

Synthesis infers register-level clock gates from the register enables with the
same cell as ``fmb_clock_gate`` (``sg13g2_slgcp_1``), up to eight registers
behind one gate, the cells' fanout limit, so that few gates take the
free-running clock in every cycle (283 in the partition and 395 at the top),
and ties their test enable low. The flow joins the test enable of every clock gate to
``test_mode`` when it inserts the scan flops. Every register of the partition
is behind the site's root gate. Every register of the top on ``clk`` is behind
a root gate or a register-level gate, except the 55 of section 4.2 and ten
spare flops of section 6.9.

``up_clk`` enters beside the upload pins and reaches only the read side of
``upload_cdc`` and the output register. ``tck`` enters at the west end and
reaches only ``jtag_tap`` and the TAP side of the BIST handshake.

The tree builder may leave more first tree cells on a clock's root pin than
the fanout limit of 8. The top's ECO on the routed layout then shares them
over buffers (``sg13g2_buf_8``) beside the pin, at most 8 loads each. The ECO
removes the filler cells, adds these buffers, sharpens the clock leaves with
sizes alone, resizes cells on the paths short of its setup margin of 0.30 ns
(section 7.5) and runs detailed placement, which may move cells beside a new
or resized one. The router then mends only the nets whose cells were added,
resized or moved, and the filler cells are placed again. In releases 1.1 and
2.2 the ten first tree cells of ``tck`` are shared over two buffers. In
releases 2.0 and 2.1 no clock's root pin drove more than eight first tree
cells, and the ECO shared none (runs/28-release-2.0.rst).

5.5 Scan
--------

Every flop of the function except the 69 of the TAP is a scan flop on one of
eight chains. The flow replaces each flop with its scan twin after the
floorplan, and stitches the chains by placed location after global placement.
The spare flops (section 6.9) are placed after the stitching and stay off the
chains. Chains 2s and 2s + 1 start at the scan ports at the west end, run
through the top-level registers nearest partition s and end through the
partition's own two chains, on its ``scan_in[1:0]`` and ``scan_out[1:0]``. The
following table gives the flops of each chain in the final netlists of
releases 2.1 and 2.2, as ``make check-scan-shift-final`` traces them
(runs/30-release-2.2.rst).

=======  ============  ===============  ===============  ============
Chains   Partition     Top-level flops  Partition flops  Total
=======  ============  ===============  ===============  ============
0, 1     ``u_site0``   397, 395         1,030, 1,030     1,427, 1,425
2, 3     ``u_site1``   479, 481         1,030, 1,030     1,509, 1,511
4, 5     ``u_site2``   527, 529         1,030, 1,030     1,557, 1,559
6, 7     ``u_site3``   354, 355         1,030, 1,030     1,384, 1,385
=======  ============  ===============  ===============  ============

The longest chain holds 1,559 flops, and one load takes 62.4 us at 25 MHz.
The stitching follows placement, so the top's share of each chain moves with
the layout. Release 2.2 places the cells as release 2.1 did up to the
stitching, so both releases hold the same flops on each chain in the same
order. A lockup latch (``sg13g2_dllrq_1``, reset held inactive) stands
where a chain passes from one clock domain to another, which occurs on chains
0 to 3, from ``up_clk`` to ``clk``. A synchronizer's second stage is stitched
right behind its first stage, so that the first stage drives nothing but the
second. A partition's chains end on a flop with a functional reset and never
on the first stage of a synchronizer, so that ``scan_out`` is known after
reset.

In test mode every clock gate is open through its test enable, and each
domain takes its reset straight from its pin. The RTL of ``fmb_reset_sync``
holds no bypass, because logic there would stop synthesis from turning the
domain's register enables into clock gates. The flow inserts a multiplexer
(``sg13g2_mux2_1``) after the last stage of each reset synchronizer with the
scan flops, selected by ``test_mode``, and stops if it finds another number of
synchronizers than planned: two at the top (``rst_n`` and ``up_rst_n``) and
none in the partition, which takes its reset from the top. ``scan_en``
selects the shift path.

6 Floorplan
===========

6.1 Partition outline
---------------------

The partition outline was fixed at RTL freeze from the synthesized netlist at
52 % utilization, and the floorplan stage takes it as given. The stage counts
every flop at the size of its scan twin. The area at freeze is given in the
following table.

================================================================  =============
Item                                                              Area
================================================================  =============
standard cells of the synthesized netlist, flops as scan flops    216,933 um2
four banks of 784.48 x 191.34 um                                  600,410 um2
total                                                             817,343 um2
core at 52 % utilization                                          1,571,813 um2
================================================================  =============

The height of the core is set by the bank column and the bands at its ends,
1,084.86 um (section 6.2). The width is then 1,571,813 um2 / 1,084.86 um,
taken as 1,449.12 um on the site grid. A margin of 7.68 um east and west and
7.56 um north and south gives a die of 1,464.48 x 1,099.98 um (1.611 mm2,
aspect 1.33).

With the pending queues sized to their bound (section 6.8) the synthesized
cells take 196,053 um2 with scan flops, 50.7 % of the frozen core with the
banks. The floorplan check holds the outline to the frozen size and the
utilization between 50 % and 60 %.

6.2 Bank column
---------------

The four banks form one column in the middle of the partition, with their long
edges running east to west. From north to south the column holds bank 0 (R0,
pins facing south), bank 1 (MX, pins facing north), bank 2 (R0) and bank 3
(MX). Banks 0 and 1 face each other across a channel that holds the update
logic of levels 0 and 1, and banks 2 and 3 face each other across a second
channel that holds levels 2 and 3. Banks 1 and 2 stand back to back, where no
pins face. The sizes of the column are given in the following table.

=========================  ===========  ==================================================
Item                       Size         Reason
=========================  ===========  ==================================================
column width               784.48 um    width of one bank
channel between facing     111.06 um    110 um rounded up to the rows, about 103.5 um of
banks                                   rows between two pin-access halos of 3.78 um for
                                        the update logic, hold buffers and pattern
                                        expansion of two banks
gap between banks 1 and 2  20.34 um     halo between two edges without pins, kept free
                                        of cells by a blockage
column height              1,007.82 um  4 x 191.34 + 2 x 111.06 + 20.34
end bands                  39.24 um     rows and Metal1 to Metal4 wires round the column,
                           north,       about 37.8 um rounded to the rows
                           37.80 um
                           south
west and east of column    331.68 um    (1,448.64 - 784.48) / 2 of core on each side,
                           and          the column's edge on the site grid
                           332.48 um
=========================  ===========  ==================================================

Rows are cut round each bank with a halo of 10.08 um on its short edges and
3.78 um on its long edges. The column blocks Metal1 to Metal4 over 1,008 um of
the partition's 1,100 um height, so signals between the west and east halves
cross it on Metal5 and TopMetal1 or pass round its ends. The input FIFO and
the issue, free-list and collapse control lie west of the column, under the
input pins. The dump walker, the BIST engine and the counters lie east of it,
over the dump pins. Each bank's control pins and state bits (bits 28 to 35, at
318 to 466 um along the pin edge) sit near the middle of the edge, and the
enable decisions are placed on the column's centre line.

6.3 Partition pins
------------------

The partition's signal pins stand on Metal2 and Metal4 on its north and south
edges, and its supply pins are the TopMetal1 stripes of its grid (section
6.6). The signal pins stand at their positions of release 2.1, which the
partition's pin table holds (section 6.7), as follows.

======  ================================================================  ======  ==============
Edge    Pins                                                              Count   Place
======  ================================================================  ======  ==============
north   ``in_data[31:0]``, ``in_valid``, ``in_ready``, ``busy``,          39      west of the
        ``bist_req``, ``bist_done``, ``bist_pass``, ``bist_refused``              column
south   ``clk``, ``rst_n``                                                2       middle
south   ``dump_data[63:0]``, ``dump_tag[5:0]``, ``dump_valid``,           74      east of the
        ``dump_ready``, ``scan_in[1]``, ``scan_out[1]``                           column
south   ``scan_en``, ``test_mode``, ``scan_in[0]``, ``scan_out[0]``       4       west of the
                                                                                  column
======  ================================================================  ======  ==============

``clk`` stands at the exact middle of the south edge, 732 um from the west
edge, and ``rst_n`` within 60 um of it. Pins on one layer of an edge are at
least 8 um apart, so the dump pins fill their stretch from 1,136 to 1,422 um.
Packed at the pin pitch, they had stood in 47 um at the west end of the
stretch, where the top's wires toward the merge met the upload pins
(runs/17-top-south-band.rst).

6.4 Strip
---------

The top level is a strip with the four partitions in one row, site 0 at the
west end, between a north band, a south band and the two ends that hold the
top's units. Its sizes are derived in the following table.

====================================================================  ==============
Part                                                                  Size
====================================================================  ==============
west end: ``jtag_tap``, ``bist_seq``, scan and TAP ports              100.32 um
four partitions                                                       4 x 1,464.48 um
three channels between partitions                                     3 x 39.84 um
east end                                                              40.32 um
length                                                                6,118.08 um
north band: pin registers of ``fail_ingress`` under their pins        41.58 um
partitions                                                            1,099.98 um
south band: ``dump_pipe``, ``upload_merge``, ``upload_cdc``, root     102.06 um
clock gates, upload pins, supply buses
height                                                                1,243.62 um
====================================================================  ==============

The channels are 40 um rounded down to the site grid. The die is 6,118.08 x
1,243.62 um (7.61 mm2), an aspect of 4.9 to 1, fixed at freeze (section
6.8). The top's 15,521 placed cells, 494 antenna diodes and 180 spare cells
among them, take about 354,000 um2 in release 2.2, about 30 % of the
1.16 mm2 that the partitions leave (runs/30-release-2.2.rst). Release 2.1
placed 16,800 cells in about 375,000 um2, and release 2.0 15,667 in about
359,000 um2. Section 7.5 gives the cells that each layout stage adds.
Placement keeps out of the channels beside the partitions, which carry the
top's wires between the north and south bands and take only repair buffers. No
placement region holds a unit of the bands, because a region also fences out
the buffers that timing repair adds (runs/07-top-dump-regions.rst). The one
region, in the west end, leaves a strip free for them. Global placement is
routability driven without timing weights, which spread the dump lanes' credit
buffers along the south band and overflowed its global route in release 2.0
(runs/28-release-2.0.rst).

The west end holds ``jtag_tap``, ``bist_seq`` and the scan and TAP ports.
A region of placement holds the two units' registers and every cell whose
loads are all among them, since synthesis keeps unit names on registers
alone. The region is sized for 50 % utilization and centred on the ports that
serve only these cells, the TAP pins at the north end of the west edge, and
keeps a strip of 12 um along the west edge free for port, tree and repair
buffers, which join no group. In release 2.1 it spans x 15.84 to 96.48 um and
y 1,047.06 to 1,239.84 um, and its 354 cells fill it to those edges, the 106
registers of ``u_tap`` and ``u_bist`` among them. In release 2.0 its 294
cells stood from x 15.84 to 89.89 um (runs/28-release-2.0.rst). In release
1.2 the registers stood along the north band from x 4 to 790 um.

The four ``bist_port`` stages stand in the north band beside their
partition's BIST pins, each register in a row of its own at the start of a
box centred on those pins, held firm from global placement on. Small
exclusive regions there spread the south band's cells across the strip in
global placement (runs/28-release-2.0.rst). The long hop from the west end
to each stage is a path between registers within one cycle of ``clk``.

The top-level pins stand on Metal2 and Metal4 on the north and south edges and
on Metal3 at the west end, at their positions of release 2.1, which the top's
pin table holds (section 6.7), as follows.

================  ================================================================  ======
Edge              Pins                                                              Count
================  ================================================================  ======
north, above      ``fail{s}_data[31:0]``, ``fail{s}_valid``, ``fail{s}_ready``      34
partition s
south, centre     ``clk``, ``rst_n``, ``up_clk``, ``up_rst_n``, ``up_data[63:0]``,  78
                  ``up_tag[7:0]``, ``up_valid``, ``up_ready``
west end          ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_en``,      23
                  ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
================  ================================================================  ======

``clk`` stands at the exact centre of the south edge on Metal4, and the other
south pins within 300 um of it. Pins on one layer of an edge are at least
14 um apart, so the upload pins fill 2,767 to 3,314 um of the south edge
instead of 35 um of it (runs/17-top-south-band.rst). Several of the top's pins
moved between releases 2.0 and 2.1, because the floorplan then placed them
from the netlist.

6.5 Layers
----------

Both levels route on Metal1 to TopMetal1. TopMetal2 belongs to the chip, which
may route over the block on it. The layers are used as follows.

==========  ==========  ====================================================
Layer       Direction   Use
==========  ==========  ====================================================
Metal1      horizontal  cell rails, local wires
Metal2      vertical    signals, SRAM signal pins, pins on the north and
                        south edges
Metal3      horizontal  signals, top-level pins at the west end
Metal4      vertical    signals, SRAM supply pins, pins on the north and
                        south edges, supply straps and jumpers of the top
Metal5      horizontal  signals, supply straps, supply pads of the top
TopMetal1   vertical    supply stripes, top-level supply buses, long signals
TopMetal2   horizontal  the chip's, not used
==========  ==========  ====================================================

6.6 Power grid
--------------

In each partition, Metal1 rails of 0.44 um run along the rows. TopMetal1
stripes 10 um wide run north to south over the full height, one of each rail
every 151.2 um, the first VSS stripe 20 um inside the core and each VDD stripe
75.6 um east of a VSS stripe. The partition thus has 9 VDD and 10 VSS stripes,
which are its supply pins. The rails join the stripes through via stacks.
Metal5 straps 2 um wide, every 30.24 um over each bank, join the banks' Metal4
supply pins to the stripes. ``VDDARRAY`` is tied to ``VDD``. Section 8.3 sets
the width of the stripes.

The top's grid takes the supply from the chip's ring at the south edge to each
partition's stripes. Its parts are given in the following table.

====================  =====================================================================
Part                  Shape
====================  =====================================================================
buses                 two TopMetal1 buses 30 um wide along the south band, VSS 10 to 40 um
                      from the south edge and VDD 46 to 76 um
taps                  five per rail, centred at 612, 1,835, 3,059, 4,283 and 5,506 um from
                      the west end. A VDD tap 20 um wide rises on TopMetal1 through a gap
                      in the VSS bus to the VDD bus, between the two halves of a VSS tap,
                      each 10 um wide and 4 um from it.
VDD joins             each VDD stripe of a partition continues on TopMetal1 down to the VDD
                      bus
VSS joins             each VSS stripe stops above the VDD bus and reaches the VSS bus on a
                      Metal4 jumper under the VDD bus
pads                  Metal4 meets TopMetal1 only through Metal5 pads 6 um tall, in a row
                      at the foot of each bus and in each VSS stub
straps                a Metal4 strap 2 um wide under every partition stripe and feeder in
                      both bands
feeders               a pair of TopMetal1 feeders in each channel and at both ends, from
                      the buses to the north band, as wide as the gap allows (2 um from
                      the partitions, 4 um apart, at most 30 um): 30 um at the west end,
                      15.68 um in the channels and 14.24 um at the east end. A Metal5 pad
                      every 75.6 um joins each feeder to the Metal4 strap under it.
north band            for each rail a Metal5 strap 4 um wide along the band under a
                      TopMetal1 bar 12 um wide, fed by the feeders alone. The VDD bar
                      is broken where a VSS feeder rises through it.
====================  =====================================================================

Neither rail's tap current passes a lower metal. Metal4 runs across the band,
so the jumpers close no horizontal track, and Metal5 stays free for signals in
the south band outside the pad rows. A jumper is wider than a routing cell and
its vias to the rails take Metal2 and Metal3 under it, so no vertical track is
left there: a placement blockage keeps cells from under each jumper. The buses run east to west, against the
vertical direction of TopMetal1, and are drawn as wide supply wires. The top's
cells take their supply from Metal1 rails joined to the Metal4 straps
(runs/06-top-supply-crossing.rst). A partition's stripes join the top only at
their south ends, so that each stripe carries its own site's current alone,
as the partition's sign-off run takes it (section 8.3).

6.7 Outline and pins held
-------------------------

Both floorplan stages take the die size fixed at freeze as given: the
partition's from section 6.1, the strip's from section 6.4. A stage stops if
the bank column or the partition row does not fit. A change in the netlist's
area therefore changes the utilization and leaves the outline, the strip and
the partition's stripes where they are. The floorplan check fails on any
other outline. The placed-design check holds the supply sources of both
sign-off configurations to the grid's taps and stripe ends.

Every signal pin of both levels stands where release 2.1 placed it, on the
same edge and layer and with the same size. Each level has a pin table that
gives every signal pin, clock pins included, with its edge, layer and shape,
and the level's outline, as the following table lists. Both tables were
written by ``scripts/pin_table.py`` from the final layouts of release 2.1
(commit 4497345), and are written again only by that script.

=========  ======================  ======  ==========================================
Level      Table                   Pins    Checked on
=========  ======================  ======  ==========================================
fmb_site   ``flow/site/pins.txt``  119     final layout and abstract
                                           (``check-pin-table-site``), placed layout
                                           in CI (``check-pin-table-placed``)
fmb_top    ``flow/top/pins.txt``   237     final layout (``check-pin-table-top``)
=========  ======================  ======  ==========================================

Each floorplan stage places every pin at the centre, layer and size of its
row and fixes it, then reads each pin back. It stops on a row that names no
port, a port without a row, an unreadable row, an outline other than the die
or a pin that differs from its row. The pins therefore no longer follow the
netlist, and up to the stitched chains the layouts of release 2.2 equal
those of release 2.1 but for the pins' status, fixed where release 2.1 left
them placed. Each check fails on a pin that is missing or extra, on another
edge or layer, moved or resized, on a changed outline, and on a layout or
table that it cannot read (section 10.4). The partition's abstract keeps the
outline, pins, obstructions and supply stripes of release 2.1 exactly. Only
the antenna figures of its pins differ, since they follow the wiring behind
each pin.

6.8 RTL freeze
--------------

The RTL was frozen at commit 1c9a36c. A later RTL change needs a reason from
a report, a review or a failing test. The outline was fixed after the first
of the changes below, and is given in the following table.

==========  ========================  ==========
Level       Die                       Area
==========  ========================  ==========
fmb_site    1,464.48 x 1,099.98 um    1.611 mm2
fmb_top     6,118.08 x 1,243.62 um    7.609 mm2
==========  ========================  ==========

Two changes followed the freeze. The BIST engine's gate is held open through
a reset (section 9.3), after the top's gate-level run with a random start
state had failed a site's first BIST run (sign-off's gatesim, seed 2, final
netlist). It added one register and 154 um2 of cells, which widened the core
by one site column of 0.48 um from 1,464.0 um. Each bank's pending queue was
then sized to its bound of b + 2 entries (section 3.6, design review R23),
which removed 200 flops and 900 cells from the partition. The outline stayed
as given above.

6.9 Spare cells
---------------

Each level holds groups of spare gates, so that a later fix can be made in
the metal layers alone. About 1 % of a level's placed cells is usual. The
groups are placed after the chains are stitched, beside the logic that a fix
is most likely to touch, as the following table gives.

=========  =======  ===================================================  ================================
Level      Groups   Place of each group                                  Cells of each group
=========  =======  ===================================================  ================================
partition  4        the level 0 and 1 channel beside the control pins    6 inverters, 4 buffers, 4 NAND2,
                    of banks 0 and 1, the level 2 and 3 channel beside   4 NOR2, 3 AND2, 3 OR2, 3 MUX2,
                    those of banks 2 and 3, east of the column beside    3 scan flops, 8 tie cells
                    the dump walker, the input FIFO
top        9        each of the four ingress lanes, beside the root      2 of each of the seven gates;
                    clock gates, the upload merge, the upload crossing,  2 scan flops in the lane, root
                    the configuration registers, the TAP                 and TAP groups; 4 or 5 tie cells
=========  =======  ===================================================  ================================

A channel group stands at the centre of the control pins that it serves. The
others stand at the centre of the placed cells of their unit, moved off any
macro, and the east group at the centre of those of its cells that lie east
of the bank column. The gates are of drive strength 2 (``sg13g2_inv_2``,
``sg13g2_buf_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``,
``sg13g2_or2_2``, ``sg13g2_mux2_2``) and the flops are ``sg13g2_sdfrbp_1``.
Every input is tied low, and each active-low input high, through tie cells of
at most eight loads (the cells' fanout limit), and every output is left open.
The gates and tie cells are marked dont_touch so that repair leaves them, and
every spare cell is fixed once it is legalized. The flops are not dont_touch,
because the tree builder stops at a dont_touch sink, and they stay off the
scan chains.

A group's flops take the clock of the logic that it serves, ahead of every
gate, so that a fix finds them clocked: the partition's groups ``clk``, the
lane and root groups at the top the free core clock, and the TAP group
``tck``. The merge, crossing and configuration groups hold no flops, since
their units run on gated branches and a flop behind a gate would miss the
edge at which a word arrives after idle. The free clock runs to the lanes'
pin registers and the synchronizers anyway (section 4.2), so its spare flops
cost no branch of their own.

Where a group's tie net or another net could cover a spare output, the
router could find no access point for it in a later fix (two outputs in
release 1.2, section 11). Each spare output therefore keeps one via position
on its tracks free, under a routing blockage of 0.29 um on Metal2 and Metal3
as far as possible from the cell's other pins. A fix that connects an output
removes that blockage before it routes. ``make check-final`` and
``check-final-top`` show on each routed level that every spare input and
output has an access point clear of the other nets' wiring.

The following table gives each group's place in the final layouts of release
2.2 (cell origins, runs/30-release-2.2.rst) and its distance to what it
serves.

=========  ==========  =====================  ======================================
Level      Group       x, y (um)              Serves, distance
=========  ==========  =====================  ======================================
partition  upper       699-751, 794-820       control pins of banks 0 and 1, 38 to
                                              43 um from the group's edge
partition  lower       702-754, 276-310       control pins of banks 2 and 3, 34 to
                                              39 um
partition  east        1,170-1,224, 129-155   the dump walker east of the column
partition  input       129-182, 828-854       the input FIFO
top        lane0-3     north band, y 1,210    each lane's ingress stage, over its
                       to 1,232               partition
top        root        2,963-3,015, 4-19      the four site root gates beside it
top        merge       2,277-2,318, 45-53     the upload merge
top        crossing    1,476-1,520, 42-53     the upload crossing
top        config      2,380-2,427,           the configuration registers
                       1,221-1,232
top        tap         9-68, 1,040-1,115      ``jtag_tap`` in the west end
=========  ==========  =====================  ======================================

The partition thus holds 152 spare cells (120 gates and flops, 32 tie cells)
and the top 180 (138 and 42). ``make check-placed`` and ``check-placed-top``
fail on a missing group, a group short of its mix, an open spare input or a
spare flop without its clock, and name each group's clock. They count the
groups on the placed database. On the final database the checks hold
supplies, macros, legality and constraints, since a fix that uses spares
leaves its group short.

7 Timing budgets
================

7.1 Bank paths
--------------

A bank's read data arrive late in the cycle at the slow corner. The
clock-to-output is 6.48 ns, or 6.81 ns with the 5 % derate, which leaves little
of the 8.70 ns cycle. The paths that start at a bank's read data have the
following budgets.

==========================  ==========================================  ==============================================
Path                        Budget at the slow corner                   Design
==========================  ==========================================  ==============================================
read data to the same       8.70 - 0.25 - 6.81 - 0.45 setup, which      enable decided from the eight state bits only
bank's ``A_MEN``            leaves about 1.2 ns of logic                (section 3.3)
read data to the same       8.70 - 0.25 - 6.81 + about 0.26 of          data and mask selected from registered
bank's ``A_DIN`` and        negative setup, about 1.9 ns                candidates, not computed
``A_BM``
read data to a register     8.70 - 0.25 - 6.81 = 1.64 ns less setup,    leaf-full AND of 64 bits across 763 um split
                            about 1.5 ns                                into eight terms registered at cycle 8 and
                                                                        finished at cycle 9 (design review, R13);
                                                                        allocate decision registered beside the state
                                                                        bits with both candidate pointers, next
                                                                        address selected after them (R14)
==========================  ==========================================  ==============================================

7.2 Hold into the banks
-----------------------

The banks' address, data and mask inputs need 0.5 to 1.05 ns of hold at the
slow corner and 0.25 to 0.41 ns at the fast corner. A register near the pins
launches sooner than that, so hold buffers are expected on the short paths into
the banks, in the channels of section 6.2. The paths from a bank's read data
back to the same bank's inputs start at least 2.35 ns after the clock, at the
fast corner, and need none.

7.3 Partition ports
-------------------

Every data port of the partition is registered next to its pin on both sides
of the boundary. The path outside the partition runs from a register at the
top, through up to about 1 mm of wire and its buffer chain, to the pin. At the
slow corner it takes about 0.5 ns of clock-to-output, 1.0 ns of buffered wire
and up to 0.5 ns of clock skew between the levels, which the clock report
holds as a limit (section 5.4), 2.0 ns in all or 23 % of the period. The path
inside runs from the pin to the port register beside it, about 0.5 ns with
setup. The working rule gives the outside the larger share, with an input and
output delay of 60 % of the period, and leaves 40 % inside. Both sides then
keep more than 2.5 ns of margin after the uncertainty.

The budgets of the partition's ports are given in the following table.

=================================================  ======  ============================  =========
Ports                                              Dir     Budget                        Value
=================================================  ======  ============================  =========
``in_data``, ``in_valid``                          in      input delay 60 % of clk       5.22 ns
``in_ready``                                       out     output delay 60 % of clk      5.22 ns
``dump_data``, ``dump_tag``, ``dump_valid``        out     output delay 60 % of clk      5.22 ns
``dump_ready``                                     in      input delay 60 % of clk       5.22 ns
``busy``, ``bist_done``, ``bist_pass``,            out     output delay 60 % of clk      5.22 ns
``bist_refused``
``bist_req``                                       in      input delay 60 % of clk       5.22 ns
``rst_n``                                          in      input delay 60 % of clk,      5.22 ns
                                                           recovery and removal
``scan_in``                                        in      input delay 60 % of the       24.0 ns,
                                                           period in every mode          5.22 ns
``scan_out``                                       out     output delay 60 % of the      24.0 ns,
                                                           period in every mode          5.22 ns
``scan_en``, ``test_mode``                         in      static, held by case
                                                           analysis
=================================================  ======  ============================  =========

7.4 Top-level ports
-------------------

The budgets of the top-level ports count from the mean clock arrival at the
port registers, and are given below. The fail and upload budgets are fixed by
the hand-off requirements, section Clocks and modes. ``fail{s}_ready`` mirrors
the input budget of its stream and ``up_ready`` mirrors the upload outputs.
In shift the scan ports take 40 % of the shift period, as the TAP does of
``tck``, because both come from the tester. In ``func`` and ``bist`` the
tester holds ``scan_in`` still and reads no ``scan_out``, so the ports take
the bounded form of the reset pins there. A path from ``scan_in`` or to
``scan_out`` may take at most one core period (8.7 ns) inside the block,
without clock latency, and has no hold check. Every chain end thus stays
constrained for sign-off's constrained, sdc and exceptions checks and for the
placed and final checks, and no budget steers the layout. On the top of
release 2.1 sign-off gives these paths at least +2.173 ns of slack in
``func`` at slow, from ``scan_in[6]`` to its chain's first top register, and
+2.375 to +3.466 ns to the eight ``scan_out`` ports. Release 2.0
gave the ports a token 10 % of the core period outside, and a
``scan_out[7]`` path that missed it by 4.2 ns in ``func`` decided where the
root spare group went. The partition's scan ports keep the partition port
rule's 60 % in every mode (section 7.3), because inside the block they join
the top's chain registers.

Capture (``test_mode`` high, ``scan_en`` low, every clock at 25 MHz) has no
timing mode of its own, because ``shift`` times it: the scan flops check
setup and hold on their data input whatever their scan enable, ``scan_en``
reaches only the flops' scan enables, and ``shift`` runs every clock at
40 ns in one phase with ``test_mode`` high, so it times every capture path,
those between the clocks included.

===================================================  ======  ==================================
Ports                                                Dir     Budget
===================================================  ======  ==================================
``fail{s}_data``, ``fail{s}_valid``                  in      input delay 3.5 ns
``fail{s}_ready``                                    out     output delay 3.5 ns
``up_data``, ``up_tag``, ``up_valid``                out     output delay 4.5 ns
``up_ready``                                         in      input delay 4.5 ns
``tms``, ``tdi``                                     in      input delay 40 % of ``tck``, 16 ns
``tdo``                                              out     output delay 40 % of ``tck``, 16 ns
``scan_in``                                          in      input delay 40 % of shift, 16 ns;
                                                             in ``func`` and ``bist`` at most
                                                             8.7 ns inside without clock
                                                             latency, no hold check
``scan_out``                                         out     output delay 40 % of shift, 16 ns;
                                                             in ``func`` and ``bist`` at most
                                                             8.7 ns inside without clock
                                                             latency, no hold check
``rst_n``, ``up_rst_n``, ``trst_n``                  in      asynchronous, to synchronizers or
                                                             the TAP's reset pins
``scan_en``, ``test_mode``                           in      static, held by case analysis
===================================================  ======  ==================================

7.5 Repair margins
------------------

Timing repair in the layout keeps a margin of setup slack at each stage, so
that both levels and the flat check keep at least +0.15 ns of setup and
+0.05 ns of hold at sign-off in every mode and corner. The margins are given
in ns in the following table.

==========================  =======================================  =========  ======  ======
Stage                       Timed on                                 Partition  Top     Hold
                                                                     setup      setup
==========================  =======================================  =========  ======  ======
placement                   placed wires                             .          0.10    .
clock tree                  placed wires                             0.05       0.05    0.05
global routing              global routes                            0.15       0.15    0.05
after detailed routing      wires extracted as sign-off extracts     0.30       0.47    0.05
                            them (section 12.1)
sizing ECO                  the same, sizes only                     .          0.30    .
==========================  =======================================  =========  ======  ======

On global routes the top's repair works on estimates that foretell the
extraction from the kit's extraction rules, since the platform's wire values
make the weak drivers of the merge paths' long wires in the south band look
faster than the routed layout gives them (runs/32-release-2.4.rst).

The margin after detailed routing is derived from what lies between that
repair and sign-off, as the following table gives for the top.

==============================================================  ========
Item                                                            Top, ns
==============================================================  ========
floor at sign-off                                               0.150
difference of the flow's timing from sign-off's on the routed   0.002
top
loss from repair to the rerouted layout, a trial of release     0.145
2.1 with a margin of 0.15 ns that ended at +0.005 ns
flat check below the top's sign-off, on the merge paths of the  0.170
south band
sum, rounded                                                    0.47
==============================================================  ========

The partition's margin of 0.30 ns holds the same floor and about 0.15 ns of
loss from repair to the rerouted layout. Its flow timing lies within
0.005 ns of sign-off and the flat check within 0.001 ns, so neither adds to
it. Up to release 2.1 the margins were 0.6 ns in the partition and 0.8 ns at
the top, set while the flow's own extraction differed from sign-off's, a
difference that release 2.1 removed. On the routed top of
release 2.1, 178 endpoints lay under 0.8 ns, and the repair inserted 974
buffers. On the release 2.4 build sign-off gives +0.572 ns of setup in the
partition and +0.476 ns at the top, and +0.095 and +0.081 ns of hold
(runs/32-release-2.4.rst).

After detailed routing each level is extracted and repaired in order: slew
and load with 20 % of the Liberty limits in hand, then setup, then at the
top slew and load again, because setup repair can leave a long wire behind
a new buffer, then hold, at the top in the shift mode as well. After each
repair the new cells are placed, the nets that it changed are routed, and
the level is extracted again, so that no repair starts from a net whose
wires the one before removed. In release 2.1 the slew repair took the wires
off 68 nets, and the setup repair then started from -2.290 ns on their
estimates.

The long nets along the strip are buffered, and their slew and load
repaired, at the top's global routing, before detailed routing. That repair
keeps 30 % of the slew and load limits in hand, and no wire between two cells
may be longer than 1,000 um, about a partition's width, so that the detours
of detailed routing leave the repair after it little to do. The repair after
detailed routing has no limit of wire length, because its buffering of long
wires on the reset tree left the routed top at -3.68 ns in one trial.

The following table gives the top's placed cells after each stage from
placement on, and those that each stage added, in release 2.4 (``make
stage-cells``).

================  ======  =====
Stage             Placed  Added
================  ======  =====
placement         11,953  3,274
clock tree        12,913  1,970
global routing    14,187  1,425
detailed routing  14,390  203
sizing ECO        14,390  0
clock pins        14,390  0
================  ======  =====

Release 2.4 adds 203 cells from detailed routing on, within the 300 allowed,
the filler aside: 199 hold buffers, 2 slew buffers and 2 antenna diodes in
the repair. The ECO and the clock-pin step only resize. The top holds 14,390
placed cells against a target of 15,400, and the partition 11,301. The
top's final cells are given by kind in the following table.

================================  ======
Kind                              Cells
================================  ======
synthesized netlist               8,417
clock tree and clock pin buffers  721
setup repair                      1,070
slew and load repair              1,676
hold repair                       1,173
port buffers                      233
tie cells                         413
antenna diodes                    497
spare cells                       180
lockup latches and reset bypass   10
total                             14,390
================================  ======

8 Power and IR drop
===================

8.1 Full-load estimate
----------------------

Full load is all four sites at the full fail rate with splits and collapses,
as the sustained testbench run drives them. The power below is an estimate at
the typical corner. The power check and sign-off measure it on the routed
design (section 10.4).

At the typical corner a bank takes 69 pJ for a read and 80 pJ for a write. Each
site takes one fail every two cycles, 57.5 M fails/s. Every fail reads each of
the four levels once and writes its leaf, 356 pJ, which is 20.5 mW for each
site and 82 mW for the four. A fail that allocates writes up to three more
nodes. The SRAM power therefore lies between 82 mW and, where every fail
allocated a full path, 137 mW. A bank leaks about 0.4 uW at the typical corner.

At RTL freeze the standard cells held about 12,600 registers, 2,259 in each
partition and 3,570 at the top. With their clock pins and the clock tree each
takes about 0.06 pJ a cycle, which is 87 mW if every register is clocked in
every cycle. Under full load about half of them are clocked. With the logic,
which adds about 10 mW, the cells take about 55 mW.

Full load is therefore about 140 mW (117 mA at 1.20 V), of which each site
takes about 33 mW. The changes after the freeze (section 6.8) leave 2,060
registers in each partition, 11,810 in all, and the 52 spare flops of section
6.9 hold a constant value. Section 8.2 gives the measured power.

8.2 Idle and single-site power
------------------------------

Idle is no fails with every clock running. One site busy is site 0 at the full
rate with sites 1 to 3 idle, as in single-site testing. Both targets are judged
as the standard-cell power of the window against the standard-cell power at
full load. That is the stricter of the two possible readings, because the
full load of the whole design also holds the banks' power. The targets are
judged at the slow corner. The limits and the figures measured there are
given in the following table (``make check-power-ratios`` on the final
layouts of release 2.4, activity from the bench's own windows,
runs/32-release-2.4.rst), with the standard-cell power of release 2.1.

==========  =======  ==============  ===============  =======================  ============
Window      Limit    Cells, mW       Against cells    Against cells and banks  Cells, mW,
                                                                               release 2.1
==========  =======  ==============  ===============  =======================  ============
full load   21.6 mW  20.99           100 %            26.3 % of 79.85 mW       25.48
idle        15 %     1.75            8.4 %            2.2 %                    2.28
one site    40 %     6.75            32.1 %           8.4 %                    8.16
==========  =======  ==============  ===============  =======================  ============

The standard-cell power at full load must also stay within 21.6 mW, 15 %
below that of release 2.1, with logic power no higher than release 2.1's
8.54 mW and idle power no higher than its 2.28 mW, and the power check fails
where one of them is missed. The ratios are judged against the new full
load, so they may rise as it falls. At full load release 2.4 gives 8.46 mW of
logic, 12.46 mW in the clock network (section 5.4) and 0.07 mW of leakage.

In idle every site and top unit is stopped at its root gate and no bank is
enabled. What stays clocked is the clock root up to the root gates, the 55
registers and 20 register-level gates of section 4.2, the top's ten spare
flops on that clock, and the registers and register-level gates on ``up_clk`` and ``tck``.
With one site busy, its cells and its path through the top (ingress, dump
lane, merge and the write side of the upload FIFO) are clocked as well.

The power check prints each window's standard-cell power and its ratio to the
full-load standard-cell power, which it judges against the limit. The banks'
power is taken from their Liberty view and is an estimate. The check also
fails if any bank is enabled in the idle window.

Under load a bank is enabled only in a cycle in which it is read or written.

8.3 IR drop
-----------

The static IR drop of each rail must stay within 2 % of the supply at 1.25
times full-load power, which is 1.6 % at the power that the sustained run
measures. The drops of the two levels add, so the limit is shared between
them.

The top joins each partition's TopMetal1 stripes at their south ends only,
because TopMetal2 is the chip's and the north band has feeders of its own
(section 6.6). Each stripe therefore carries its own site's current alone,
which climbs up to 1,100 um from the south end. The partition's sign-off run
takes its sources at the south ends of its stripes, so its figure includes
that climb (design review, R12). The top's run takes the drop from the taps
to those ends and to the top's own cells.

The shares, their estimated content and the drops that sign-off measures are
given in the following table. The estimate is taken at 1.20 V with the power
of section 8.1. Sign-off measures at the slow corner (1.08 V) on the power of
the sustained run, here on the layouts of release 2.1 (runs/29-release-2.1.rst),
whose grid release 2.2 keeps.

=========  ======  =============================================  ========  ========
Level      Share   Estimated content                              VDD       VSS
=========  ======  =============================================  ========  ========
partition  1.1 %   climb along the TopMetal1 stripes about        0.265 %   0.244 %
                   0.29 %, rails, vias, Metal5 straps and bank
                   pins the rest
top        0.5 %   TopMetal1 bus between taps about 0.21 %, tap   0.377 %   0.391 %
                   shapes, Metal4 jumpers, pads, feeders, the
                   north band and the top's grid the rest
sum        1.6 %   .                                              0.642 %   0.634 %
=========  ======  =============================================  ========  ========

The sum is 6.94 mV on VDD and 6.85 mV on VSS against 17.3 mV. A static drop
scales with the current, so at 1.25 times full load the two levels drop about
0.80 % on VDD and 0.79 % on VSS against 2 %. The top's share was 0.359 and
0.378 % in release 1.2 and 0.430 and 0.396 % in release 2.0, both at cells
of the north band above ``u_site0``, which from release 2.0 on also feeds the
TAP and BIST sequencer in the west end.

A site draws about 27.5 mA a rail at the estimate of section 8.1. A stripe fed
at one end with its load spread along it drops I R / 2. Keeping the climb
within 0.45 % (5.4 mV) needs the stripes of one rail to be at least 59 um wide
together, at 0.021 ohm per square over 1,100 um. The 9 VDD stripes of 10 um
give 90 um, 0.257 ohm and a climb of 3.5 mV (0.29 %), and the 10 VSS stripes
100 um and 0.26 %.

The bus has 0.86 ohm between two taps (0.021 ohm per square, 1,223 um, 30 um
wide). Each span between taps carries about a fifth of the current, 23.4 mA,
fed from both ends, and drops I R / 8 = 2.5 mV at its middle, 0.21 %. The end
spans beyond the outer taps are half as long and drop the same.

The cells of the north band draw about 4.2 mA a rail. The band takes this
current from the south buses through the feeders in the channels and at both
ends alone, onto its TopMetal1 bars (section 6.6). On the layouts of release
2.1 the top's worst drop on both rails is at cells of the north band, above
``u_site1`` on ``VDD`` and above ``u_site2`` on ``VSS``. Up to
release 1.0 the partitions' stripes also rose into the north band and joined
it. The band then drew 3.7 mA of VDD and 3.4 mA of VSS, 87 % and 70 % of its
current, along the partitions' stripes, which neither level's figure counted,
because the top's run joins a partition's pins as one node and the
partition's run feeds its stripes at their south ends (runs/26-release-1.1.rst).

The limit at 1.25 times full load also covers BIST and scan shift. The
partition's drop follows one site's power, and the top's follows the whole
block's power on the south buses and its own cells' power on the feeders and
the north band. The following table gives the power of each at the slow
corner on the layouts of release 2.4 (``make check-power-ratios``,
runs/32-release-2.4.rst).

==================  ==========  ================  ================
Level               Full load   BIST              Scan shift
==================  ==========  ================  ================
site, mean of four  18.43 mW    21.31 mW, 116 %   5.08 mW, 28 %
top's own cells     6.14 mW     5.01 mW, 82 %     8.32 mW, 136 %
whole block         79.85 mW    90.25 mW, 113 %   28.66 mW, 36 %
==================  ==========  ================  ================

Every figure but one stays below 1.25 times full load. In scan shift the
top's own cells take 136 % of their full-load power, since the top's power in
shift is mostly logic (6.40 of 8.32 mW) while the clock network takes most of
its full load, and the 8.32 mW are less than the 9.52 mW of release 2.1. Even
if the whole of the top's drop rose in that ratio, it would stay within the
top's share at 1.25 times full load (0.625 %) while its drop at full load is
within 0.46 %. On the layouts of release 2.4 it is 0.353 % on VDD and 0.371 %
on VSS.

9 Resets and test
=================

9.1 Resets
----------

Each reset is asserted asynchronously. ``rst_n`` and ``up_rst_n`` are released
through a reset synchronizer (``fmb_reset_sync``) on their own clock, and
``trst_n`` resets the TAP's registers directly, as IEEE 1149.1 expects with TMS
held high while it rises. A reset of one domain clears the far side of each
crossing that it touches, through the far-side clears and the BIST acknowledge
of sections 4.3 and 4.4. The minimum lengths are those of the interface
datasheet, section 8.1. Each covers three cycles of the slowest clock that the
reset reaches, as the following table shows.

============  ==================================  ======================  ========
Reset         Clocks reached                      Slowest clock           Minimum
============  ==================================  ======================  ========
``rst_n``     ``clk``, ``up_clk``, ``tck``        ``tck``, 3 x 40 ns      120 ns
``up_rst_n``  ``up_clk``, ``clk``                 ``up_clk``, 3 x 10 ns   30 ns
``trst_n``    ``tck``                             ``tck``, 3 x 40 ns      120 ns
============  ==================================  ======================  ========

No port accepts a transfer while the logic behind it is in reset or clearing.
After a core reset every site runs CLEAR, 512 cycles, before its stream's
``fail{s}_ready`` rises. The effect of each reset alone is given in the
interface datasheet, sections 8.2 to 8.4.

At the fail streams the rule is kept by a gate at each port and by the
interface's definition of a transfer. Each ``fail{s}_ready`` is its ingress's
ready register ANDed with ``rst_n`` in ``fmb_top``, so the pin falls with the
reset through the gate. The ready register alone clears only through the
reset synchronizer's clear and the reset tree, 6.6 to 9.8 ns after ``rst_n``
falls at slow, against a core period of 8.7 ns. The bound from the fall of ``rst_n`` at
its pin to each ready pin must stay within 4.5 ns at slow. On the release 2.1
build it is 2.901 to 4.203 ns at slow and no less than 1.028 ns at fast, by the
gate at every port (interface datasheet, section 8.2). The bound needs the
registers' clear-to-output arcs, which timing leaves out unless told, so
``make reset-bound`` times them flat on sign-off's parasitics beside the
gate's route and takes the earlier.

A word offered on a ``clk`` edge inside the bound, after ``rst_n`` falls and
before the ready pin falls, sees ready high, and the sender counts it as
taken. The ingress captures it or is already clearing, and the core reset
clears the ingress, the sites and the map either way. The word therefore never
reaches the map, and no stored fail survives the reset. The interface
datasheet defines every word from the fall of ``rst_n`` on as not taken, so
no transfer is accepted into logic that is in reset. The testbench judges each
ready at the bound and checks the outcome of a word offered on an edge inside
it.

9.2 Scan test
-------------

Scan test runs with ``test_mode`` high, which opens every clock gate and takes
the resets from their pins. Patterns are shifted with ``scan_en`` high at
25 MHz on every clock through the chains of section 5.5, and captured with
``scan_en`` low. The banks, the TAP's registers and the spare flops are not on
the chains, and the banks are tested by BIST. The banks stay inert through
shift and capture (section 11). ``test_mode`` changes only as section 5.2
states, and the test program ends its scan step with a core reset under
which ``test_mode`` falls.

9.3 Memory BIST
---------------

BIST is started from the TAP through BIST_CTRL, with a site select and a start
bit, and read back through BIST_STATUS. ``bist_seq`` passes the request to the
selected sites, each of which runs March C- on its four banks at once through
their BIST ports, at 115 MHz. A site refuses unless it is idle and has accepted
no fail since its last CLEAR, because the test overwrites the map, and it runs
CLEAR after the test. A run takes exactly 5,639 cycles (interface datasheet,
section 6.2). ``A_BIST_EN`` changes only with both memory enables low in the
cycle before and after, as the SRAM's datasheet requires. BIST runs with
``test_mode`` low. The interface datasheet, section 6, gives the
instructions, the status fields and the test sequence.

The engine runs on a gate of its own inside the site, which is open while a
run is in progress and, as every gate of a top unit is (section 4.2), through
a reset and the first edge after its release. Its registers thus take the
reset on clock edges as well as through their reset pins.

10 Verification
===============

10.1 Model and testbench
------------------------

A reference model in SystemVerilog is written before the RTL. It keeps one map
and one set of counters for each site, applies the behaviour of the interface
datasheet, section 3.2, in stream order, and produces the record stream of each
DUMP. The self-checking top-level testbench holds the model, drives the four
fail streams, the host and the TAP, and compares every record and every status
read with the model. It is written from this specification by someone other
than the author of the RTL. The partition is tested where it stands, by this
testbench.

10.2 Testbench runs
-------------------

The testbench has the twelve runs in the following table, each named by its
plusargs. Each run ends with BENCH PASS only when every check has passed, and
the twelve together take less than 40 seconds.

=========================  ===================================================================
Run                        Content
=========================  ===================================================================
``+test=workload``         on every site, 3,000 fails that split at every level without a
                           collapse, then two quadrants filled leaf by leaf with collapses
                           of every height, then DUMP of every site. Prints ``FIGURE
                           fails_per_cycle``, ``FIGURE collapse_cycles_per_level`` and the
                           collapse phase as the load window, ``FIGURE load_start_ns`` and
                           ``FIGURE load_end_ns``. Its activity gives the full-load power.
``+test=idle``             reset and CLEAR, a BROADCAST CLEAR, then 3,000 cycles with no
                           fails and every clock running, then a lone BROADCAST DUMP that
                           wakes every site. Gives the idle power.
``+test=single_site``      site 0 with 1,000 fails without a collapse, then a quadrant filled
                           leaf by leaf, sites 1 to 3 idle. Gives the single-site power over
                           the collapse phase.
``+test=resets``           each reset alone at its minimum length: a core reset in
                           mid-traffic with an upload word on offer, an upload reset in
                           mid-DUMP with the host taking and stalled, a core reset with the
                           upload FIFO drained, a core reset with a BIST request held and
                           ``tck`` stopped, a TAP reset during a BIST run with Shift-IR at
                           the first edge after it, then all resets together from a random
                           state; then traffic with a DUMP in flight, a core reset under
                           which ``test_mode`` rises, 366 cycles in test mode with every
                           input but ``scan_en`` moving, and a reset of every domain under
                           which ``test_mode`` falls, after which the held traffic resumes
``+test=reset_sweep``      an upload reset and a core reset in each of 13 steps across the
                           first record's passage through the upload FIFO, a core reset in
                           each cycle of the BIST request crossing, a TAP reset at four
                           points round the BIST request, each at its minimum length
``+test=overflow``         each free list run dry with other fails in flight, fails into
                           existing leaves of an overflowed region, claims right after a
                           freeing collapse, dropped claims that take no entry, then CLEAR
                           and a refill that takes every leaf and one more
``+test=collapse``         a whole region collapsed, collapses of heights 1 to 3 with
                           younger fails into the subtree at distances 1 to 5, an allocation
                           and a collapse at one level in consecutive fails, a freed node
                           reallocated while older writes to it wait, sixteen collapses back
                           to back, then from CLEAR pops of entries whose link writes wait
                           in each queue slot and collapses that climb through states that
                           an older collapse corrected
``+test=commands``         first fails after CLEAR, fresh-region fails back to back at each
                           level, CLEAR and DUMP in mid-traffic with back-pressure on
                           ``up_ready``, reuse of freed entries, a lone fail, a lone DUMP and
                           a BIST start after idle, a DUMP 0 to 15 cycles behind a site's
                           last fail, DUMPs that end in region 511 under back-pressure,
                           commands back to back
``+test=tap``              IDCODE as the reset instruction, BYPASS and unused instructions,
                           Test-Logic-Reset by TMS, Shift-IR right after ``trst_n`` at
                           several phases, BIST_STATUS after reset, BIST_CTRL without the
                           start bit, TAP traffic during capture
``+test=bist``             BIST on every site with a second request and a status read during
                           the run and a fail offered during it, refusal of the sites that
                           hold fails while the others run, BIST after a CLEAR; then fails
                           and a DUMP, test mode entered and left under the core reset
                           alone with the TAP parked, BIST on every site, and a pattern of
                           fails whose dumps are checked
``+test=random +seed=1``   five rounds of random fails, site and top configuration words,
                           commands, pauses and back-pressure on all streams, each ending
                           with a ``SITE_ENABLE`` write among fails at one edge
``+test=config``           ``SITE_ENABLE`` from reset, disabled sites that still take site
                           words, fails at the edge of a ``SITE_ENABLE`` write and at the
                           fourth edge after it, top writes on several streams at one edge,
                           BROADCAST among fails and on two streams at one edge, writes that
                           have no effect, BROADCAST from the stream of a disabled site
=========================  ===================================================================

At every change of ``test_mode`` the bench requires ``rst_n`` low and the
three clocks in phase at 25 MHz, with the change inside the window of section
5.2, and it changes ``test_mode`` 8 ns after a common rising edge. Inside each
test mode window, from the core reset under which ``test_mode`` rises to the
release of the one under which it falls, the bench runs every clock at 25 MHz
in phase, as shift and capture are timed. It judges each ``fail{s}_ready`` at
the bound of section 9.1 (``+reset_ready_ns``) and checks the outcome of a
word offered on an edge inside it.

``FIGURE fails_per_cycle`` adds up, over the four sites, the fails that each
site accepted divided by the cycles that they took, in a phase in which no leaf
fills. It is 2.0 at the full rate. ``FIGURE collapse_cycles_per_level`` is the
number of cycles beyond two a fail in a phase with collapses, divided by the
number of levels that the collapses climbed, and must not exceed 1.0. The idle
and single-site runs print their power windows as ``FIGURE idle_start_ns`` and
``FIGURE idle_end_ns``, and ``FIGURE single_start_ns`` and ``FIGURE
single_end_ns``.

10.3 RTL assertions
-------------------

The RTL holds the assertions in the following table, which every run checks.

=========================  ==================================================================
Unit                       Assertion
=========================  ==================================================================
pipeline                   a fail that reaches its leaf writes it 8 cycles after its input
                           register, and a collapse is decided only for a live fail
banks                      an enabled bank makes exactly one kind of access, a fail's write
                           to a node changes it, a pending leaf write is a whole word, and
                           ``A_BIST_EN`` changes only with both memory enables low in the
                           cycle before and the cycle after
free lists, queues         no pop from an empty list or push past a full one, pops and pushes
                           only in their slots, no pending write queue overflows
input and commands         the FIFO never overruns, and a command starts only with the
                           pipeline and the queues empty
dump walker                a record register is loaded only when free, from the word captured
                           in the cycle before
top                        no word is offered to a stopped site and no record reaches a
                           stopped lane, the ingress queue, the BROADCAST commands and the
                           credit buffers never overflow, a record is taken only when valid,
                           the upload word stays offered until taken, the site ports of
                           ``bist_seq`` change only while its gate is open, and a site's
                           BIST status differs from its ``bist_port`` copy only while that
                           gate is open
=========================  ==================================================================

10.4 Sign-off and project checks
--------------------------------

Each level is signed off by the installed sign-off command with its own
configuration, the partition first and then the top (``make signoff``). The
command runs the testbench on the RTL and on the netlists, which includes the
TAP and BIST runs on the final netlist, and judges coverage, mutants,
equivalence, crossings, timing in every mode and corner, the layout, power and
IR drop.

The project's own checks cover the rest. Each is a make target, and each
that has failing cases in tests/cases has a second target, named with the
prefix ``test-``, that passes only when the check fails on each of them. The
checks are given in the following table.

============================  ==============================================  ================================
Target                        Check                                           Failing cases
============================  ==============================================  ================================
``check-four-state``          four-state simulation of ``fmb_top`` from a     a control register without
                              random start, seeds 1 to 3, on the RTL and      its reset
                              the synthesized netlists: no control output
                              unknown after reset
``check-scan-shift``          traces the chains of one level's netlist,       a broken chain link, a scan
                              with the spare flops counted apart, shifts a    enable tied low, one bank
                              pattern through each, checking its length,      gate moved in front of its
                              and captures twice between full loads. No       register (banks accessed)
                              bank may read or write, nor its
                              ``A_BIST_EN`` change, in any shift or capture
                              cycle
``check-power-ratios``        idle and single-site power against full load    an idle window that holds
                              (section 8.2), no bank enabled in idle, and     full load
                              the clock network and the registers' clock
                              pins by part, every clock cell in one part
                              and the parts adding up to the network
                              (Rangitoto-FMB power, section 3)
``clock-power-stage``         the same parts of one level at one layout       a clock buffer that reaches
                              stage, such as the tree stage, with estimated   nothing (``test-clock-power``)
                              parasitics and a recorded workload
``check-ir-south-bus``        IR drop along the top's south buses, with       the west tap of each rail
                              each partition's current at its stripe ends,    removed
                              added to the partition's own drop, against
                              1.6 % at measured power
``check-flat-timing``         ``fmb_top`` with each partition's routed        the core clock cut to 5 ns, a
                              netlist and parasitics, in every mode and       net missing from the
                              corner, and each partition's flops against      partition's parasitics
                              the top's registers on its port paths in
                              ``func``, within 0.05 ns at slow (section 5.4)
``check-clock-offsets``       the clock-pin step's offset of each partition   the step's slow figure of
                              against the flat check's, at slow and fast,     ``u_site2`` moved by 0.03 ns
                              within 0.02 ns
``check-handoff-parasitics``  each level's handed-off parasitics of every     one net's capacitance changed
                              corner equal to those that its sign-off run
                              timed, line for line but the date line
``check-models``              each corner's models in ``shift`` and ``bist``  one setup table of the
                              against ``func``'s (section 12.3): the same     partition's slow shift model
                              arcs, every table within 0.005 ns, a minimum    moved by 0.01 ns
                              period no longer
``check-views``               each level on its handed-off parasitics with    the partition's parasitics
                              the constraints as sign-off reads them, every   with the fast corner's scale
                              endpoint within 20 ps of sign-off's slack, and  at slow, a model pin without
                              the top on the partition's model within 20 ps   its arcs, sign-off's report
                              of the flat check at each partition pin         cut short
                              (section 12.2)
``check-test-mode-timing``    the routed ``test_mode`` tree, flat over both   ``test_mode`` changing 1.3 ns
                              levels on sign-off's parasitics at slow and     after the rising edge, as the
                              fast, in ``shift`` with ``rst_n`` low and       bench of release 2.0 changed
                              ``test_mode`` changing in the window of         it
                              section 5.2: every check that it reaches met,
                              none unconstrained
``check-reset-bound``         the bound from the fall of ``rst_n`` to each    a limit of 3.5 ns
                              ``fail{s}_ready``, flat on sign-off's
                              parasitics with the clear-to-output arcs
                              timed, by the earlier of the gate and the
                              ready register, within 4.5 ns at slow, and
                              the partition's from its ``rst_n`` to
                              ``in_ready`` (``make reset-bound`` prints the
                              same without the limit)
``check-pin-table-site``,     each level's signal pins against its pin        the placed partition with one
``check-pin-table-top``,      table (section 6.7): none missing or extra,     pin moved one step along its
``check-pin-table-placed``    each on the edge and layer and at the place     edge, one on the other layer,
                              and size of its row, and the outline. The       one widened, one on the other
                              partition on its final layout and abstract,     edge, one renamed and the
                              the top on its final layout, and the placed     outline widened, and the same
                              partition in CI                                 layout cut short inside its
                                                                              pins (``test-check-pin-table``)
``check-floorplan``           placed design and flow settings against the     a partition that breaks its
                              floorplan and scan targets: utilization,        targets
                              macros, keep-outs, pin sides, supply taps,
                              chains with the spare flops off them, routing
                              layers
``check-placed``              constraints of every mode against the placed    a partition that breaks each
                              partition: no unconstrained endpoint, no        rule, constraints that name
                              constraint that matches nothing, legal          nothing, a supply source off
                              placement, macros, connected supplies, supply   its stripe, a missing spare
                              sources, spare groups complete with each        group, a group short of a
                              group's clock named, and every spare input      spare, an open spare input, a
                              tied                                            spare flop unclocked or
                                                                              clocked from a tie cell
``check-placed-top``          the same on the placed top, for its supply      those of ``check-placed``, on
                              sources and spare groups                        the partition
``check-final``,              the rules of ``check-placed`` but the spare     the routed partition without a
``check-final-top``           groups on each routed level in every mode,      spare group and with three
                              and a free access point on every spare input    faults, a foreign net over the
                              and output (section 6.9)                        upper group's outputs
                                                                              (``test-check-final``)
``equiv-site``                the placed partition's netlist equal to its
                              RTL, with the scan and test inputs held low
``check-pins``                the testbench runs with probes on the bank      a bank enable, clock gate or
                              enables and strobes, the clock gates and the    BIST step changed where only
                              BIST sequence at their pins (interface          its pins show it, a strobe
                              datasheet, sections 6.2, 6.3 and 7), on the     pulse at a ``test_mode``
                              RTL and the synthesized or final netlists. No   change, a site without its
                              bank may read or write, nor ``A_BIST_EN``       bank gates (run by
                              change, at any bank clock edge in test mode,    ``test-assertions``)
                              and every bank pin is low and still from the
                              last bank clock edge before each ``test_mode``
                              change to the first after it
``clock-report``              insertion delay and skew of every clock of      a clock name that matches no
                              both levels on the final layouts, at the slow   clock, a limit below the
                              and fast corners, against the limit between     measured skew between the
                              the levels of section 5.4                       levels
``clock-report-tree``         the same skew across the levels after the       a margin for routing that
                              top's tree stage, on its database with          leaves less than the tree's
                              parasitics estimated from global routes and     skew, at both corners
                              the partition at its final views, within the
                              limit less 0.09 ns for routing (section 5.4).
                              The flow runs it before the top's global
                              routing
``stage-cells``               a report, judging no figure: each level's       .
                              placed cells after every layout stage, and
                              those added, removed, resized or swapped, by
                              kind (section 7.5). It fails on a stage that
                              is missing, unfinished, older than the stage
                              before it or unreadable
``sim-final-sdf``             the BIST, TAP and reset-edge runs on the final  a recorded run with a
                              netlists of both levels with their routed       violation inside a test mode
                              delays, slow maximum and fast minimum, with     window, one at an instance
                              the cells' timing checks on. Inside each test   that no list names and one of
                              mode window every clock runs at 25 MHz and      a kind that no exemption
                              every check counts. Outside, a violation        names
                              passes only under an exemption that names its
                              instances and check kinds, with its reason
``check-antenna-site``,       the kit's antenna deck, made strict, on each    a report with one gate over
``check-antenna-top``         level's final GDS                               the allowance, a report cut
                                                                              short (``test-check-decks``)
``prove-equal-mutants``       surviving mutants that change no output         a mutant that does change an
                              proved equal to the RTL from reset              output
============================  ==============================================  ================================

``make checks`` runs the four-state check on the RTL, synthesized and final
netlists, the scan shift check of both levels on their final netlists,
``check-placed-top``, ``check-final``, ``check-final-top``, the pin tables
of both levels, the power check, the south-bus IR check, flat timing, the
clock offsets, the hand-off parasitics, the models by mode, the views, the
``test_mode`` timing, the reset bound, ``check-pins`` on the RTL and final
netlists, the clock report, the timed BIST and TAP runs, both antenna decks
and the mutant proofs. The clock report after the tree runs in the top's
layout flow. ``make test-checks`` runs the failing cases of every check. A mutant proof that must fail is a case of ``prove-equal-mutants``
itself. ``check-floorplan`` runs as ``check-floorplan-site`` and
``check-floorplan-top``.

CI (``make ci``) runs the sign-off command's lock, design, bench, coverage and
mutant groups on both levels, synthesis and placement of the partition,
synthesis of the top, ``check-placed``, ``check-pin-table-placed``,
``check-floorplan-site``, the four-state check, ``equiv-site``, the failing cases of these checks and of
the scan shift check, the clock-gate and pin-check assertions on their
mutants, and the early sign-off check of both levels. The scan shift check's
failing cases edit the placed partition, and their expected lines hold each
chain's pass line too. The top's floorplan check and the checks of the routed
levels need the routed partition, so CI leaves them out.

11 Banks in test mode
=====================

While ``test_mode`` is high, in scan shift and in the capture cycles between
loads, no bank reads or writes on either port, and the port select
``A_BIST_EN`` stays low. With ``test_mode`` low the design behaves as if the
gates were not there. Release 1.2 made this change in the metal layers on the
spare gates of release 1.1 (engineering change eco1, runs/27-release-1.2.rst),
and release 2.0 holds it in the RTL. In release 1.1 the banks followed the
shifted pattern, took 28.72 mW of the scan shift workload at slow, and their
port select changed while a bank could be accessed.

11.1 Bank controls
------------------

The macro's datasheet makes an enable without a strobe a no-operation, and
its Liberty gives that cycle no power. A bank is therefore inert with either
its enable or both its strobes held low. Holding the enable low is the
datasheet's way, and release 2.0 takes it at every bank, as the following
table gives. The slack is the worst setup slack into the pin at slow in the
functional mode, with sign-off's parasitics of the release 2.1 build
(runs/29-release-2.1.rst). On the layout of release 2.0 the enables of banks
2 and 3 kept +0.402 and +1.618 ns.

=====================  ==============================================  ===================  ==============
Pins                   Driven by                                       In test mode         Setup slack
=====================  ==============================================  ===================  ==============
``A_MEN``, bank 0      the level unit's access terms, among them the   held low             +0.308 ns
                       allocation decided from the bank's registered
                       read data (one-cycle update path, section 7.1)
``A_MEN``, bank 1      the same                                        held low             +0.193 ns
``A_MEN``, bank 2      the same                                        held low             +0.295 ns
``A_MEN``, bank 3      the leaf unit's registered access term          held low             +1.508 ns
``A_WEN``, ``A_REN``   the units' write and read terms                 free, no effect      +1.818 ns or
                                                                       without the enable   more
``A_BIST_EN``          ``u_mbist.bist_enable``, one net for the four   held low             no check in
                       banks                                                                the Liberty
``A_BIST_MEN``         ``u_mbist`` in its march state                  held low             +5.557 ns or
                                                                                            more
other BIST inputs      ``u_mbist``                                     free, no effect      .
=====================  ==============================================  ===================  ==============

The enables of banks 0 to 2 lie on the one-cycle update path. Gated on the
spare cells of release 1.1, 150 um or more from the pins, they missed setup
by up to 0.86 ns, so eco1 gated the strobes of those banks instead. In the
RTL, synthesis folds ``test_mode`` into the last stage of each enable beside
its pin, and every enable keeps positive slack, the least +0.193 ns at bank 1.
The worst setup path of the partition is now that enable, where release 1.2's
was a bank read path at +0.371 ns.

Every gate stands between the last register and the bank pin, in
``fmb_site`` beside the bank instances. A gate on the D input of a register
would not hold in scan test, because a scan flop loads its scan input past
the gate in shift and keeps the shifted value at capture.

11.2 Timing
-----------

``test_mode`` is held by case analysis in every timing mode: low in the
functional and BIST modes, where the gates pass their inputs, and high in
scan shift, where the gated pins are constant and no path reaches them.
Sign-off therefore times no path from ``test_mode``. Its changes keep to the
window of section 5.2, and ``make check-test-mode-timing`` times the routed
tree against that window, the 32 bank pins among its endpoints.
``A_BIST_EN`` has no timing check in the macro's Liberty, so that check lists
the 16 ``A_BIST_EN`` pins by name, held still by the core reset. Its rule of no operation around a change is
kept by the BIST engine and asserted in the RTL.

11.3 Checks
-----------

The sign-off command's equivalence checks compare the logic with
``test_mode`` low, and its bench may not look at the banks' pins, so the
behaviour in test mode is judged by the project's checks. The scan shift
check watches every bank's enables, strobes and ``A_BIST_EN`` on every shift
and capture cycle at both levels, on the final netlists. The pin checks judge
every bank clock edge of the testbench runs in test mode, and every bank pin
low and still across each change of ``test_mode``, on the RTL and the final
netlists. ``+test=resets`` enters and leaves test mode under a reset of every
domain, and ``+test=bist`` leaves it under the core reset alone before BIST,
as the test program does. Each check fails on its case in tests/cases
(section 10.4).

12 Hand-off views
=================

12.1 Parasitics
---------------

The parasitics that each level hands off are those that sign-off times. Every
flow stage that measures a routed level writes the level's DEF and extracts
it with the open extractor that sign-off runs (``flow/extract.tcl``), with the
kit's rules and the cut resistances of the technology LEF. These stages are
the routing repair of both levels, the top's sizing ECO, the clock-pin step,
the final reports, the views and the mode constraints. The wire capacitance
is then scaled by corner as sign-off scales it, and the resistance is left
unscaled, as in sign-off's own files. The values are given in the following
table.

==================================  ======================================
Item                                Value
==================================  ======================================
cut resistance, ``Cont``            22 ohm
cut resistance, ``Via1`` to         20 ohm
``Via4``
cut resistance, ``TopVia1``         4 ohm
cut resistance, ``TopVia2``         2.2 ohm
capacitance scale                   1.12 slow, 1.00 typical, 0.88 fast
==================================  ======================================

Up to release 2.0 the flow took the router's own extraction engine, which is
not the extractor that sign-off runs, and differs from it on the same DEF,
rules file and cut resistances. The following table compares the two on the
partition of release 2.0 at slow, over its 11,871 nets.

==================================  ============  ============  ==========
Quantity                            Router        Sign-off      Difference
==================================  ============  ============  ==========
total capacitance                   174.9 pF      167.1 pF      +4.69 %
ground capacitance                  .             .             -24.9 %
coupling capacitance                .             .             +63.1 %
resistance                          .             .             -0.47 %
==================================  ============  ============  ==========

Per net, the router's total capacitance lay 3.9 % above sign-off's at the
median, 0.7 % at the 10th percentile and 9.8 % at the 90th. The partition's
model written on the router's parasitics met the period by 0.017 ns (minimum
period 8.683 ns), where sign-off gave +0.194 ns.

The handed-off file of each level and corner is therefore equal to sign-off's
own, line for line but the date line, which ``make
check-handoff-parasitics`` holds. On the release 2.1 build all six files pass
(600,456 lines for the partition and 790,329 for the top at each corner).

12.2 Timing views
-----------------

Each level's Liberty model, SDF and insertion file are written from the
handed-off parasitics, one corner in a session of its own. The partition's
views come before the top's placement, because the top's layout reads the
partition's slow and fast models and insertion files. The models are written
without input drivers, because a model would otherwise count the driving
cell into every arc from an input. A model's slack therefore differs from
sign-off's at every input by the driver's delay, about 0.11 ns at slow and
0.05 ns at fast for ``sg13g2_buf_4``.

The views are held to sign-off by two rules, both within 20 ps:

- a second session on the handed-off parasitics, which reads the constraints
  as sign-off does, with the input drivers, gives the slack of every
  endpoint within 20 ps of sign-off's, in every mode and corner;
- at each partition pin, the top's slack through the partition's model lies
  within 20 ps of the flat check's slack through that pin.

A pin whose difference has a known cause, listed with the check's cases,
is reported with that cause instead of failing. ``make check-views`` judges
both, and the release record gives its figures and the listed causes
(runs/29-release-2.1.rst).

12.3 Models by mode
-------------------

Each corner's model is written in ``func``, and again in ``shift`` and
``bist``, each mode in a session of its own. ``make check-models`` compares
the other modes' models with ``func``'s: the same arcs, every table within
0.005 ns, and a minimum period no longer than ``func``'s. The outcome is given
in the following table.

==========  ======  ===============================================  ===================
Level       Mode    Against ``func``                                 Served by
==========  ======  ===============================================  ===================
partition   shift   every table within 0.3 ps but the minimum        the ``func`` model
                    period, which is shorter (8.42 against 8.51 ns
                    on the layout of release 2.1), because
                    ``test_mode`` holds the banks' enables low
partition   bist    identical                                        the ``func`` model
top         bist    identical                                        the ``func`` model
top         shift   two more arcs, the setup of ``rst_n`` against    a model of its own
                    ``up_clk`` and of ``up_rst_n`` against ``clk``,
                    since the three clocks run in phase at 25 MHz,
                    and ``rst_n`` setup against ``clk`` up to
                    6.9 ns apart, because the reset pins reach the
                    registers through the test bypass
==========  ======  ===============================================  ===================

One model a corner thus serves every mode of the partition. The top hands off
its ``shift`` model of each corner beside the ``func`` model, which serves
``func`` and ``bist``.
