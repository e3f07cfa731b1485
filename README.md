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
pictures and every figure below come from the build of commit aaa278d.

## Status

**Signed off.** Both levels give SIGNOFF PASS in whole runs of the sign-off
command on the layouts built from commit aaa278d: the site partition
`fmb_site` (runs/15, 28 checks passed) and the top level `fmb_top` (runs/16,
30 checks passed, the partition's DRC and LVS taken from its own run). The
project's own checks pass on the same layouts: flat timing across the
hierarchy, four-state reset, scan shift through every chain, the power
ratios, and the clock-gate assertions on their mutants. The RTL was frozen at
commit 1c9a36c; one change followed, the BIST engine's gate held open through
a reset (commit 3556270, specification section 6.8, review case R22). Both
levels rebuilt from later commits give the same final DEF, GDS, netlists and
timing views, byte for byte; the hand-off parasitics now carry each corner's
capacitance scale (commit ad877a0). The pending list holds the project's own
open items (surviving mutants without a killing test), none of the sign-off
command's.

The table gives each target of the specification against its measured
result.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Setup, every mode, slow corner, site | >= 0 ns | +0.413 ns | met | sign-off, runs/15, commit aaa278d |
| Hold, every mode, slow and fast, site | >= 0 ns | +0.110 ns | met | sign-off, runs/15, commit aaa278d |
| Setup and hold, every mode and corner, top | >= 0 ns | +0.302 ns, +0.099 ns | met | sign-off, runs/16, commit aaa278d |
| Flat timing across the hierarchy, every mode and corner | >= 0 ns | +0.136 ns setup (slow), +0.094 ns hold (fast) | met | `make check-flat-timing`, runs/16, commit aaa278d |
| Static IR drop, site (share of 2 % at 1.25 x load) | 1.1 % | 0.33 % VDD, 0.24 % VSS | met | sign-off, runs/15, commit aaa278d |
| Static IR drop, top | 0.5 % | 0.32 % VDD, 0.42 % VSS | met | sign-off, runs/16, commit aaa278d |
| Idle standard-cell power against full load | 15 % | 7.7 % (2.43 of 31.74 mW) | met | `make check-power-ratios`, runs/16, commit aaa278d |
| One site busy against full load | 40 % | 30.9 % (9.82 mW) | met | `make check-power-ratios`, runs/16, commit aaa278d |
| Banks enabled in idle | none | 0 cycles | met | `make check-power-ratios`, runs/16, commit aaa278d |
| Throughput, four sites | 2.0 fails a cycle | 2.000 | met | bench `+test=workload` in sign-off, runs/15 and 16, commit aaa278d |
| Collapse cost | 1.0 cycle a level | 0.833 | met | bench `+test=workload` in sign-off, runs/15 and 16, commit aaa278d |
| Fail latency, input register to leaf write | 10 cycles | 8 (assertion) | met | every bench run of sign-off, runs/15 and 16, commit aaa278d |
| DRC and LVS, site | clean | 0 markers, clean | met | sign-off, runs/15, commit aaa278d |
| DRC and LVS, top | clean | 0 markers, clean | met | sign-off, runs/16, commit aaa278d |
| Synthesized cells, site / top | 32,000 / 26,000 | 8,972 / 8,838 | met | sign-off size, runs/15 and 16, commit aaa278d |
| Coverage, lines and branches | 90 % | site 99.6 % / 99.7 %, top 99.3 % / 96.7 % | met | sign-off coverage, runs/15 and 16, commit aaa278d |
| Mutants caught, all / control | 85 % / 70 % | site 87 % / 95 %, top 90 % / 90 % | met | sign-off mutants, runs/15 and 16, commit aaa278d |
| Scan shift through every chain | all chains | 2 site chains, 8 top chains | met | `make check-scan-shift`, runs/16, commit aaa278d |
| Control outputs known after reset | all | 38 of 38 on RTL, synthesis and final netlists | met | `make check-four-state`, runs/16, commit aaa278d |

Die areas: 1.611 mm2 for each partition (1,464.48 x 1,099.98 um) and 7.609
mm2 for the strip (6,118.08 x 1,243.62 um); the BIST gate's reset hold after
the RTL freeze widened the partition by one site column (specification,
section 6.8). The power figures use the kit's typical corner and the banks'
Liberty power, which is an estimate; sign-off gives 110.3 mW for the whole
block on the full-load window, each partition counted at its own run's 24.7
mW. About 64,600 cells are placed in all (15,736 at the top and 12,213 in each
partition), against the 77,000 planned: the partition synthesizes to 9,000
cells with its FIFO at the largest accepted depth (runs/01).

The sign-off command's mutant check leaves mutants alive at both levels, each
listed in its report. Those on the clock gates change only when clock edges
come: assertions of the specification now catch three of them in RTL runs
(`make test-assertions`), but the command's mutant runs use netlists without
the RTL's assertions, so they still count as survivors there. The others are
on pending-queue slots that no run fills (a queue of level b held at most b+2
entries, the bound of specification section 3.6), or change nothing that the
specification states (two equivalent conditions, two extra cycles on entry to
a BIST run, and a site gate held open while its site idles); they are listed
with their reasons in runs/16.

Open items stand in [signoff/pending](signoff/pending) with their figures.
The run records in [runs/](runs/runs.rst) give the cause and fix of each run
that decided something.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: function, micro-architecture, floorplan, clocking, budgets, power, verification |
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, words, registers, records, resets, ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | review cases R1 to R22 with their fixes and tests |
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
