.. ===========================================================================
.. interface.rst : ports, registers, records and ordering rules
.. ===========================================================================

==================================
Rangitoto-FMB interface datasheet
==================================

Rangitoto-FMB builds one quadtree fail map for each of four DUT sites. It
takes four 32-bit fail streams from the compare block and returns each site's
map as a depth-first dump on one 64-bit upload stream to the host interface.
The top level is ``fmb_top``. It holds four copies of the hardened site
partition ``fmb_site`` (``u_site0`` to ``u_site3``, west to east).

This document gives what is seen at the ports and registers, fully enough to
verify from. The Rangitoto-FMB specification gives the micro-architecture, the
floorplan, the clocking and the derivation of the sizes and margins.

1 Top-level ports
=================

1.1 Port list
-------------

The top-level ports are listed in the following table. Every data port is
registered next to its pin. Budgets count from the mean clock arrival at the
port registers.

=====================  =====  ======  =======  ==================================
Port                   Dir    Width   Clock    Budget and notes
=====================  =====  ======  =======  ==================================
``clk``                in     1       .        core clock, 115 MHz
``rst_n``              in     1       async    core reset, active low
``fail{s}_data``       in     32      clk      input delay 3.5 ns (s = 0 to 3)
``fail{s}_valid``      in     1       clk      input delay 3.5 ns
``fail{s}_ready``      out    1       clk      output delay 3.5 ns, falls with
                                                ``rst_n`` (section 8.2)
``up_clk``             in     1       .        upload clock, 100 MHz
``up_rst_n``           in     1       async    upload reset, active low
``up_data``            out    64      up_clk   output delay 4.5 ns
``up_tag``             out    8       up_clk   output delay 4.5 ns
``up_valid``           out    1       up_clk   output delay 4.5 ns
``up_ready``           in     1       up_clk   input delay 4.5 ns
``tck``                in     1       .        TAP clock, 25 MHz
``trst_n``             in     1       async    TAP reset, active low
``tms``, ``tdi``       in     1       tck      input delay 40 % of TCK
``tdo``                out    1       tck      output delay 40 % of TCK
``scan_en``            in     1       .        scan shift enable
``test_mode``          in     1       .        static in every mode, changes
                                                only under ``rst_n`` in a window of
                                                the clocks (section 6.3)
``scan_in``            in     8       clk      input delay 40 % of the shift period
                                                in shift, static in func and bist
                                                (one core period inside, no hold)
``scan_out``           out    8       clk      output delay 40 % of the shift period
                                                in shift, static in func and bist
                                                (one core period inside, no hold)
=====================  =====  ======  =======  ==================================

The ``fail{s}_ready`` budget mirrors the input budget of the same stream, and
the ``up_ready`` budget mirrors the upload outputs. ``up_ready`` feeds the
load enable of the upload output register directly, because the upload stream
keeps the usual valid/ready rule at its pins.

1.2 Stream handshakes
---------------------

Both the fail streams and the upload stream follow the usual valid/ready
rule: a word transfers on each rising clock edge at which both ``valid`` and
``ready`` are high. A source holds ``valid`` and the word until the transfer.
``fail{s}_ready`` is driven from a register, so it may be high while
``fail{s}_valid`` is low. ``up_valid``, once high, stays high with the word
unchanged until it transfers, also through a reset of the core domain alone
(section 8).

2 Stream words
==============

2.1 Word formats
----------------

Each 32-bit word on a fail stream is a fail or a configuration word, as the
following table gives.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
31         ``config``   0: fail word, 1: configuration word
20:12      ``region``   fail word: region 0 to 511 of the site
11:6       ``row``      fail word: row within the 64 x 64 region
5:0        ``column``   fail word: column within the region
30:21      .            fail word: ignored
30         ``top``      configuration word: 0 site register, 1 top register
29:24      ``address``  configuration word: register address
23:0       ``data``     configuration word: register data
=========  ===========  ===================================================

A site configuration word travels with the fails of its stream and keeps its
place among them. A top configuration word is taken out of the stream at the
ingress stage and is never seen by the site.

2.2 Site registers
------------------

The site has one write-only register. A write to any other site address is
accepted and has no effect.

=======  ===========  ======================================================
Address  Name         Data
=======  ===========  ======================================================
0x00     ``COMMAND``  1: CLEAR, 2: DUMP, other values: no effect
=======  ===========  ======================================================

A command starts once every fail ahead of it on the stream has completed,
including its collapse writes. The words behind it wait in the site's FIFO
and then at the ingress until the command has finished.

2.3 Top registers
-----------------

The top has the following write-only registers. A write to any other top
address is accepted and has no effect.

=======  ===============  =====  ============================================
Address  Name             Reset  Data
=======  ===============  =====  ============================================
0x00     ``SITE_ENABLE``  0xF    bit s enables fail capture for site s
0x01     ``BROADCAST``    .      bits 1:0, a ``COMMAND`` value for all sites
=======  ===============  =====  ============================================

A fail word on the stream of a disabled site is accepted at the pins and
discarded at the ingress stage. It is not counted. Site configuration words
pass whether the site is enabled or not.

A write to ``BROADCAST`` places one site ``COMMAND`` word, with the written
value, into every site's stream at its ingress stage. On each stream it comes
after every word that was accepted at that stream's pins up to and including
the edge at which the ``BROADCAST`` word itself was accepted, and before every
later word.

Top configuration words that are accepted on several streams at one edge take
effect in stream order, 0 first. A later write to the same register wins, so
stream 3's value is the one that stays. A write takes effect on the fourth
edge after its acceptance at the pins. Fail words accepted up to the third
edge after a ``SITE_ENABLE`` write are judged by the old value, and those from
the fourth edge on by the new one.

3 Fail map
==========

3.1 Quadtree
------------

Each site holds a map of 512 regions of 64 x 64 bits. A region is a quadtree
of four levels:

=======  =========  =====================  ===============================
Level    Bank       Covers                 Child index
=======  =========  =====================  ===============================
0        0 (root)   64 x 64 region         {row[5], column[5]}
1        1          32 x 32 quadrant       {row[4], column[4]}
2        2          16 x 16 quadrant       {row[3], column[3]}
3        3 (leaf)   8 x 8 bitmap           bit {row[2:0], column[2:0]}
=======  =========  =====================  ===============================

A root or node has four children. Each child is in one of three states:

======  =========  ==================================================
Code    State      Meaning
======  =========  ==================================================
2'b00   empty      no fail has been captured below it
2'b01   partial    a node or leaf exists below it
2'b11   solid      every bit below it is a fail, and nothing is held
======  =========  ==================================================

Code 2'b10 is never written.

3.2 Behaviour in stream order
-----------------------------

The map, the counters and every overflow decision are exactly those of the
following sequence, applied to a site's fail words one at a time in stream
order. The free counts ``free1``, ``free2`` and ``free3`` belong to banks 1 to
3 and are 512 after CLEAR.

1. ``accepted`` is incremented.
2. The fail descends from the region's root. At the first child on its path
   that is solid, ``solid_fails`` is incremented and nothing else changes.
3. At the first child on its path that is empty, at level L (the root is level
   0), the fail needs one new entry from each bank b below L. Its claim on
   bank b is that bank's free count, plus the entries of bank b that the
   previous b fails took, less the entries of bank b that the previous five
   fails freed. If any of those claims is b or less, the fail is dropped:
   ``dropped`` is incremented, and the region's overflow flag is set. If the
   flag was clear, ``overflows`` is incremented. Otherwise each new node is
   created with the child on the fail's path partial and the other three
   empty, the new leaf is created with only the fail's bit set, each of those
   free counts is decremented, and the empty child becomes partial.
4. If every child on the path is partial, the fail's bit is set in its leaf.
5. If the leaf then holds 64 ones, ``collapses`` is incremented, the leaf is
   freed (``free3`` is incremented) and its parent's child becomes solid. If
   the parent then has four solid children, it is freed in the same way and
   its own parent's child becomes solid, up to the root. A root is never
   freed; a region whose root has four solid children is solid.

The previous k fails are the k fail words that the site took just before
this one since the last CLEAR, fewer where fewer were taken, whatever their
outcome. A fail takes at most one entry of each bank, and a collapse frees the
leaf, the 16 x 16 node at height 2 or more and the 32 x 32 node at height 3.
The margins let a site take one fail every two cycles with no check on the
fails still in its pipeline, so up to one, two and three entries of banks 1
to 3 can stay unused, and an entry that a collapse frees is granted from the
sixth fail after it on.

The overflow flag only marks the region. Later fails into the region take
existing nodes, and allocate where the claims allow.

Which entry of a bank a new node or leaf takes is not visible at any port.

3.3 Counters
------------

Each site has five counters. CLEAR sets them to zero. They saturate at their
largest value.

==================  =====  =================================================
Counter             Bits   Counts
==================  =====  =================================================
``accepted``        32     fail words taken by the site
``solid_fails``     32     fails that reached a solid child
``dropped``         16     fails dropped for want of a free entry
``collapses``       16     leaves that became full
``overflows``       16     regions whose overflow flag was set
==================  =====  =================================================

4 Commands
==========

4.1 CLEAR
---------

CLEAR empties every root, clears every overflow flag, returns every entry of
banks 1 to 3 to its free list and sets the counters to zero. It takes 512
cycles. It also runs after every core reset, before the site accepts its first
word, and after every BIST run.

4.2 DUMP
--------

DUMP sends the site's map as a sequence of 64-bit records, depth-first in
region order:

1. For each region 0 to 511 whose root has a child that is not empty, or
   whose overflow flag is set, a ROOT record.
2. After each ROOT record, for each child 0 to 3 that is partial, a NODE32
   record, then for each of that node's partial children 0 to 3 a NODE16
   record, then for each of that node's partial children 0 to 3 a LEAF record.
   Each record comes right after its parent's record or the last record
   below the previous sibling.
3. After the last region, a COUNT0 record and a COUNT1 record.

A DUMP of an empty map sends COUNT0 and COUNT1 only. DUMP changes neither the
map nor the counters.

4.3 Record formats
------------------

Each record is a 64-bit data word with an 8-bit tag. The tag holds the site
number in bits 7:6, the record kind in bits 5:3, and zero in bits 2:0.

======  =========  ==========================================================
Kind    Record     Data fields
======  =========  ==========================================================
1       ROOT       [8:0] region, [16:9] child states, [17] overflow flag
2       NODE32     [8:0] region, [10:9] level 1 child index,
                   [22:15] child states
3       NODE16     [8:0] region, [10:9] level 1 child index,
                   [12:11] level 2 child index, [22:15] child states
4       LEAF       [63:0] bitmap, bit {row[2:0], column[2:0]}
5       COUNT0     [31:0] ``accepted``, [63:32] ``solid_fails``
6       COUNT1     [15:0] ``dropped``, [31:16] ``collapses``,
                   [47:32] ``overflows``
======  =========  ==========================================================

Child c's state takes two bits, starting at bit 9 + 2c in a ROOT record and at
bit 15 + 2c in a node record. Every data bit that the table does not name is
zero.

5 Upload
========

5.1 Merge
---------

The records of the four sites are merged one record at a time, round robin
over the sites that have a record waiting, into one FIFO on the core clock.
The records of one site keep their order. Records of different sites
interleave freely. The merged records cross to ``up_clk`` through an
asynchronous FIFO and leave through the upload output register.

5.2 Back-pressure
-----------------

The host may hold ``up_ready`` low for any time. The records then wait in the
upload FIFOs, the dump pipeline and the site's own output, and each site's
walker stops. Fails keep being captured while a DUMP waits, up to the depth
of the site's FIFO, and the stream's ``fail{s}_ready`` then falls.

6 Test access
=============

6.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 4'b0001. Instructions that the table does not give select BYPASS.

===========  =============  ======  ==========================================
Instruction  Name           DR      Contents
===========  =============  ======  ==========================================
4'b0010      IDCODE         32      32'h1000_0001, the reset instruction
4'b1000      BIST_CTRL      5       [3:0] site select, [4] start; captures 0
4'b1001      BIST_STATUS    14      see below, read only
4'b1111      BYPASS         1       captures 0
===========  =============  ======  ==========================================

An Update-DR of BIST_CTRL with bit 4 set requests one BIST run on the
selected sites. A request made while a run is in progress is ignored. A start
with no site selected ends at once, with ``pass``, ``refused`` and
``selected`` zero.

BIST_STATUS captures the following fields.

======  ===========  ======================================================
Bits    Field        Meaning
======  ===========  ======================================================
0       busy         a request is held or a run is in progress
1       done         the last run has finished
5:2     pass         site s passed March C- in the last run
9:6     refused      site s refused the last run
13:10   selected     the site select of the last run
======  ===========  ======================================================

``done`` is free while ``busy`` is high, and ``pass``, ``refused`` and
``selected`` are valid only while ``done`` is high.

The status comes from the core clock through synchronizers on TCK. ``done``
is seen two TCK edges after the run ends, and ``pass``, ``refused`` and
``selected`` are held on the TCK side from then until the next run ends.

``trst_n`` resets the TAP controller to Test-Logic-Reset and the instruction
to IDCODE at once. A TAP reset does not stop a BIST run in progress, and its
status can still be read once the run ends.

6.2 Memory BIST
---------------

A selected site refuses BIST, and sets its ``refused`` bit, unless it is idle
and has accepted no fail since its last CLEAR. A request that arrives while a
CLEAR runs is judged when the CLEAR ends, so a request made right after a core
reset is not refused for the CLEAR that follows the reset. A site that accepts runs March
C- on its four banks at once through their BIST ports: write 0 over all
addresses; upward, read 0 and write 1; upward, read 1 and write 0; downward,
read 0 and write 1; downward, read 1 and write 0; read 0 over all addresses.
Data words are all zeros or all ones, with every mask bit set. A site passes
when every read in every bank returns the expected word. The site then runs
CLEAR.

A run takes exactly 5,639 cycles of the partition's clock, from the first edge
at which the partition samples ``bist_req`` high (section 10) to the first edge
at which it samples ``bist_done`` high. The count is the same for every run
whose request finds the site idle, the first after a core reset included. A
request that arrives while a CLEAR runs is judged when the CLEAR ends, and its
5,639 cycles then count from the edge of the CLEAR's last write, to address
511. The banks are accessed once a cycle,
512 times for each of the ten reads and writes of March C-, which makes 5,120
accesses. The run reaches the banks' pins at the following edges, counted from
the edge that samples the request.

======  =========================================================
Edge    Seen at the partition and its banks
======  =========================================================
0       ``bist_req`` high
2       ``A_BIST_EN`` high
4       first BIST access, a write of 0
5,123   last BIST access, a read of 0
5,125   ``A_BIST_EN`` low
5,127   first CLEAR write, address 0
5,638   last CLEAR write, address 511
5,639   ``bist_done`` high
======  =========================================================

While a site runs BIST it accepts no word from its stream. A word offered on
the stream of a selected site waits at the pins once the site's port register
and the ingress queue are full. Where the site's clock was stopped when the
request arrived, the first word that waited is taken 5,646 cycles of ``clk``
after the first rising edge of ``clk`` that follows the falling edge of
``tck`` in Update-DR. Both counts were measured in the testbench run
``+test=bist`` on the RTL. The request crosses from ``tck`` to ``clk``, so on
silicon, as in the runs with routed delays, the count can be one cycle more
or less, by the phase of the two clocks.

6.3 Scan
--------

There are eight scan chains, shifted from ``scan_in`` to ``scan_out`` at 25 MHz
with ``scan_en`` high and ``test_mode`` high. ``test_mode`` opens every clock
gate and takes each reset straight from its pin. In functional use both are
held low.

``test_mode`` may change only while ``rst_n`` is asserted and ``clk``,
``up_clk`` and ``tck`` run in phase at 25 MHz (40 ns), and only between 5 ns
and 12 ns after their common rising edge, measured at the pins. The window
keeps the change clear of every clock edge at the clock gates, reset pins and
banks that ``test_mode`` reaches, the falling edge of ``tck`` at 20 ns
included (specification, section 5.2). While ``test_mode`` is high, in scan
shift and in the capture cycles between loads, no bank is read or
written on either port, and every bank's port select ``A_BIST_EN`` stays low.
Scan test therefore leaves the banks' contents as they were, and the CLEAR
after the core reset that ends the scan step sets every map anew. Memory BIST
runs with ``test_mode`` low.

7 Power states
==============

A site whose stream, BIST request and DUMP are all quiet has its whole clock
tree stopped at the root, and none of its banks is enabled. A word on its
stream, a BIST request or a core reset starts the clock again before the site
needs it. Under load a bank is enabled only in a cycle in which it is read or
written.

Once the partition's ``busy`` output falls, with no word on its way to the site
and no BIST request held, the partition receives exactly nine more clock edges.
The top registers ``busy`` at the first of them and counts eight quiet cycles
over the rest, and the site's root gate then closes.

8 Resets
========

8.1 Reset lengths
-----------------

Each reset is asserted asynchronously. ``rst_n`` and ``up_rst_n`` are released
through a synchronizer on their own clock, and ``trst_n`` resets the TAP's
registers directly. The minimum lengths below cover three cycles of every
clock that a reset must reach, and ``clk`` and ``up_clk`` must run through each
reset that reaches them. ``tck`` may stop.

============  ===========  =======================================
Reset         Minimum      Reaches
============  ===========  =======================================
``rst_n``     120 ns       ``clk``, ``up_clk`` (far side of the upload FIFO), ``tck`` (BIST acknowledge)
``up_rst_n``  30 ns        ``up_clk``, ``clk`` (near side of the upload FIFO)
``trst_n``    120 ns       ``tck``
============  ===========  =======================================

8.2 Core reset alone
--------------------

``rst_n`` clears the core domain: the ingress stages, the configuration
registers (to their reset values), the sites with their maps and counters, the
dump pipeline, the merge FIFO, the write side of the upload FIFO and the BIST
sequencer. Each ``fail{s}_ready`` is gated by ``rst_n`` at the port. It falls
within a bound of the fall of ``rst_n`` at its pin, which must not exceed
4.5 ns at the slow corner, and stays low until its site has finished the CLEAR
of 512 cycles that follows the release. The following table gives the bound of
each port on the release 2.1 build (``make reset-bound``,
runs/29-release-2.1.rst), the longest delay at slow and the shortest at fast.

=================  ===========  ===========
Port               Slow, max    Fast, min
=================  ===========  ===========
``fail0_ready``    4.203 ns     1.510 ns
``fail1_ready``    4.010 ns     1.427 ns
``fail2_ready``    2.901 ns     1.028 ns
``fail3_ready``    3.719 ns     1.273 ns
=================  ===========  ===========

A word offered on a rising edge of ``clk`` inside the bound, after ``rst_n``
has fallen and before ``fail{s}_ready`` has fallen, sees ready high and
completes the handshake at the pins. The ingress captures it or is already
clearing, and the core reset clears the ingress, the sites and the map either
way, so the word never reaches the map, and no fail stored before the reset
survives it. The compare block must therefore treat every word from the fall
of ``rst_n`` on as not taken. From the bound on the port refuses every word,
while the ready register and the rest of the ingress are cleared later through
the reset synchronizer and the reset tree, 6.6 to 9.8 ns after the fall at
slow.

Each side of the upload FIFO sees the fall of ``rst_n`` through a two-stage
synchronizer of the pin on its own clock, stops on a clock edge and empties
itself. A word that the upload output register is offering stays offered
until the host takes it. Before the core reset has been released, the
records that the first two ``up_clk`` edges after the fall load can still
leave, three where the fall comes so close to an edge that the synchronizer
takes it an edge later. The write side writes only free slots until it
stops, so every record sent is whole and is one that a site made. The
cleared write pointer is never seen before the clear, because the pointer
passes more synchronizer stages than the clear does.

The TAP side of the BIST handshake keeps running. The core side ignores a
request from the TAP until it has seen the TAP's request low, so a request
made before the reset never starts a run after it, even where ``tck`` is
stopped during the reset. The TAP reads ``busy`` high, and ignores a start,
until it has seen the acknowledge low again, two TCK edges after the core side
has seen the request low. ``busy`` and ``done`` then read zero until the next
run ends.

A core reset during a BIST run clears the engine at once, so ``A_BIST_EN``
and the BIST port's enable can fall in a cycle next to a BIST access. The
macro's datasheet allows a change of ``A_BIST_EN`` only with no operation in
the cycle before and after it, and gives no outcome otherwise, so the
contents of the site's four banks are undefined after such a reset. The
CLEAR that follows the reset writes every address of every bank, so the map
and free lists are whole again when ``fail{s}_ready`` rises. The run's result
is lost, and the test program starts BIST again.

8.3 Upload reset alone
----------------------

``up_rst_n`` clears the read side of the upload FIFO and the output register,
and ``up_valid`` falls at once. The write side sees the reset through a
synchronizer on ``clk``, empties the upload FIFO and takes no record until the
reset has been released. Records in the upload FIFO are lost. Records in the
merge FIFO and behind it wait, and are sent after the release.

8.4 TAP reset alone
-------------------

``trst_n`` resets the TAP's own registers at once. A BIST request that the
core has not yet taken is dropped. A run in progress continues.
BIST_STATUS keeps the status of the last run.

9 Meeting requests
==================

The outcome where requests meet on one address or resource is as follows.

==============================================  =====================================================
Case                                            Outcome
==============================================  =====================================================
two fails into one node or leaf                 the younger one sees the older one's update
a collapse and younger fails into its subtree   the younger ones count as ``solid_fails``
a fail that claims the last free entries        granted by the claims of section 3.2
a freed entry and a younger allocation          the entry may be taken at once; not visible
site configuration word and fails               stream order
CLEAR or DUMP against capture                   the command waits for older fails; younger ones wait
top configuration words on several streams      stream order at one edge, stream 3 last
BROADCAST and a site's own words                the order of acceptance at that stream's pins
records of different sites                      interleave freely; each site's stay in order
BIST request and stream words                   the site refuses if it has accepted a fail since CLEAR
BIST request during a run                       ignored
a stream word and a core reset                  not taken if offered at or after the fall of
                                                ``rst_n``, even where ready is still high
==============================================  =====================================================

10 Site partition ports
=======================

The partition ``fmb_site`` has the following ports. Every data port is
registered next to its pin on both sides of the boundary, so each handshake
across the boundary works on credit: the receiver always takes a word whose
valid bit is high, and the sender sends only while its registered copy of the
receiver's ready is high.

==================  =====  =====  ==================================================
Port                Dir    Width  Meaning
==================  =====  =====  ==================================================
``clk``             in     1      the site's gated core clock
``rst_n``           in     1      core reset, released on ``clk``
``in_data``         in     32     stream word (fails and site configuration)
``in_valid``        in     1      a word is present
``in_ready``        out    1      at least four words can still be taken
``dump_data``       out    64     record data
``dump_tag``        out    6      record kind in bits 5:3, zero in 2:0
``dump_valid``      out    1      a record is present
``dump_ready``      in     1      at least four records can still be taken
``busy``            out    1      words, fails, a command or BIST are in the site
``bist_req``        in     1      run BIST, held until ``bist_done``
``bist_done``       out    1      the run has ended, held until ``bist_req`` falls
``bist_pass``       out    1      valid with ``bist_done``
``bist_refused``    out    1      valid with ``bist_done``
``scan_en``         in     1      scan shift
``test_mode``       in     1      test mode
``scan_in``         in     2      chain inputs
``scan_out``        out    2      chain outputs
==================  =====  =====  ==================================================

``in_ready`` falls through the clear of its register after the partition's
``rst_n`` falls at its pin, at most 2.360 ns later at slow and at least
0.825 ns later at fast on the release 2.1 build.

``busy`` is high from reset until the site is empty: no word in its port
register or FIFO, no fail in its pipeline, no pending collapse write, no
command, no BIST run and no record waiting to leave. The top keeps the site's
clock running until it has seen ``busy`` low for eight consecutive cycles with
no word on its way to the site and no BIST request held. ``busy`` rises at the
first edge after the one that takes a word or first samples ``bist_req`` high,
so the edge after that samples it high.
