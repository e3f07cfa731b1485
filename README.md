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
pictures and every figure below come from the release run of 2.1 at commit
4497345 (runs/29); the pictures were committed in b313044.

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
| 2.1 | 4497345 | hand-off correction: views on the parasitics that sign-off times, timing models by mode, partition clock pins aimed at their own port paths, timed test-mode runs at the tester's clock with a `test_mode` change window, each `fail{s}_ready` gated by `rst_n`, scan ports bounded in `func` and `bist` | [runs/29](runs/29-release-2.1.rst) |

## Release 2.1

Release 2.1 corrects the hand-off of release 2.0 on the same function, ports,
outline and limits. Every parasitics file handed off is the one that sign-off
times, and each corner's timing model, SDF and insertion file is written from
it (specification, section 12). The partition's one model a corner serves
every mode, and the top hands off a model of its own for `shift`. Each
partition's clock pin is aimed at the top's registers on that partition's own
port paths (section 5.4). `test_mode` changes 5 to 12 ns after the common
rising edge of the three clocks at 25 MHz (section 5.2), and the timed runs on
the final netlists drive every clock at 25 MHz in phase in test mode and count
every check there. Each `fail{s}_ready` falls with `rst_n` at the port, the
one change to the RTL (section 9.1). In `func` and `bist` the top's scan ports
take the bounded form of the reset pins (section 7.4). `make signoff` on a
clean checkout of 4497345 gave SIGNOFF PASS with `signoff run --release` at
both levels, and every check of `make checks` passed (runs/29, section 7).
Later commits change records, documents, the pictures, the power datasheet
and the report excerpts, none of them a layout input.

The table gives each target of the specification and of the hand-off
correction against its result, all from the release run of 2.1 at commit
4497345 (runs/29). The counts of synthesized cells are the function's,
without the spare cells.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Hand-off parasitics, both levels, every corner | sign-off's own file | equal to sign-off's below the date line | met | `make check-handoff-parasitics`, runs/29, commit 4497345 |
| Views against sign-off, every endpoint, mode and corner | 20 ps | 0 of 159,776 endpoints beyond, largest difference 0.000 ns (up to 0.483 ns in 2.0) | met | `make check-views`, runs/29, commit 4497345 |
| Partition model against the flat check at each partition pin | 20 ps, or listed with its cause | 73 pin checks beyond, each listed under one of four causes (runs/29, section 1) | met | `make check-views`, runs/29, commit 4497345 |
| Models by mode | every table within 0.005 ns of `func`'s, or a model of its own | partition: `shift` within 0.3 ps, `bist` identical, one model a corner; top: `bist` identical, `shift` handed off as a model of its own | met | `make check-models`, runs/29, commit 4497345 |
| Bank accesses and `A_BIST_EN` changes in test mode, site and top | 0 | 0 in every shift and capture cycle of both levels' final netlists (3,348 and 4,935 cycles), 0 at each of the 370 bank clock edges in test mode of the bench on RTL and final netlists | met | `make checks` (scan shift, `check-pins`), runs/29, commit 4497345 |
| Bank power in the scan shift workload, slow | no access | 3.08 mW, the banks' input pins without an access (3.08 mW in 2.0) | met | `make power-report`, runs/29, commit 4497345 |
| Setup, every mode, slow corner, site | >= 0 ns | +0.193 ns, bank 1's enable (+0.194 ns in 2.0) | met | sign-off, runs/29, commit 4497345 |
| Hold, every mode, slow and fast, site | >= 0 ns | +0.070 ns, `scan_in[1]` into its chain's first flop (+0.070 ns in 2.0) | met | sign-off, runs/29, commit 4497345 |
| Setup and hold, every mode and corner, top | >= 0 ns | +0.443 ns, +0.063 ns (+0.438 ns, +0.072 ns in 2.0) | met | sign-off, runs/29, commit 4497345 |
| Flat timing across the hierarchy, every mode and corner | >= 0 ns | +0.192 ns setup (slow, bank 1's enable in a partition), +0.064 ns hold (fast, in the top) | met | `make check-flat-timing`, runs/29, commit 4497345 |
| Partition clock pins in the flat check, slow | within 0.05 ns of the top's registers on the partition's port paths | -0.036 to -0.003 ns (fast -0.042 to -0.007 ns, without a limit) | met | `make check-flat-timing`, runs/29, commit 4497345 |
| Clock-pin step against the flat check, each partition at slow and fast | 0.02 ns | 3 ps at most | met | layout step `10_clock_pins`, `make check-clock-offsets`, runs/29, commit 4497345 |
| Clock skew, port registers about their mean, each level | 0.5 ns, sign-off's clocks check | site 0.093 ns, top 0.205 ns from the mean, slow (0.093 and 0.242 ns in 2.0) | met | sign-off clocks, runs/29, commit 4497345 |
| Clock skew, registers on the partition port paths across the levels | 0.5 ns, the clock report's limit | 0.424 ns (slow), 0.098 ns (fast) (0.321 and 0.155 ns in 2.0) | met | `make clock-report`, runs/29, commit 4497345 |
| `test_mode` change window | every check of the routed `test_mode` tree met for a change 5 to 12 ns after the common rising edge | 2,727 endpoints met; setup +5.359 ns, hold +2.423 ns at slow | met | `make check-test-mode-timing`, runs/29, commit 4497345 |
| Bound from the fall of `rst_n` to each `fail{s}_ready`, slow | 4.5 ns | 2.901 to 4.203 ns through the gate at each port (fast 1.028 to 1.510 ns) | met | `make check-reset-bound`, runs/29, commit 4497345 |
| Timed BIST, TAP and reset-edge runs on the final netlists, slow and fast | pass, every check counted in each test mode window, others only under a listed exemption | 6 of 6 runs, 61,327 of 61,327 instances annotated, 0 counted violations; 50 and 45 exempted at slow and fast, by kind in runs/29 | met | `make sim-final-sdf`, runs/29, commit 4497345 |
| `jtag_tap` and `bist_seq` in the west end | every cell within x 100.32 um | 354 cells of the two units' region from x 15.84 to 96.48 um (294 cells to 89.89 um in 2.0) | met | layout, runs/29, commit 4497345 |
| BIST pins of each partition | the partition port budget, 60 % of the period outside | met in every mode at both levels and in the flat check | met | sign-off slack at both levels, flat timing, runs/29, commit 4497345 |
| Spare groups | 4 in the partition, 9 at the top, each on its logic's clock, every pin reachable | 4 and 9, 380 of 380 and 444 of 444 spare pins with a clear access point | met | `make check-placed`, `check-final`, `check-final-top`, runs/29, commit 4497345 |
| Static IR drop at the slow corner, site (share of 2 % at 1.25 x load) | 1.1 % | 0.27 % VDD, 0.24 % VSS (the same in 2.0) | met | sign-off, runs/29, commit 4497345 |
| Static IR drop at the slow corner, top | 0.5 % | 0.38 % VDD, 0.39 % VSS (0.43 %, 0.40 % in 2.0) | met | sign-off, runs/29, commit 4497345 |
| IR drop along the top's south buses plus the site's own, slow | 1.6 % at measured power | largest 0.711 % (VSS, `u_site1`), 0.542 % on VDD (0.717 % in 2.0) | met | `make check-ir-south-bus`, runs/29, commit 4497345 |
| Idle standard-cell power against full load, slow | 15 % | 8.9 % (2.28 of 25.48 mW; 9.4 % in 2.0) | met | `make check-power-ratios`, runs/29, commit 4497345 |
| One site busy against full load, slow | 40 % | 32.0 % (8.16 mW; 32.4 % in 2.0) | met | `make check-power-ratios`, runs/29, commit 4497345 |
| Banks enabled in idle | none | 0 cycles | met | `make check-power-ratios`, runs/29, commit 4497345 |
| Outline, site / top | 1.603 to 1.619 / 7.570 to 7.647 mm2 | 1.611 / 7.609 mm2 | met | sign-off goals, runs/29, commit 4497345 |
| Throughput, four sites | 2.0 fails a cycle | 2.000 | met | bench `+test=workload` in sign-off, runs/29, commit 4497345 |
| Collapse cost | 1.0 cycle a level | 0.833 | met | bench `+test=workload` in sign-off, runs/29, commit 4497345 |
| DRC and LVS, both levels | clean | 0 markers on the 590 rules run, LVS clean; the kit's extra rules not run (sign-off leaves them out above 10,000 cells) | met | sign-off, runs/29, commit 4497345 |
| Antenna deck made strict, both levels | no marker | 0 markers | met | `make check-antenna-site`, `check-antenna-top`, runs/29, commit 4497345 |
| Synthesized cells, site / top | 32,000 / 26,000 | 8,370 / 8,986 (8,370 / 8,979 in 2.0) | met | sign-off size, runs/29, commit 4497345 |
| Coverage, lines and branches | 90 % | site 99.6 % / 99.7 %, top 99.8 % / 99.8 % | met | sign-off coverage, runs/29, commit 4497345 |
| Mutants caught, all / control | 85 % / 70 % | site 96.7 % / 100 %, top 93.3 % / 90 % (the same in 2.0) | met | sign-off mutants, runs/29, commit 4497345 |

The placed cells are 11,760 in the site and 16,800 at the top, the four
partitions among them (11,739 and 15,667 in 2.0). The power datasheet
([doc/power.rst](doc/power.rst)) gives every workload at slow and typical, and
the banks' share of it is an estimate from the macro's Liberty power.

Where 2.1 holds a figure less well than 2.0, the record gives the cause
(runs/29, section 9). The top's placed cells rose by 1,133, since the repair
after detailed routing now times sign-off's parasitics, on which the routed
top missed setup before repair, and it added 974 buffers where 2.0's own
extraction left six endpoints, which resizing mended. The top's hold slack and the flat check's
worst hold fell by 8 to 9 ps, on a scan data input in shift on the new
layout. The skew of the port-path registers across the levels rose from
0.321 to 0.424 ns at slow with the new top clock tree, within its 0.5 ns
limit. The site's setup slack is 1 ps below 2.0's on the same path.

Open, each in [signoff/pending](signoff/pending) or the integration notes'
open items with its reason:

- Top mutants 18, 23 and 104 keep a root clock gate open where no port shows
  it. The project's pin checks catch each of them (tests/cases), but the
  sign-off bench may not bind checks onto the gates, so they survive there.
  Mutant 100 is proved equal to the RTL (`make prove-equal-mutants`), and the
  site's one survivor, 5, too.
- Neither level holds metal or Activ fill, so the kit's density deck fails on
  both; fill is left to the chip.
- BIST draws more power than full load (integration notes).
- The gates on the banks' enables are seen by neither scan nor BIST, so the
  chip's test program needs a functional pattern through a fail stream and the
  upload dump (integration notes, section 7.3).

The flat check's clock-pin offset of release 2.0 (`u_site2`, 0.054 ns) is
closed: every partition lies within 0.05 ns of its port-path registers at
slow.

Known limits:

- The tree builder's result moves with any change of placement.
- The top's signal pins are placed within their edge regions from the
  netlist at each layout, and several moved in release 2.1 (integration
  notes, section 2.1).
- The open-tool proof of top mutant 100 takes the registers without a reset
  as starting at zero, and its search finds the proof on one of its four
  fixed register orders only.
- The bench's check of the BIST length (5,646 cycles at the pins) rests on
  the top's fixed latencies and moves with any change to the ingress or
  request path. The timed runs allow the resume after BIST one cycle either
  way, because the request crosses from `tck`.
- In the timed runs the bench reads the outputs at the top's mean insertion
  delay of all its flops, not at that of the port registers.
- A core reset alone leaves the upload output register as it is, so the word
  that capture in test mode leaves there stays offered until the host takes
  it or `up_rst_n` clears it. The bench takes that word unjudged.
- The timer of the layout flow takes the reference register of a port budget
  otherwise than sign-off's timer does, hence the listed differences between
  the partition's model and the flat check at the partition pins (runs/29,
  section 1).
- The core reset's exemption in the timed runs covers 6,389 registers, clock
  gates and banks for two core periods after each assertion of `rst_n`.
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

## Release 2.0

Release 2.0 (90603ff) is the respin that holds the banks inert in test mode
in the RTL, with the spare groups beside the logic that they serve and the TAP
and BIST sequencer in the west end. It builds from its own commit with `git
checkout 90603ff && make signoff`, and its records run to a1b5fb5 (runs/28).
The figures of runs/28 and of its sign-off record came from commit 1412491,
whose layout inputs and databases are those of 90603ff.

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
| [doc/plan.rst](doc/plan.rst) | specification: function, micro-architecture, floorplan, clocking, budgets, power, verification, hand-off views |
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, words, registers, records, resets, ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | review cases R1 to R23, the eco1 cases E1 to E8, the respin cases S1 to S6 and the hand-off cases T1 to T4, with their fixes and tests |
| [doc/power.rst](doc/power.rst) | power of each workload at slow and typical, generated by `make power-report` |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration, the hand-off views and what changes from release 2.0 |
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
