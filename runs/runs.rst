.. ===========================================================================
.. runs.rst : table of the layout and sign-off runs
.. ===========================================================================

====
Runs
====

Each run that decided something is listed below with the furthest stage it
reached and its figures there, and has a record of its own in this folder.

WNS, TNS and hold are in ns at the stage reached (sign-off's where sign-off
ran). Overflow counts global-routing edges over their real capacity, DRC the
router's violations (and the kit's deck where it ran), and area is the design
area with the banks.

===  =======================================  ==================  ========  ========  ========  ========  =====  ====================
Run  Subject                                  Stage reached       WNS       TNS       Hold      Overflow  DRC    Area
===  =======================================  ==================  ========  ========  ========  ========  =====  ====================
02   site: early check, via rule              placement           -0.296    -4.966    -0.295    -         -      791,087 um2, 53 %
03   site: bank clocks on the register tree   clock tree          -0.016    -0.025    0.101     -         -      802,842 um2, 54 %
04   site: nets round the bank column         detailed route      0.097     0         0.086     0         0      848,055 um2, 54 %
05   site: sign-off timing, layout, decks     sign-off, partial   0.186     0         0.109     0         0      848,121 um2, 54 %
06   top: supply crossing in the south band   placement           -0.742    -20.061   0.178     0         -      6,486,291 um2, 90 %
07   top: dump path regions, not kept         placement           -0.443    -4.809    0.194     5,359     -      6,490,951 um2, 90 %
08   top: clock tree and repair               clock tree          1.536     0         0.052     -         -      6,767,906 um2, 90 %
09   top: routed, sign-off timing             sign-off, partial   0.474     0         0.074     0         0      6,802,229 um2, 90 %
10   site: whole sign-off                     sign-off, PASS      0.316     0         0.111     0         0      847,860 um2, 54 %
11   top: whole sign-off                      sign-off, FAIL      0.421     0         0.062     0         -      7,606,160 um2 die
12   site: bank read paths (R13, R14)         routed, timing      0.375     0         -         -         -      847,860 um2, 54 %
13   top: wider north band feeders, trial     sign-off ir only    0.519     0         0.073     0         -      7,606,160 um2 die
14   top: north band joins, partition vias    sign-off, partial   -         -         -         0         0      7,606,160 um2 die
15   site: BIST gate through reset, sign-off  sign-off, PASS      0.413     0         0.110     0         0      846,508 um2, 54 %
16   top: sizing ECO, whole sign-off          sign-off, PASS      0.302     0         0.099     0         0      7,608,567 um2 die
17   top: views on scaled parasitics, pins    routed, ECO         0.285     0         0.075     0         0      7,608,567 um2 die
18   top: flat timing, cell Liberty            flat timing         0.304     0         0.099     -         -      7,608,567 um2 die
19   both: bench checks at the pins, proofs    sign-off mutants    -         -         -         -         -      7,608,567 um2 die
20   top: BIST and TAP with routed delays      timed simulation    -         -         -         -         -      7,608,567 um2 die
21   both: antenna and density decks           kit decks           -         -         -         -         0      7,608,567 um2 die
22   both: whole sign-off at the slow corner   sign-off, PASS      0.120     0         0.076     0         0      7,608,567 um2 die
23   both: via resistance in extraction       sign-off, PASS      0.286     0         0.065     0         0      7,608,567 um2 die
24   both: release 1.0, make signoff          sign-off, PASS      0.286     0         0.065     0         0      7,608,567 um2 die
25   site: proofs of top mutant 100           mutant proof        -         -         -         -         -      -
26   both: release 1.1, respin                sign-off, PASS      0.371     0         0.065     0         0      7,608,567 um2 die
27   both: release 1.2, eco1 on 1.1           sign-off, PASS      0.374     0         0.065     0         0      7,608,567 um2 die
28   both: release 2.0, respin                sign-off, PASS      0.194     0         0.070     0         0      7,608,567 um2 die
29   both: release 2.1, hand-off views        sign-off, PASS      0.193     0         0.063     0         0      7,608,567 um2 die
30   both: release 2.2, power and area        sign-off, PASS      0.285     0         0.084     0         0      7,608,567 um2 die
31   both: release 2.3, faults at the ports   sign-off, PASS      0.355     0         0.078     0         0      7,608,567 um2 die
32   both: release 2.4, power and area        sign-off, PASS      0.476     0         0.081     0         0      7,608,567 um2 die
===  =======================================  ==================  ========  ========  ========  ========  =====  ====================

