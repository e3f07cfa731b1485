.. ===========================================================================
.. 23-flow-via-resistance.rst : flow extraction against sign-off, via values
.. ===========================================================================

=================================================
Run 23: via resistance in the flow's extraction
=================================================

Sign-off of the top in run 22 put the worst setup path at the slow corner in
the functional mode, from ``lane[0].u_dump.count[2]`` to
``u_merge.merge_memory[0][65]``, at +0.120 ns, while the flow's own timing
after the ECO put the same endpoint at +0.285 ns. The layout, the constraints
(derates, uncertainty, propagated clocks, reconvergence credit), the banks'
Liberty and the capacitance scale (1.12 at slow) are the same in both.

The path was timed again in sessions of the layout tool on the top's final
database of commit 22fdf5e, with each cell Liberty (the kit's revision 0.1.4,
which the flow reads, and the flow platform's revision 0.1.3, which sign-off
reads) and each slow-corner parasitics file. The following table gives the
worst path to the endpoint in each session. The last column is the flow's
extraction of the same database with the technology LEF's via resistance.

=========================  ==============  ==============  ==================
Cell Liberty               Flow's SPEF     Sign-off SPEF   LEF via values
=========================  ==============  ==============  ==================
kit, revision 0.1.4        +0.2850 ns      -0.0557 ns      -0.1019 ns
platform, revision 0.1.3   +0.4542 ns      +0.1182 ns      +0.0723 ns
=========================  ==============  ==============  ==================

The two corner cells reproduce the flow (+0.285 ns) and sign-off (+0.120 ns)
within 2.2 ps. The parasitics take 0.34 ns off the slack and the Liberty
gives 0.17 ns back.

1 Cause
=======

The platform's wire estimate, which the flow sources with every constraint
read, sets each via layer's resistance with ``set_layer_rc -via``. The value
is written into the technology layers of the database, where the extraction
takes its via resistance from: every stage from the floorplan on held 0.002
on Via1 to Via4 (read back with ``getResistance``), where the technology LEF
gives 20 ohm, 4 ohm for TopVia1 and 2.2 ohm for TopVia2. Sign-off extracts
with the LEF's values. The capacitance of both files agrees within 2 %, the
resistance does not, as the following table shows (nominal capacitance).

=====================  ==========  ==========  ============  ============  ===========
Nets                   C flow      C sign-off  R flow        R sign-off    R LEF vias
=====================  ==========  ==========  ============  ============  ===========
all 16,176 nets        464.8 pF    456.8 pF    1.315 Mohm    4.195 Mohm    4.176 Mohm
``net2824``            0.2962 pF   0.2938 pF   762 ohm       2,721 ohm     2,706 ohm
``net5746``            0.2108 pF   0.2076 pF   548 ohm       2,128 ohm     2,114 ohm
``net9194``            0.2149 pF   0.2128 pF   507 ohm       1,452 ohm     1,443 ohm
=====================  ==========  ==========  ============  ============  ===========

The long south-band net ``net2824`` shows the effect on delay (kit Liberty,
the flow's SPEF and then sign-off's)::

    0.3353  0.4454  0.4273   9.8079 v rebuffer2824/X (sg13g2_buf_4)
            0.4999  0.1255   9.9334 v max_length9397/A (sg13g2_buf_4)

    0.3325  0.3626  0.2942  10.0284 v rebuffer2824/X (sg13g2_buf_4)
            0.8666  0.4234  10.4518 v max_length9397/A (sg13g2_buf_4)

The same error was in the partition's database, so its hand-off parasitics
and its timing views, which the top's sign-off and the integrator read,
understated the partition's wire resistance. The Liberty part is the effect
of run 18: revision 0.1.4 gives each input pin a capacitance range, and the
timer takes its top for late paths. Reading the platform's Liberty in the
flow would have moved the flow's figure away from sign-off (+0.454 ns), so
the flow keeps the kit's, the more pessimistic.

2 Fix
=====

Every layout session now reads the cut resistances from the technology LEF
and puts them back into the database after the estimate is set (commit
586f957, ``restore_via_resistance`` in the flow's common steps). Placement
estimates do not read those values: the site's placed database gave +0.363 ns
with either. Both levels were rebuilt, and with them the partition's views
that the top's stages read. The following table gives the flow's own figures
(slow corner setup, fast corner hold) before and after.

==================================  ====================  ====================
Figure                              Before (22fdf5e)      After (586f957)
==================================  ====================  ====================
site, routed                        +0.369 / +0.096 ns    +0.261 / +0.102 ns
site, final                         +0.369 / +0.097 ns    +0.260 / +0.102 ns
top, first extraction of the ECO    -0.420 ns             -0.259 ns
top, after the ECO                  +0.285 / +0.075 ns    +0.303 / +0.063 ns
top, global routing overflow        0                     0
top, router and check markers       0                     0
==================================  ====================  ====================

Whole sign-off of both levels on the rebuilt layouts (commit 586f957, from a
clean clone) passed at the site. At the top every check passed but the record,
since the setup slack moved by more than 2 % of the period, and the record
was then renewed with ``--only slack --record`` at both levels::

   SIGNOFF PASS fmb_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL fmb_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
           fail setup_slack_ns: 0.47367, recorded as 0.12037 (within 0.174)

The following table gives sign-off's figures before (run 22) and after.

================================  ====================  ====================
Figure                            Run 22                After
================================  ====================  ====================
site setup / hold                 +0.386 / +0.102 ns    +0.286 / +0.107 ns
top setup / hold                  +0.120 / +0.076 ns    +0.474 / +0.065 ns
site IR VDD / VSS (slow)          0.27 / 0.24 %         0.29 / 0.24 %
top IR VDD / VSS (slow)           0.34 / 0.48 %         0.35 / 0.44 %
site / top power (slow)           19.7 / 88.1 mW        19.8 / 88.4 mW
================================  ====================  ====================

The flow now reads the top 0.17 ns below sign-off (+0.303 against
+0.474 ns), the side of the kit's slower Liberty, where it read 0.17 ns
above. The ECO repaired the merge paths on their true wire delay, and the
worst setup path at sign-off is no longer the merge path.

Not checked: the 48 ps by which the layout tool's extraction with the LEF's
via values and the platform's Liberty still reads below sign-off on the
merge path (+0.072 against +0.118 ns) were not traced; the layout tool
extracts 1.7 % more capacitance over the design.
