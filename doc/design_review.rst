.. ===========================================================================
.. design_review.rst : failing cases found in the architecture
.. ===========================================================================

==============================
Rangitoto-FMB design review
==============================

1 Result
========

The architecture of Rangitoto-FMB was reviewed before design work. Concrete
cases were worked through it step by step: ordinary operation, limits and mode
changes, the clock and power plans, and the timing and IR budgets. Each case
that failed was fixed in the architecture, and the fixes are part of the
specification. Cases R17 to R21 were found later, by reading the specification
against the hand-off requirements, and were fixed in the same way. Case R22
was found by the sign-off command's gate-level run of the top after the RTL
freeze (runs/15). Case R23 was found after the RTL freeze from mutants that
the sign-off command's runs left alive on pending-queue slots (runs/16), and
its fix changes the RTL. Later changes were reviewed in the same way, with
cases E1 to E8 for eco1 (section 2), S1 to S6 for the respin of release 2.0
(section 3), T1 to T4 for the hand-off correction of release 2.1 (section
4), P1 to P5 for the recovery of release 2.2 (section 5), U1 to U14 for the
faults at the ports of release 2.3 (section 6) and V1 to V4 for the recovery
of release 2.4 (section 7).

A case is serious where it breaks the function, a target or a limit, and minor
otherwise. Section numbers refer to the specification, or to the interface
datasheet where marked. The runs named are the runs of the top-level testbench
(specification, section 10.2), named by their plusargs. The result is given in
the following table.

=====  ========  ============================================  ============================================  ============================
Case   Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ============================
R1     serious   A new leaf written under the bit mask kept    A newly allocated node or leaf is written     ``+test=commands``,
                 its free-list link, so the first fail after   whole with its known content (3.3).           ``+test=collapse``
                 CLEAR showed a second, false bit in the
                 dump, and a reused leaf kept old bits.
R2     serious   Three fails into fresh regions two cycles     A pop on the edge where the link read         ``+test=commands``,
                 apart: the list head was refilled one edge    returns takes the head from the read data     ``+test=workload``,
                 late, and two regions got the same node.      (3.5).                                        ``+test=random +seed=1``
R3     serious   Younger fails stalled behind a collapse of    Fails in flight never stall. A collapse or    assertion of the leaf write
                 three levels wrote their leaves up to 20      overflow costs one issue gap, whose free      at cycle 8,
                 cycles after input, beyond the 10 allowed.    slots carry its writes, and pending writes    ``+test=collapse``,
                                                               correct reads and carried states (3.4,        ``FIGURE
                                                               3.6).                                         collapse_cycles_per_level``
                                                                                                             of ``+test=workload``
R4     serious   A lone DUMP word entered an idle site on the  A wake request, set by any transfer toward    ``+test=commands``,
                 one edge its gate was open, and the gate      the site, a BIST request or a core reset,     ``+test=idle``,
                 closed before ``busy`` rose. BIST start and   holds the site's clock. ``busy`` resets       ``+test=bist``,
                 reset release met the same stopped clock.     high (4.2).                                   ``+test=resets``
R5     serious   A fail that found no free leaf after taking   At its first empty child a fail claims an     ``+test=overflow``
                 level 1 and 2 entries left its root pointing  entry from every deeper list, and takes
                 at a node that held a free-list link.         none if any is short (3.5).
R6     serious   Fails into an overflowed region were          The overflow flag only marks the region.      ``+test=overflow``
                 dropped even where they needed no new node,   Only a fail whose own claim fails is
                 so captured fails went missing.               dropped (interface datasheet 3.2).
R7     serious   A younger fail found a list empty before an   A push updates head and count when it is      ``+test=overflow``
                 older collapse had pushed an entry, so the    decided, and overflow follows the
                 outcome followed timing, not fail order.      stream-order sequence (3.4, interface
                                                               datasheet 3.2).
R8     minor     A push during a pop's outstanding link read   The push cancels that read, and a read of     ``+test=collapse``
                 lost an entry from the list.                  an entry with a pending link write takes
                                                               the link from the queue (3.6).
R9     serious   A reset of one domain cleared the far side    Far-side clears pass a synchronizer on the    ``+test=resets``,
                 of a crossing asynchronously, so a record     far clock, an offered upload word is          ``+test=reset_sweep``
                 was lost or sent twice, or ``up_data``        finished, and each minimum reset length
                 changed under the host.                       covers three cycles of every clock reached
                                                               (4.3, 9.1).
R10    minor     The TAP ignored TMS for two TCK edges after   ``trst_n`` resets the TAP's registers         ``+test=tap``,
                 ``trst_n`` rose.                              directly (9.1).                               ``+test=resets``
R11    minor     BIST overwrote a captured map without         BIST is refused, with a status bit, unless    ``+test=bist``
                 notice.                                       the site is idle with no fail since its
                                                               last CLEAR (9.3).
R12    serious   Fed only at their south ends, the             The partition's run takes its sources at      sign-off IR drop at both
                 partition's TopMetal1 stripes drop about      the south ends of its stripes, and the        levels
                 0.43 % at measured power, which neither       limit is split 1.1 % to the partition and
                 level's check saw.                            0.5 % to the top (8.3).
R13    serious   The 64-bit leaf-full AND across 763 um        Eight local terms are registered at cycle     sign-off timing, routed
                 needed about 2.2 ns, with 1.64 ns left after  8 and the decision at cycle 9 (3.3, 7.1).     partition, slow corner
                 the read.
R14    serious   Decoding the allocation and selecting into    The decision is registered beside the state   sign-off timing, routed
                 the pointer and head registers needed about   bits with both candidate pointers, and the    partition, slow corner
                 1.78 ns against 1.64 ns.                      selection follows the registers (3.3, 7.1).
R15    minor     Bank 3's enable broke the rule that an        Bank 3 is written whenever a fail reaches     assertion on bank accesses,
                 enable is asserted only for a write that      it, with its enable from registers (3.3).     ``+test=workload`` power
                 changes the word.
R16    minor     Bank 0's enable would have needed the         None needed after R6, since the flag no       ``+test=overflow``
                 overflow flag.                                longer blocks allocation. The flag sits at
                                                               bit 27 beside the state bits (3.2).
R17    serious   A pending solid write to a node that a later  A collapse that frees a node cancels every    ``+test=collapse``
                 collapse frees, and a fail then reallocates,  older pending write to it (3.6).
                 corrupts the new node.
R18    serious   Three fails in one cycle can claim the same   A claim is judged on the count corrected by   ``+test=overflow``
                 last free entry, and claims do not follow     the last fails' pops and pushes, which bound
                 stream order.                                 every older pop or push still to come, so it
                                                               never meets an empty list, and the outcome
                                                               is a function of the stream (3.5, case U1).
R19    serious   The root clock gate can close with a DUMP     The wake request clears only after ``busy``   ``+test=commands``
                 word just inside the site.                    has stayed low for eight cycles with
                                                               nothing on its way (interface datasheet
                                                               10).
R20    serious   A core reset alone can show the upload side   Pointer synchronizers have more stages than   ``+test=resets``,
                 a cleared write pointer before the clear,     the far-side clear, and the clear blocks      ``+test=reset_sweep``
                 which then sends a stale word.                reads (interface datasheet 8.2, case U4).
R21    serious   A core reset with ``tck`` stopped leaves the  The core side ignores a request until it      ``+test=resets``,
                 TAP's BIST request set, which starts an       has seen it low (interface datasheet 8.2).    ``+test=reset_sweep``
                 unrequested run after the reset.
R22    serious   The BIST engine's gate stays closed through   The gate is open through a reset and the      gate-level ``+test=bist``
                 a reset, so its registers take the reset      first edge after it (9.3).                    with a random start state;
                 only at their pins, and a start state that                                                  assertion
                 no pin edge clears fails the first run.                                                     ``clock_only_in_run``
R23    minor     Every bank's pending-write queue had six      Each bank's queue is sized to its bound of    queue-bound test of the
                 entries, but at most b + 2 writes can wait    b + 2 entries, derived from the issue gap     testbench, assertion
                 in bank b, so ten slots of each site could    (3.6).                                        ``queue_overflow``
                 never be filled and mutants on them
                 survived.
=====  ========  ============================================  ============================================  ============================

2 Engineering change eco1
=========================

The change eco1 of release 1.2 (specification, section 11) was reviewed in
the same way before it was made. Its section numbers and checks are those of
release 1.2. Cases E1 to E5 were raised against its plan, and cases E6 to E8
by a reviewer who had only the requirements and that section. Each was fixed
in the change or in the documents, as the following table gives. The checks
named are those of the specification, section 10.4, run on eco1's netlists by
``make checks-eco1``.

=====  ========  ============================================  ============================================  ============================
Case   Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ============================
E1     serious   Forcing ``A_BIST_EN`` high in shift leaves    The port select never follows a test input    scan shift check of both
                 ``A_MEN`` following the shifted pattern, so   that can change mid-access. It is held low    levels on every shift and
                 the power stays, and ``A_BIST_EN`` changes    while the banks are inert, and the            capture cycle, failing on
                 at the first shift edge with a bank in an     functional port loses its strobes or enable   1.1's netlists
                 access, which the macro forbids.              (11.1).
E2     serious   Gating on ``scan_en`` leaves the capture      The banks are inert while ``test_mode`` is    scan shift check across
                 cycle live: ``scan_en`` falls and the         high, which covers shift and capture and is   capture cycles,
                 capture edge takes a changed ``A_BIST_EN``    static in the functional and BIST modes.      ``+test=resets`` entering
                 and enables from the shifted state.           ``test_mode`` changes only under ``rst_n``    and leaving test mode
                                                               (interface datasheet).                        under reset
E3     serious   Paths from ``scan_en`` would never be         The static ``test_mode`` is the control, so   ``make eco1-paths``, every
                 timed, since both levels hold it constant in  no timed path starts at a test input, and     mode and corner before and
                 every mode.                                   the gated paths are timed in the functional   after, and sign-off's slack
                                                               and BIST modes (11.3).                        check
E4     serious   The bench cannot show the gate: it keeps its  The test-mode case goes into                  ``check-pins`` and the scan
                 twelve runs, may not look inside, and no      ``+test=resets``, and the gate is judged at   shift check on eco1's
                 port shows a bank's enables.                  the banks' pins by the pin checks and the     netlists, each failing on
                                                               scan shift check.                             1.1's
E5     serious   The top would be rebuilt, or checked on the   eco1's site has a folder of its own. The      the top's eco1 sign-off
                 wrong partition, since its GDS merges the     top's GDS is merged again from the 1.1 DEF    (levels on eco1's site run),
                 partition's GDS and its later stages read     with eco1's partition, and its SDF is         ``check-top-unchanged``,
                 the partition's views by content.             written again on eco1's views (11.4).         the rebuilt 1.1 hashes
E6     serious   BIST now needs ``test_mode`` low. A test      The integration notes and section 11.4 state  ``sim-final-sdf`` on eco1's
                 program that kept ``test_mode`` high from     that BIST runs with ``test_mode`` low, and    netlists, BIST and TAP at
                 its scan step into BIST worked on 1.1, but    that a core reset ends the scan step before   slow and fast
                 eco1 deselects the BIST port and every site   BIST starts, as the BIST timing mode always
                 fails.                                        assumed.
E7     minor     The new wires of the functional port's        The integration notes list the seven gates    ``make check-eco1-faults``:
                 gates are observed by neither scan (the pins  and ask for a functional pattern in the       each gate output of one
                 are held in test mode) nor BIST (it uses the  test program, which the fail streams and      site held at 0 and at 1 on
                 BIST port), so an open there passes test      the upload dump reach.                        eco1's netlist fails a
                 and breaks the map in use.                                                                  bench run wherever the
                                                                                                             value changes the function
E8     minor     A check that watches enables alone fails on   An access is judged per bank as an enable     scan shift check and
                 banks 0 to 2, whose enables still follow the  together with a strobe on the same port, so   ``check-pins``, passing on
                 pattern, and one that watches strobes alone   either form of gating passes and 1.1 fails.   eco1 and failing on 1.1
                 fails on bank 3.
=====  ========  ============================================  ============================================  ============================

3 Respin, release 2.0
=====================

The plan of release 2.0 was reviewed once, by reading it against the
requirements and the block as built in release 1.2. Cases S1 to S5 come from
that review and S6 from the read of release 1.2. Each was fixed in the
respin, as the following table gives. The checks are those of the
specification, section 10.4.

=====  ========  ============================================  ============================================  ============================
Case   Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ============================
S1     serious   A bank gate on the D input of a register      Every gate stands between the last register   scan shift check of both
                 that the reset clears does not hold in scan   and the bank pin (11.1).                      levels on the final
                 test: the scan flop loads its scan input                                                    netlists through shift and
                 past the gate in shift and keeps the shifted                                                capture, failing on the case
                 1 at capture, so the bank follows the                                                       scan_gate_before_register
                 pattern again.
S2     serious   Moving the top's spare flops onto gated       The lanes' flops and a pair beside the root   ``check-placed-top`` names
                 branches saves about 0.1 mW of 2.35 mW in     gates stay on the free clock, the TAP         each group's clock, failing
                 idle, and a flop behind the ingress gate      group's go on ``tck``, and the groups on      on placed_bad_clock
                 misses the edge at which a word arrives       gated branches hold no flops (6.9).
                 after idle, so a fix of the wake logic could
                 not use it.
S3     moderate  ``bist_seq`` in the west end stands 4.7 to    A register stage, ``bist_port``, beside each  sign-off setup in ``bist``,
                 5.6 mm from ``u_site3``'s BIST pins, which    partition's BIST pins; the long hop is a      the partition port budget
                 needs 5.7 to 6.6 ns against the 5.22 ns       path between registers within one cycle       at each BIST pin,
                 outside the partition that its port budget    (4.4, 6.4).                                   ``sim-final-sdf``
                 leaves.
S4     minor     Counting spare groups on the final database   The groups are counted on the placed          ``test-check-placed`` and
                 fails after any metal fix, since a used       database; on the final one the check holds    ``test-check-final``
                 group is short by design.                     supplies, macros, legality and constraints    on a routed site without
                                                               (6.9).                                        a group
S5     minor     A clock-pin step that can only add buffers    The step after routing adds, removes or       ``check-flat-timing`` and
                 cannot bring back a pin that lands late       resizes the buffers in front of each pin      the clock report on the
                 after routing.                                (5.4).                                        final layouts
S6     serious   The rule that ``test_mode`` changes only      The rule in the interface datasheet (6.3),    the bench's plan check and
                 under ``rst_n`` is not in the interface       the bench's check on every ``test_mode``      the pin checks, failing on
                 datasheet and the bench never checks it; the  change, every bank pin held low and still     the cases with test mode
                 pin check exempts a pin that changes at the   across the change, and ``+test=bist``         outside reset, a strobe
                 instant ``test_mode`` changes, the glitch     leaving test mode under ``rst_n`` alone       pulse at the change and a
                 case; the exit under the core reset alone is  (10.2).                                       site without its gates
                 never simulated.
=====  ========  ============================================  ============================================  ============================


4 Hand-off correction, release 2.1
==================================

The plan of release 2.1 was reviewed once, by reading it against the
requirements, the specification and the block as built in release 2.0. Cases
T1 to T4 come from that review. Each was fixed in release 2.1, as the
following table gives. The checks are those of the specification, section
10.4.

=====  ========  ============================================  ============================================  ============================
Case   Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ============================
T1     serious   The clock-pin step runs before sign-off       Every stage that measures a routed level      ``make
                 extracts the top, so it cannot measure on     extracts it as sign-off does (12.1). The      check-clock-offsets``, the
                 sign-off's parasitics, and the flow's own     partition side comes from its view on its     step against the flat check
                 extraction differed from sign-off's. Aimed    sign-off parasitics at the pin's slew, the    within 0.02 ns per partition
                 at every top flop and measured that way, the  top side from that extraction, and the aim    at slow and fast, failing on
                 flat check put ``u_site2`` 0.054 ns ahead,    is the top's registers on the partition's     clock_offsets_apart, and the
                 beyond the 0.05 ns limit.                     port paths (5.4).                             flat check at 0.05 ns
T2     serious   Views are written without input drivers,      Agreement is judged in a second session on    ``make check-views``:
                 while sign-off reads ``sg13g2_buf_4`` on      the handed-off parasitics with the            session agreement at every
                 every input, about 0.11 ns at slow and        constraints as sign-off reads them, and the   endpoint and model fidelity
                 0.05 ns at fast on every path from an input,  model's fidelity at each partition pin        at the partition pins
                 so the view session cannot agree with         against the flat check, each within 20 ps
                 sign-off within 20 ps.                        (12.2).
T3     serious   A false path from ``scan_in`` and to          In ``func`` and ``bist`` the scan ports take  sign-off's constrained, sdc
                 ``scan_out`` in ``func`` and ``bist`` leaves  the bounded form of the reset pins, one core  and exceptions checks in
                 each chain's first top register and every     period without clock latency and no hold      every mode, ``check-final``
                 ``scan_out`` port unconstrained, which fails  relation, with every chain end constrained    and ``check-final-top``
                 sign-off's constrained check and the final    (7.4).
                 check, while CI's early check on the
                 unstitched netlist does not see it.
T4     moderate  The bench changed ``test_mode`` 1.3 ns after  ``test_mode`` changes under ``rst_n`` with    ``make
                 a rising edge of the three in-phase 40 ns     the clocks in phase at 25 MHz, 5 to 12 ns     check-test-mode-timing``,
                 clocks, while the untimed ``test_mode`` tree  after their common rising edge (5.2). The     failing on
                 reaches clock gates up to 4.9 mm away, so a   bench keeps that rule and runs every clock    test_mode_bench_edge, the
                 gate could see its test enable change inside  at 25 MHz in each test mode window (10.2).    bench's phase rule, failing
                 its setup or hold window, and the timed runs                                                on bench_test_mode_phase,
                 dropped every check in those windows.                                                       and ``sim-final-sdf`` with
                                                                                                             no exemption at the gates'
                                                                                                             test enables
=====  ========  ============================================  ============================================  ============================

The review also noted that the partition's models of the three modes differ
by a few picoseconds, so that one model a corner may serve them (12.3), and
that the bound from ``rst_n`` to each ``ready`` needs a timing run that times
the clear-to-output arcs (9.1).

5 Power and area recovery, release 2.2
======================================

The plan of release 2.2 was reviewed once, by reading it against the
requirements, the specification and the block as built in release 2.1. Cases
P1 to P5 come from that review. Each was fixed in release 2.2, as the
following table gives.

=====  ========  ============================================  ============================================  ============================
Case   Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ============================
P1     serious   A target on the clock network alone rewards   The target is standard-cell power at full     ``make
                 removing register-level gates, whose clock    load, with logic power not above release      check-power-ratios``: the
                 pins cost less than the registers' clock      2.1's, and the power check gives the clock    clock network and the
                 pins that they stop. A gate serving four      network by part with the registers' clock     registers' clock pins by
                 registers clocked in a tenth of the cycles    pins beside it, at full load and idle. No     part at every workload,
                 lowers the clock group by about 5.5 fJ a      register-level gate was removed; the trees    failing on
                 cycle and raises the total by about 66 fJ.    were changed instead (section 5.4).           clock_parts_dangling, and
                                                                                                             the power datasheet's table
                                                                                                             against 2.1
P2     moderate  The clock-pin step cannot pull a partition    The step may size the trunk's last buffer     ``make
                 earlier once its delay buffers are gone, and  in front of a partition's chain, measures     check-clock-offsets`` and
                 in 2.1 ``u_site3`` had none left.             each pass on the wires of the one before and  the flat check at slow and
                                                               scales the estimate by the gain that it       fast
                                                               measured, up to four passes (5.4).
P3     moderate  The port-path registers reached 0.424 ns      The top's registers on every partition's      ``make clock-report-tree``
                 across the levels on branches that the tree   port paths are balanced as one group after    before global routing,
                 builder did not balance against each other.   the tree, measured on global routes; the      failing on
                                                               skew across the levels is checked there       clock_skew_tree_margin,
                                                               against 0.41 ns, the limit less 0.09 ns for   and ``make clock-report``
                                                               routing; the partition side of the aim is     on the routed levels
                                                               its own port registers (5.4).
P4     moderate  A route-stage margin derived from a zero      The margin is 0.47 ns: the floor of           sign-off setup at the top
                 extraction difference lands below the         +0.15 ns, the flow's difference from          and the flat check against
                 floor, since rerouting after repair cost      sign-off (0.002 ns), the loss from repair to  the +0.15 ns floor
                 about 0.145 ns and the flat check reads up    reroute (0.145 ns) and the flat check's gap
                 to 0.17 ns below the top's sign-off on the    on the south band (0.17 ns).
                 south band.
P5     moderate  A cap of 1 % after detailed routing is below  The long strip nets are buffered, and their   the stage table of the
                 what slew and hold repair add there.          slew and load repaired with 30 % in hand, on  release record
                                                               the global routes. After detailed routing
                                                               each repair starts from routed and extracted
                                                               wires, and at most 300 cells are added
                                                               there.
=====  ========  ============================================  ============================================  ============================

6 Faults at the ports, release 2.3
==================================

The RTL of release 2.2 was checked at the ports of ``fmb_top`` and
``fmb_site`` against the requirements and the interface datasheet. Cases U1
to U4 are the four faults found there. Their fixes were then reviewed by
reading the requirements and the specification alone, which gave cases U5 to
U14. The following table gives each case with its fix.

=====  ========  ============================================  ============================================  ============================
Case   Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ============================
U1     serious   While any free list held three entries or     Claims are judged on counts corrected by the  ``+test=overflow``: the
                 fewer, a fail was issued only into an empty   last fails' pops and pushes, and the free     rate with three entries left
                 pipeline, so a site took one fail in about    counts no longer hold issue back (3.4, 3.5).  in each of banks 1 to 3, and
                 12 cycles until collapses freed entries or    The overflow outcome is that of the claims    three claims on the last
                 the next CLEAR: 2,403 cycles for 200 fails    in the interface datasheet, section 3.2.      entries of bank 3 in every
                 that need no entry.                                                                         order, each with a DUMP, and
                                                                                                             three drops into one region
U2     serious   With ``tck`` stopped across a BIST run,       The result fields are loaded where the TAP    ``+test=bist``: ``tck`` held
                 BIST_STATUS read the run before with          sees the acknowledge of its own request       low across the run, and at
                 ``done`` high, because the fields were        (4.4).                                        2 MHz
                 loaded only where ``done`` was seen to rise.
U3     serious   ``trst_n`` 6 to 22 ns after the Update-DR of  The select is loaded only at a start and has  ``+test=tap``: ``trst_n``
                 a start cleared the select after the core     no TAP reset (4.4).                           stepped from 0 to 30 ns
                 had taken the request, which gave a run on                                                  after the Update-DR, one
                 no site.                                                                                    site and several
U4     serious   The upload's read side went on loading for    The write side has no asynchronous clear. A   ``+test=reset_sweep``: 24
                 two ``up_clk`` edges after the fall of        synchronizer of the ``rst_n`` pin stops and   phases of ``up_clk`` with
                 ``rst_n``, while the reset tree, reaching     empties it on clock edges, so it writes only  the upload full, and a count
                 the write side over several nanoseconds, let  free slots until then. The read side is       of the records taken at
                 write-clock edges write merge data into       stopped from the pin within one ``up_clk``    every core reset of every
                 unread slots. Stopping the read side from     period, before any pointer written since the  run; the timed run
                 the pin alone was not enough: the stop        fall can reach it (4.3). At most one more     ``upload_reset`` at slow and
                 reached it 7.2 ns after the fall at slow,     record than the one on offer leaves, and it   fast; ``make
                 and the tree reached the write side's         is whole (interface datasheet, section 8.2).  check-reset-bound``, the
                 pointers at 4.4 ns.                                                                         stop within one ``up_clk``
                                                                                                             period
U5     serious   Counted two cycles after the edge of a pop,   The specification gives the cycles: a pop or  the claims of U1 at the full
                 the count would lag the window by one fail,   push decided in cycle c is held by the count  rate, with the free-list
                 and a sixth fail at the full rate could pop   and the fail's bit from cycle c + 2 (3.5).    assertion on a pop from an
                 an empty list.                                                                              empty list
U6     minor     One bit a fail and bank cannot tell a pop     Two bits a fail and bank, one for a pop and   as U5
                 from a push where a fail is in both windows.  one for a push (3.5).
U7     minor     Every dropped fail took a gap, so a full map  Only a collapse or an overflow flag write     ``+test=overflow``
                 that drops fails at the full rate fell to     takes a gap. A drop into a region whose flag
                 one fail in three cycles.                     is set costs nothing (3.4).
U8     minor     A lone fail that needs a leaf is dropped      None: the margin is what lets the site take   interface datasheet, section
                 while three leaves are free, after fails      a fail every two cycles with the outcome      3.2
                 that took none.                               fixed by the stream. The datasheet gives the
                                                               outcome.
U9     minor     A CLEAR that loads the counts in its first    None needed: CLEAR loads every count in each  ``+test=commands``
                 cycle could lose a push of the last fail.     of its 512 cycles, and a command waits for
                                                               the last collapse's writes (3.5).
U10    minor     A start made within two TCK edges of the      The datasheet states it: ``busy`` reads high  interface datasheet, section
                 core side's first sight of the request low    and a start is ignored until the TAP has      8.2
                 after a core reset is ignored.                seen the acknowledge low (section 8.2).
U11    minor     Just after a core reset the TAP can show      None needed: ``busy`` is high then, and       interface datasheet, section
                 ``done`` high with the cleared fields.        ``done`` is free while ``busy`` is high       6.1
                                                               (section 6.1).
U12    minor     A start after a TAP reset changes the TAP's   None needed: ``bist_seq`` registers the       ``+test=tap``
                 select during a run.                          select when it takes the request (4.4).
U13    serious   With ``up_clk`` stopped through a core        ``clk`` and ``up_clk`` must run through each  interface datasheet, section
                 reset, the read side's pointer synchronizer   reset that reaches them (section 8.1).        8.1
                 keeps the old write pointer and sends stale
                 records after the release.
U14    minor     An ``up_clk`` edge just after the fall of     None needed: the record is whole, and the     ``make check-reset-bound``
                 ``rst_n`` can still load one record.          datasheet allows one (section 8.2).
=====  ========  ============================================  ============================================  ============================

7 Power and area recovery, release 2.4
======================================

Cases V1 to V4 were found by the layout trials of release 2.4 (runs/32), and
each was fixed in it, as the following table gives.

=====  ========  ============================================  ============================================  ============================
Case   Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ============================
V1     serious   The claim windows' bits, two a bank for each  The bits are held by fail age and move on at  ``+test=overflow`` claim
                 of the last eight fails, were clocked in      each issue: for bank b a pop bit for each of  cases, ``equal_site_94``,
                 every cycle from the free-running tree and    the last b fails and a push bit for each of   ``make check-power-ratios``
                 selected by fail number, so the four sites    the last five, 21 in all (3.5).               with its targets
                 took 1.86 mW more than in release 2.2 and
                 missed its power targets.
V2     minor     A counter whose upper bits load only on the   Both parts of each counter test the whole     ``make check-counters``,
                 carry out of its lowest four could let the    count for all ones (interface datasheet,      failing on counters_wrap
                 low bits count past all ones, which no bench  section 3.3).
                 run reaches.
V3     serious   With eight registers behind a gate the        The partition's early port registers of a     ``make clock-report-tree``,
                 partition's few port registers on a free-     leaf take one delay buffer after its tree     sign-off clocks at both
                 clock leaf lay 0.10 to 0.12 ns ahead of the   (5.4).                                        levels
                 rest, and the skew across the levels after
                 the top's tree reached 0.44 ns.
V4     serious   The merge paths of the south band lost up to  Repair on the top's global routes works on    sign-off setup at the top,
                 1.4 ns from global routes to the routed top,  estimates that foretell the extraction from   ``make stage-cells`` against
                 on weak drivers of long wires, and repair     the kit's rules (7.5).                        the cap of 300 cells
                 after detailed routing either took 1,436
                 cells or ended at +0.03 ns.
=====  ========  ============================================  ============================================  ============================
