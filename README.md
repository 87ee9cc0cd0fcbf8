# Glen-SPM

Glen-SPM is the shared scratchpad memory of one accelerator cluster. Sixteen accelerator
ports and four DMA movers reach 32 banks of 512 x 64 bits, held in eight copies of one
hardened bank group (`spm_group`, eight `fakeram_256x64` macros each) under the top
(`glen_spm`), which holds the port registers and flow control, the ownership table, the
AHB-Lite registers and the translation unit with its TLB and DMA movers. The process is
ASAP7 and the core clock 1,066 MHz (938 ps). The specification is `doc/plan.rst`, and what
is seen at the ports and registers is specified in `doc/interface.rst`.

<img src="runs/glen_spm_place.png" width="300" alt="Top level placed in run J8, the eight bank groups as abstracts, the hub at the south-west corner and the translation unit beside the notch">

The design is **not signed off**. Revision 2 of the plan feeds the spine through the groups
(`spine_out_` outputs on each group's north edge), and the RTL is frozen again at commit
3c2e848 (`doc/plan.rst`, RTL freeze). Commit 41da946 changes the top's RTL once since: the
readies toward the ports fall at edge 3 of a core reset, before the logic behind them is
reset, where they used to take transfers at edges 4 and 5 and lose them (bench test
`reset_ready`). `signoff/pending` lists every open item.

The bank group's signed database is run Z11: run Z9's routed base (the committed flow of
commit 41da946 from an empty build folder, routed without violations) taken through the two
routed ECO rounds that the flow of commit a89958b runs (run Z10: round 1 ran with the scripts
of commit 130f69e, round 2 with those of commit 9407d7e), and then through the hold flavour
swaps of commit f35c0bc, which give three SLVT gates on the shortest lane request paths their
LVT flavour without touching a wire. The first round makes the clock edits (far clock sinks
moved, SRAM clock stages, return select drivers resized) and the second repairs. Its whole
sign-off reads **SIGNOFF OPEN with only slack open**: setup -17.7 ps at SS (13 ends), spine
outputs -13.0 ps at SS (16 feed-through bits) and hold -0.16 ps at FF (1 end, `lane_addr[5]`).
Electrical, clocks (port register skew 35.1 ps against 46.9 ps, clock slew 48.1 ps), IR drop
fed at the V6 cuts of the top's M7 lines as the plan gives (0.51%, 3.565 mV, against 0.75%),
routing, DRC, LVS, grid, power (61.4 mW), equivalence, gate-level simulation, bench, mutants,
coverage and the record pass (`runs/spm_group/signoff_run_z11.txt`, `runs/spm_group_feed.rst`).
Against run Z7, the last database signed so before, setup, the spine outputs and hold read
better (-18.1 ps, -19.6 ps and -0.9 ps on 3 ends there); setup misses on 13 ends against 12.
The rule report reads worse: 28 clock trunk wires off M5 and M6 against run Z7's 23.

Two ECO changes made that database. Run Z9's first round had moved the feed buffer of every
failing spine port beside its input pin, and the moved buffers then drove the whole climb to
the north pin on detoured routes (spine outputs -28.7 ps, two slew pins at 0.499 ns); the
move is out of the flow (its block is kept in `flow/spm_group/retired/eco_feed_move.tcl`,
run at commits fc9825e to b098383). And the ECO's incremental global route took the
capacity adjustment meant for the first route, under which a repairing round rerouted long
nets on detours: run Z9's round 3 took `scan_out[3]` to -200.3 ps, and run Z10's round 2,
run with it, took `rsp_rdata[537]` to -87.9 ps with 10 slew pins, where the same round
without it read -18.0 ps and none. The ECO now routes without the adjustment, judges every
repairing round against the figures it started from and drops one that made them worse
(`scripts/eco_round_judge`), and ends after round 2.

The top (revision 2) has been detailed-routed once and is not signed off. Run J21 took run
J20's global route (the committed flow of commit b098383 from synthesis, on the group's views
of run Z9; no overflow, setup -78.3 ps at SS in the stage report) through the committed route
stage: detailed route ran its 40 rounds in 3 h 45 min on ten threads and left 5 violations
(31,648 after its first round), three at notch pins and one M6 short of a return chain net;
the clean-up rounds were stopped, since each reroutes the whole die for about an hour. That
database was taken through the final stage outside the stage's rule, so that the checks that
do not hinge on those violations could read it (figures below, `runs/glen_spm_revision2.rst`).
Its final report reads setup -150.3 ps at SS and hold -12.7 ps at FF: every listed miss is the
read unit's round trip from `u_hub/u_dma_write/in_ready` north to the read unit's gates and
back south into `u_xlat/u_read/dmaw_data`, some 900 um of wire in one cycle.

Three placements judged at placement and global route take that round trip out (runs J22 to
J24, on the group's views of run Z10). The gates that drive the lane registers are held on
them during global placement (commit de72a2a), the gates that make the lane enables get a
clone that drives only the lane side (commit 4b68fee), and the OA211 in which synthesis folded
each data bit's mux and enable is split, so that the mux stays by the AXI read buffer and only
the enable's AND stands in the lane (commit 67bbe55). Setup at placement went from -97.6 ps
(J20) to -36.8 ps (J22), +0.3 ps (J23) and -3.7 ps (J24), and after the tree from -191.3 ps
(J20) to -26.8 ps (J23) and -9.2 ps on one end (J24). J23's global route overflowed on 568 gcells in the channel by the
west column, where the unsplit gates drew both buffer entries south; J24's placed database
routes globally without overflow, and J24's hold repair after the tree and its global route
had not finished when these figures were written. The top's ECO, IR at the bumps on a finished route, flat timing, views
and sign-off have not run on a revision-2 database that the committed flow finished. The
top's last whole sign-off is run I, before revision 2.

The hand-off SDC views are written per mode and corner from the final databases with every
port delay a plain number, and `make views` reads each in a plain `sta` session. The six of
the group were written and read on run Z11's signed database (all pass). No final top
database exists, so the full views of both levels are not built.

## Targets and results

Figures come from the runs named in the last column. Bench, mutant and coverage figures are
from commit 41da946 (RTL and bench with the test `reset_ready`); `make mutants`, which runs the bench
first, reads the same figures on the bench of commit 006c7da, which gives the fault replay's figure. The group's revision-2 figures are from run N (flow of commit c825ea8, on the old
floorplan), runs Y and Z (flows of commits 6e3694a and 5a9deb4) and run Z2: placement and
global route with the flow of commit 5a9deb4, detailed route to round 40, the clean-up of
commit 441897d, one routed ECO round of commit 37f059d, and the whole sign-off of that
database. Run Z5 is the flow of commit 10886d0 from
synthesis to global route, and its detailed route to round 19. Run Z6 is the flow of commit
04f724c from the floorplan on run Z5's synthesis through one routed ECO round and its whole
sign-off. Run Z7 is run Z6's route through three ECO rounds (round 1 with commit 231be09,
rounds 2 and 3 with commit 89c5778) and the whole sign-off of that database. Run Z9 is the flow of commit 41da946 from synthesis in an empty
build folder, with the whole sign-off of its routed base before the ECO rounds and of
its database after two ECO rounds (ECO scripts of commit 8cd9588, two rounds as
`flow/spm_group.mk` of commit e855750 runs them). Run Z10 is run Z9's routed base through two ECO rounds, round 1 with the scripts of commit 130f69e and round 2 with those of commit 9407d7e, eight threads, which is what the ECO of commit a89958b runs (round 1 met no gcell over capacity, where the later commits differ from 130f69e), and the whole sign-off of that database. Run Z11 is run Z10's database through the hold flavour swaps of commit f35c0bc, finished on four threads, and its whole sign-off, which `runs/signoff.csv` records. The top's figures are from
runs J8 and J9 (flows of commits 0ba0ec7 and 49a8a9e) and J10 and J11 (flows of commits
43847e7 and 3c2bf0c), all with views from run X's global route, runs J12 to J17 (flows of
commits 3965191, 13522a0, 3ea84ab, 6dbd01a, 9855f38 and dcf3d0a) with views from run Z5's global route,
run J18 (flow and RTL of commit 41da946) and J19 (J18's tree, global route with commit e88489a) with views from run Z9's global route, run J20 (flow of commit b098383, from synthesis) with views from run Z9's database after two ECO rounds, run J21 (J20's global route through the route stage of the same flow, and the final stage on its 5 violations), runs J22 (flow of commit de72a2a from synthesis), J23 and J24 (J22's floorplan through the placement of commits 4b68fee and 67bbe55) with views from run Z10, and from run I (RTL
4a5d206, flow 1786485), the top's last whole sign-off, made before revision 2. Flow figures before
detailed route rest on estimated parasitics, and at the top on the group's abstract views,
so they are estimates; the macros have only a typical view.

| target (specification) | limit | measured | where from |
|---|---|---|---|
| port throughput, no bank conflicts | at least 136 GB/s | 136.46 GB/s | bench `test=workload` (`make test`) |
| DMA bank to memory, both directions running | at least 17 GB/s | 17.06 GB/s | bench `test=workload` |
| DMA memory to bank, both directions running | at least 17 GB/s | 17.06 GB/s | bench `test=workload` |
| read latency without contention | at most 7 cycles | 5 cycles | bench `test=workload` |
| mutants, top (all / control) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor is proved equal at the ports | `make mutants`, `make mutant-proofs` |
| mutants, bank group (all / control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20, with the feed-through bench | `make mutants` |
| line and branch coverage, top | 90% | 99.53%, 98.78% | `make mutants` |
| one-line RTL faults replayed against the top's bench (`tests/bench_faults`) | each fails the bench | 2 of 2 fail `test=flush` with seeds 1 and 2; the RTL as it is passes | `make bench-faults` |
| every `spine_out_` bit equal to its input, each cycle, in reset and shift | pass | pass, and fails on four hand-built faults | `tb/spm_group_feed_tb.sv` under `make mutants` |
| group die | at most 17,000 um2 | 16,976 um2 (230.256 x 73.728 um) | run N |
| group global route | no overflow | 0 (run Z9, the same figures as run Z6); 0 with the east mouth capped: setup -33.1 ps, hold +0.3 ps at FF (run Z6); 0 with the bounded useful skew: setup -24.0 ps, hold +0.9 ps at FF (run Z5); 0 (run N); 0 on the fixed floorplan: setup -26.2 ps, hold -3.9 ps at FF (run Y); with the west mouth capped, setup -88.3 ps, hold -14.8 ps at FF (run Z2); 25 and 55 gcells with a lower density or both mouths capped (runs Z, Z3) | `runs/spm_group_feed.rst`, runs N, Y, Z, Z2, Z3, Z5, Z6, Z9 |
| group detailed route | no violation | 0 after each of run Z10's two ECO routes (20 and 505 nets, on run Z9's base); 0 after 28 rounds (run Z9, 2 h 9 min on twelve threads, each round's count as run Z6's); 0 after each of run Z7's three ECO routes (20, 293 and 28 nets); 0 after 28 rounds (61 min on twelve threads) and 0 after the ECO's route of 293 nets (run Z6); 0 on the fixed floorplan: 4 after 41 rounds (2 h 22 min on twelve threads), then one clean-up round with the four via stacks at their pads taken out (17 min), and 0 after the ECO's route of 259 nets (run Z2); 0 after 41 rounds on the old floorplan (run N) | `runs/spm_group_feed.rst`, runs N, Z2, Z6, Z7, Z9, Z10 |
| group setup and hold, routed | met | whole sign-off of run Z11, the signed database: setup -17.7 ps at SS (13 ends), spine outputs -13.0 ps at SS (16 ends), hold -0.16 ps at FF (1 end). Run Z10's second ECO round, before the hold swaps: the same setup figures, hold -1.6 ps at FF (4 ends). Run Z9's second ECO round: spine outputs -28.7 ps (11 ends; -9.9 ps at TT), setup -12.2 ps at SS (24 ends), hold -2.0 ps at FF (4 ends); rounds 3 and 4 took `scan_out[3]` to -200.3 ps and -70.3 ps on the flow's extraction. Sign-off after three routed ECO rounds: setup -18.1 ps at SS (12 ends), spine outputs -19.6 ps (16 ends), hold -0.9 ps at FF (3 ends) (run Z7). After one round: setup -52.9 ps at SS (137 ends), spine outputs -13.0 ps (19 ends), hold -2.4 ps at FF (10 ends); before the ECO -57.1 ps and -6.6 ps on the flow's extraction (run Z6). Run Z2: setup -36.9 ps at SS (65 ends), spine outputs -16.8 ps (16 ends), hold -4.1 ps at FF (4 ends); before the ECO -104.9 ps and -20.0 ps on the flow's extraction (run Z2) | `runs/spm_group_feed.rst`, runs Z2, Z6, Z7, Z9, Z10, Z11 |
| whole sign-off, bank group | SIGNOFF PASS | SIGNOFF OPEN on run Z11 (the signed database), slack open only (figures above); every other check passes, as on run Z10. SIGNOFF OPEN on run Z10 after two ECO rounds, slack open only; electrical, clocks (port register skew 35.1 ps, clock slew 48.1 ps), IR at the planned feed, routing, DRC, LVS, grid, power, equivalence, gate-level simulation, bench, mutants, coverage and record pass. SIGNOFF FAIL on run Z9 after two ECO rounds: slew on 2 pins up to 0.499 ns at SS, slack open (figures above); clocks (port register skew 34.7 ps, clock slew 50.4 ps), IR at the planned feed, routing, DRC, LVS, grid, power, equivalence, gate-level simulation, bench, mutants, coverage and record pass. SIGNOFF FAIL on run Z9's routed base before its ECO rounds: slew on 82 pins up to 0.572 ns at SS, clock slew 64.4 ps at TT on 4 return registers, slack open (setup -57.1 ps, outputs -28.6 ps, hold -6.3 ps at FF); IR, routing, DRC, LVS, grid, power, equivalence, gate-level simulation, bench, mutants and coverage pass. SIGNOFF OPEN on run Z7 (slack only, figures above); every other check passes, electrical and clocks among them, IR only on a feed over the whole M6 lines (see the IR rows). SIGNOFF FAIL on run Z6 after one routed ECO round (flow of commit 04f724c): data slew 0.333 ns against 0.32 ns on four return select pins, clock slew 61.2 ps against 60 ps at TT on four return registers; slack open; port register skew, routing, DRC, LVS, grid, power, equivalence, gate-level simulation, bench, mutants and coverage pass. Run Z2 failed on port register skew (56.2 ps against 46.9 ps) | `runs/spm_group_feed.rst`, `runs/spm_group/signoff_run_z11.txt`, `runs/spm_group/signoff_run_z10.txt`, `runs/spm_group/signoff_run_z9_final.txt`, `runs/spm_group/signoff_run_z9_base.txt`, `runs/spm_group/signoff_run_z9_eco2_timing.txt`, `runs/spm_group/signoff_run_z7.txt`, `runs/spm_group/signoff_run_z6_eco1.txt`, `runs/signoff.csv` |
| top detailed route | no violation | 5 after 40 rounds (run J21, 3 h 45 min on ten threads; 31,648 after round 0, 15 from round 20), 3 at notch pins and one M6 short; the clean-up rounds were stopped | `runs/glen_spm_revision2.rst`, run J21 |
| whole sign-off, top | SIGNOFF PASS | not run on the revision-2 RTL; run I read SIGNOFF FAIL (11 checks) | `runs/glen_spm_route.rst`, `runs/signoff.csv` |
| top global route | no overflow | 568 gcells, all in the channel by the west column (run J23, lane enables cloned, the data muxes held south whole); 0 on J24's placed database routed as placed, where J23's read 527 (run J24, tree and global route not finished); 0 (run J20, the committed flow from synthesis on the group's signed views of run Z9): setup -78.3 ps at SS, hold -4.8 ps at FF in the stage report; 0 (run J19, J18's tree with the hold trim of commit e88489a): setup -127.6 ps at SS, hold -34.9 ps at FF, a trunk net on M4; 0 (run J18, flow and RTL of commit 41da946): setup -147.1 ps at SS and hold +0.4 ps at FF in the stage report, -88.8 ps with the hold buffers trimmed; 0 (run J17): setup -78.9 ps at SS, hold -15.2 ps at FF after the stage's repair; 0 (run J16): setup -90.5 ps, hold -3.9 ps; 10 gcells, 6 in the south strip's crossing into the east column (run J15); 133 gcells, 129 of them one M5 climb over G1 (run J14), 133 (run J13), 155 (run J12, views from run Z5), 35 (run J11), 161 (run J10), 70 (run J9), 327 (run J8); 399,695 in run I; M7 over the groups 41 to 77% in every gcell row (J11), the south strip 73.6% of M4 and 72.9% of M6 over the crossing (run J16), its worst cut 89.2% of M4 and 79.5% of M6 (run J15), 93.7% and 79.9% (run J14), 93.8% and 79.0% (run J11) | `runs/glen_spm_revision2.rst`, runs J9 to J24 |
| clk_core skew through the hierarchy | 100 ps | 70.9 ps at SS and 59.1 ps at FF on global-route parasitics (run J20); 149.4 ps at SS (run J19, a trunk net on M4), 83.7 ps (run J18), 92.3 ps at SS on global-route parasitics (run J17, the flush request register clocked earlier), 56.2 ps (run J16), 121.7 ps (run J15), 107.0 ps (run J14), 109.1 ps (run J13), 111.5 ps (run J12); 143.6 ps at SS and 83.1 ps at FF (run J11); 121.0 and 60.1 ps (run J9) | `runs/glen_spm_revision2.rst`, runs J9, J11 to J20 |
| static IR drop per rail, group, fed at the V6 points of the top's M7 lines | 0.75% | 0.51% (3.565 mV) on run Z11's signed database; 0.51% VSS (3.56 mV), 0.41% VDD on run Z10's; 0.51% (3.57 mV) on run Z9's database after two ECO rounds; 0.508% VSS (3.56 mV), 0.398% VDD on its routed base before the ECO. Run Z7 read 0.49% with each rail fed over its whole M6 lines, which does not count | `signoff/spm_group_feed.toml`, `runs/spm_group_feed.rst`, runs Z9, Z10, Z11 |
| static IR drop per rail, top, fed at the bumps | 2.25% | not measured on a finished top; 8.48% VDD (59.3 mV) on run J21's database (route with 5 violations left, final stage outside the stage's rule), lowest at each group's single VDD node; VSS not finished | `signoff/glen_spm_feed.toml`, `runs/glen_spm_revision2.rst`, run J21 |
| static IR drop per rail, both levels summed | 3% | not summed: the top has no IR run with its planned feed, and the sum fails on a level without one | `make ir-sum` |
| group scan shift and four-state reset, final netlist | pass | pass on run Z11's signed database (4 chains, 2,720 flops, longest 680), as on runs Z9 and Z10 | `make gatesim-group`, runs Z9, Z10, Z11 |
| top scan shift and four-state reset, final netlist | pass | pass on run I (37 chains, 36,275 flops) | `make gatesim-top`, run I |
| top rule report | pass | fail on run I: 459 trunk wires off M6 and M7, 357 shapes in reserved M7 tracks | `make rule-report-top`, run I |
| flat timing of both levels, SS and FF, both modes | met | fail on run I: setup -1,664 ps, hold -275 ps | `make flat-timing`, run I |
| top channels | at most 12 um | 11.904 um between rows, 11.952 um between columns | `make partition-outline`, run I |
| SLVT share | at most 25% of cells | 19.39% group after the ECO and hold swaps (run Z11), 19.41% (run Z10), 19.83% (run Z9), 19.7% (run Z7), 19.3% (run Z6), 19.0% (run Z2); 4.6% group, 8.5% top, 6.2% of all (run I); 9.3% top at global route (run J8) | `make slvt-share-group`, `make slvt-share` |
| cells at synthesis, top's own | bar 174,000 (1.5 x 116,000) | 58,289 | run I |
| cells at synthesis, group | bar 45,000 (1.5 x 30,000) | 14,827 with the feed-through buffers | run K |
| hand-off views and their check against flat timing | within 10 ps | built; 12 of 12 comparisons fail on run I's databases (view optimistic by 12 to 59 ps) | `make views` |
| hand-off SDC, one per mode and corner, read by a plain SDC reader | pass | 6 of 6 of the group's read plain with port figures within 0.01 ps on run Z11's signed database (and on runs Z9 and Z10); the top's not written on a final database | `make views`, runs Z9, Z10, Z11 |

## Open items

- Group, on run Z11's signed database: setup -17.7 ps at SS from `req_bank[23]` into lane
  request registers (13 ends), spine outputs -13.0 ps at SS on 16 feed-through bits, and
  hold -0.16 ps at FF on `lane_addr[5]`, which the ECO's hold repair leaves (RSZ-0064) and
  whose path holds no SLVT gate for the hold swaps. Every feed buffer
  stands at the top of the logic rows, 24 to 28 um above its input pin, and its climb to
  the north pin detours through the macro channels (101 um of wire for 46 um on
  `spine_out_req_wdata[809]`, run Z9's base), where the buffer and that wire took 78.5 ps
  and the whole feed-through 109.2 ps against its 90 ps. Not tried: placing the feed buffers of the critical ports by
  their pins at placement, or routing their climbs first. The scan chain 3 ends about 70 um
  from `scan_out[3]`.
- Group, rule report: 28 wires of clock trunk nets leave M5 and M6 on run Z11's signed
  database, whose routes are run Z10's (24 on run Z9, 23 on run Z7): 0.06 to 1.32 um pieces on
  M2 to M4 just beyond the 1 um of pin access that the report allows, on seven trunk nets,
  ten of them on `clknet_3_6_0_clk_core` and seven on `clknet_1_0_0_clk_core` beside its
  driver in the west mouth. This is
  worse than run Z7, and no change to the route was tried.
- Top: the committed route stage has not finished on the top. Run J21's detailed route left
  5 violations after its 40 rounds (3 h 45 min), and the clean-up rounds, which route the
  whole die again each time (about an hour a round), were stopped. Its final report reads
  setup -150.3 ps at SS on J20's round trip through the read unit. Runs J22 to J24 take that
  path out at placement (-3.7 ps with ideal clocks on J24, -9.2 ps after the tree's setup
  repair), but J24's global route has not finished, and J23's overflowed. The
  top's ECO, IR at the bumps on a finished database, the rule report, flat timing, its views
  and its sign-off have not run on revision 2. On J21's database, fed at the bumps, VDD
  drops 8.48% (59.3 mV) against the top's 2.25%, lowest at each group's single VDD node;
  whether that measures the top's grid or how the group's current is attached was not read.
- IR drop: the group is fed at the 3,021 VDD and 2,968 VSS points where the top's M7 lines
  cross its M6 supply lines, as placed over G3 to G5, and the top at 105 VDD and 100 VSS
  bumps 50 um apart (420 and 400 points on M9). Every point lies on a wire of its net on the
  group's floorplan and signed databases and on the top's floorplan database
  (`make feed-check-group`, `make feed-check-top`).
  The group reads 0.51% with this feed on run Z11's signed database. No final top database
  exists, so the sum of both levels is not made. The group's run Z7 figure (0.49%) was fed
  over the whole M6 lines and is not counted.
- The group's timing views are optimistic against flat timing (12 to 59 ps on run I): one
  clock-to-output table per output and setup figures written with ideal input drivers.
- Everything else in `signoff/pending` stands until both levels are signed off again.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): the testbench and the mutants at both levels through `signoff`, the replay of one-line RTL faults against the top's bench, the proofs of the top's two surviving mutants, the reference model's own test, the bank group through synthesis, floorplan and placement, the floorplan and scan check, and the early sign-off of both levels |
| `make model` | the two Murphi protocol models under rumur (outside CI, about four minutes) |
| `make group-place`, `make group-grt`, `make group-final` | the bank group's flow by stage; each stage reruns when the content of its inputs changed |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco` | the top's flow by stage to GDS, with the group's abstract from `make group-abstract`; `top-eco` repairs the routed top and writes the signed layout |
| `make gatesim-top`, `make layout-top-checks` | the project's own checks on the top's final database |
| `make gatesim-group`, `make layout-group-checks`, `make layout-cases` | the project's own checks on the group's final database, and their bad inputs |
| `make feed-points` | the IR feed points of both levels (`signoff/*_feed.toml`), written from the top's floorplan database |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the own checks; hours, outside CI |
| `make views`, `make views-cases` | the hand-off views of both levels (GDS, LEF, Liberty and SDC per corner, netlists, SPEF, manifest), the check of the group's view against flat timing and the plain read of each SDC, and their bad inputs |
| `make group-m5-map` | the group's M5 use at global route as a picture |

Builds go to `build/`, which may be a link to a cache folder.

Tools the project needs, all as installed on the chip machine: `signoff` (the project's
sign-off, configured in `signoff/`; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (read_slang built in), Verilator 5, Python 3,
KLayout, Icarus Verilog for the gate-level checks, SymbiYosys with Yices for the mutant proofs, and rumur with a C compiler for `make model`
(Debian package `rumur`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `formal/` | proofs of the top's surviving mutants |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks, by level |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `doc/` | plan, interface, design review, integration notes, models |
| `runs/` | the table of runs, run records, layout pictures and report excerpts |
| `scripts/` | the project's own checks and small utilities |
| `tests/cases/` | inputs the project writes for its own tests |
| `tests/bench_faults/` | one-line RTL faults that the top's bench must fail on, replayed by `make bench-faults` |
