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
pictures and every figure below come from the release build of commit b65a2e1
(runs/24).

## Release 1.0

**Release 1.0 is commit b65a2e1** (tag `v1.0`). `make signoff` on a clean
checkout of it rebuilt both levels from RTL to GDS and gave SIGNOFF PASS at
both in `signoff run --release`: the site partition `fmb_site` with 29 checks
passed and the top level `fmb_top` with 30. The lock check is not applicable
in a checkout outside the project's tree, and `signoff lock` passes in it.
The project's own checks of `make checks` then passed, and `make signoff`
exited 0. CI passed on a clean clone of the same commit. The run
record is [runs/24](runs/24-release-1.0.rst). Later commits change records and
documents, and share the file-list code of the two mutant-proof scripts
(commits 0eeec6f and a561e24, each proof case run again with its expected
verdict); no layout input changed.

Two RTL changes followed the freeze at commit 1c9a36c: the BIST engine's gate
held open through a reset (review case R22) and the pending queues sized to
their bound of b + 2 entries (R23, specification section 3.6). The layouts of
the release differ from those of earlier runs by the flow's via resistance
(runs/23), which every routed stage, the timing views and the hand-off
parasitics now take from the technology LEF.

The table gives each target of the specification against its result, all
from the release build of commit b65a2e1 (runs/24).

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Setup, every mode, slow corner, site | >= 0 ns | +0.286 ns | met | sign-off, runs/24, commit b65a2e1 |
| Hold, every mode, slow and fast, site | >= 0 ns | +0.107 ns | met | sign-off, runs/24, commit b65a2e1 |
| Setup and hold, every mode and corner, top | >= 0 ns | +0.474 ns, +0.065 ns | met | sign-off, runs/24, commit b65a2e1 |
| Flat timing across the hierarchy, every mode and corner | >= 0 ns | +0.271 ns setup (slow), +0.065 ns hold (fast) | met | `make check-flat-timing`, runs/24, commit b65a2e1 |
| Static IR drop at the slow corner, site (share of 2 % at 1.25 x load) | 1.1 % | 0.29 % VDD, 0.24 % VSS | met | sign-off, runs/24, commit b65a2e1 |
| Static IR drop at the slow corner, top | 0.5 % | 0.35 % VDD, 0.44 % VSS | met | sign-off, runs/24, commit b65a2e1 |
| Idle standard-cell power against full load, slow | 15 % | 8.5 % (2.16 of 25.36 mW) | met | `make check-power-ratios`, runs/24, commit b65a2e1 |
| One site busy against full load, slow | 40 % | 31.6 % (8.01 mW) | met | `make check-power-ratios`, runs/24, commit b65a2e1 |
| Banks enabled in idle | none | 0 cycles | met | `make check-power-ratios`, runs/24, commit b65a2e1 |
| Outline, site / top | 1.603 to 1.619 / 7.570 to 7.647 mm2 | 1.611 / 7.609 mm2 | met | sign-off goals, runs/24, commit b65a2e1 |
| Throughput, four sites | 2.0 fails a cycle | 2.000 | met | bench `+test=workload` in sign-off, runs/24, commit b65a2e1 |
| Collapse cost | 1.0 cycle a level | 0.833 | met | bench `+test=workload` in sign-off, runs/24, commit b65a2e1 |
| DRC and LVS, both levels | clean | 0 markers, clean | met | sign-off, runs/24, commit b65a2e1 |
| Antenna deck made strict, both levels | no marker | 0 markers | met | `make check-antenna-site`, `check-antenna-top`, runs/24, commit b65a2e1 |
| Synthesized cells, site / top | 32,000 / 26,000 | 8,072 / 8,838 | met | sign-off size, runs/24, commit b65a2e1 |
| Coverage, lines and branches | 90 % | site 99.6 % / 99.7 %, top 99.3 % / 96.7 % | met | sign-off coverage, runs/24, commit b65a2e1 |
| Mutants caught, all / control | 85 % / 70 % | site 93.3 % / 100 %, top 96.7 % / 95 % | met | sign-off mutants, runs/24, commit b65a2e1 |
| BIST and TAP on the final netlists with routed delays | pass | 4 of 4 runs, slow and fast | met | `make sim-final-sdf`, runs/24, commit b65a2e1 |

Power at the slow corner on the full-load window is 84.2 mW for the whole
block by the project's check, of which 58.9 mW are the banks (an estimate
from the macro's Liberty power); the power datasheet
([doc/power.rst](doc/power.rst)) gives every workload at slow and typical.
The top's worst setup path runs from lane 0's ingress to lane 3's
`fail_ready` register, and the flow's own timing reads the top 0.17 ns below
sign-off, since it times the cells with the kit's slower Liberty.

Closed in this release: the targets of the table, the hand-off views of both
levels on each corner's parasitics (integration notes, section 8), the power
of every workload, BIST and TAP on the final netlists with routed delays, the
strict antenna deck, the integration notes, and the proofs of the two
surviving mutants that change no output (site 5 by the equivalence checker,
top 100 by the open tools, where the checker ended without an answer).

Open, each in [signoff/pending](signoff/pending) or the integration notes'
open items with its reason:

- Site mutant 10 and top mutant 15 keep a clock gate open that no port shows.
  The project's pin check catches both (`make check-pins`), but the sign-off
  bench may not bind checks onto the gates, so they survive there.
- Neither level holds metal or Activ fill, so the kit's density deck fails on
  both; fill is left to the chip.
- Nothing holds the banks' enables low in scan shift, and BIST draws more
  power than full load (integration notes, section 9).

Known limits:

- The top's VSS drop (0.44 %) is close to its 0.5 % share.
- Sign-off times the cells with the flow platform's Liberty (revision 0.1.3),
  the flow and the hand-off views with the kit's (0.1.4), which is slower, so
  the views are pessimistic against sign-off.
- The open-tool proof of top mutant 100 takes the registers without a reset
  as starting at zero, and its search finds the proof on one of its four
  fixed register orders only.
- The bench's check of the BIST length (5,646 cycles at the pins) rests on
  the top's fixed latencies and moves with any change to the ingress or
  request path.

The run records in [runs/](runs/runs.rst) give the cause and fix of each run
that decided something.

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
    make signoff      # the same, then the sign-off command with the release bars at both levels and the own checks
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
  merge and the kit's antenna and density decks), Yosys with yosys-abc (the
  open-tool mutant proof), ImageMagick (the pictures' reduced copies),
  Verilator, GNU make and Python 3;
- the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow's IHP platform in
  `$FLOW_HOME` (technology LEF and extraction rules).
