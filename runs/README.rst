Runs
====

One row for each flow run that decided something. Timing is setup at SS and hold at FF
unless stated, in ps, with ideal clocks at placement and propagated clocks after the tree.
Figures before detailed route rest on estimated parasitics, and the top's on an estimated
group view.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (cells)
     - Record
   * - group 1
     - spm_group
     - placement
     - -245.1
     - -218,600
     - not judged
     - not run
     - not run
     - 17,342
     - ``spm_group_trial.rst``
   * - group 2
     - spm_group
     - global route
     - -60.5
     - -365
     - +4.1
     - 0
     - not run
     - 20,536
     - ``spm_group_trial.rst``
   * - group 4
     - spm_group
     - global route
     - -60.2
     - -372
     - +5.0
     - 0
     - not run
     - about 20,000
     - ``spm_group_trial.rst``
   * - group final
     - spm_group
     - GDS
     - -51.8 at global route
     - -161 at global route
     - +4.7 at global route
     - 0
     - 0 router violations
     - 20,093 at global route
     - ``spm_group_trial.rst``, ``spm_group_signoff.rst``
   * - group second layout
     - spm_group
     - GDS, routed ECO, whole sign-off
     - -1.7 (sign-off, SS)
     - -1.7 (sign-off)
     - +2.0 (sign-off)
     - 0
     - sign-off drc passes
     - 19,246 final
     - ``spm_group_signoff.rst``
   * - top 1
     - glen_spm
     - global route (tree not repaired)
     - -102.8 placed (-4.2 functional)
     - -537 placed
     - +0.5 placed
     - 3.4 million gcells
     - not run
     - 73,515 placed
     - ``glen_spm_trial.rst``
   * - top D
     - glen_spm
     - placement (new RTL)
     - -1.2 placed
     - -1.2 placed
     - +1.0 placed
     - 2.3 million gcells (trial route)
     - not run
     - 96,341 placed
     - ``glen_spm_placed.rst``
   * - top E
     - glen_spm
     - placement, trial global route
     - -0.1 placed
     - -0.1 placed
     - +1.5 placed
     - 2.0 million gcells
     - not run
     - 80,454 placed (taps left out)
     - ``glen_spm_placed.rst``
   * - top F
     - glen_spm
     - placement, trial global route, tree not repaired
     - -15.4 placed
     - -21.6 placed
     - +1.2 placed
     - 558,195 gcells
     - not run
     - 80,410 placed (taps left out)
     - ``glen_spm_placed.rst``
   * - top G
     - glen_spm
     - tree, repair stopped (hold repair not converging)
     - -2.6 placed
     - -2.6 placed
     - -82.4 in hold repair when stopped
     - not run
     - not run
     - 81,239 placed (taps left out)
     - ``glen_spm_route.rst``
   * - top I
     - glen_spm
     - GDS, whole sign-off
     - -0.3 placed, -48.6 after the tree, -1,205.5 at global route
     - -0.5 placed, -382.7 after the tree
     - -79.0 after the tree (FF)
     - 399,695 gcells
     - 167,056 router violations
     - 100,150 after the tree (taps left out)
     - ``glen_spm_route.rst``
   * - group f
     - spm_group (revision 2)
     - detailed route stopped after nine rounds
     - -108.7 at global route
     - -3,038 at global route
     - -10.0 at global route (FF)
     - 0
     - 5,279 router violations when stopped
     - 21,591 at global route
     - ``spm_group_feed.rst``
   * - group K
     - spm_group (revision 2)
     - detailed route stopped after four rounds
     - -127.4 at global route
     - -2,787 at global route
     - +0.6 at global route (FF)
     - 0
     - 2,504 router violations when stopped
     - 21,396 at global route
     - ``spm_group_feed.rst``
   * - top J
     - glen_spm (revision 2)
     - tree, hold repair stopped at its buffer limit
     - -4.5 placed
     - -9.9 placed
     - -104.1 after the tree (FF), 19,400 hold buffers
     - not run
     - not run
     - 74,962 placed (taps left out)
     - ``glen_spm_revision2.rst``
   * - top J2
     - glen_spm (revision 2)
     - global route (stage stopped in its report)
     - -95.2 after the tree
     - -11,625 after the tree
     - -58.2 after the tree (FF), 18,064 hold buffers
     - 132,211 gcells
     - not run
     - 97,121 after the tree (taps left out)
     - ``glen_spm_revision2.rst``
   * - top J3
     - glen_spm (revision 2)
     - global route
     - -89.7 after the tree, -380.0 at global route
     - -6,960 after the tree
     - -10.6 after the tree (FF), 16,319 hold buffers
     - 129,755 gcells
     - not run
     - 95,741 after the tree (taps left out)
     - ``glen_spm_revision2.rst``
   * - top J4
     - glen_spm (revision 2)
     - global route, south strip 125 um
     - -264.2 at global route
     - -99,806 at global route
     - -72.1 at global route (FF)
     - 114,666 gcells
     - not run
     - 97,993 after the tree (taps left out)
     - ``glen_spm_revision2.rst``
   * - top J5
     - glen_spm (revision 2)
     - global route, crossing rows in the south strip
     - -118.0 at global route
     - -17,595 at global route
     - -21.5 at global route (FF), 13,080 hold buffers after the tree
     - 422 gcells
     - not run
     - 101,883 at global route
     - ``glen_spm_revision2.rst``
   * - top J6
     - glen_spm (revision 2)
     - global route (DMA read return registers in their crossing rows, kept; head selects in one block by port, taken out)
     - -322.0 at global route
     - not taken
     - -81.2 at global route (FF), 11,738 hold buffers after the tree
     - 2,243 gcells
     - not run
     - 101,876 at global route
     - ``glen_spm_revision2.rst``
   * - group K (rebuilt)
     - spm_group (revision 2)
     - detailed route, running when recorded (56 violations after 26 rounds, stalled)
     - -127.4 at global route
     - -2,787 at global route
     - +0.6 at global route (FF)
     - 0
     - 56 router violations after 26 rounds
     - 21,396 at global route
     - ``spm_group_feed.rst``
   * - group L
     - spm_group (revision 2)
     - global route (hold at global route only, ``BUFx8`` feed-through, 15 ps setup margin)
     - -138.3
     - not taken
     - -9.3 (FF), 51 ends
     - 0
     - not run
     - 22,677 at global route
     - ``spm_group_feed.rst``
   * - group N
     - spm_group (revision 2)
     - detailed route, final stage stopped in its report (VSS cut off), whole sign-off before the ECO
     - -48.4 at global route; -64.1 at sign-off (routed)
     - -1,767 at global route
     - -9.1 at global route (FF); -8.4 at sign-off (FF)
     - 0
     - 0 router violations after 41 rounds; sign-off DRC pass
     - 21,477 at global route
     - ``spm_group_feed.rst``
   * - group O
     - spm_group (revision 2)
     - global route (rows kept off the north edge, return drivers sized to ``INVx4``)
     - -123.2
     - -4,895
     - +4.2 (FF)
     - 0
     - not run
     - 21,590 at global route
     - ``spm_group_feed.rst``
   * - group Q
     - spm_group (revision 2)
     - global route on run O's tree, port budgets read again, 20 ps setup margin
     - -102.2
     - -3,192
     - -13.1 (FF)
     - 0
     - not run
     - 21,959 at global route
     - ``spm_group_feed.rst``
   * - group S
     - spm_group (revision 2)
     - global route stopped on overflow (no routability rounds, density 0.62)
     - -40.6 after the tree
     - -1,870 after the tree
     - +3.0 after the tree
     - 42 gcells
     - not run
     - not counted
     - ``spm_group_feed.rst``
   * - group S2
     - spm_group (revision 2)
     - global route stopped on overflow (density 0.50)
     - -48.2 after the tree
     - -2,465 after the tree
     - +1.2 after the tree
     - 20 gcells
     - not run
     - not counted
     - ``spm_group_feed.rst``
   * - group U
     - spm_group (revision 2)
     - global route (middle gap kept empty, M2 to M4 derate 0.20), then detailed route
     - -52.5 at global route
     - -1,317 at global route
     - +5.1 at global route (FF)
     - 0
     - see the record
     - 20,510 at global route
     - ``spm_group_feed.rst``
   * - group V
     - spm_group (revision 2)
     - detailed route stopped after 16 rounds (226 violations); clean-up cut off when the machine was replaced
     - -32.0 at global route
     - -188 at global route
     - +3.1 at global route (FF)
     - 0
     - 226 router violations after round 16
     - 20,570 at global route
     - ``spm_group_feed.rst``
   * - group W
     - spm_group (revision 2)
     - global route at placement density 0.40; detailed route cut off in round 3 when the machine was replaced
     - -27.1 at global route
     - -263.2 at global route
     - +1.3 at global route (FF)
     - not recorded
     - not finished
     - 20,964 at global route
     - ``spm_group_feed.rst``
   * - group Y
     - spm_group (revision 2)
     - detailed route stopped after 14 rounds (143 violations), clean-up stopped as not converging, final stage and sign-off on the capped routes without ECO
     - -68.2 at sign-off (SS)
     - -8,054 at sign-off
     - -3.1 at sign-off (FF)
     - 0
     - 143 router violations; SIGNOFF FAIL (grid, IR and LVS opens pass)
     - 12,265 counted by sign-off; 20,955 at global route
     - ``spm_group_feed.rst``
   * - group Z
     - spm_group (revision 2)
     - global route failed (GRT-0116): west mouth capped at 65%, density 0.36
     - not reached
     - not reached
     - not reached
     - 25 gcells
     - not run
     - 20,507 placed
     - ``spm_group_feed.rst``
   * - group Z2
     - spm_group (revision 2)
     - west mouth capped at 65%, density 0.40; detailed route stopped after 14 rounds (147 violations, 136 in the east mouth), clean-up stopped as not converging
     - -88.3 at global route
     - -770.0 at global route
     - -14.8 at global route (FF)
     - 0
     - 147 router violations after round 13
     - 21,184 at global route
     - ``spm_group_feed.rst``
   * - group Z2, routed
     - spm_group (revision 2)
     - detailed route to round 40 (4 violations), one clean-up round with four via stacks taken out (0), one routed ECO round (67 cells inserted, 66 resized, 2,748 swaps to SLVT), final stage, whole sign-off: SIGNOFF FAIL on port register skew, slack open
     - -36.9 at sign-off (-104.9 before the ECO)
     - -620.1 at sign-off
     - -4.1 at sign-off (FF)
     - 0
     - 0 router violations; DRC and LVS pass
     - 21,251 placed
     - ``spm_group_feed.rst``, ``spm_group/signoff_run_z2_eco1.txt``
   * - group Z3
     - spm_group (revision 2)
     - global route failed (GRT-0116): both mouths capped at 65%, density 0.40
     - not reached
     - not reached
     - not reached
     - 55 gcells
     - not run
     - not reached
     - ``spm_group_feed.rst``
   * - group Z5
     - spm_group (revision 2)
     - committed flow from synthesis, useful-skew clock buffers bounded at 32 ps after the mean (6 of 9 taken out); global route; detailed route stopped in round 20 (753 violations after round 19), its copy at 171 after round 16, then 96, 238 and 292 after the three clean-up rounds (stage failed)
     - -24.0 at global route
     - -456.9 at global route
     - +0.9 at global route (FF)
     - 0
     - 171 router violations after round 16, all in x 140 to 160 um, y 0 to 20 um
     - 21,174 at global route
     - ``spm_group_feed.rst``
   * - group Z6
     - spm_group (revision 2)
     - committed flow from the floorplan: east mouth's bottom rows capped at 65% in global placement, every second rail-to-strap stack there taken out; detailed route; one routed ECO round; whole sign-off (SIGNOFF FAIL on data slew and TT clock slew, slack open)
     - -33.1 at global route, -52.9 signed off
     - -258.7 at global route
     - +0.3 at global route (FF), -2.4 signed off (FF)
     - 0
     - 0 after 28 rounds (61 min); 0 after the ECO's route of 293 nets
     - 21,381 after the ECO
     - ``spm_group_feed.rst``
   * - group Z7
     - spm_group (revision 2)
     - run Z6's route through three routed ECO rounds (commits 231be09 and 89c5778): clock sinks moved, SRAM clock stages, lane request clocks and driver sizes in round 1, repairs on routed wires in rounds 2 and 3; whole sign-off (SIGNOFF OPEN, slack only)
     - -19.6 at round 3, -19.6 signed off (spine outputs), -18.1 (lane request inputs)
     - -230.2 at round 3
     - -0.9 signed off (FF)
     - 0
     - 0 after each round's route (20, 293 and 28 nets)
     - 21,445 after the ECO
     - ``spm_group_feed.rst``
   * - group Z8
     - spm_group (revision 2)
     - fourth ECO round on run Z7's round 3 (commit fc9825e): 26 feed buffers moved beside their pins; detailed route and two clean-up rounds ended with 2 violations, the third round unfinished at landing
     - not read
     - not read
     - not read
     - 0
     - 2 after the second clean-up round
     - not counted
     - ``spm_group_feed.rst``
   * - group Z9
     - spm_group (revision 2)
     - committed flow of commit 41da946 from synthesis in an empty build folder, twelve threads to detailed route; routed base finished and signed off (SIGNOFF FAIL on slew, TT clock slew and record, slack open, IR 0.508% with the planned feed); ECO round 1 (43 feed buffers moved, no repairs) routed clean, round 2 moved three more and repaired nothing and was stopped, its rerun with commit 8cd9588 (333 cells inserted, 699 nets) routed clean: setup -28.6, hold -2.1, 2 slew pins on the flow's extraction; rounds 3 and 4 broke the scan_out[3] path (-200.3, -70.3), so the ECO stops after round 2; round 2's final signed off whole: SIGNOFF FAIL on 2 slew pins, slack open, IR 0.51% with the planned feed, clocks and the rest pass
     - -33.1 at global route, -57.1 signed off (base), -28.7 signed off (round 2, spine outputs; -12.2 internal)
     - -258.7 at global route
     - +0.3 at global route (FF), -6.3 signed off (FF, base), -2.0 signed off (FF, round 2)
     - 0
     - 0 after 28 rounds (2 h 9 min), each round as run Z6; 0 after the ECO's routes of 106 and 699 nets
     - 21,310 at global route, 21,649 final
     - ``spm_group_feed.rst``
   * - group Z10
     - spm_group (revision 2)
     - run Z9's routed base through two ECO rounds on eight threads (round 1 with commit 130f69e: edits, no feed move, 20 nets; round 2 with commit 9407d7e: repairs routed without the first route's capacity adjustment, 505 nets), finished and signed off whole: SIGNOFF OPEN, slack only; the committed loop's round 2 with the adjustment read -87.9 and 10 slew pins and was dropped by the round judgement
     - -17.7 signed off (13 ends; spine outputs -13.0)
     - -145.2 signed off (setup), -90.1 (spine outputs)
     - -1.6 signed off (FF, 4 ends)
     - 1 gcell before the ECO's detailed route of round 2
     - 0 after the ECO's routes of 20 and 505 nets
     - 21,547 final
     - ``spm_group_feed.rst``
   * - group Z11
     - spm_group (revision 2)
     - run Z10's ECO database through the hold flavour swaps of commit f35c0bc (3 cells SLVT to LVT, no wire changed), finished on four threads and signed off whole: SIGNOFF OPEN, slack only
     - -17.7 signed off (13 ends; spine outputs -13.0)
     - -145.2 signed off (setup), -90.1 (spine outputs)
     - -0.16 signed off (FF, 1 end)
     - as run Z10
     - 0, as run Z10
     - 21,547 final
     - ``spm_group_feed.rst``
   * - top J7
     - glen_spm (revision 2)
     - global route (committed flow: crossing rows, DMA return registers in them)
     - -142.9 at global route
     - -21,159 at global route
     - -24.7 at global route (FF), 14,070 hold buffers after the tree
     - 790 gcells
     - not run
     - 103,180 at global route
     - ``glen_spm_revision2.rst``
   * - top J8
     - glen_spm (revision 2)
     - global route (committed flow, group views from run X's global route; J7b the same to the byte)
     - -153.1 at global route
     - -22,435 at global route
     - -14.2 at global route (FF), 12,012 hold buffers after the tree
     - 327 gcells
     - not run
     - 100,503 at global route
     - ``glen_spm_revision2.rst``
   * - top J9
     - glen_spm (revision 2)
     - global route (leaf clock gates, clock cells off the M6 supply lines, VDD and VSS alternating on M6; group views from run X's global route)
     - -157.0 at global route
     - -18,839 at global route
     - -14.4 at global route (FF), 12,282 hold buffers after the tree
     - 70 gcells
     - not run
     - 100,649 at global route
     - ``glen_spm_revision2.rst``
   * - top J10
     - glen_spm (revision 2)
     - global route from J9's placement: trunk nodes 6 um off the groups, gate taps for leaf gates with their common delay ahead of the tap
     - -156.3 at global route
     - not recorded
     - -15.3 at global route (FF), 11,636 hold buffers after the tree
     - 161 gcells (130 on M3 over G1 and G2)
     - not run
     - 99,049 at global route
     - ``glen_spm_revision2.rst``
   * - top J11
     - glen_spm (revision 2)
     - global route from the grid: as J10, with VDD and VSS alternating on M5, return chain ORs held at a spread of the return pins, delay chains lined up
     - -191.0 at global route
     - not recorded
     - -31.3 at global route (FF), 11,505 hold buffers after the tree
     - 35 gcells
     - not run
     - 99,267 at global route
     - ``glen_spm_revision2.rst``
   * - top J12
     - glen_spm (revision 2)
     - global route (committed flow, group views from run Z5's global route)
     - -183.6 at global route
     - -30,098 at global route
     - -15.2 at global route (FF), 11,886 hold buffers after the tree
     - 155 gcells (130 on M3 over G2)
     - not run
     - 99,588 at global route
     - ``glen_spm_revision2.rst``
   * - top J13
     - glen_spm (revision 2)
     - global route from J12's floorplan: as J12, with the AXI read buffer's entries held by their pins in global placement
     - -233.1 at global route
     - -13,916 at global route
     - -15.7 at global route (FF), 11,888 hold buffers after the tree
     - 133 gcells (129 on M5 over G0)
     - not run
     - 100,502 at global route
     - ``glen_spm_revision2.rst``
   * - top J14
     - glen_spm (revision 2)
     - global route from J13's floorplan: as J13, with the read unit's lane registers held beside the DMA issue lanes in global placement
     - -85.1 at global route
     - -8,709 at global route
     - -31.3 at global route (FF), 11,983 hold buffers after the tree
     - 133 gcells (129 on M5 over G1)
     - not run
     - 99,757 at global route
     - ``glen_spm_revision2.rst``
   * - top J15
     - glen_spm (revision 2)
     - global route from J14's floorplan: as J14, with a repeater row for the DMA read return climbs in M7 columns with room and each leaf clock gate moved to the middle of its registers before the taps are formed
     - -113.9 at global route
     - -15,413 at global route
     - -24.6 at global route (FF), 13,008 hold buffers after the tree
     - 10 gcells (6 in the south strip's crossing rows)
     - not run
     - 100,929 at global route
     - ``glen_spm_revision2.rst``
   * - top J16
     - glen_spm (revision 2)
     - global route from J15's placement: as J15, with the lockup latch clocked where its falling edge meets the mean, a third balancing round that can take delay back, a logic buffer for mixed inputs before hold repair, and up to 15 congestion rounds judged on the gcell grid
     - -90.5 at global route
     - -2,533 at global route
     - -3.9 at global route (FF), 13,088 hold buffers after the tree
     - 0 gcells
     - not run
     - 103,269 at global route
     - ``glen_spm_revision2.rst``
   * - top J17
     - glen_spm (revision 2)
     - global route from J16's placement: as J16, with the TLB flush request register clocked two leaf levels earlier, a repeater halfway on inputs whose logic lies over 100 um from their pin's buffer, hold repaired after setup repair's incremental route, and the stage's parasitics written out
     - -78.9 at global route
     - -2,262 at global route
     - -15.2 at global route (FF), 13,087 hold buffers after the tree
     - 0 gcells
     - not run
     - 103,707 at global route
     - ``glen_spm_revision2.rst``
   * - top J18
     - glen_spm (revision 2)
     - committed flow of commit 41da946 from synthesis (RTL with the port readies gated by the synchronized reset, global route that stops on overflow), group views from run Z9; global route with its repairs; detailed route (six threads) stopped at 80% of its first round (19,707 violations, 76 min), since setup was not nearly met
     - -147.1 at global route (stage report), -86.5 at the end of setup repair, -88.8 with the hold buffers trimmed (no repair after)
     - -11,816 at global route
     - +0.4 at global route (FF)
     - 0 gcells
     - stopped in round 0
     - 102,622 at global route
     - ``glen_spm_revision2.rst``
   * - top J19
     - glen_spm (revision 2)
     - J18's tree database, global-route stage with the hold trim of commit e88489a before the repairs (15 removed) and after hold repair (none removed), four threads, 181 min; the trunk net clock_trunk_h_1 went from M6 and M7 to M4, so the stage keeps J18's form
     - -127.6 at global route (stage report), -93.4 at the end of setup repair
     - -10,590 at global route
     - -34.9 at global route (FF)
     - 0 gcells
     - not run
     - 102,652 at global route
     - ``glen_spm_revision2.rst``
   * - top J20
     - glen_spm (revision 2)
     - committed flow of commit b098383 (the top's stages to global route as in J18) from synthesis, six threads, group views from run Z9's database after two ECO rounds (then the signed one); global route with its repairs (94 min); detailed route not started
     - -78.3 at global route (stage report), -76.3 at the end of setup repair
     - -1,933 at global route
     - -4.8 at global route (FF)
     - 0 gcells
     - not run
     - 101,960 at global route
     - ``glen_spm_revision2.rst``
   * - top J21
     - glen_spm (revision 2)
     - J20's global route through the committed route stage on ten threads: detailed route to round 40 (3 h 45 min), 5 violations left; the first clean-up round stopped at 10%; fill and final stage run on the database with 5 violations, outside the stage's rule, and a subset of sign-off read on it
     - -150.3 in the final stage's report (read unit's round trip, no repair after the route)
     - -13,543 in the final stage's report
     - -12.7 in the final stage's report (FF)
     - 0 gcells (J20)
     - 5 after round 40 (31,648 after round 0)
     - 101,960 final
     - ``glen_spm_revision2.rst``
   * - top J22
     - glen_spm (revision 2)
     - committed flow of commit de72a2a (read unit's lane gates held on their registers during global placement) from synthesis, six threads, group views from run Z10; stopped in the tree stage's hold repair
     - -36.8 at placement (ideal clocks), -103.4 after the tree's setup repair
     - -322.3 after the tree's setup repair (end points)
     - not read
     - not run
     - not run
     - not read
     - ``glen_spm_revision2.rst``
   * - top J23
     - glen_spm (revision 2)
     - J22's floorplan through the placement, tree and global route of commit 4b68fee (lane enables cloned), four and six threads; global route overflowed and stopped the stage
     - +0.3 at placement (ideal clocks), -26.8 after the tree's setup repair
     - -154.0 after the tree's setup repair (end points)
     - +10.0 after the tree's hold repair (12,935 hold buffers)
     - 568 gcells (M6 402, M2 90, M4 69, M7 7), in the west column's east channel
     - not run
     - not read
     - ``glen_spm_revision2.rst``
   * - top J24
     - glen_spm (revision 2)
     - J22's floorplan through the placement of commit 67bbe55 (lane data muxes split), four threads; the placed database globally routed in a query session; the tree stage on six threads, its hold repair and global route not finished
     - -3.7 at placement (ideal clocks, 1 end), -9.2 after the tree's setup repair (1 end)
     - -9.2 after the tree's setup repair (end points)
     - not read
     - 0 gcells on the placed database (J23's placed database: 527)
     - not run
     - not read
     - ``glen_spm_revision2.rst``
