.. ===========================================================================
.. 17-top-south-band.rst : views on corner parasitics, south band of the top
.. ===========================================================================

===========================================================
Run 17: views on each corner's parasitics, top's south band
===========================================================

The partition's timing views were timed on nominal parasitics at every
corner, while sign-off takes 1.12 and 0.88 of the wire capacitance at the
slow and fast corners. Run 16 had put the change off, because with such
views the top's placement moved, global routing overflowed in the south band
near x 2,690 um and detailed routing failed. Every top layout since run 09
already overflowed there at global routing, by one or two tracks on 19
edges, and detailed routing had found its way. This run finds the cause and
removes it.

Cause
=====

The congestion report of the layout of run 16 (commit aaa278d) gave its
worst edges at x 2,685 to 2,750 um, from the south edge up to the foot of
site 1:

::

   violation type: Horizontal congestion
   comment: capacity:33 usage:35 congestion:2
   bbox = (2685.6000, 57.6000) - (2692.8000, 64.8000) on Layer -
   [INFO GRT-9011] Tightest area (2721.6, 86.4) (2750.4, 115.2) um: 144% of
   what detailed routing can fill

Two groups of pins met there. The partition's 72 dump pins stood in 47 um,
at 1,135 to 1,182 um of its south edge (2,740 to 2,787 um for site 1), and
the top's 76 upload pins in 35 um, at 2,759 to 2,795 um of the top's south
edge. Pin placement runs before any cell is placed, and with the default
least distance of two tracks it packed each group at the west end of its
stretch. Every wire of the upload FIFO and of the dump lanes of sites 0 and
1 therefore turned into the same few routing cells. The remaining edges over
capacity, one track each, were routing cells under the 10 um Metal4 VSS
jumpers of the south band: the jumper covers the cell's Metal4 and its vias
to the rails take Metal2 and Metal3, so a cell placed under it had no
vertical track left for its pins.

Fixes
=====

- Each corner's view is timed on that corner's scaled parasitics, the file
  handed off beside it (``flow/views.tcl``).
- Pins on one layer of an edge keep a least distance: 8 um in the partition
  and 14 um at the top. The dump pins now fill 1,136 to 1,422 um of the
  partition's south edge and the upload pins 2,767 to 3,314 um of the top's.
- A placement blockage covers each VSS jumper from the row above the root
  clock gates to the top of its stub. A first version 3.84 um wider on each
  side took about 800 um of the band's length from placement: the upload FIFO
  moved further west and the merge paths lost 0.39 ns at global routing, so
  the blockage now has the jumper's own width.

Results
=======

All rows but the first are builds of this run's RTL (the pending queues of
design review R23), from the scratch folders of the trials and then from the
committed flow. Slack is the flow's own, at the slow corner: after repair on
global routes, and at the end of the sizing ECO on corner-scaled extracted
wires.

=======================================  ========  ================  =========  =======  ========
Top layout                               Overflow  Tightest area     WNS after  Routing  WNS
                                         (edges)                     GRT (ns)   markers  after
                                                                                         ECO (ns)
=======================================  ========  ================  =========  =======  ========
run 16, commit aaa278d (old RTL)         19        2,722, 86: 144 %  +0.670     0        +0.301
views on corner parasitics               18        2,736, 86: 139 %  +0.767     0        +0.295
as above, pins spread                    6         1,526, 1,181:     -          -        -
                                                   135 %
as above, blockages 3.84 um wider        0         -                 +0.402     0        -0.087
than the jumpers
as above, blockages of the jumpers'      0         1,526, 1,195:     +0.791     0        +0.285
width (committed, commit 17fed0a)                  133 %
=======================================  ========  ================  =========  =======  ========

With the committed flow no edge of the south band is over its capacity, and
the tightest area of the die is in the north band, at the north-east corner
of site 0. The wire length at global routing rose from 2.61 to 2.74 m against
the build with packed pins, as the spread pins lengthen the wires of the
upload FIFO. The views on scaled
parasitics alone routed clean with this RTL, unlike run 16's trial on the
earlier RTL; the pins were still packed, and the south band kept its edges
over capacity.

Not done: the usage of every band edge was not listed, since the router
reports only edges over capacity. The upload FIFO still stands west of the
merge (most of its cells at x 900 to 2,000 um) rather than under its pins; the merge paths it
lengthens are the top's worst and are closed by the sizing ECO. A placement
region for it was not tried again (run 07).
