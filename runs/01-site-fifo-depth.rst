.. ===========================================================================
.. 01-site-fifo-depth.rst : trial synthesis of the site at three FIFO depths
.. ===========================================================================

=======================================
Run 01: site FIFO depth from cell count
=======================================

The site partition was synthesized at FIFO depths of 8, 16 and 32 words to
set ``FIFO_DEPTH`` from its cell count, as the specification asks. The runs
used the project's synthesis script at the slow corner with the balanced
goal, registers kept and clock gates inferred, with only the depth changed.
The RTL was the site's first full version, before the placement fixes to the
walker and the free lists that came with its first commit (a91833e); those
changed the count by under 1 %.

The counts are given in the following table. Cells are all cells of the
netlist without the four banks. Logic is cells less buffers and ties.

=====  ======  =======  =====  ======
Depth  Cells   Buffers  Ties   Logic
=====  ======  =======  =====  ======
8      7,342   230      2      7,110
16     7,815   265      2      7,548
32     8,634   336      2      8,296
=====  ======  =======  =====  ======

Each step of 16 words adds about 50 cells a word. The planned 16,000 cells a
partition is out of reach within the accepted range, so the depth was set to
32, the count nearest the plan. The remaining gap is left as it is: the
estimate counted about 17 um2 a cell with scan and repair, and the RTL holds
no function that would fill it. Nothing was added to reach the size.

A depth of 32 also lets a site absorb the longest burst while collapses and
drained issue stall its pipeline.

Not run: placement and timing at each depth. The layout runs that follow use
depth 32.
