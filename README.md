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
pictures and every figure below come from the build of release 2.0,
90603ff (runs/28).

## Releases

Each release is one commit of this repository, built from a clean checkout
by `make signoff`, as the following table gives. An older release builds from
its own commit (`git checkout COMMIT`, then `make signoff`).

| Release | Commit | Changes | Run record |
|---|---|---|---|
| 1.0 | b65a2e1 | first sign-off of both levels | [runs/24](runs/24-release-1.0.rst) |
| 1.1 | 344e555 | sign-off on the kit's cell Liberty, partition clock pins delayed to the top's register arrival, skew limits in the clock report, the top's grid fed at the partitions' south ends only, spare cells at both levels, documents from one build | [runs/26](runs/26-release-1.1.rst) |
| 1.2 | 80b4f17 | eco1: the banks held inert in test mode, in the metal layers on the spare gates of 1.1; the south-bus IR check; corrections after the read of 1.1 | [runs/27](runs/27-release-1.2.rst) |
| 2.0 | 90603ff | respin: the banks held inert in test mode by the RTL, each on its enable; spare groups beside the banks' pins, east of the column and by clock; the TAP and BIST sequencer in the west end with a register stage beside each partition's BIST pins; partition clock pins set again after routing; scan port budgets by mode | [runs/28](runs/28-release-2.0.rst) |

## Release 2.0

Release 2.0 is a new set of base layers. While `test_mode` is high, in scan
shift and capture, no bank reads or writes on either port and the banks' port
select `A_BIST_EN` stays low, now held by the RTL: every bank's enable and the
BIST port's enable and select are gated between the last register and the
bank pin (specification, section 11). Release 1.2 did the same in the metal
layers with the strobes of banks 0 to 2. The spare groups stand beside the
logic that a fix is likely to touch, with every spare pin reachable
(section 6.9), `jtag_tap` and `bist_seq` stand in the west end (section 6.4),
the partition clock pins are set again on the routed top (section 5.4), and
the scan ports take their budget by mode (section 7.4). `make signoff` on a
clean checkout of 90603ff gave SIGNOFF PASS with `signoff run --release`
at both levels, and every check of `make checks` passed (runs/28). Later
commits change records, documents, the pictures and how two project checks
are written (the placed check's verdicts, the clock period's reading in the
Makefile), with the same verdicts; none changes a layout input.

The table gives each target of the specification and of the respin against
its result, all from the build of release 2.0, 90603ff (runs/28). The
counts of synthesized cells are the function's, without the spare cells.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Bank accesses and `A_BIST_EN` changes in test mode, site and top | 0 | 0 in every shift and capture cycle of both levels' final netlists, 0 at every bank clock edge in test mode of the bench on RTL and final netlists | met | `make checks` (scan shift, `check-pins`), runs/28, commit 90603ff |
| Bank power in the scan shift workload, slow | no access | 3.08 mW, the banks' input pins without an access (3.19 mW in 1.2) | met | `make power-report`, runs/28, commit 90603ff |
| Setup, every mode, slow corner, site | >= 0 ns | +0.194 ns, bank 1's enable (+0.371 ns in 1.2) | met | sign-off, runs/28, commit 90603ff |
| Hold, every mode, slow and fast, site | >= 0 ns | +0.070 ns (+0.094 ns in 1.2) | met | sign-off, runs/28, commit 90603ff |
| Setup and hold, every mode and corner, top | >= 0 ns | +0.438 ns, +0.072 ns | met | sign-off, runs/28, commit 90603ff |
| Flat timing across the hierarchy, every mode and corner | >= 0 ns | +0.194 ns setup (slow, in a partition), +0.072 ns hold (fast, in the top) | met | `make check-flat-timing`, runs/28, commit 90603ff |
| Partition clock pins after routing, slow | within 0.05 ns of the top's flops | -0.023 to +0.017 ns by the step's own measure (fast -0.002 to +0.011 ns); 0.015 to 0.054 ns ahead by the flat check of every flop | met by the step; u_site2 4 ps over in the flat check (pending) | layout step `10_clock_pins`, `make check-flat-timing`, runs/28, commit 90603ff |
| Clock skew, port registers about their mean, each level | 0.5 ns, sign-off's clocks check | site 0.093 ns, top 0.242 ns from the mean (slow) | met | sign-off clocks, runs/28, commit 90603ff |
| Clock skew, registers on the partition port paths across the levels | 0.5 ns, the clock report's limit | 0.321 ns (slow), 0.155 ns (fast) | met | `make clock-report`, runs/28, commit 90603ff |
| `jtag_tap` and `bist_seq` in the west end | every cell within x 100.32 um | 294 cells of the two units from x 15.84 to 89.89 um | met | layout, runs/28, commit 90603ff |
| BIST pins of each partition | the partition port budget, 60 % of the period outside | met in every mode, the long hop a path between registers | met | sign-off slack at both levels, flat timing, runs/28, commit 90603ff |
| Spare groups | 4 in the partition, 9 at the top, each on its logic's clock, every pin reachable | 4 and 9, 380 of 380 and 444 of 444 spare pins with a clear access point | met | `make check-placed`, `check-final`, `check-final-top`, runs/28, commit 90603ff |
| Static IR drop at the slow corner, site (share of 2 % at 1.25 x load) | 1.1 % | 0.27 % VDD, 0.24 % VSS | met | sign-off, runs/28, commit 90603ff |
| Static IR drop at the slow corner, top | 0.5 % | 0.43 % VDD, 0.40 % VSS (0.36 %, 0.38 % in 1.2) | met | sign-off, runs/28, commit 90603ff |
| IR drop along the top's south buses plus the site's own, slow | 1.6 % at measured power | largest 0.717 % (VSS, `u_site1`), 0.542 % on VDD | met | `make check-ir-south-bus`, runs/28, commit 90603ff |
| Idle standard-cell power against full load, slow | 15 % | 9.4 % (2.43 of 25.89 mW) | met | `make check-power-ratios`, runs/28, commit 90603ff |
| One site busy against full load, slow | 40 % | 32.4 % (8.38 mW) | met | `make check-power-ratios`, runs/28, commit 90603ff |
| Banks enabled in idle | none | 0 cycles | met | `make check-power-ratios`, runs/28, commit 90603ff |
| Outline, site / top | 1.603 to 1.619 / 7.570 to 7.647 mm2 | 1.611 / 7.609 mm2 | met | sign-off goals, runs/28, commit 90603ff |
| Throughput, four sites | 2.0 fails a cycle | 2.000 | met | bench `+test=workload` in sign-off, runs/28, commit 90603ff |
| Collapse cost | 1.0 cycle a level | 0.833 | met | bench `+test=workload` in sign-off, runs/28, commit 90603ff |
| DRC and LVS, both levels | clean | 0 markers on the 590 rules run, LVS clean; the kit's extra rules not run (sign-off leaves them out above 10,000 cells) | met | sign-off, runs/28, commit 90603ff |
| Antenna deck made strict, both levels | no marker | 0 markers | met | `make check-antenna-site`, `check-antenna-top`, runs/28, commit 90603ff |
| Synthesized cells, site / top | 32,000 / 26,000 | 8,370 / 8,979 | met | sign-off size, runs/28, commit 90603ff |
| Coverage, lines and branches | 90 % | site 99.6 % / 99.7 %, top 99.5 % / 98.7 % | met | sign-off coverage, runs/28, commit 90603ff |
| Mutants caught, all / control | 85 % / 70 % | site 96.7 % / 100 %, top 93.3 % / 90 % | met | sign-off mutants, runs/28, commit 90603ff |
| BIST and TAP on the final netlists with routed delays | pass | 4 of 4 runs, slow and fast, 60,102 of 60,102 instances annotated, 0 counted timing violations | met | `make sim-final-sdf`, runs/28, commit 90603ff |

The placed cells are 11,739 in the site, of which 152 are spare cells, and
15,667 at the top, of which 180 are, so 62,623 in the block (62,623 against
63,402 in 1.2). Power at the slow corner on the full-load window is 84.7 mW
for the whole block by the project's check, of which 58.9 mW are the banks
(an estimate from the macro's Liberty power); the power datasheet
([doc/power.rst](doc/power.rst)) gives every workload at slow and typical.

Where 2.0 holds a figure less well than 1.2, the record gives the cause
(runs/28): the partition's setup slack is that of bank 1's gated enable on the
one-cycle update path; its hold slack is that of a scan input into the first
flop of its chain; the top's IR drop peaks in the north band above the west
tap, which the TAP and BIST sequencer now draw from.

Open, each in [signoff/pending](signoff/pending) or the integration notes'
open items with its reason:

- Top mutants 18, 23 and 104 of the 2.0 draw keep a root clock gate open
  where no port shows it. The project's pin checks catch each of them
  (tests/cases), but the sign-off bench may not bind checks onto the gates,
  so they survive there. Mutant 100 is proved equal to the RTL, and the
  site's one survivor, 5, too.
- The flat timing check puts `u_site2`'s flops 0.054 ns ahead of the top's at
  slow, against the clock-pin step's aim of 0.05 ns, which the step's own
  measure meets (-0.023 ns); the two measures differ by 31 ps there.
- Neither level holds metal or Activ fill, so the kit's density deck fails on
  both; fill is left to the chip.
- BIST draws more power than full load (integration notes).
- The gates on the banks' enables are seen by neither scan nor BIST, so the
  chip's test program needs a functional pattern through a fail stream and the
  upload dump (integration notes, section 7.3).

Known limits:

- The tree builder's result moves with any change of placement.
- The clock-pin step after routing also moves the wires of nets beside the
  buffers that it changes (one in an earlier layout of 2.0, none in the
  release layout, which needed no change).
- The open-tool proof of top mutant 100 takes the registers without a reset
  as starting at zero, and its search finds the proof on one of its four
  fixed register orders only.
- The bench's check of the BIST length (5,646 cycles at the pins) rests on
  the top's fixed latencies and moves with any change to the ingress or
  request path.
- The sign-off command reads the SRAM's Liberty from the flow platform's
  copy, which differs from the kit's only in the unit of one pin's
  capacitance limit.
- The equivalence checks of sign-off compare with `test_mode` low, so the
  behaviour in test mode rests on the project's pin checks and scan shift
  check.
- The bank power in scan shift is an estimate from the macro's Liberty, which
  charges pins that switch without an access.
- The spare access check models the router's pin access by geometry; it is
  not a trial reroute.

## Release 1.2

Release 1.2 (80b4f17) is release 1.1 with the change eco1 on its routed
partition, signed off by configurations of its own, and builds from its
commit. Its records were corrected after the release (runs/27). The top's
eco1 configuration froze ports, netlist, logic and clock tree from the 1.1
netlist against a DEF copied from 1.1, and `make check-top-unchanged`
compared each 1.1 file of the top with its own copy, so neither could fail;
the merged top GDS, the one top file that eco1 changed, was seen only by
sign-off's DRC and LVS. The gate-fault check counted a run whose log held
"ERROR" anywhere as caught, so a fault on a net that does not exist would
have passed as caught, and its nine harmless values, gate outputs stuck at
1, defeat the gating unseen. The 18 ps that bank 0's enable lost came from
coupling to eco1's new net on the next Metal5 track, not from the DEF round
trip. The top's eco1 draw left survivors 15 and 100.

The run records in [runs/](runs/runs.rst) give the cause and fix of each run
that decided something.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: function, micro-architecture, floorplan, clocking, budgets, power, verification |
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, words, registers, records, resets, ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | review cases R1 to R23, the eco1 cases E1 to E8 and the respin cases S1 to S6, with their fixes and tests |
| [doc/power.rst](doc/power.rst) | power of each workload at slow and typical, generated by `make power-report` |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesizes the site and takes it through placement,
holds the placed site to its floorplan, scan and constraint targets, proves
the placed netlist equal to the RTL, runs the sign-off command's early checks
on both levels, the project's four-state, placed and scan checks, each with
its failing cases, and the clock-gate and pin-check assertions, each on its
mutant.

    make              # both levels of the current release from RTL to GDS and the hand-off views
    make handoff      # the hand-off views in build/handoff/
    make signoff      # both levels built and signed off with the release bars, then make checks
    make checks       # the own checks on the final netlists, layouts and sign-off runs
    make test-checks  # the failing cases of those checks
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
