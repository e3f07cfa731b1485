# Rangitoto-FMB

Rangitoto-FMB is the quadtree fail-map builder of a memory tester's
fail-capture ASIC. It takes four 32-bit fail streams from the compare block,
one per DUT site, builds one quadtree map of 512 regions of 64 x 64 bits for
each site in four 512 x 64 SRAM banks, and sends each map as a depth-first
record dump on one 64-bit upload stream to the host interface. The design is
implemented on IHP SG13G2 at 115 MHz as a strip-shaped top level, `fmb_top`,
holding four copies of one hardened site partition, `fmb_site`, with 16 SRAMs
in all.

![Routed site partition: the bank column with its two pin channels](doc/figures/fmb_site.png)

The routed site partition (1.46 x 1.10 mm): four banks in one column, level 0
and 1 logic in the upper channel, level 2 and 3 logic in the lower one, the
input FIFO and pipeline control west of the column. The strip with its four
partitions is in [doc/figures/fmb_top.png](doc/figures/fmb_top.png). Both
pictures come from the build of release 1.1, commit 344e555 (runs/26), and
every figure below from the build of release 1.2 (runs/27).

## Releases

Each release is one commit of this repository, built from a clean checkout
by `make signoff`, as the following table gives.

| Release | Commit | Changes | Run record |
|---|---|---|---|
| 1.0 | b65a2e1 | first sign-off of both levels | [runs/24](runs/24-release-1.0.rst) |
| 1.1 | 344e555 | sign-off on the kit's cell Liberty, partition clock pins delayed to the top's register arrival, skew limits in the clock report, the top's grid fed at the partitions' south ends only, spare cells at both levels, documents from one build | [runs/26](runs/26-release-1.1.rst) |
| 1.2 | 80b4f17 | eco1: the banks held inert in test mode, in the metal layers on the spare gates of 1.1; the south-bus IR check; corrections after the read of 1.1 | [runs/27](runs/27-release-1.2.rst) |

## Release 1.2

Release 1.2 is release 1.1 with one engineering change, eco1, made in the
metal and via layers of the partition on its spare gates: while `test_mode` is
high, in scan shift and capture, no bank reads or writes on either port and
the banks' port select `A_BIST_EN` holds still (specification, section 11). In
release 1.1 the banks followed the shifted pattern. The RTL, bench, flow and
constraints of release 1.1 stay as released, and `make` rebuilds its
databases; the change is a patch and a script in `eco/eco1`, signed off by its
own configurations (`signoff/fmb_site_eco1.toml`,
`signoff/fmb_top_eco1.toml`). `make signoff` on a clean checkout of commit
80b4f17 rebuilt both releases and gave SIGNOFF PASS in `signoff run --release`
for all four configurations, and the own checks of `make checks` passed on
eco1's netlists (runs/27). Release 1.2 is commit 80b4f17. Later commits change
records, documents and how the placed checks find the supply sources; none
changes a layout input. The top's layout is that of release 1.1; its GDS is
merged again with the new partition. The pictures above are of release 1.1,
from which eco1 changes 35 nets of the partition.

The table gives each target of the specification and of eco1 against its
result, all from the build of release 1.2, commit 80b4f17 (runs/27). The
counts of cells are the function's, without the spare cells.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Bank accesses and `A_BIST_EN` changes in test mode, site and top | 0 | 0 in every shift and capture cycle, 0 at every bank edge of the bench's test-mode case | met | `make checks` (scan shift, `check-pins-eco1`), runs/27, commit 80b4f17 |
| Bank power in the scan shift workload, slow | no access | 3.19 mW (28.72 mW in 1.1) | met | `make power-report-eco1`, runs/27, commit 80b4f17 |
| eco1 cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | met | sign-off frozen and goals, runs/27, commit 80b4f17 |
| eco1 nets rerouted | the touched nets alone | 35, every one touched | met | sign-off goals, runs/27, commit 80b4f17 |
| Setup, every mode, slow corner, site | >= 0 ns | +0.374 ns | met | sign-off, runs/27, commit 80b4f17 |
| Hold, every mode, slow and fast, site | >= 0 ns | +0.094 ns | met | sign-off, runs/27, commit 80b4f17 |
| Setup and hold, every mode and corner, top | >= 0 ns | +0.380 ns, +0.065 ns | met | sign-off, runs/27, commit 80b4f17 |
| Flat timing across the hierarchy, every mode and corner | >= 0 ns | +0.367 ns setup (slow), +0.065 ns hold (fast) | met | `make check-flat-timing`, runs/27, commit 80b4f17 |
| Clock skew, port registers about their mean, each level | 0.5 ns, sign-off's clocks check | site 0.180 ns, top 0.177 ns from the mean (slow) | met | sign-off clocks, runs/27, commit 80b4f17 |
| Clock skew, registers on the partition port paths across the levels | 0.5 ns, the clock report's limit | 0.256 ns (slow), 0.147 ns (fast) | met | `make clock-report`, runs/27, commit 80b4f17 |
| Static IR drop at the slow corner, site (share of 2 % at 1.25 x load) | 1.1 % | 0.28 % VDD, 0.25 % VSS | met | sign-off, runs/27, commit 80b4f17 |
| Static IR drop at the slow corner, top | 0.5 % | 0.36 % VDD, 0.38 % VSS | met | sign-off, runs/27, commit 80b4f17 |
| IR drop along the top's south buses plus the site's own, slow | 1.6 % at measured power | largest 0.711 % (VSS, `u_site1`), 0.556 % on VDD | met | `make check-ir-south-bus`, runs/27, commit 80b4f17 |
| Idle standard-cell power against full load, slow | 15 % | 9.1 % (2.35 of 25.89 mW) | met | `make check-power-ratios`, runs/27, commit 80b4f17 |
| One site busy against full load, slow | 40 % | 32.0 % (8.28 mW) | met | `make check-power-ratios`, runs/27, commit 80b4f17 |
| Banks enabled in idle | none | 0 cycles | met | `make check-power-ratios`, runs/27, commit 80b4f17 |
| Outline, site / top | 1.603 to 1.619 / 7.570 to 7.647 mm2 | 1.611 / 7.609 mm2 | met | sign-off goals, runs/27, commit 80b4f17 |
| Throughput, four sites | 2.0 fails a cycle | 2.000 | met | bench `+test=workload` in sign-off, runs/27, commit 80b4f17 |
| Collapse cost | 1.0 cycle a level | 0.833 | met | bench `+test=workload` in sign-off, runs/27, commit 80b4f17 |
| DRC and LVS, both levels | clean | 0 markers on the 590 rules run, LVS clean; the kit's extra rules not run (sign-off leaves them out above 10,000 cells) | met | sign-off, runs/27, commit 80b4f17 |
| Antenna deck made strict, both levels | no marker | 0 markers | met | `make check-antenna-site`, `check-antenna-top`, runs/27, commit 80b4f17 |
| Synthesized cells, site / top | 32,000 / 26,000 | 8,072 / 8,838 | met | sign-off size, runs/27, commit 80b4f17 |
| Coverage, lines and branches | 90 % | site 99.6 % / 99.7 %, top 99.5 % / 98.6 % | met | sign-off coverage, runs/27, commit 80b4f17 |
| Mutants caught, all / control | 85 % / 70 % | site 96.7 % / 100 %, top 96.7 % / 95 % | met | sign-off mutants, runs/27, commit 80b4f17 |
| BIST and TAP on the final netlists with routed delays | pass | 4 of 4 runs, slow and fast, 61,296 of 61,296 instances annotated | met | `make sim-final-sdf`, runs/27, commit 80b4f17 |

The placed cells are 11,653 in the site, of which 114 are spare cells (12 of
them now in use), and 16,790 at the top, of which 168 are, so 63,402 in the
block. Power at the slow corner on the full-load window is 84.8 mW for the
whole block by the project's check, of which 58.9 mW are the banks (an
estimate from the macro's Liberty power); the power datasheet
([doc/power.rst](doc/power.rst)) gives every workload at slow and typical.

Closed in this release: the banks held inert in scan test (the open item of
release 1.1), the drop along the top's south buses measured and checked, the
clock report's limit kept to the check between the levels, and the
corrections of the specification and integration notes after the read of
release 1.1.

Open, each in [signoff/pending](signoff/pending) or the integration notes'
open items with its reason:

- Site mutant 10 and top mutant 15 of the release 1.1 draws keep a clock gate
  open that no port shows. The project's pin check catches both, but the
  sign-off bench may not bind checks onto the gates, so they survive there.
  The top's eco1 draw is the same as 1.1's and leaves mutants 15 and 100,
  of which 100 is proved equal to the RTL (runs/25).
- Neither level holds metal or Activ fill, so the kit's density deck fails on
  both; fill is left to the chip.
- BIST draws more power than full load (integration notes).
- The gates that eco1 put on the banks' functional port are seen by neither
  scan nor BIST, so the chip's test program needs a functional pattern
  through a fail stream and the upload dump (integration notes, section 7.3).

Open for the next respin, because each would change the layout of release
1.1 (integration notes, section 10):

- The delay buffers in front of the partitions' clock pins are aimed on the
  placed wires and not checked after routing. In release 1.1 the partitions'
  registers run 0.08 to 0.17 ns ahead of the top's at the slow corner and
  0.04 to 0.10 ns at the fast corner (flat timing check, runs/26). Closing
  this loop after routing is open.
- `jtag_tap` and `bist_seq` lie along the north band (flops from x 4 to
  790 um, runs/26) instead of in the west end, because no guide holds them
  there and placement draws them toward their loads (specification, section
  6.4). Guiding them west is open.
- The scan ports are timed at 40 % of the core period in func and bist too
  (3.48 ns), where they carry no functional data, on chain ends up to about
  6 mm from their pins. Their budgets by mode are open (integration notes,
  section 5).
- The comment in `flow/abstract.tcl` that says the top joins a partition's
  TopMetal1 stripes at both ends is stale, since the top joins them at their
  south ends only. A change to the script rebuilds the partition's abstract,
  which the top's layout reads, so the fix waits for the respin.

Known limits:

- The tree builder's result moves with any change of placement. The top's
  port registers spread 0.156 ns at the slow corner, against the tree
  builder's aim of 0.15 ns, a figure of the clock report that sign-off's
  clocks check judges (runs/26).
- The open-tool proof of top mutant 100 takes the registers without a reset
  as starting at zero, and its search finds the proof on one of its four
  fixed register orders only.
- The bench's check of the BIST length (5,646 cycles at the pins) rests on
  the top's fixed latencies and moves with any change to the ingress or
  request path.
- The sign-off command reads the SRAM's Liberty from the flow platform's
  copy, which differs from the kit's only in the unit of one pin's
  capacitance limit.
- The equivalence checks of sign-off compare with `test_mode` low, so eco1's
  behaviour in test mode rests on the project's pin checks, scan shift check
  and gate faults.
- The sign-off command refuses a frozen start equal to the final layout, so
  the top's eco1 configuration froze ports, netlist, logic and clock tree
  from the 1.1 netlist against a DEF copied from 1.1, and `make
  check-top-unchanged` compared each 1.1 file of the top with its own copy.
  Neither could fail. The merged top GDS, the one top file that eco1
  changes, was seen only by sign-off's DRC and LVS (runs/27).
- eco1's partition database is read back from its spliced DEF and holds what
  a DEF holds. The bank 0 enable, which eco1 does not touch, lost 18 ps of
  setup slack at slow through coupling: eco1's new net to bank 0's `A_WEN`
  runs 25 um on the next Metal5 track beside the enable's last net (runs/27,
  `make eco1-trace`).
- The gate-fault check counts a run whose log holds "ERROR" anywhere, or
  lacks "BENCH PASS", as caught, so a fault on a net that does not exist
  would pass as caught. The nine harmless values, gate outputs held at 1,
  defeat the gating, and no scan, BIST or functional pattern sees them.
- The bank power of 3.19 mW in scan shift is an estimate from the macro's
  Liberty, which charges pins that switch without an access.

The run records in [runs/](runs/runs.rst) give the cause and fix of each run
that decided something.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: function, micro-architecture, floorplan, clocking, budgets, power, verification |
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, words, registers, records, resets, ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | review cases R1 to R23 and the eco1 cases E1 to E8, with their fixes and tests |
| [doc/power.rst](doc/power.rst) | power of each workload at slow and typical, generated by `make power-report` |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels and the lock, design, bench and mutant checks of the
eco1 partition, synthesizes the site and takes it through placement, holds
the placed site to its floorplan, scan and constraint targets, proves the
placed netlist equal to the RTL, runs the sign-off command's early checks on
both levels, the project's four-state and scan checks, each with its failing
case, and the clock-gate assertions, each on its mutant.

    make              # every level of release 1.1 from RTL to GDS and the hand-off views
    make eco1         # the change eco1 on the routed databases of release 1.1
    make handoff      # the hand-off views of the current release, 1.2, in build/handoff/
    make handoff-1.1  # those of release 1.1
    make signoff      # both releases built and signed off with the release bars, then make checks
    make checks       # the own checks of release 1.2 on eco1's netlists, layouts and sign-off runs
    make eco1-paths   # slack of every pin that eco1 gates, each mode and corner, before and after
    make eco1-trace   # the worst path into bank 0's enable, stage by stage, before and after
    make figures      # the layout pictures of doc/figures from the final layouts

The flat timing and south-bus IR checks (part of `make checks`) read the
parasitics and powers that the last whole sign-off run of each level wrote,
so they follow those runs.

Results go to `build/`, which may be a link to a scratch disk.

## Tools

The flow needs these installed tools:

- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also gives their versions;
- `signoff`, the sign-off command, which judges every level;
- OpenROAD (pictures, floorplan and placed-design checks), KLayout (GDS
  merge and the kit's antenna and density decks), Yosys with yosys-abc (the
  open-tool mutant proof), ImageMagick (the pictures' reduced copies),
  Verilator, GNU make, GNU patch and Python 3;
- the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow's IHP platform in
  `$FLOW_HOME` (technology LEF and extraction rules).
