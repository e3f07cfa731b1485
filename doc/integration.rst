.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

================================
Rangitoto-FMB integration notes
================================

1 Block
=======

Rangitoto-FMB (``fmb_top``) is a hard block of the fail-capture ASIC that
builds quadtree fail maps for four DUT sites. It is a strip of 6,118.08 x
1,243.62 um that stands between the compare block to the north and the host
interface to the south, with its TAP and scan ports at the west end. It holds
four copies of the hardened partition ``fmb_site`` (1,464.48 x 1,099.98 um)
in one row, placed 102.06 um above the south edge at 100.32, 1,604.64,
3,108.96 and 4,613.28 um from the west end. Both levels route on Metal1 to
TopMetal1 and leave TopMetal2 to the chip. The outline was fixed at RTL freeze
and does not follow the netlist (specification, sections 6.1, 6.4 and 6.7).

Release 2.4 recovers the power and the top's area that release 2.3's mends
cost, with the same function at the ports, ports, outline and pins. Both
levels are laid out again from the release commit, whose final databases the
release record names (runs/32-release-2.4.rst). Release 2.3 builds from its
own commit, 3095a60. Positions and the other measured figures in these notes
are those of the release 2.4 build, whose final databases have the SHA-256
prefixes a4592a114fc9 (``fmb_site``) and 849a65736e68 (``fmb_top``), unless a
section names another build.

What changes for the chip from release 2.3 is as follows.

- The function at the ports is unchanged (interface datasheet).
- The ports, the outline, the supply taps and the pins are unchanged. Every
  signal pin of both levels stands at its 2.1 position, on the same layer and
  with the same size, held there by each level's pin table (section 2).
- GDS, DEF, netlists and every view of both levels are new, the Liberty
  models, SDF, parasitics and insertion files of each corner among them
  (section 9). The clock trees and the timing repair are built anew (section
  4).
- The scan chains are stitched anew, and the partition's two chains hold
  1,049 and 1,050 flops (section 7.1). Scan patterns of release 2.3 do not
  apply.
- The block draws 79.85 mW at full load at slow, 2.38 mW less than release
  2.3, and 90.25 mW in BIST (section 3.3).

Release 2.3 mended four faults of the release 2.2 RTL at the ports: a site
takes one fail every two cycles at any fill, and a fail that needs the last
free entries of a bank follows the claims of the interface datasheet,
section 3.2; BIST_STATUS reads the last run with ``tck`` stopped across it,
and a TAP reset just after a start gives either no run or a whole one; after
the fall of ``rst_n`` only whole records leave (section 8.2). It also
required ``clk`` and ``up_clk`` to run through each reset that reaches them
(section 8.1), and a BIST start is ignored until the TAP has seen the
acknowledge low after a core reset (section 8.2), so the test program should
read ``busy`` low before a start.

Release 2.2 lowered the power and area of release 2.1 on the same function,
ports, outline and pins, with the clock trees at a slower slew aim, the top's
partition-path registers balanced as one group and every pin held by a pin
table.

Release 2.1 corrected the hand-off of release 2.0. Its views were written on
sign-off's parasitics, with a timing model for ``shift`` at the top, each
``fail{s}_ready`` was gated by ``rst_n`` at the port, the scan ports took a
bounded form in ``func`` and ``bist``, and ``test_mode`` was given its window
under reset (sections 5, 6 and 7.1). Several of the top's pins moved from
their release 2.0 positions, on the same edges, because its floorplan then
placed them from the netlist.

Release 2.0 was a respin, a new set of base layers for both levels. What it
changed for the chip from release 1.2 is as follows.

- GDS, DEF and netlists of both levels are new. The partition's LEF keeps its
  outline, supply stripes and pin sides, and its four BIST pins
  (``bist_req``, ``bist_done``, ``bist_pass``, ``bist_refused``) change
  places among themselves within 303.74 to 320.26 um of its west edge
  (section 2.2).
- Every timing view, parasitics file, SDF and mode constraint of both levels
  is new. The top's scan ports take 10 % of the core period outside the
  block in ``func`` and ``bist``, where release 1.2 took 40 % (section 5);
  the budgets in shift, and every other port budget, are unchanged.
- For the test program, the banks are inert in scan test as in release 1.2,
  now held by the RTL on every bank's enable (section 7.1). ``test_mode``
  must change only while ``rst_n`` is asserted, and BIST runs with
  ``test_mode`` low after a core reset that ends the scan step. The chains
  are stitched anew (section 7.1): their lengths change, and the longest
  holds 1,594 flops. Scan patterns of release 1.2 do not apply.
- The spare cells are placed anew, in four groups in the partition and nine
  at the top (section 8).

2 Pins
======

2.1 Top level
-------------

Every data port is registered next to its pin inside the block. The signal
pins stand on Metal2 and Metal4 on the north and south edges and on Metal3 at
the west end, at least 14 um apart on one layer of an edge. Positions are the
pin centres in the final DEF, measured from the west end along the north and
south edges and from the south edge along the west end. The order of the bits
of a bus is that of release 2.1, and the abstract (section 9) gives every
pin. Every pin of both levels stands at its 2.1 position, layer and size,
which each level's pin table holds and ``make checks`` compares with the
final layouts (specification, section 6.7).

The fail streams enter on the north edge, each above the west part of its
partition, as the following table gives.

======  ======================  =====================  =====================
Stream  ``fail{s}_data[31:0]``  ``fail{s}_valid``      ``fail{s}_ready``
======  ======================  =====================  =====================
0       102.72 to 592.32        678.72, Metal4         937.92, Metal2
1       1,614.72 to 1,830.72    1,873.92, Metal2       1,873.92, Metal4
2       3,169.92 to 3,717.12    3,155.52, Metal2       3,155.52, Metal4
3       4,624.32 to 5,099.52    4,667.52, Metal4       4,667.52, Metal2
======  ======================  =====================  =====================

The data pins of a stream stand on Metal2 and Metal4, mostly in pairs at one
position. The south edge
holds the core clock at its exact centre and the upload port beside it, within
300 um of the centre, as follows.

=================  ==============  ======================
Pins               Layer           Position, um
=================  ==============  ======================
``up_clk``         Metal2          2,766.72
``up_data[63:0]``  Metal2, Metal4  2,766.72 to 3,227.52
``clk``            Metal4          3,059.04
``up_ready``       Metal4          3,227.52
``up_rst_n``       Metal2          3,241.92
``up_tag[7:0]``    Metal2, Metal4  3,241.92 to 3,299.52
``up_valid``       Metal4          3,299.52
``rst_n``          Metal2          3,313.92
=================  ==============  ======================

The west end holds the test ports on Metal3, 14.28 um apart, in the order of
the following table from the south edge.

==================  ==========================================================
Position, um        Pins, from south to north
==================  ==========================================================
1.68                ``test_mode``
15.96 to 58.80      ``scan_out[7]``, ``scan_out[5]``, ``scan_out[3]``,
                    ``scan_out[1]``
73.08 to 101.64     ``scan_in[5]``, ``scan_in[3]``, ``scan_in[1]``
115.92              ``scan_en``
130.20 to 187.32    ``scan_in[0]``, ``scan_in[2]``, ``scan_in[4]``,
                    ``scan_in[6]``, ``scan_in[7]``
201.60 to 244.44    ``scan_out[0]``, ``scan_out[2]``, ``scan_out[4]``,
                    ``scan_out[6]``
1,172.64 to         ``trst_n``, ``tms``, ``tck``, ``tdo``, ``tdi``
1,229.76
==================  ==========================================================

The supply pins are the taps of section 3.1. The interface datasheet, section
1, gives each port, and section 2 onwards the words, registers and records on
them.

2.2 Partition
-------------

The partition's pins lie inside the block. They matter to the chip only where
it times the block flat from the partition's own views. Its signal pins stand
on Metal2 and Metal4, at least 8 um apart on one layer, at the positions of the
following table, measured from the partition's west edge.

======  ==========================================================  ========================
Edge    Pins                                                        Position, um
======  ==========================================================  ========================
north   ``in_valid``, ``in_ready``, ``in_data[31:0]``,              173.28 to 328.32
        ``bist_req``, ``bist_done``, ``bist_pass``,
        ``bist_refused``, ``busy``
south   ``scan_en`` (Metal2), ``scan_in[0]`` (Metal4)               10.08
south   ``test_mode`` (Metal2), ``scan_out[0]`` (Metal4)            328.32
south   ``rst_n`` (Metal2)                                          679.20
south   ``clk`` (Metal4), the middle of the edge                    732.48
south   ``dump_data[63:0]``, ``dump_tag[5:0]``, ``dump_valid``,     1,136.16 to 1,421.76
        ``dump_ready``
south   ``scan_out[1]`` (Metal2), ``scan_in[1]`` (Metal4)           1,429.92
======  ==========================================================  ========================

The partition's supply pins are its TopMetal1 stripes, 10 um wide over its
full height. The 10 VSS stripes are centred from 27.68 um and the 9 VDD
stripes from 103.28 um of the partition's west edge, each every 151.2 um.

3 Supply
========

3.1 Taps
--------

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' array supply is tied
to ``VDD`` inside the block. The chip's ring feeds each rail through five taps
on TopMetal1 at the south edge, spaced evenly along the strip. The grid script
moves a tap east until it clears the VSS jumpers of the south band, and none
moved in this layout (grid stage log of the top: taps at 612, 1835, 3059, 4283,
5506 um). Each tap is a VDD pin 20 um wide between two VSS pins 10 um wide,
each 4 um from it. Every pin runs 10 um from the south edge to the foot of the
VSS bus. The pins are placed as the following table gives.

===  ===========  =================  ==================================
Tap  Centre, um   VDD pin, um        VSS pins, um
===  ===========  =================  ==================================
1    612          602 to 622         588 to 598, 626 to 636
2    1,835        1,825 to 1,845     1,811 to 1,821, 1,849 to 1,859
3    3,059        3,049 to 3,069     3,035 to 3,045, 3,073 to 3,083
4    4,283        4,273 to 4,293     4,259 to 4,269, 4,297 to 4,307
5    5,506        5,496 to 5,516     5,482 to 5,492, 5,520 to 5,530
===  ===========  =================  ==================================

Inside the block the taps feed two TopMetal1 buses 30 um wide along the south
band, VSS 10 to 40 um from the south edge and VDD 46 to 76 um. A VDD tap rises
through a gap in the VSS bus to the VDD bus. The buses join each partition's
stripes at their south ends only (specification, section 6.6). The north band
takes its supply from the buses through a pair of TopMetal1 feeders in each
channel and at both ends, onto a TopMetal1 bar of each rail along the band,
and is not joined to the partitions' stripes. The top's sign-off configuration
feeds each rail at the centre of each of its pins, 5 um from the edge, which
is five points for ``VDD`` and ten for ``VSS``. The partition's configuration
feeds each of its stripes at its south end, where the top joins it.

3.2 IR drop
-----------

The static IR drop of each rail, from the taps to the cells with the
partitions included, is specified within 2 % of the supply at 1.25 times
full-load power, which is 1.6 % at full-load power. The drops of the two levels
add, so the limit is shared between them as the following table gives. Sign-off
judges each share at the slow corner (1.08 V) on the power of the testbench's
sustained workload run. The measured figures come from the sign-off runs of
the release 2.4 build.

==========  ======  ==============  =========  ================  ================
Level       Share   At 1.25 x full  At 1.08 V  Measured, VDD     Measured, VSS
                    load
==========  ======  ==============  =========  ================  ================
fmb_site    1.1 %   1.375 %         11.9 mV    0.274 %, 2.96 mV  0.264 %, 2.85 mV
fmb_top     0.5 %   0.625 %         5.4 mV     0.353 %, 3.81 mV  0.371 %, 4.01 mV
both        1.6 %   2.0 %           17.3 mV    0.627 %, 6.77 mV  0.635 %, 6.86 mV
==========  ======  ==============  =========  ================  ================

The partition's share holds the climb of its current along the TopMetal1
stripes from their south ends, and the top's share the south buses, the tap
shapes, the joins, the feeders and the north band (specification, section
8.3). The top's worst drop on both rails lies in the north band, on ``VDD``
above ``u_site1`` at x 1,789 um and on ``VSS`` above ``u_site2`` at x
3,340 um. Release 2.0 had its worst drop above ``u_site0``, at x 488 to
601 um, with 0.430 and 0.396 %, and release 1.2 0.359 and 0.378 %. The west
end holds the TAP and the BIST sequencer, whose current also reaches the
north band over the feeders. The drop along the south buses between one
partition's stripe ends, which neither level's figure holds, adds at most
0.702 % with the partition's own drop (``make check-ir-south-bus``, VSS at
``u_site1``).

3.3 Chip ring
-------------

The chip's ring must provide the following:

- a join to every one of the 15 tap pins, both VSS pins of each tap included,
  on TopMetal1 at the south edge or from TopMetal2 through TopVia2 onto the pin;
- the supply at every tap within the chip's own drop budget, because the
  block's figures take each tap at the ring's potential and count only the
  drop inside the block;
- the current of the block's highest workload, which is BIST. Each tap
  carries about a fifth of its rail's current.

The power of each workload at the slow corner is given in Rangitoto-FMB
power, section 4, tables 4.1, 4.4 and 4.5. The following table gives it on
the release 2.4 build against full load, level by level, with the current
that it draws at 1.08 V (``make check-power-ratios``).

=================  ==================  ==================  ==================
Level              Full load           BIST                Scan shift
=================  ==================  ==================  ==================
a site             18.43 mW            21.31 mW, 116 %     5.08 mW, 28 %
top's own cells    6.14 mW             5.01 mW, 82 %       8.32 mW, 136 %
whole block        79.85 mW, 74 mA     90.25 mW, 84 mA,    28.66 mW, 27 mA,
                                       113 %               36 %
=================  ==================  ==================  ==================

The site row is the mean of the four sites. No workload exceeds 1.25 times
the full load of the whole block or of a site, which the IR limit of section
3.2 covers. In scan shift the top's own cells take 136 % of their full load,
because release 2.2 lowered that full load in the clock tree, while shift
power is mostly logic. They draw less than the 9.52 mW of release 2.1, and
the specification, section 8.3, bounds the drop that they cause. At 1.25
times full load the whole block draws about 92 mA a rail. Release 2.3 drew
82.23 mW at full load and 92.56 mW in BIST.

The block draws nothing on TopMetal2, and neither level's GDS holds a shape on
TopMetal2 or TopVia2. The abstracts obstruct Metal1 to TopMetal1 over the
whole outline, so the chip may route over the block on TopMetal2 alone.

4 Clocks
========

4.1 Clock pins
--------------

The block takes three clocks, which are asynchronous to each other in
functional use and BIST. They are listed in the following table.

==========  ===========================  ======================  ===================
Clock       Root pin                     Period, ns              Source
                                         (func, bist / shift)
==========  ===========================  ======================  ===================
``clk``     south, 3,059.04 um, Metal4   8.70 / 40.0             chip core clock
``up_clk``  south, 2,766.72 um, Metal2   10.0 / 40.0             host interface
``tck``     west, 1,201.20 um, Metal3    40.0 / 40.0             test port
==========  ===========================  ======================  ===================

For scan shift every clock is driven at 25 MHz in phase. The block's clock
trees and root gates are internal, and the chip provides each clock at its pin.
``clk`` reaches fifteen root clock gates in the second cell row beside its pin,
at 2,968.8 to 3,136.8 um from the west end, one for each site and top unit. In
idle it reaches only the registers that watch the ports, the synchronizers, the
wake logic and ten of the top's spare flops (section 8, and specification,
sections 4.2 and 5.4). Each site's gated trunk runs along the south band to the
partition's clock pin at the middle of its south edge, through four to six
delay buffers in front of the pin, which the flow sets again on the routed
top (section 4.2). ``up_clk`` reaches only the read side of the upload FIFO
and the upload output register, and ``tck`` only the TAP and its side of the
BIST handshake. Every clock pin drives at most eight first cells of its
tree, the cells' fanout limit, so the ten first tree cells of ``tck`` are
shared over two buffers beside its pin.

4.2 Insertion delay and skew
----------------------------

``make clock-report`` measures each clock on the layout of the release 2.4
build (databases of section 1). It loads each
level's final database with its hand-off parasitics of the corner, the kit's
cell and SRAM Liberty of the corner as the views take them, and at the top
the partition's timing view of the same corner. The constraints are read in the functional
mode, with their driving cell at every input and propagated clocks. Insertion
delay is taken midway between the early and late arrival at each clock pin, so
that the 5 % derates cancel. The port registers are the flops that take a
functional input port at their data pin or drive a functional output port over
a path that the constraints time. The scan ports, which are timed in the shift
mode, and the resets, which reach asynchronous pins, are left out. The
following table gives the delays in ns from the root pin, as the report's
table has them. The flops include the spare flops: at the top 10 on ``clk``
and 2 on ``tck``, and 12 in the partition.

========  ==========  ======  =====  =======================  =====  =======================  =====
Level     Clock       Corner  Flops  Insertion delay,         Port   Port flops,              Skew
                                     min / mean / max         flops  min / mean / max         at
                                                                                              ports
========  ==========  ======  =====  =======================  =====  =======================  =====
fmb_top   ``clk``     slow    3,428  2.270 / 2.738 / 2.922    137    2.284 / 2.566 / 2.658    0.374
fmb_top   ``clk``     fast    3,428  0.981 / 1.123 / 1.247    137    1.049 / 1.149 / 1.193    0.144
fmb_top   ``up_clk``  slow    101    1.482 / 1.654 / 1.731    74     1.492 / 1.694 / 1.731    0.239
fmb_top   ``up_clk``  fast    101    0.555 / 0.620 / 0.652    74     0.559 / 0.634 / 0.652    0.093
fmb_top   ``tck``     slow    71     0.481 / 0.520 / 0.550    10     0.498 / 0.519 / 0.546    0.049
fmb_top   ``tck``     fast    71     0.196 / 0.215 / 0.230    10     0.200 / 0.211 / 0.223    0.023
fmb_site  ``clk``     slow    2,111  1.388 / 1.540 / 1.691    108    1.461 / 1.515 / 1.545    0.084
fmb_site  ``clk``     fast    2,111  0.529 / 0.603 / 0.655    108    0.566 / 0.595 / 0.617    0.051
========  ==========  ======  =====  =======================  =====  =======================  =====

In the partition the tree reaches the four banks' clock pins at 1.339 to
1.483 ns at slow and 0.510 to 0.565 ns at fast. With the trees of release
2.4 (specification, section 5.4) the partition's flops arrive at 1.540 ns on
average at slow, and the top's flops on ``clk`` at 2.738 ns. A register inside a partition
sees ``clk`` after both levels' delays. The tree builder meets a partition's
clock pin at the latest insertion delay of the partition's view, so the flow
then sets the buffers in front of the pin until the partition's 108 port
registers, at their mean insertion delay, meet the mean arrival of the top's
registers on that partition's port paths, 111 for each partition. It does so
first on parasitics estimated from the global routes after the tree, and
again on the routed top, extracted as sign-off extracts it, with the port
registers' insertion delay read at the pin's slew from the partition's
insertion file (specification, section 5.4). On the routed top it may also
size those buffers and the trunk's last buffer before them. On the release
2.4 build, the trunk's last buffer included, ``u_site0`` and ``u_site3`` each
take two ``sg13g2_buf_16`` and two ``sg13g2_buf_8``, ``u_site1`` four
``sg13g2_buf_8`` and ``u_site2`` three ``sg13g2_buf_8``.

Each level's views include an insertion file of each corner
(``LEVEL_CORNER.insertion``), written on the hand-off parasitics without input
drivers. For each clock it gives the mean insertion delay of the level's port
registers, as the report counts them, at eight slews at the clock port from 0
to 0.8 ns. A second file (``LEVEL_CORNER_flops.insertion``) gives the mean
over all the level's flops, by which the timed runs of the top read its
outputs after each clock edge. The files are build results and are not
handed off.

The report fails at any corner where the registers on the partition port
paths of both levels lie more than 0.5 ns apart (specification, section 5.4).
The port budgets of section 5 count from the mean arrival at each level's port
registers. Sign-off's clocks check holds these registers near their mean, so
the report gives their spread as a figure without a limit of its own. At the
slow corner the top's port registers on ``clk`` spread 0.374 ns and lie within
0.281 ns of their mean, the partition's spread 0.084 ns and lie within
0.054 ns, those on ``up_clk`` within 0.202 ns and those on ``tck`` within
0.028 ns. Sign-off's clocks check passes at both levels on the release 2.4
build, whose own count of port registers gives the top's within 0.450 ns of
their mean and the partition's within 0.152 ns.

The registers on the partition port paths are the top's registers that drive
or take a partition pin, and the partitions' port registers, counted at the
latency of their clock pin at the top plus their own insertion delay from the
pin. The following table gives them in ns from the root pin of ``clk``. At
slow they spread 0.307 ns, because the flow brings the top's registers on
these paths into one window after the tree, brings the partition's early
port registers to their mean, and checks the skew across the levels before
routing (specification, section 5.4).

======  =========  ===============  ==========  ==================  ======
Corner  Top flops  Top flops,       Partitions  Partitions' port    Spread
                   min to max                   flops, min to max
======  =========  ===============  ==========  ==================  ======
slow    452        2.530 to 2.813   4           2.580 to 2.838      0.307
fast    452        1.041 to 1.216   4           1.007 to 1.225      0.218
======  =========  ===============  ==========  ==================  ======

The clock-pin step on the routed top measures each partition's port
registers against the top's registers on its port paths, at slow and fast,
and holds each partition within 0.04 ns of them at slow. The following table
gives its offsets in ns on the release 2.4 build. A negative offset puts the
partition's flops ahead of the top's registers.

======  ===========  ===========  ===========  ===========
Corner  ``u_site0``  ``u_site1``  ``u_site2``  ``u_site3``
======  ===========  ===========  ===========  ===========
slow    -0.001       -0.010       -0.026       +0.002
fast    +0.071       -0.011       -0.036       +0.039
======  ===========  ===========  ===========  ===========

Flat timing (``make check-flat-timing``) measures the same offsets on the
flat netlist with sign-off's parasitics in the functional mode, within
0.05 ns at slow and without a limit at the other corners, and ``make
check-clock-offsets`` holds the step's figures within 0.02 ns of it at slow
and fast. On the release 2.4 build it puts the partitions from 0.037 to
0.005 ns ahead at slow and from 0.043 ns ahead to 0.067 ns behind at fast,
within 0.011 ns of the step's figures. On the release 2.1 build,
whose check still counted every flop of a partition, it put the partitions
0.003 to 0.036 ns ahead at slow and 0.007 to 0.042 ns ahead at fast. In
release 2.0 the partitions' flops lay 0.015 to 0.054 ns ahead of every top
flop's mean at slow.

Sign-off gives the release 2.4 build a worst setup slack of +0.572 ns in the
partition and +0.476 ns at the top, at the slow corner, and a worst hold
slack of +0.095 and +0.081 ns, at the fast corner. On the same build the
flat timing's worst setup slack is +0.475 ns, on a merge path in the top,
and +0.587 ns inside a partition, and its worst hold slack +0.081 ns, in the
top.

5 Port budgets
==============

A budget is the input or output delay that the chip may take outside the block,
counted from the mean clock arrival at the block's registers of the port's
clock (section 4.2). Every input is timed with an ``sg13g2_buf_4`` driver and
every output with a load of 20 fF. The minimum input and output delays are
zero, which is the hold budget outside the block. The budgets of the top's
ports are given in the following table.

===================================  ========  ======  ===========================================
Ports                                Dir       Clock   Budget
===================================  ========  ======  ===========================================
``fail{s}_data``, ``fail{s}_valid``  in        clk     input delay 3.5 ns in every mode
``fail{s}_ready``                    out       clk     output delay 3.5 ns
``up_data``, ``up_tag``,             out       up_clk  output delay 4.5 ns in every mode
``up_valid``
``up_ready``                         in        up_clk  input delay 4.5 ns
``tms``, ``tdi``                     in        tck     input delay 16 ns, 40 % of the TCK period
``tdo``                              out       tck     output delay 16 ns, 40 % of the TCK period
``scan_in``                          in        clk     input delay 16 ns in shift, 40 % of its
                                                       period; static in func and bist, at most
                                                       8.7 ns inside the block, no hold check
``scan_out``                         out       clk     output delay, as ``scan_in``
``rst_n``, ``up_rst_n``, ``trst_n``  in        .       asynchronous, released inside the block
                                                       (section 6)
``scan_en``, ``test_mode``           in        .       static, 1 in shift and 0 in func and bist
===================================  ========  ======  ===========================================

``tdo`` changes on the falling edge of ``tck``. The partition's ports are
registered next to their pins on both sides of the boundary. Each takes 60 %
of its clock's period outside the partition, 5.22 ns in func and bist and
24.0 ns in shift, with ``rst_n`` timed the same way for recovery and removal
(specification, section 7.3). The budgets are those of the constraints of each
level and of the port entries of both sign-off configurations.

The scan ports carry data in the shift mode alone. In ``func`` and ``bist``
the tester holds ``scan_in`` still and reads no ``scan_out``, so the ports
take the bounded form of the reset pins there. The path from ``scan_in`` to
the chain's first register, or from the last register to ``scan_out``, takes
at most one core period (8.7 ns) inside the block without clock latency, and
has no hold check. The chip must hold ``scan_in`` still and must not sample
``scan_out`` in those modes. Every chain end thus stays constrained in every
mode, as the following table gives for the top's ``scan_in`` and
``scan_out``. On the release 2.4 build sign-off gives the paths to
``scan_out`` at least +1.551 ns of slack in ``func`` at slow
(``scan_out[7]``); the paths from ``scan_in`` were not measured on this
build. Release 2.0 gave these ports a token
0.87 ns outside the block in ``func`` and ``bist``.

=========  ======================================  ===========================
Mode       Constraint, in and out                  Data on the ports
=========  ======================================  ===========================
``func``   at most 8.7 ns inside, no hold check    none, ``scan_en`` is low
``bist``   at most 8.7 ns inside, no hold check    none, ``scan_en`` is low
``shift``  16 ns outside the block                 the scan chains
=========  ======================================  ===========================

Capture (``test_mode`` high, ``scan_en`` low, every clock at 25 MHz) is timed
by the shift mode (specification, section 7.4).

6 Resets
========

Each reset is active low and may be asserted at any time. The releases of
``rst_n`` and ``up_rst_n`` are synchronized inside the block on their own
clocks. ``trst_n`` resets the TAP directly and must rise with ``tms`` held
high, as IEEE 1149.1 expects. The minimum lengths are those of the interface
datasheet, section 8.1, and are given in the following table.

============  ========  ======================================================
Reset         Minimum   Clears
============  ========  ======================================================
``rst_n``     120 ns    core domain, maps and counters, far side of the upload
                        FIFO and the BIST handshake
``up_rst_n``  30 ns     upload side of the upload FIFO and the output register
``trst_n``    120 ns    TAP registers
============  ========  ======================================================

Each reset may be applied alone, and the interface datasheet, sections 8.2 to
8.4, gives what each does. After ``rst_n`` every site runs CLEAR, 512 cycles of
``clk``, before its stream's ``fail{s}_ready`` rises. In test mode each domain
takes its reset straight from its pin.

Each ``fail{s}_ready`` is gated by ``rst_n`` at the port, so it falls within
4.5 ns of the fall of ``rst_n`` at its pin at slow, 2.969 ns at most on the
release 2.4 build (interface datasheet, section 8.2). A word offered on an
edge inside that bound can still see ready high, but the core reset clears it
with the rest of the ingress. The compare block must treat every word from
the fall of ``rst_n`` on as not taken.

7 Test access
=============

7.1 Scan
--------

Scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted at
25 MHz on every clock with ``scan_en`` and ``test_mode`` high. ``test_mode``
opens every clock gate and takes the resets from their pins. Chains 2s and
2s + 1 pass the top's registers nearest partition s and end through that
partition's chains 0 and 1. A lockup latch stands where a chain passes from
``up_clk`` to ``clk``. The following table gives the chains as traced in the
final netlists, and the scan shift check shifted a pattern through each of them
in as many cycles as it has flops (``make check-scan-shift-final`` on the top's
final netlist of release 2.4: SCAN SHIFT PASS, 8 chains, 1,378 to 1,589
cycles).

=====  ===============  ===============  =========  =========  ===============  =====  =======
Chain  In               Out              Partition  Top flops  Partition flops  Total  Lockup
                                                                                       latches
=====  ===============  ===============  =========  =========  ===============  =====  =======
0      ``scan_in[0]``   ``scan_out[0]``  u_site0    399        1,049            1,448  1
1      ``scan_in[1]``   ``scan_out[1]``  u_site0    396        1,050            1,446  1
2      ``scan_in[2]``   ``scan_out[2]``  u_site1    494        1,049            1,543  1
3      ``scan_in[3]``   ``scan_out[3]``  u_site1    495        1,050            1,545  1
4      ``scan_in[4]``   ``scan_out[4]``  u_site2    537        1,049            1,586  0
5      ``scan_in[5]``   ``scan_out[5]``  u_site2    539        1,050            1,589  0
6      ``scan_in[6]``   ``scan_out[6]``  u_site3    329        1,049            1,378  0
7      ``scan_in[7]``   ``scan_out[7]``  u_site3    330        1,050            1,380  0
=====  ===============  ===============  =========  =========  ===============  =====  =======

The chains hold 11,915 flops. One load takes 1,589 cycles, 63.6 us at 25 MHz.
The 69 flops of the TAP, the 60 spare flops (section 8) and the SRAMs are not
on the chains, and the SRAMs are covered by BIST. In functional use
``scan_en`` and ``test_mode`` are tied low. ``test_mode`` changes only while
``rst_n`` is asserted and the three clocks run in phase at 25 MHz, between
5 ns and 12 ns after their common rising edge at the pins (interface
datasheet, section 6.3). ``make check-test-mode-timing`` times the routed
``test_mode`` tree to that window. On the release 2.4 build every one of its
2,282 endpoints is met, and a change anywhere from 1.989 to 14.498 ns after
the edge would meet them at slow and fast.

The banks are inert in scan test, in shift and in capture: no bank reads or
writes on either port, and the port select ``A_BIST_EN`` stays low. The banks
are neither read nor written, and the CLEAR that follows the core reset at
the end of the scan step sets the maps anew. Release 1.2 made this change in
metal on the spare gates of release 1.1, with the strobes of banks 0 to 2
gated. Release 2.0 holds every bank's enable low in the RTL instead. The
banks' address and data pins still follow the pattern without an enable, and
their power in the scan shift workload is given in Rangitoto-FMB power, table
4.5. In release 1.1 the banks followed the shifted pattern.

7.2 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
4'b0001, and ``trst_n`` or Test-Logic-Reset selects IDCODE. The instructions
are given in the following table, and the interface datasheet, section 6.1,
gives their fields.

===========  =============  ==========  ======================================
Code         Instruction    DR length   Use
===========  =============  ==========  ======================================
4'b0010      IDCODE         32          32'h1000_0001
4'b1000      BIST_CTRL      5           site select and start bit
4'b1001      BIST_STATUS    14          result of the last run, read only
4'b1111      BYPASS         1           captures 0
other        BYPASS         1           as 4'b1111
===========  =============  ==========  ======================================

7.3 Memory BIST
---------------

An Update-DR of BIST_CTRL with the start bit set starts BIST on the selected
sites. Each selected site runs March C- on its four banks at once through their
BIST ports, on ``clk``, which must run at 115 MHz, and then runs CLEAR. A site
refuses unless it is idle and has accepted no fail since its last CLEAR,
because the test overwrites the map. BIST_STATUS returns the busy and done
flags and each site's pass and refused bits. The interface datasheet, section
6.2, gives the sequence and the duration of a run.

BIST runs only with ``test_mode`` low, as the BIST timing mode always
assumed, because ``test_mode`` deselects the banks' BIST port. A test program
ends its scan step with a core reset, under which ``test_mode`` falls, before
it starts BIST; the testbench's ``+test=bist`` does so with the core reset
alone. BIST tests the arrays and the BIST port. The gates on the banks'
enables are seen by neither scan, which holds them, nor BIST, so the test
program needs a functional pattern that writes and dumps a map through a fail
stream of each site. A gate output stuck at 1 defeats the gating itself: the
bank then follows the shifted pattern again in scan test, and no scan, BIST or
functional pattern sees the fault. A core reset during a BIST run leaves the
banks undefined until the CLEAR after it, and the run must be started again
(interface datasheet, section 8.2).

8 Spare cells
=============

Both levels hold groups of spare cells, so that a fix can be made in the metal
and via layers alone (specification, section 6.9). Each group stands beside
the pins or cells that a fix is most likely to touch. A spare cell is named
``spare_<group>_<kind>_<n>``, and a tie cell of the group
``spare_<group>_tielo_<n>`` or ``spare_<group>_tiehi_<n>``, on the net
``spare_<group>_low_<n>`` or ``spare_<group>_high_<n>``. The following table
gives the cells of one group at each level. The top's merge, crossing and
configuration groups hold no flop and no ``tiehi``.

=========  ===================  =========  =========
Kind       Cell                 Partition  Top
=========  ===================  =========  =========
``inv``    ``sg13g2_inv_2``     6          2
``buf``    ``sg13g2_buf_2``     4          2
``nand``   ``sg13g2_nand2_2``   4          2
``nor``    ``sg13g2_nor2_2``    4          2
``and``    ``sg13g2_and2_2``    3          2
``or``     ``sg13g2_or2_2``     3          2
``mux``    ``sg13g2_mux2_2``    3          2
``flop``   ``sg13g2_sdfrbp_1``  3          2 or 0
``tielo``  ``sg13g2_tielo``     7          4
``tiehi``  ``sg13g2_tiehi``     1          1 or 0
total                           38         21 or 18
=========  ===================  =========  =========

The partition thus holds 152 spare cells in four groups, and the top 180 in
nine, 788 in the block with the four partitions. The groups and the mean of
their cells' origins in the final layout, measured from the level's
south-west corner, are given in the following table.

=========  ============  ======================================  ==================
Level      Group         Beside                                  Centre, um
=========  ============  ======================================  ==================
fmb_site   ``upper``     the control pins of banks 0 and 1       724.8, 805.5
fmb_site   ``lower``     the control pins of banks 2 and 3       725.2, 291.5
fmb_site   ``east``      the dump walker, east of the column     1,185.3, 182.7
fmb_site   ``input``     ``site_input``, west of the column      146.8, 843.1
fmb_top    ``lane0``     ``fail_ingress`` of stream 0            491.3, 1,210.5
fmb_top    ``lane1``     ``fail_ingress`` of stream 1            1,501.6, 1,223.3
fmb_top    ``lane2``     ``fail_ingress`` of stream 2            3,370.2, 1,222.0
fmb_top    ``lane3``     ``fail_ingress`` of stream 3            4,479.3, 1,226.0
fmb_top    ``root``      the sites' root clock gates             2,983.9, 10.8
fmb_top    ``merge``     ``upload_merge``                        2,340.8, 47.5
fmb_top    ``crossing``  ``upload_cdc``                          1,559.9, 42.8
fmb_top    ``config``    ``cfg_regs``                            2,520.3, 1,227.2
fmb_top    ``tap``       ``jtag_tap``, in the west end           14.6, 1,119.4
=========  ============  ======================================  ==================

Every input of a spare cell is tied low, and each flop's ``RESET_B`` high,
through the group's tie cells, each with at most 8 loads. Every output is
left open, with one via position on its tracks kept free under a routing
blockage of 0.29 um on Metal2 and Metal3. The gates and the tie cells are
marked dont_touch, so that timing repair leaves them, and every spare cell is
fixed in place. A group's flops are clocked ahead of every clock gate on the
clock of the logic that the group serves: ``clk`` in the partition, the free
core clock in the lane and root groups, ``tck`` in the TAP group. They are
not on the scan chains, and a flop that a fix takes into use stays off them,
so scan test does not reach it.

A fix cuts a spare input from its tie net and joins it to the logic, removes
the blockage over each spare output that it connects, and takes the output to
its loads, in the metal and via layers alone. The other inputs on the same
tie net stay tied. ``make check-final`` and ``check-final-top`` show that
every spare pin of the release layout has an access point clear of the other
nets' wiring.

9 Hand-off views
================

``make handoff`` copies the views of the current release, 2.4, to
``build/handoff/fmb_site/`` and ``build/handoff/fmb_top/``. It first builds
any view that is missing or out of date, from synthesis through the routed
layouts. The views of each level are named with ``LEVEL`` standing for
``fmb_site`` or ``fmb_top``, as the following table gives. The views of
release 2.4 are made by ``make signoff`` (which builds them as ``make
handoff`` does) from a clean checkout (runs/32-release-2.4.rst). Release 2.3's
views build from its own commit, 3095a60.

==================================  =====  =================
File                                Level  Corner or mode
==================================  =====  =================
``LEVEL.gds``                       both   .
``LEVEL.lef``                       both   .
``LEVEL.def``                       both   .
``LEVEL.v``, routed netlist         both   .
``LEVEL_power.v``, routed netlist   both   .
with supply pins
``LEVEL_slow.lib``                  both   slow
``LEVEL_typ.lib``                   both   typical
``LEVEL_fast.lib``                  both   fast
``fmb_top_shift_slow.lib``          top    slow, shift
``fmb_top_shift_typ.lib``           top    typical, shift
``fmb_top_shift_fast.lib``          top    fast, shift
``LEVEL_slow.spef``                 both   slow
``LEVEL_typ.spef``                  both   typical
``LEVEL_fast.spef``                 both   fast
``LEVEL_slow.sdf``, delays          both   slow
``LEVEL_fast.sdf``, delays          both   fast
``LEVEL_func.sdc``                  both   func
``LEVEL_shift.sdc``                 both   shift
``LEVEL_bist.sdc``                  both   bist
==================================  =====  =================

Each level's timing views are written, one corner in a session of its own,
from the final layout of the same build and from the parasitics handed off
beside them, and the top's time the partitions with the partition views of
that build. The partition's ``fmb_site_CORNER.lib`` serves every mode, since
its ``shift`` and ``bist`` models match it (``make check-models``). The top's
``fmb_top_CORNER.lib`` serves ``func`` and ``bist``, and
``fmb_top_shift_CORNER.lib`` serves ``shift``, which has two more arcs, the
setup of ``rst_n`` against ``up_clk`` and of ``up_rst_n`` against ``clk``, and
a ``rst_n`` setup against ``clk`` up to 6.9 ns apart through the test bypass
(specification, section 12.3).

The corners are given in the following table. The capacitance scale is the
factor on the extracted wire capacitance that sign-off applies at each corner.

=========  ===============  ================  ===================
Corner     Standard cells   SRAMs             Capacitance scale
=========  ===============  ================  ===================
slow       1.08 V, 125 C    1.08 V, 125 C     1.12
typical    1.20 V, 25 C     1.20 V, 25 C      1.00
fast       1.32 V, -40 C    1.32 V, -55 C     0.88
=========  ===============  ================  ===================

The parasitics of each level and corner are those that sign-off times, equal
to sign-off's own file line for line but the date line (``make
check-handoff-parasitics``). The flow extracts the final DEF with the open
extractor that sign-off runs, with the kit's rules and the technology LEF's
cut resistances, and writes each corner with its scale in the capacitance
unit and the resistance unscaled. Up to release 2.0 they came from the
router's own extraction engine, which gave 4.7 % more capacitance than
sign-off's at slow, with 63 % more coupling and 25 % less ground capacitance
(specification, section 12.1). Sign-off, the flow, the timing views, the
flat timing check and the clock report all time the standard cells with the
kit's Liberty (revision 0.1.4). Each timing view is timed on the parasitics
file of its corner, the one handed off beside it, from constraints without the
input drivers, and the top's with the partition's view of the same corner. The
model leaves out path exceptions given with ``-through`` or ``-to``, and may
then be tighter than the block. A model's slack differs from sign-off's at
every input by the delay of the driver that it leaves out. Agreement with
sign-off is therefore judged in a second session on the handed-off parasitics
that reads the constraints as sign-off does, within 20 ps at every endpoint,
and the partition model's fidelity at each partition pin against the flat
timing, within 20 ps. ``make check-views`` judges both. On the release 2.4
build none of the 158,126 endpoints compared lies more than 20 ps from
sign-off, and 56 pin checks of four kinds of partition pin lie further apart,
each with a known cause that the check lists: ``scan_out`` in ``func`` and
``bist``, whose bounded form leaves the partition's clock latency out of the
flat path while the model's arc holds it (the model is pessimistic by up to
1.34 ns at slow), ``rst_n`` in ``shift``, bounded in the same way (the model
is up to 1.19 ns optimistic on a 40 ns bound met by more than 30 ns),
``scan_out`` in ``shift``, whose budget counts from registers that differ
between the two designs (up to 0.29 ns), and the hold of ``dump_valid``,
since the tag pins that the partition ties low give the model no arcs (the
model is pessimistic by up to 0.156 ns). The constraints of each mode are
those timed on the routed level, with the port budgets counted from the
reference pins that the tree gave them. The top's GDS holds the partition's GDS in whole,
under its own name.

The SDF of each corner is written from the same parasitics. The testbench's
BIST, TAP, reset-edge and upload-reset runs on the final netlists of both
levels with their routed delays, the maximum delays of the slow corner and
the minimum ones of the fast corner, every instance annotated (``make
sim-final-sdf``). Inside each
test mode window of the bench every clock runs at 25 MHz in phase, as shift
and capture are timed, and every timing check counts there, hold, recovery
and removal included, with no exemption at the clock gates' test enables.
Outside the windows a violation passes only under an exemption that names its
instances and check kinds, with its reason, such as the first stage of each
synchronizer or a flop whose scan input a lockup latch drives. On the
release 2.4 build the four runs pass at slow and at fast, with no counted
violation and 57,086 of 57,086 instances annotated.

The top's constraint source, ``constraints/fmb_top.sdc``, covers all three
modes and takes its mode from the environment variable ``SIGNOFF_MODE``
(``func``, ``shift`` or ``bist``), and ``func`` where it is not set. The power
of each workload, with the runs that give it, is given in Rangitoto-FMB power.

10 Open items and known limits
==============================

The following items are open or limit what the views show:

- Neither level holds metal or Activ fill, and fill is left to the chip. On
  the release 2.4 layouts the kit's density deck gives the site Activ
  31.3 %, Metal1 25.2 % and Metal5 8.3 %, and the top Activ 30.7 %, Metal1
  24.3 % and Metal5 9.9 %, against 35 %; TopMetal1 is 19.4 % and 26.2 %
  against 25 % and TopMetal2 is empty (``make check-density-site`` and
  ``check-density-top``).
- The hand-off parasitics are sign-off's own from release 2.1 on, and the
  timing views are timed on them (section 9). Those of release 2.0 and
  earlier came from the router's own extraction engine, 4.7 % above
  sign-off's capacitance at slow. Views made before release 1.0 were timed
  on nominal wires at every corner, and with vias of almost no resistance
  (Run 23: via resistance in the flow's extraction).
- The timing models are written without input drivers, so at every input
  their slack differs from sign-off's by the driver's delay, about 0.11 ns at
  slow and 0.05 ns at fast for ``sg13g2_buf_4`` (section 9).
- Sign-off of release 1.0 timed the standard cells with the flow platform's
  copy of their Liberty (revision 0.1.3), which is faster than the kit's, and
  its figures do not compare with those of release 1.1.
- Sign-off's DRC does not check metal density.
- In release 1.1 nothing held the banks still in scan test, and they followed
  the shifted pattern. Release 1.2 closed this in metal, and release 2.0 in
  the RTL (section 7.1).
- BIST draws more than full-load power at the slow corner (Rangitoto-FMB
  power, tables 4.1 and 4.4), within the 1.25 times full load that the IR
  limit covers, and the chip's ring must be sized for it (section 3.3).
- The power figures belong to the layouts whose databases the power datasheet
  names.
- The partition clock pins are held within 0.05 ns of the top's registers
  on their port paths at slow only. At fast the clock-pin step puts the
  partitions' port registers from 0.043 ns ahead to 0.067 ns behind on the
  release 2.4 build in the flat check, a figure without a limit (section
  4.2).
- The 16 banks' ``A_BIST_EN`` pins have no timing check in the kit's
  Liberty, so the ``test_mode`` timing lists them by name and relies on the
  core reset to hold them still while ``test_mode`` changes (section 7.1).

Release 2.0 closes the items that release 1.2 left for a respin: the
partition clock pins are set again after routing (section 4.2), ``jtag_tap``
and ``bist_seq`` stand in the west end (specification, section 6.4), and the
scan ports take their budgets by mode (section 5). Release 2.1 closes the
clock-pin offset that release 2.0's flat timing left beyond its limit
(``u_site2``, 0.054 ns ahead at slow). Release 2.2 keeps at least one delay
buffer in front of every partition's clock pin and lets the clock-pin step
resize the trunk's last buffer, so that a partition can still be brought
earlier after routing. On the release 2.4 build the step added or resized 7
buffers and touched 9 nets, changed no other cell and routed 36 other nets
again.
