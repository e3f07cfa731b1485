.. ===========================================================================
.. 18-flat-timing-liberty.rst : flat timing of the top against sign-off
.. ===========================================================================

=================================================
Run 18: flat timing against sign-off on the top
=================================================

The flat timing check of run 16 gave its worst setup path at the slow corner
in the functional mode as ``u_merge.last_site[1]`` to
``u_merge.merge_memory[1][30]``. This path lies in the top alone. The check
had it at +0.136 ns, and sign-off of the top had it at +0.302 ns on the same
layout. Both analyses read the same parasitics (sign-off's own extraction
of both levels, ``*C_UNIT 1.12 PF`` at the slow corner), and the
annotation report found no driver without parasitics. They read the same
constraints with the 5 % early and late derates on cells and nets, the same
uncertainty, propagated clocks and on-chip variation. The netlists held
the same instances and connections as sign-off's.

The path was reported from the same pins in both (``report_checks -path_delay
max -format full_clock_expanded -fields {slew cap input_pins nets fanout}
-digits 4``). The wires were the same, but the loads were not. On the late
side (launch clock and data) the nets' loads were higher in the flat check,
by up to 16 % (0.0416 against 0.0378 pF on the start register's output),
and on the early side (capture clock) lower, by up to 7 %. Every stage of
the launch clock and the data path after the clock port was slower. The following table gives the effect of
each part of the path on the slack (flat check against sign-off).

==============================================  ==============
Part of the path                                Effect
==============================================  ==============
launch clock, ``clk`` to the start register     -26.0 ps
data path, clock pin to ``D``                   -149.8 ps
capture clock, ``clk`` to the end register      -29.7 ps
clock reconvergence pessimism credit            +40.8 ps
library setup time                              -1.2 ps
slack (+0.1363 against +0.3023 ns)              -166.0 ps
==============================================  ==============

The cause is the standard cells' Liberty. The check read the kit's
``libs.ref`` files (revision 0.1.4 of 4 November 2025), and sign-off reads
the flow platform's copy (revision 0.1.3 of 13 June 2025). The two differ in
their delay tables and in the input pins' capacitance ranges. Revision 0.1.3
gives each range as one value. Revision 0.1.4 spreads it, and the timer
takes the top of the range for late paths and the bottom for early ones.
This slows the launch side, speeds the capture clock, and widens the spread
between late and early arrival on the shared clock path, which the larger
reconvergence credit partly gives back. The banks' Liberty is the same in
both, because sign-off reads a copy of the platform's view with one
capacitance limit corrected, and that copy equals the kit's file. The same
session with the platform's cell Liberty gave +0.3035 ns on this path.

The flat session now reads the cells' Liberty from the flow platform, as
sign-off does, and keeps the kit's view of the banks. The check also takes
both levels' netlists from the same sign-off runs as their parasitics
(``build/signoff/NAME/layout/final.v``). A layout rebuilt after sign-off can
then never pair its netlist with older wires. The netlists of those runs
hold the same instances and connections as the layouts' own.

The worst path after the fix, from ``MODE_CORNER.rpt`` of the check::

            10.469   data arrival time
    0.196   11.171   clock reconvergence pessimism
   -0.399   10.772   library setup time
            10.772   data required time
             0.304   slack (MET)

The following table gives the check's figures before and after the fix,
beside sign-off's.

=============================================  ==========  ==========  ==========
Figure                                         Before      After       Sign-off
=============================================  ==========  ==========  ==========
worst path of the top, setup, slow corner      +0.136 ns   +0.304 ns   +0.302 ns
worst hold of the top, fast corner             +0.097 ns   +0.099 ns   +0.099 ns
worst setup of the flat design, slow corner    +0.136 ns   +0.304 ns   -
worst hold of the flat design, fast corner     +0.094 ns   +0.099 ns   -
worst path inside a partition, setup, slow     +0.384 ns   +0.401 ns   -
=============================================  ==========  ==========  ==========

The remaining difference on the worst path is +1.2 ps. The clock input
port's driver is 2.4 ps faster in the flat check, but the first clock buffer
makes that up, and the two clock paths reach their registers within 0.2 ps
of sign-off. The 1.2 ps come from the long nets of the data path after
``rebuffer5485``. The same session run in the open timer, which sign-off
uses, matched sign-off on every pin of the path to 0.1 ps. The 1.2 ps are
therefore the delay calculation of the layout tool's own timer. The worst
hold paths of the top agree with sign-off within 0.1 ps at every corner.

Paths from and to ports still differ, for two reasons that the fix does not
touch. First, the port budgets count from the mean clock arrival at the
registers. The flat design holds the partitions' registers as well, so that
mean, and with it every input delay on ``clk``, comes earlier. The scan
inputs gain 0.08 ns at the typical corner and 0.07 ns at the fast one from
this. Second, on ``tdo`` in scan shift, the flat check is 0.03 to 0.08 ns
below sign-off. For an output delay with a reference pin, sign-off's timer
takes the late arrival at that pin with no reconvergence credit, where the
layout tool's timer takes the early arrival with the credit. The open timer
did the same as sign-off on the same inputs.

Not settled here: synthesis, the layout flow and the partition's timing
views use the kit's revision 0.1.4, while sign-off times the top's own cells
with the platform's revision 0.1.3, which is 0.17 ns faster on this path.
Sign-off can take the kit's Liberty in place of its own under
``[[corner]]``. The flat check with the kit's Liberty had this path at
+0.136 ns, and no path of the flat design below zero, but sign-off was not
run that way. Sign-off was not run again for this record, and the typical
and fast corners were compared with sign-off only on the worst paths of the
top.
