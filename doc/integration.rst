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
four copies of the hardened partition ``fmb_site`` (1,464.48 x 1,099.98 um) in
one row. It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip. The
outline follows from the partition's synthesized area (specification,
sections 6.1 and 6.4), so a change in the netlist moves it.

2 Pins
======

Every data port is registered next to its pin inside the block. The pins stand
on Metal2 and Metal4 on the north and south edges and on Metal3 at the west
end, in the following groups. Positions are measured from the west end.

=============  ================================================================  ========================
Edge           Pins                                                              Budget
=============  ================================================================  ========================
north, above   ``fail{s}_data[31:0]``, ``fail{s}_valid`` in,                     3.5 ns in and out
partition s    ``fail{s}_ready`` out (s = 0 to 3, west to east), within the
               partition's width
south, centre  ``clk`` in, on Metal4 at the exact centre (3,059.04 um)
south, centre  ``rst_n``, ``up_clk``, ``up_rst_n`` in, within 300 um of
               the centre
south, centre  ``up_data[63:0]``, ``up_tag[7:0]``, ``up_valid`` out,             4.5 ns out and in
               ``up_ready`` in, within 300 um of the centre
west end       ``tck``, ``trst_n``, ``tms``, ``tdi`` in, ``tdo`` out             40 % of TCK
west end       ``scan_en``, ``test_mode``, ``scan_in[7:0]`` in,                  40 % of the shift period
               ``scan_out[7:0]`` out
=============  ================================================================  ========================

Budgets are the input or output delay that the chip may take outside the
block, counted from the mean clock arrival at the block's port registers. Pin
placement sets the exact position of each pin within its stretch, and the
routed layout gives it. The interface datasheet, section 1, gives each port,
and section 2 onwards the words, registers and records on them.

3 Clocks
========

The block takes three clocks, which are asynchronous to each other in
functional use. They are listed in the following table.

==========  ============  =================  ====================================
Clock       Pin           Frequency          Source
==========  ============  =================  ====================================
``clk``     south centre  115 MHz (8.70 ns)  chip core clock
``up_clk``  south centre  100 MHz (10.0 ns)  host interface
``tck``     west end      25 MHz (40 ns)     test port
==========  ============  =================  ====================================

For scan shift every clock is driven at 25 MHz, in phase. The block's clock
trees and root gates are internal. ``clk`` is gated at its root for each site
and top unit beside its pin, and in idle reaches only the registers that watch
the ports, the synchronizers and the wake logic (specification, section 4.2).
No timing view of the top is written (section 6), so the block's insertion
delay is seen only in its routed design.

4 Resets
========

Each reset is active low and may be asserted at any time. Its release is
synchronized inside the block, except that of ``trst_n``, which must rise
with ``tms`` held high, as IEEE 1149.1 expects. The minimum lengths are as
follows.

============  ========  ======================================================
Reset         Minimum   Clears
============  ========  ======================================================
``rst_n``     120 ns    core domain, maps and counters, far sides of the
                        upload FIFO and the BIST handshake
``up_rst_n``  30 ns     upload side of the upload FIFO and the output register
``trst_n``    120 ns    TAP registers
============  ========  ======================================================

Each reset may be applied alone. The interface datasheet, section 8, gives
what each does. After ``rst_n`` every site runs CLEAR, 512 cycles of ``clk``,
before its stream's ``fail{s}_ready`` rises.

5 Supply
========

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' array supply is tied
to ``VDD`` inside the block. The chip's ring feeds each rail through five taps
on TopMetal1 at the south edge, centred at 612, 1,835, 3,059, 4,283 and
5,506 um from the west end. The supply pins are 10 um deep, as the following
table gives for one tap.

=========  ============================  ==============================================
Rail       Pins at each tap              Position
=========  ============================  ==============================================
``VDD``    one, 20 um wide               centred on the tap
``VSS``    two, 10 um wide each          one on each side of the VDD pin, 4 um from it
=========  ============================  ==============================================

The ring must join both VSS pins of every tap. Inside the block the taps feed
two TopMetal1 buses 30 um wide along the south band, VSS nearest the edge,
which join each partition's stripes at their south ends (specification,
section 6.6). The block draws nothing on TopMetal2, which the chip may route
over it.

The full-load power is estimated at about 140 mW at the typical corner
(specification, section 8.1), about 117 mA a rail at 1.20 V. The static IR drop
from the taps to the cells, partitions included, is specified within 2 % of
the supply at 1.25 times full-load power, 1.1 % in the partitions and 0.5 % at
the top (specification, section 8.3). The drop in the chip's ring up to the
taps comes on top.

6 Hand-off views
================

``make handoff`` copies the views of both levels to ``build/handoff/fmb_site/``
and ``build/handoff/fmb_top/`` (``make handoff-site`` and ``make handoff-top``
copy one level each). It first builds any view that is missing or out of date,
from synthesis through the routed layout. The views of each level, named
``LEVEL`` in the following table, are the same.

==============================================  ==================================
View                                            Files
==============================================  ==================================
layout, with the kit's cells and the banks      ``LEVEL.gds``
abstract                                        ``LEVEL.lef``
routed design                                   ``LEVEL.def``
routed netlist                                  ``LEVEL.v``
timing at the slow, typical and fast corners    ``LEVEL_slow.lib``,
                                                ``LEVEL_typ.lib``,
                                                ``LEVEL_fast.lib``
parasitics at the slow, typical and fast        ``LEVEL_slow.spef``,
corners                                         ``LEVEL_typ.spef``,
                                                ``LEVEL_fast.spef``
constraints for each mode                       ``LEVEL_func.sdc``,
                                                ``LEVEL_shift.sdc``,
                                                ``LEVEL_bist.sdc``
==============================================  ==================================

The timing views are written from the routed level with its extracted
parasitics, one corner at a time, from constraints without the input drivers;
the top's are written with the partitions' views of the same corner. The
model leaves out path exceptions given with ``-through`` or ``-to``, and may
then be tighter than the block. The extraction rules hold one model: the
three parasitics files of a level hold the same values, with the corner's
scale in their capacitance unit as sign-off's own parasitics have it (1.12 pF
at the slow corner, 1.00 pF at the typical and 0.88 pF at the fast one). The
timing views are timed on the nominal values at every corner, so a view's
wire delays at the slow corner lie below sign-off's. The constraints are
those of each mode as timed on the routed level.

The top's GDS holds the partition's own GDS in whole, under its own name. The
top's constraint source, ``constraints/fmb_top.sdc``, covers all three modes.

The top's constraint file takes its mode from the environment variable
``SIGNOFF_MODE`` (``func``, ``shift`` or ``bist``), and ``func`` where it is
not set.

The slow corner is 1.08 V and 125 C, the typical corner 1.20 V and 25 C, and
the fast corner 1.32 V and -40 C, with the banks at -55 C. The power figures,
with the testbench runs that give them, are listed in the README.

7 Test access
=============

The TAP follows IEEE 1149.1, with a 4-bit instruction register and the IDCODE
32'h1000_0001. ``tdo`` changes on the falling edge of ``tck``. BIST_CTRL starts
the memory BIST of the selected sites and BIST_STATUS returns its result
(interface datasheet, section 6.1). A site refuses BIST unless it is idle and
has accepted no fail since its last CLEAR, because the test overwrites the map.
A run takes about 5,700 cycles of ``clk``, which must run at 115 MHz.

Scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted at
25 MHz with ``scan_en`` and ``test_mode`` high. The longest holds 1,651 flops.
``test_mode`` opens every clock gate and, through a multiplexer after each
reset synchronizer, takes the resets from their pins. The SRAMs and the TAP's
registers are not on the chains, and the SRAMs are covered by BIST. In
functional use ``scan_en`` and ``test_mode`` are tied low.
