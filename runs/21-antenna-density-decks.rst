.. ===========================================================================
.. 21-antenna-density-decks.rst : strict antenna and density decks
.. ===========================================================================

==================================================
Run 21: antenna and density decks on the final GDS
==================================================

Sign-off judges two properties of the final GDS only in part. Its DRC leaves
density out. Its antenna check takes any diode on a net as protection for
every layer, also where only a higher metal joins the diode to the gate, so
that the lower layers were etched without it. ``make check-decks`` runs two
of the kit's decks beside sign-off on a copy of each level's final GDS: the
antenna deck made strict, which ``scripts/antenna_strict.sh`` writes at run
time from the installed deck, and the density deck as installed. The strict
deck counts a layer's area unless a diode joins the gate at that layer or
below, and holds every net to the kit's ratio of 200 without a diode. A
ratio up to 220 may stand, as the sign-off command's closing notes for IHP
SG13G2 allow, and is listed. ``scripts/deck_markers.py`` counts the items of
each report by rule. It fails on any other marker, and on a report that is
missing or cannot be read.

The runs read the final GDS of both levels as they stood in ``build/`` at
08:34 (``fmb_site``, SHA-256 ``ddf825c5...``) and 08:35 (``fmb_top``,
``3c3f65de...``), after commit 17fed0a. Each run is one make target, and
the four ran side by side in batch mode with one thread each
(``DECK_THREADS=1``).

The runs are given in the following table.

===========================  ========  ========  ===========================
Target                       Run time  Memory    Markers
===========================  ========  ========  ===========================
``check-antenna-site``       152 s     1.1 GB    0, PASS
``check-antenna-top``        393 s     1.8 GB    0, PASS
``check-density-site``       173 s     1.2 GB    28 in 13 rules, FAIL
``check-density-top``        1,413 s   1.3 GB    173 in 13 rules, FAIL
===========================  ========  ========  ===========================

The first run of ``check-density-site`` stopped in the parser, which read
the deck's window figures with a closing quote and called the report
unread. The parser was corrected and the target run again, with the same
figures from the deck (180 s, then 173 s). The density deck on the top spent
9 minutes on the Metal1 windows and 7 on the Metal2 windows. The strict
antenna deck took 6.5 minutes on the top, much less than the half hour that
the sign-off command's notes mention.

1. Antenna
==========

Neither level has a marker in any of the report's 31 rules, so nothing is
listed against the allowance of 220.

To see that the strict deck measures the nets, it was run once more on each
level's copy with the ratio lowered to 100, through a scratch copy of the
kit's rule values that the project does not keep. The gates that reached
100 in that run are counted in the following table, each with its highest
cumulative ratio over the metal layers.

=========  ============  ========  ========  ============
Level      Gates >= 100  Over 150  Over 180  Worst ratio
=========  ============  ========  ========  ============
fmb_site   274           90        32        195.8
fmb_top    1,085         295       91        199.95
=========  ============  ========  ========  ============

Most of these gates pass 100 only once Metal3 and Metal4 are added. The
top's worst gate lies at the top level, at (3,027, 27) um by the south edge,
and stays 0.05 below the deck's limit, which marks a ratio of 200 or more. In the top's
report the site's own gates (272) stand once for the site cell, which covers
all four copies. The top's 1,085 are 811 of the top, those 272 and 2 in the
banks.

On a scratch layout of a few shapes, the strict deck marked a gate with a
Metal1 ratio of 300 whose only diode joins at Metal2 (in every rule from
``Ant.b_Metal1`` to ``Ant.b_TopMetal2``), and the kit's deck passed it.
``make test-check-decks`` shows the parser fail on a report with one gate at
236.4 in ``Ant.b_Metal2``, while it lists one at 212.0 as standing, and on
the same report cut short.

2. Density
==========

Every layer's density over the whole layout is given in the following
table, in percent, as the deck's log prints it.

==========  ==========  ==========  ==========
Layer       Limits      fmb_site    fmb_top
==========  ==========  ==========  ==========
Activ       35 to 55    31.35       30.80
GatPoly     15 min      25.05       24.69
Metal1      35 to 60    25.26       24.42
Metal2      35 to 60    16.67       14.75
Metal3      35 to 60    19.32       18.83
Metal4      35 to 60    20.06       18.44
Metal5      35 to 60    8.46        10.43
TopMetal1   25 to 70    19.04       22.72
TopMetal2   25 to 70    0.00        0.00
==========  ==========  ==========  ==========

Nine rules on the whole layout fail at both levels (``AFil.g``, ``M1.j`` to
``M5.j``, ``TM1.c``, ``TM2.c``). The other markers are windows of 800 by
800 um, stepped by 400 um, whose metal misses 25 %. They are counted in the
following table, with the lowest window's density.

=========  =================  =================
Rule       fmb_site           fmb_top
=========  =================  =================
M1Fil.h    2, lowest 24.38    22, lowest 17.30
M2Fil.h    4, lowest 16.96    38, lowest 5.23
M3Fil.h    4, lowest 19.17    30, lowest 6.54
M4Fil.h    4, lowest 20.68    30, lowest 7.40
M5Fil.h    6, lowest 8.32     45, lowest 2.68
=========  =================  =================

No maximum is exceeded, and the Activ windows pass. The top has lower
windows than the site because its windows also straddle two sites. Its
lowest Metal2 window (5.23 %, centred at 1,600 and 400 um) spans the channel
between the first two sites, and the site's own layout holds 3.5 % and 7.0 %
of Metal2 in the edge strips that the window covers.

3. Fill in the layouts
======================

The GDS files were read with KLayout's Python module. Neither holds a fill
shape (datatype 22 on any layer) or a prBoundary shape (189/0), so the
density deck took each layout's extent as its area (1,610,899 um2 and
7,608,567 um2). The only fill is the kit's filler cells (``sg13g2_fill_1``
to ``sg13g2_fill_8``) that the layout places in the free rows: 53,868 in the
site, and 265,835 in the top with its four sites (50,363 at the top level).
Besides their Metal1 rails they hold Activ and GatPoly, which makes about
half of each level's Activ (252,176 of 505,072 um2 in the site, and 1.22 of
2.34 mm2 in the top). The layouts also place 43 antenna diodes in each site
and 499 at the top level.

The chip's fill must supply the rest. It must bring Activ to 35 % (the site
misses by 3.6 points, about 58,700 um2, the top by 4.2 points), Metal1 to
Metal5 to 35 % overall and 25 % in every window, and TopMetal1 to 25 %.
TopMetal2, which belongs to the chip, is empty at both levels. Every window
inside a partition misses on Metal2 to Metal5, so the chip's fill has to
reach inside the partitions.

4. Not run, and open
====================

The decks ran with one thread each. The density deck works in tiles, so the
default of four threads should shorten its 23 minutes on the top, which was
not measured. ``check-decks`` fails on density at both levels until the chip
adds fill, and was not added to ``make checks``. The allowance of 220
applies to the metal rules (``Ant.b``) alone, so a marker of the via rules
fails at once. The counts are items of the report, and an item in a
subcell stands for every copy of it. The top's margin to the antenna limit
is 0.05, so any rerouting of the south edge can cross it.
