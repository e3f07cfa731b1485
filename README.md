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
pictures and every figure below come from the release run of 2.3 at commit
3095a60 (runs/31); the pictures were committed in 32f3f8f.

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
| 2.2 | 152f63e | power and area recovery: clock trees at a slower slew aim with their leaves sharpened to sign-off's limit, the top's partition-path registers balanced as one group, a derived repair margin after detailed routing, every pin of both levels held at its 2.1 position by a pin table | [runs/30](runs/30-release-2.2.rst) |
| 2.3 | 3095a60 | faults at the ports mended: the full fail rate with short free lists, BIST status with TCK stopped, the BIST select through a TAP reset, whole records at a core reset; two exemptions narrowed; a new layout of both levels | [runs/31](runs/31-release-2.3.rst) |

## Release 2.3

Release 2.3 mends four faults that a check of the 2.2 RTL at the ports of
`fmb_top` and `fmb_site` found, on the ports, pins, outline, clocks, modes,
corners and limits of release 2.2. A site takes one fail every two cycles
however full its map is: a fail's claim on the last free entries is judged on
counts corrected by the last fails' pops and pushes, so no entry is granted
twice, and the overflow outcome follows the claims of the interface
datasheet, section 3.2. BIST_STATUS gives the last run's result with TCK
stopped across the run, and a TAP reset just after a start gives no run or a
whole one on the selected sites. Both sides of the upload FIFO see a core
reset on their own clock edges, so every record that leaves after the fall
of `rst_n` is whole (section 8.2). The record tag's static crossing and the
timed runs' core-reset exemption now cover only what their reasons say, and
eight points of the interface datasheet were corrected or added. The
testbench gained a test for each fault, which fails on the 2.2 RTL. Both
levels were laid out again: the top's clock tree step gained a split of a
leaf's early group registers and a step for early port registers, and the
routed top's gates over the slew limit take a buffer (runs/31).
`make signoff` on a clean checkout of 3095a60 gave SIGNOFF PASS with
`signoff run --release` at both levels, and every check of `make checks` passed
on the candidate build, whose final databases the release run rebuilt byte for
byte, with `check-pins` run after b42683a, which corrected the pin checks'
rule for the BIST gate when TCK resumes, in a testbench file that no layout
reads. The release run's own `make checks` failed `check-pins` alone, under
the rule of 3095a60, so `make signoff` there exited 2 (runs/31, section 8).

The timed runs' exemptions (`tb/timed_exemptions.toml`) cover the first
stages of synchronizers and the flops after lockup latches outside the test
mode windows, and, for two core periods after each fall of `rst_n`, the
registers that the reset clears or sets, the banks that the CLEAR rewrites,
the core-clock registers and gates that no other clock reads and that are
written again before they are read, the flops that the reset reaches only at
their scan input, and the upload FIFO's memory, write pointer and write
gates, which write only free slots until the write side stops. The `up_clk`
and TCK registers that the reset reaches through logic have none.

The table gives each target of release 2.3 and of the specification against
its result, from the release run of 2.3 at commit 3095a60 (runs/31). The
targets of release 2.2 stand, each against its 2.2 figure. The stage table
was read on the candidate build, whose final databases the release run
rebuilt byte for byte (runs/31, section 8). The counts of synthesized cells
are the function's, without the spare cells.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Fail rate with three entries left in bank 1, 2 or 3 | one fail every two cycles, about 413 cycles for 200 fails | 339 cycles for 200 fails into existing leaves (2,002 in 2.2) | met | bench `+test=overflow`, runs/31, commit 3095a60 |
| Claims on the last free entries | the claims of the interface datasheet, section 3.2 | every DUMP equal to the reference model in 36 cases at the full rate and the spaced rounds; three drops into one region counted once | met | bench `+test=overflow`, runs/31, commit 3095a60 |
| BIST_STATUS after a refused run with TCK held low or at 2 MHz | 14'h0442 | 14'h0442 in every try (14'h0406 in 2.2) | met | bench `+test=bist`, runs/31, commit 3095a60 |
| TAP reset 0 to 30 ns after the Update-DR of a start | the request dropped or a whole run on the selected sites | dropped at 3 or 4 of 16 delays, whole runs at the rest, for one site and two (a run on no site in 2.2) | met | bench `+test=tap`, runs/31, commit 3095a60 |
| Records after the fall of `rst_n` | whole, and only those that the first two `up_clk` edges load (three with routed delays) | as stated at 24 phases and at every core reset of every run, and in the timed `upload_reset` runs at slow and fast, with no counted violation | met | bench `+test=reset_sweep`, `make sim-final-sdf`, runs/31, commit 3095a60 |
| Pins of both levels at their 2.1 position, layer and size | the pin tables | 119 and 237 pins as in their tables | met | `make check-pin-table-site`, `check-pin-table-top`, runs/31, commit 3095a60 |
| Standard-cell power at full load, slow | 21.6 mW (release 2.2) | 23.37 mW (21.13 mW in 2.2) | missed, signoff/pending | `make check-power-ratios`, runs/31, commit 3095a60 |
| Logic power at full load, slow | 8.54 mW (release 2.2) | 9.08 mW (8.28 mW in 2.2) | missed, signoff/pending | `make check-power-ratios`, runs/31, commit 3095a60 |
| Idle standard-cell power, slow | 2.28 mW and 15 % of full load | 1.82 mW, 7.8 % (1.87 mW, 8.9 % in 2.2) | met | `make check-power-ratios`, runs/31, commit 3095a60 |
| One site busy against full load, slow | 40 % | 31.0 % (7.24 mW; 31.8 % in 2.2) | met | `make check-power-ratios`, runs/31, commit 3095a60 |
| Clock network at full load, slow, by part | measured at full load and idle | 14.22 mW (12.78 mW in 2.2); the tree above the gates 7.02, leaf buffers 3.15, register-level gates 3.47 mW; register clock pins 4.74 mW | met | `make check-power-ratios`, power datasheet section 5, runs/31, commit 3095a60 |
| Placed cells, top | 15,400 (release 2.2) | 15,761 (15,521 in 2.2) | missed, signoff/pending | `make stage-cells`, runs/31, commit 3095a60 |
| Cells added after detailed routing, top, filler aside | 300 | 191 (223 in 2.2) | met | `make stage-cells`, runs/31, commit 3095a60 |
| Setup and hold at sign-off, every mode and corner, site | +0.15 ns, +0.05 ns | +0.553 ns, +0.088 ns (+0.285 ns, +0.092 ns in 2.2) | met | sign-off, runs/31, commit 3095a60 |
| Setup and hold at sign-off, every mode and corner, top | +0.15 ns, +0.05 ns | +0.355 ns, +0.078 ns (+0.539 ns, +0.084 ns in 2.2) | met | sign-off, runs/31, commit 3095a60 |
| Flat timing across the hierarchy, every mode and corner | +0.15 ns, +0.05 ns | +0.355 ns setup (slow, in the top), +0.078 ns hold (fast, in the top) | met | `make check-flat-timing`, runs/31, commit 3095a60 |
| Partition clock pins in the flat check, slow | within 0.05 ns of the top's registers on the partition's port paths | -0.015 to +0.027 ns (fast -0.004 to +0.056 ns, without a limit) | met | `make check-flat-timing`, runs/31, commit 3095a60 |
| Clock-pin step against the flat check, each partition at slow and fast | 0.02 ns | 2 ps at most (14 ps in 2.2) | met | layout step `10_clock_pins`, `make check-clock-offsets`, runs/31, commit 3095a60 |
| Clock skew across the levels after the tree stage, slow | 0.41 ns (0.5 ns less 0.09 ns for routing) | 0.288 ns | met | `make clock-report-tree`, runs/31, commit 3095a60 |
| Clock skew, registers on the partition port paths across the levels | 0.5 ns | 0.255 ns (slow), 0.224 ns (fast) (0.303 and 0.180 ns in 2.2) | met | `make clock-report`, runs/31, commit 3095a60 |
| Clock skew, port registers about their mean, each level | 0.5 ns, sign-off's clocks check | site 0.086 ns, top 0.418 ns from the mean, slow (0.082 and 0.215 ns in 2.2) | met | sign-off clocks, runs/31, commit 3095a60 |
| Clock slew at register clock pins, typical corner | 150 ps, sign-off's clocks check | site 145.8 ps, top 139.7 ps | met | sign-off clocks, runs/31, commit 3095a60 |
| Views against sign-off, every endpoint, mode and corner | 20 ps | 0 endpoints beyond, largest difference 0.000 ns | met | `make check-views`, runs/31, commit 3095a60 |
| Hand-off parasitics, both levels, every corner | sign-off's own file | equal to sign-off's below the date line | met | `make check-handoff-parasitics`, runs/31, commit 3095a60 |
| Models by mode | every table within 0.005 ns of `func`'s, or a model of its own | partition: `shift` within 0.9 ps, `bist` identical; top: `bist` identical, `shift` handed off as a model of its own | met | `make check-models`, runs/31, commit 3095a60 |
| `test_mode` change window | every check of the routed `test_mode` tree met for a change 5 to 12 ns after the common rising edge | 2,711 endpoints met; met from 2.028 to 15.516 ns | met | `make check-test-mode-timing`, runs/31, commit 3095a60 |
| Bound from the fall of `rst_n` to each `fail{s}_ready`, slow | 4.5 ns | 3.411 to 4.484 ns through the gate at each port (fast 1.165 to 1.515 ns) | met | `make check-reset-bound`, runs/31, commit 3095a60 |
| Bank accesses and `A_BIST_EN` changes in test mode, site and top | 0 | 0 in every shift and capture cycle of both levels' final netlists (3,447 and 5,061 cycles) | met | `make checks` (scan shift; `check-pins` with b42683a's pin checks), runs/31, commit 3095a60 |
| Bank power in the scan shift workload, slow | no access | 3.13 mW, the banks' input pins without an access (3.07 mW in 2.2) | met | `make power-report`, runs/31, commit 3095a60 |
| Timed BIST, TAP, reset-edge and upload-reset runs on the final netlists, slow and fast | pass, every check counted in each test mode window, others only under a listed exemption | 8 of 8 runs, 59,003 of 59,003 instances annotated, 0 counted violations; exempted 41, 11, 9 and 21 at slow and 9, 2, 19 and 6 at fast (BIST, TAP, reset edge, upload reset) | met | `make sim-final-sdf`, runs/31, commit 3095a60 |
| `jtag_tap` and `bist_seq` in the west end | every cell within x 100.32 um | their 107 registers by x 79.68 um; their logic cells were not counted on the 2.3 build | met for the registers | layout, runs/31, commit 3095a60 |
| BIST pins of each partition | the partition port budget, 60 % of the period outside | met in every mode at both levels and in the flat check | met | sign-off slack at both levels, flat timing, runs/31, commit 3095a60 |
| Spare groups | 4 in the partition, 9 at the top, each on its logic's clock, every pin reachable | 4 and 9, 380 of 380 and 444 of 444 spare pins with a clear access point | met | `make check-placed`, `check-final`, `check-final-top`, runs/31, commit 3095a60 |
| Banks enabled in idle | none | 0 cycles | met | `make check-power-ratios`, runs/31, commit 3095a60 |
| Static IR drop at the slow corner, site (share of 2 % at 1.25 x load) | 1.1 % | 0.30 % VDD, 0.25 % VSS (0.25 %, 0.23 % in 2.2) | met | sign-off, runs/31, commit 3095a60 |
| Static IR drop at the slow corner, top | 0.5 % | 0.34 % VDD, 0.37 % VSS (0.36 %, 0.38 % in 2.2) | met | sign-off, runs/31, commit 3095a60 |
| IR drop along the top's south buses plus the site's own, slow | 1.6 % at measured power | largest 0.702 % (VSS, `u_site1`) (0.680 % in 2.2) | met | `make check-ir-south-bus`, runs/31, commit 3095a60 |
| Outline, site / top | 1.603 to 1.619 / 7.570 to 7.647 mm2 | 1.611 / 7.609 mm2 | met | sign-off goals, runs/31, commit 3095a60 |
| Throughput, four sites | 2.0 fails a cycle | 2.000 | met | bench `+test=workload` in sign-off, runs/31, commit 3095a60 |
| Collapse cost | 1.0 cycle a level | 0.833 | met | bench `+test=workload` in sign-off, runs/31, commit 3095a60 |
| DRC and LVS, both levels | clean | 0 markers on the rules run, LVS clean; the kit's extra rules not run (sign-off leaves them out above 10,000 cells) | met | sign-off, runs/31, commit 3095a60 |
| Antenna deck made strict, both levels | no marker | 0 markers | met | `make check-antenna-site`, `check-antenna-top`, runs/31, commit 3095a60 |
| Metal and Activ density, both levels | the kit's density deck | site 27 and top 174 markers, no fill (Metal5 8.3 % and 10.1 % against 35 %) | open, fill is the chip's | the deck of `make check-density-site`, `check-density-top` on the candidate build, runs/31, commit 3095a60 |
| Synthesized cells, site / top | 32,000 / 26,000 | 8,500 / 9,009 | met | sign-off size, runs/31, commit 3095a60 |
| Coverage, lines and branches | 90 % | site 99.7 % / 99.7 %, top 99.8 % / 99.8 % | met | sign-off coverage, runs/31, commit 3095a60 |
| Mutants caught, all / control | 85 % / 70 % | site 96.7 % / 100 %, top 93.3 % / 90 % | met | sign-off mutants, runs/31, commit 3095a60 |

The placed cells are 11,441 in the site and 15,761 at the top (11,245 and
15,521 in 2.2), the four partitions aside. The 2.3 RTL adds 130 synthesized
cells in the site, most of them the claim windows, and 23 at the top. The
power datasheet ([doc/power.rst](doc/power.rst)) gives every workload at slow
and typical, and the banks' share of it is an estimate from the macro's
Liberty power.

Where 2.3 holds a figure less well than 2.2, the record gives the cause
(runs/31). The standard cells take 23.37 mW at full load, 2.25 mW more than in 2.2,
for the 69 registers a site of the claim windows and their logic and the
clock network that serves them, so release 2.2's power targets are missed.
The top's port registers spread 0.418 ns from their mean at slow (0.215 ns in
2.2), within sign-off's 0.5 ns, and the reset bound to `fail0_ready` rose
from 4.233 to 4.484 ns at slow, within its 4.5 ns limit.

Open, each in [signoff/pending](signoff/pending) or the integration notes'
open items with its reason:

- The top's placed cells, 15,761 against the target of 15,400 of release 2.2
  (runs/30, section 8, and runs/31).
- The standard-cell power at full load, 23.37 mW against release 2.2's 21.6
  mW, and the logic power, 9.08 mW against 8.54 mW, for the claim windows
  (runs/31, section 8).
- Top mutants 18, 23 and 104 keep a root clock gate open where no port shows
  it. The project's pin checks catch each of them (tests/cases). The sign-off
  bench cannot see them: run 19 bound checkers onto the gate cells, which
  sign-off's design check refused, and sign-off's gate-level and top mutant
  runs flatten the gates. Mutant 99 is proved equal to the RTL (`make
  prove-equal-mutants`), and the site's one survivor, 5, too.
- Neither level holds metal or Activ fill, so the kit's density deck fails on
  both; fill is left to the chip.
- BIST draws more power than full load (integration notes).
- The gates on the banks' enables are seen by neither scan nor BIST, so the
  chip's test program needs a functional pattern through a fail stream and the
  upload dump (integration notes, section 7.3).

Known limits:

- A fail that needs the last free entries of a bank can be dropped while up
  to one, two or three entries of banks 1 to 3 are free, and an entry that a
  collapse frees is granted from the sixth fail after it (interface
  datasheet, section 3.2).
- After the fall of `rst_n` the word on offer and up to three more whole
  records can still leave the upload port, and `clk` and `up_clk` must run through each reset that
  reaches them (interface datasheet, sections 8.1 and 8.2).
- The reset bound to `fail0_ready` is 4.484 ns at slow against its 4.5 ns
  limit, through a hold buffer that repair put on the output path.
- The tree builder's result moves with any change of placement, and the top's
  tree steps (runs/31, section 5) were added for the placement of this RTL.
- Scan shift takes more power at the top than full load, above the 1.25 times
  that the top's IR limit assumes (specification, section 8.3).
- The open-tool proof of top mutant 99 takes the registers without a reset
  as starting at zero, and its search finds the proof on one of its five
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
  the partition's model and the flat check at the partition pins.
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

## Release 2.2

Release 2.2 (152f63e) recovers clock power and top area on the function of
release 2.1: clock trees at a slower slew aim with their leaves sharpened to
sign-off's limit, the top's partition-path registers balanced as one group, a
derived repair margin after detailed routing, and every pin held by a pin
table. It builds from its own commit with `git checkout 152f63e && make
signoff`, and its records run to 607953f (runs/30).

## Release 2.1

Release 2.1 (4497345) is the hand-off correction of release 2.0: views on the
parasitics that sign-off times, timing models by mode, partition clock pins
aimed at their own port paths, timed test-mode runs at the tester's clock,
each `fail{s}_ready` gated by `rst_n` and the scan ports bounded in `func` and
`bist`. It builds from its own commit with `git checkout 4497345 && make
signoff`, and its records run to ae6af83 (runs/29).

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
| [doc/design_review.rst](doc/design_review.rst) | review cases R1 to R23, the eco1 cases E1 to E8, the respin cases S1 to S6, the hand-off cases T1 to T4, the recovery cases P1 to P5 and the port fault cases U1 to U14, with their fixes and tests |
| [doc/power.rst](doc/power.rst) | power of each workload at slow and typical, generated by `make power-report` |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration, the hand-off views and what changes from release 2.2 |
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
    make stage-cells  # the placed cells of each layout stage by kind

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
