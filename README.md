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
partitions is in [doc/figures/fmb_top.png](doc/figures/fmb_top.png). The
pictures come from the build of commit aaa278d; every figure below comes from
the build of commit 22fdf5e (runs/22), whose layouts differ from the pictures
by the spread pins and the smaller pending queues.

## Status

**Signed off, release 1.0 candidate at commit 22fdf5e.** Both levels give
SIGNOFF PASS in whole runs of the sign-off command, with power and IR drop
judged at the slow corner and the outline held to its frozen size: the site
partition `fmb_site` (28 checks passed) and the top level `fmb_top` (29 checks
passed). CI passed on a clean clone of the same commit. `signoff run
--release` was not run, and release 1.0 is not yet named. The project's own
checks were run one by one on the same layouts, not as one `make checks`:
power ratios, antenna deck made strict, BIST and TAP runs with routed delays,
clock report, flat timing, mutant proofs.
`make prove-equal-mutants` fails on one undecided proof, and the density deck
fails as no level holds fill; both stand in [signoff/pending](signoff/pending).

Two RTL changes followed the freeze at commit 1c9a36c: the BIST engine's gate
held open through a reset (review case R22) and the pending queues sized to
their bound of b + 2 entries (R23, specification section 3.6).

The table gives each target of the specification against its measured
result, all from the layouts of commit 22fdf5e.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Setup, every mode, slow corner, site | >= 0 ns | +0.386 ns | met | sign-off, runs/22, commit 22fdf5e |
| Hold, every mode, slow and fast, site | >= 0 ns | +0.102 ns | met | sign-off, runs/22, commit 22fdf5e |
| Setup and hold, every mode and corner, top | >= 0 ns | +0.120 ns, +0.076 ns | met | sign-off, runs/22, commit 22fdf5e |
| Flat timing across the hierarchy, every mode and corner | >= 0 ns | +0.118 ns setup (slow), +0.076 ns hold (fast) | met | `make check-flat-timing`, runs/22, commit 22fdf5e |
| Static IR drop at the slow corner, site (share of 2 % at 1.25 x load) | 1.1 % | 0.27 % VDD, 0.24 % VSS | met | sign-off, runs/22, commit 22fdf5e |
| Static IR drop at the slow corner, top | 0.5 % | 0.34 % VDD, 0.48 % VSS | met | sign-off, runs/22, commit 22fdf5e |
| Idle standard-cell power against full load, slow | 15 % | 8.3 % (2.07 of 25.09 mW) | met | `make check-power-ratios`, runs/22, commit 22fdf5e |
| One site busy against full load, slow | 40 % | 31.5 % (7.90 mW) | met | `make check-power-ratios`, runs/22, commit 22fdf5e |
| Banks enabled in idle | none | 0 cycles | met | `make check-power-ratios`, runs/22, commit 22fdf5e |
| Outline, site / top | 1.603 to 1.619 / 7.570 to 7.647 mm2 | 1.611 / 7.609 mm2 | met | sign-off goals, runs/22, commit 22fdf5e |
| Throughput, four sites | 2.0 fails a cycle | 2.000 | met | bench `+test=workload` in sign-off, runs/22, commit 22fdf5e |
| Collapse cost | 1.0 cycle a level | 0.833 | met | bench `+test=workload` in sign-off, runs/22, commit 22fdf5e |
| DRC and LVS, both levels | clean | 0 markers, clean | met | sign-off, runs/22, commit 22fdf5e |
| Antenna deck made strict, both levels | no marker | 0 markers | met | `make check-decks`, runs/21, commit 22fdf5e |
| Synthesized cells, site / top | 32,000 / 26,000 | 8,072 / 8,838 | met | sign-off size, runs/22, commit 22fdf5e |
| Coverage, lines and branches | 90 % | site 99.6 % / 99.7 %, top 99.3 % / 96.7 % | met | sign-off coverage, runs/22, commit 22fdf5e |
| Mutants caught, all / control | 85 % / 70 % | site 90 % / 100 %, top 96.7 % / 95 % | met | sign-off mutants, runs/22, commit 22fdf5e |
| BIST and TAP on the final netlists with routed delays | pass | 4 of 4 runs, slow and fast | met | `make sim-final-sdf`, runs/20, commit 22fdf5e |

Power at the slow corner on the full-load window is 84.0 mW for the whole
block by the project's check, of which 58.9 mW are the banks (an estimate
from the macro's Liberty power); the power datasheet
([doc/power.rst](doc/power.rst)) gives every workload at slow and typical.
The top's worst setup path (the merge, +0.120 ns) is the flow's +0.285 ns:
sign-off's extraction gives its long south-band wires more delay.

Surviving mutants, open proofs and the density left to the chip stand in
[signoff/pending](signoff/pending) with their figures. The run records in
[runs/](runs/runs.rst) give the cause and fix of each run that decided
something.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: function, micro-architecture, floorplan, clocking, budgets, power, verification |
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, words, registers, records, resets, ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | review cases R1 to R23 with their fixes and tests |
| [doc/power.rst](doc/power.rst) | power of each workload at slow and typical, generated by `make power-report` |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesizes the site and takes it through placement,
holds the placed site to its floorplan, scan and constraint targets,
proves the placed netlist equal to the RTL, runs the sign-off command's early
checks on both levels, the project's four-state and scan checks, each with
its failing case, and the clock-gate assertions, each on its mutant.

    make              # every level from RTL to GDS and the hand-off views
    make handoff      # the hand-off views of both levels in build/handoff/
    make signoff      # the same, then the sign-off command at both levels and the own checks
    make checks       # the own checks on the final netlists
    make figures      # the layout pictures of doc/figures from the final layouts

The flat timing check (`make check-flat-timing`, part of `make checks`)
reads the parasitics that the last whole sign-off run of each level wrote,
so it follows those runs.

Results go to `build/`, which may be a link to a scratch disk.

## Tools

The flow needs these installed tools:

- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also gives their versions;
- `signoff`, the sign-off command, which judges every level;
- OpenROAD (pictures, floorplan and placed-design checks), KLayout (GDS
  merge), ImageMagick (the pictures' reduced copies), Verilator, GNU make and
  Python 3;
- the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow's IHP platform in
  `$FLOW_HOME` (technology LEF and extraction rules).
