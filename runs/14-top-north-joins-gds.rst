.. ===========================================================================
.. 14-top-north-joins-gds.rst : north band joins and the partition's vias
.. ===========================================================================

==============================================
Run 14: north band joins and partition's GDS
==============================================

Two items of run 11 were mended on the same netlist (RTL of commit 1c9a36c)
and judged with ``signoff run --only`` on private copies of the layout.

IR drop. Each of the 76 TopMetal1 stripes of the partitions now rises past
the partition's north edge into the north band up to its Metal5 straps
(commit f171334), so the band draws on a stripe every 75.6 um as well as on
the ten feeders. Sign-off's ``ir`` check on that layout gave the figures in
the following table.

=========================================  =================  =================
Layout                                     Drop VDD           Drop VSS
=========================================  =================  =================
run 11, feeders only                       0.71 %             0.82 %
stripes joined at both ends                0.32 % (3.79 mV)   0.40 % (4.75 mV)
=========================================  =================  =================

Routing stayed clean (no marker from the router), and the partition's share
is untouched, since its own sources are the stripes' south ends.

LVS macro item. The top's merge kept one copy of each cell name, and two
generated vias have the same name in the top's DEF and in the partition's
(``via1_2`` and ``via3_4`` of 10 um x 0.44 um) with different metal
enclosures. The partition inside the top's GDS then held the top's vias,
which both failed ``lvs`` (``gds/macros``) and broke M4.b in the deck (1,696
markers inside the partitions in run 11). The merge now renames the top's
own cells that collide with the partition's, kit cells aside (12 cells,
commit 3a62f08). Sign-off's ``lvs`` then passed 10 of 10 items and the deck's
main and extra rule sets, but for the longest set, found no marker; the
16,384 ``metal1_pin_Offgrid`` markers of run 11, which lay inside the banks,
were gone with the partition taken as its own verified GDS.

Not run on this layout: the longest set of extra rules (ended at the next
change), and the whole run, which followed the RTL change of run 15.
