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
pictures and every figure below come from the release run of 2.4 at commit
5b96b15 (runs/32); the pictures were committed in 391031a.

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
| 2.4 | 5b96b15 | power and top area recovered with the behaviour at the ports of 2.3: claim windows held by fail age, counters' upper bits loaded on a carry, up to eight registers behind a clock gate, the partition's early port registers delayed, the top's repair on global routes on estimates that foretell the extraction; the power targets judged by the power check | [runs/32](runs/32-release-2.4.rst) |

## Release 2.4

Release 2.4 recovers the power and the top's area that the mends of release
2.3 cost, and keeps the behaviour of release 2.3 at the ports of `fmb_top`
and `fmb_site`, on the same ports, outline, pins, clocks, modes and corners. A
site's claim windows hold each fail's pops and pushes by its age and move on
at each issue, 21 registers in place of 48 selected by fail number, and the
upper bits of every counter load only on a carry. Synthesis puts up to eight
registers behind a clock gate, so fewer gates take the free-running clock.
The partition's few port registers on a leaf of the free clock take a delay
buffer, and the top's repair on global routes works on estimates that foretell
the extraction. The power check now judges release 2.2's targets at full load
and in idle, and a counter check covers the saturation of the five site
counters, which no bench run reaches (runs/32).

`make signoff` on a clean checkout of 5b96b15, with an empty build folder and
an empty HOME, exited 0 after 6,888 s: SIGNOFF PASS with `signoff run
--release` at both levels, and every check of `make checks` passed (runs/32,
section 5). Release 2.4 is signed off at its own commit.

The timed runs' exemptions (`tb/timed_exemptions.toml`) are those of release
2.3. They cover the first stages of synchronizers and the flops after lockup
latches outside the test mode windows, and, for two core periods after each
fall of `rst_n`, the registers that the reset clears or sets, the banks that
the CLEAR rewrites, the core-clock registers and gates that no other clock
reads and that are written again before they are read, the flops that the
reset reaches only at their scan input, and the upload FIFO's memory, write
pointer and write gates, which write only free slots until the write side
stops. The `up_clk` and TCK registers that the reset reaches through logic
have none.

The table gives each target of the specification and of release 2.2 against
its result from the release run of 2.4 at commit 5b96b15 (runs/32). The counts
of synthesized cells are the function's, without the spare cells.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Standard-cell power at full load, slow | 21.6 mW (release 2.2) | 20.99 mW (23.37 mW in 2.3, 21.13 mW in 2.2) | met | `make check-power-ratios`, runs/32, commit 5b96b15 |
| Logic power at full load, slow | 8.54 mW (release 2.2) | 8.46 mW (9.08 mW in 2.3) | met | `make check-power-ratios`, runs/32, commit 5b96b15 |
| Idle standard-cell power, slow | 2.28 mW and 15 % of full load | 1.75 mW, 8.4 % (1.82 mW, 7.8 % in 2.3) | met | `make check-power-ratios`, runs/32, commit 5b96b15 |
| One site busy against full load, slow | 40 % | 32.1 % (6.75 mW; 31.0 % in 2.3) | met | `make check-power-ratios`, runs/32, commit 5b96b15 |
| Clock network at full load, slow, by part | measured at full load and idle | 12.46 mW (14.22 mW in 2.3); the tree above the gates 6.06, leaf buffers 3.22, register-level gates 2.61 mW; register clock pins 4.31 mW | met | `make check-power-ratios`, power datasheet section 5, runs/32, commit 5b96b15 |
| Placed cells, top | 15,400 (release 2.2) | 14,390 (15,761 in 2.3, 15,521 in 2.2) | met | `make stage-cells`, runs/32, commit 5b96b15 |
| Cells added after detailed routing, top, filler aside | 300 | 203 (191 in 2.3) | met | `make stage-cells`, runs/32, commit 5b96b15 |
| Fail rate with three entries left in bank 1, 2 or 3 | one fail every two cycles, about 413 cycles for 200 fails | 339 cycles for 200 fails into existing leaves, as in 2.3 | met | bench `+test=overflow` in sign-off, runs/32, commit 5b96b15 |
| Claims on the last free entries | the claims of the interface datasheet, section 3.2 | every DUMP equal to the reference model in the 36 claim cases at the full rate and the spaced rounds | met | bench `+test=overflow` in sign-off, runs/32, commit 5b96b15 |
| BIST_STATUS, TAP reset and records after the fall of `rst_n` | as release 2.3 (interface datasheet, sections 6.1, 6.2 and 8.2) | as in 2.3 at 24 phases and every core reset; timed `upload_reset` at slow and fast with no counted violation | met | bench `+test=bist`, `+test=tap`, `+test=reset_sweep` in sign-off, `make sim-final-sdf`, runs/32, commit 5b96b15 |
| Counter saturation | every counter stops at all ones, after CLEAR from zero | each of the five from zero, across its carries and into saturation | met | `make check-counters`, runs/32, commit 5b96b15 |
| Pins of both levels at their 2.1 position, layer and size | the pin tables | 119 and 237 pins as in their tables | met | `make check-pin-table-site`, `check-pin-table-top`, runs/32, commit 5b96b15 |
| Setup and hold at sign-off, every mode and corner, site | +0.15 ns, +0.05 ns | +0.572 ns, +0.095 ns (+0.553 ns, +0.088 ns in 2.3) | met | sign-off, runs/32, commit 5b96b15 |
| Setup and hold at sign-off, every mode and corner, top | +0.15 ns, +0.05 ns | +0.476 ns, +0.081 ns (+0.355 ns, +0.078 ns in 2.3) | met | sign-off, runs/32, commit 5b96b15 |
| Flat timing across the hierarchy, every mode and corner | +0.15 ns, +0.05 ns | +0.475 ns setup (slow, in the top), +0.081 ns hold (fast, in the top) | met | `make check-flat-timing`, runs/32, commit 5b96b15 |
| Partition clock pins in the flat check, slow | within 0.05 ns of the top's registers on the partition's port paths | -0.037 to -0.005 ns (fast -0.043 to +0.067 ns, without a limit) | met | `make check-flat-timing`, runs/32, commit 5b96b15 |
| Clock-pin step against the flat check, each partition at slow and fast | 0.02 ns | 11 ps at most (2 ps in 2.3) | met | layout step `10_clock_pins`, `make check-clock-offsets`, runs/32, commit 5b96b15 |
| Clock skew across the levels after the tree stage, slow | 0.41 ns (0.5 ns less 0.09 ns for routing) | 0.260 ns | met | `make clock-report-tree`, runs/32, commit 5b96b15 |
| Clock skew, registers on the partition port paths across the levels | 0.5 ns | 0.307 ns (slow), 0.218 ns (fast) (0.255 and 0.224 ns in 2.3) | met | `make clock-report`, runs/32, commit 5b96b15 |
| Clock skew, port registers about their mean, each level | 0.5 ns, sign-off's clocks check | site 0.152 ns, top 0.450 ns from the mean, slow (0.086 and 0.418 ns in 2.3) | met | sign-off clocks, runs/32, commit 5b96b15 |
| Clock slew at register clock pins, typical corner | 150 ps, sign-off's clocks check | site 141.6 ps, top 140.2 ps | met | sign-off clocks, runs/32, commit 5b96b15 |
| Views against sign-off, every endpoint, mode and corner | 20 ps | 0 endpoints beyond, largest difference 0.000 ns; 56 partition-pin differences with a listed cause | met | `make check-views`, runs/32, commit 5b96b15 |
| Hand-off parasitics, both levels, every corner | sign-off's own file | equal to sign-off's below the date line | met | `make check-handoff-parasitics`, runs/32, commit 5b96b15 |
| Models by mode | every table within 0.005 ns of `func`'s, or a model of its own | partition: `shift` within 0.2 ps, `bist` identical; top: `bist` identical, `shift` handed off as a model of its own | met | `make check-models`, runs/32, commit 5b96b15 |
| `test_mode` change window | every check of the routed `test_mode` tree met for a change 5 to 12 ns after the common rising edge | 2,282 endpoints met; met from 1.989 to 14.498 ns | met | `make check-test-mode-timing`, runs/32, commit 5b96b15 |
| Bound from the fall of `rst_n` to each `fail{s}_ready`, slow | 4.5 ns | 1.934 to 2.969 ns through the gate at each port (fast 0.741 to 1.042 ns; 4.484 ns in 2.3) | met | `make check-reset-bound`, runs/32, commit 5b96b15 |
| Bank accesses and `A_BIST_EN` changes in test mode, site and top | 0 | 0 in every shift and capture cycle of both levels' final netlists (3,408 and 5,025 cycles) | met | `make checks` (scan shift, `check-pins`), runs/32, commit 5b96b15 |
| Bank power in the scan shift workload, slow | no access | 3.10 mW, the banks' input pins without an access (3.13 mW in 2.3) | met | `make power-report`, runs/32, commit 5b96b15 |
| Timed BIST, TAP, reset-edge and upload-reset runs on the final netlists, slow and fast | pass, every check counted in each test mode window, others only under a listed exemption | 8 of 8 runs, 57,086 of 57,086 instances annotated, 0 counted violations; exempted 49, 14, 32 and 12 at slow and 5, 1, 29 and 6 at fast (BIST, TAP, reset edge, upload reset) | met | `make sim-final-sdf`, runs/32, commit 5b96b15 |
| `jtag_tap` and `bist_seq` in the west end | every cell within x 100.32 um | the 338 cells of their region from x 15.84 to 96.48 um | met | layout, runs/32, commit 5b96b15 |
| BIST pins of each partition | the partition port budget, 60 % of the period outside | met in every mode at both levels and in the flat check | met | sign-off slack at both levels, flat timing, runs/32, commit 5b96b15 |
| Spare groups | 4 in the partition, 9 at the top, each on its logic's clock, every pin reachable | 4 and 9, 380 of 380 and 444 of 444 spare pins with a clear access point | met | `make check-placed`, `check-final`, `check-final-top`, runs/32, commit 5b96b15 |
| Banks enabled in idle | none | 0 cycles | met | `make check-power-ratios`, runs/32, commit 5b96b15 |
| Static IR drop at the slow corner, site (share of 2 % at 1.25 x load) | 1.1 % | 0.27 % VDD, 0.26 % VSS (0.30 %, 0.25 % in 2.3) | met | sign-off, runs/32, commit 5b96b15 |
| Static IR drop at the slow corner, top | 0.5 % | 0.35 % VDD, 0.37 % VSS (0.34 %, 0.37 % in 2.3) | met | sign-off, runs/32, commit 5b96b15 |
| IR drop along the top's south buses plus the site's own, slow | 1.6 % at measured power | largest 0.723 % (VSS, `u_site1`) (0.702 % in 2.3) | met | `make check-ir-south-bus`, runs/32, commit 5b96b15 |
| Outline, site / top | 1.603 to 1.619 / 7.570 to 7.647 mm2 | 1.611 / 7.609 mm2 | met | sign-off goals, runs/32, commit 5b96b15 |
| Throughput, four sites | 2.0 fails a cycle | 2.000 | met | bench `+test=workload` in sign-off, runs/32, commit 5b96b15 |
| Collapse cost | 1.0 cycle a level | 0.833 | met | bench `+test=workload` in sign-off, runs/32, commit 5b96b15 |
| DRC and LVS, both levels | clean | 0 markers on the rules run, LVS clean; the kit's extra rules not run (sign-off leaves them out above 10,000 cells) | met | sign-off, runs/32, commit 5b96b15 |
| Antenna deck made strict, both levels | no marker | 0 markers | met | `make check-antenna-site`, `check-antenna-top`, runs/32, commit 5b96b15 |
| Metal and Activ density, both levels | the kit's density deck | site 27 and top 173 markers, no fill (Metal5 8.3 % and 9.9 % against 35 %) | open, fill is the chip's | the deck of `make check-density-site`, `check-density-top`, runs/32, commit 5b96b15 |
| Synthesized cells, site / top | 32,000 / 26,000 | 7,862 / 8,318 (8,500 / 9,009 in 2.3) | met | sign-off size, runs/32, commit 5b96b15 |
| Coverage, lines and branches | 90 % | site 99.7 % / 99.7 %, top 99.8 % / 99.8 % | met | sign-off coverage, runs/32, commit 5b96b15 |
| Mutants caught, all / control | 85 % / 70 % | site 93.3 % / 95 %, top 93.3 % / 90 % | met | sign-off mutants, runs/32, commit 5b96b15 |

The placed cells are 11,301 in the site and 14,390 at the top (11,441 and
15,761 in 2.3), the four partitions aside. The power datasheet
([doc/power.rst](doc/power.rst)) gives every workload at slow and typical, and
the banks' share of it is an estimate from the macro's Liberty power.

Where 2.4 holds a figure less well than 2.3, the record gives the cause
(runs/32). The top's port registers lie up to 0.450 ns from their mean at slow
(0.418 ns in 2.3), within sign-off's 0.5 ns. The site's mutants fall from
96.7 % to 93.3 % of all drawn, because the draw of the new RTL holds survivor
16, which only a counter at its top shows (below).

Open, each in [signoff/pending](signoff/pending) or the integration notes'
open items with its reason:

- Top mutants 18, 23 and 105 keep a root clock gate open where no port shows
  it. The project's pin checks catch each of them (tests/cases). The sign-off
  bench cannot see them: run 19 bound checkers onto the gate cells, which
  sign-off's design check refused, and sign-off's gate-level and top mutant
  runs flatten the gates. Top mutant 100 is proved equal to the RTL (`make
  prove-equal-mutants`), and so are site mutants 5 and 94.
- Site mutant 16 lets the low bits of `solid_fails` wrap once it holds all
  ones, which counting reaches only after 2^32 - 1 solid fails. The counter
  check catches it (`make check-counters`), and no bench run can.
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
  records can still leave the upload port, and `clk` and `up_clk` must run
  through each reset that reaches them (interface datasheet, sections 8.1
  and 8.2).
- The tree builder's result moves with any change of placement, and the tree
  steps of both levels (runs/31, section 5, and runs/32, section 2) were
  added for the placements of these netlists.
- Scan shift takes more power at the top than full load, above the 1.25 times
  that the top's IR limit assumes (specification, section 8.3).
- The open-tool proofs of top mutant 100 and site mutant 94 take the
  registers without a reset as starting at zero. pdr leaves mutant 100
  undecided on all five register orders, and dprove proves it.
- The bench's check of the BIST length at the pins rests on the top's fixed
  latencies and moves with any change to the ingress or request path. The
  timed runs allow the resume after BIST one cycle either way, because the
  request crosses from `tck`.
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

## Release 2.3

Release 2.3 (3095a60) mends four faults of the release 2.2 RTL at the ports:
the full fail rate with short free lists, BIST status with TCK stopped, the
BIST select through a TAP reset and whole records at a core reset. It narrows
two exemptions of the project's checks and corrects eight points of the
interface datasheet. Its release run gave SIGNOFF PASS with `signoff run
--release` at both levels, but its own `make checks` failed `check-pins`
under that commit's pin-check rule, which b42683a corrected, so `make
signoff` exited 2 there and release 2.3 is not signed off at its own commit.
It builds from its own commit with `git checkout 3095a60 && make signoff`,
and its records run to 9fc7323 (runs/31).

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
| [doc/design_review.rst](doc/design_review.rst) | review cases R1 to R23, the eco1 cases E1 to E8, the respin cases S1 to S6, the hand-off cases T1 to T4, the recovery cases P1 to P5, the port fault cases U1 to U14 and the recovery cases V1 to V4, with their fixes and tests |
| [doc/power.rst](doc/power.rst) | power of each workload at slow and typical, generated by `make power-report` |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration, the hand-off views and what changes from release 2.3 |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesizes the site and takes it through placement,
holds the placed site to its floorplan, scan and constraint targets, proves
the placed netlist equal to the RTL, runs the sign-off command's early checks
on both levels, the project's four-state, placed, scan and counter checks,
each with its failing cases, the power targets on the figures of release
2.3, which they must fail, and the clock-gate and pin-check assertions, each
on its mutant.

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
