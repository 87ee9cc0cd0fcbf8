# Glen-SPM

Glen-SPM is the shared scratchpad memory of one accelerator cluster. Sixteen accelerator
ports and four DMA movers reach 32 banks of 512 x 64 bits, held in eight copies of one
hardened bank group (`spm_group`, eight `fakeram_256x64` macros each) under the top
(`glen_spm`), which holds the port registers and flow control, the ownership table, the
AHB-Lite registers and the translation unit with its TLB and DMA movers. The process is
ASAP7 and the core clock 1,066 MHz (938 ps). The specification is `doc/plan.rst`, and what
is seen at the ports and registers is specified in `doc/interface.rst`.

<img src="runs/glen_spm_place.png" width="300" alt="Top level placed in run J8, the eight bank groups as abstracts, the hub at the south-west corner and the translation unit beside the notch">

The design is **not signed off**. The group's last whole sign-off (run N, routed, before
the ECO) reads SIGNOFF FAIL. The recorded figures in `runs/signoff.csv` are still those of
the group's second layout (SIGNOFF OPEN) and the top's run I (SIGNOFF FAIL), both made
before revision 2 of the plan, and `signoff/pending` lists every open item. Run I
showed that the first floorplan cannot route: every group below another carried 2,990 nets
over 2,563 free M7 tracks. Revision 2 feeds the spine through the groups (`spine_out_`
outputs on each group's north edge), and the RTL is frozen again at commit 3c2e848
(`doc/plan.rst`, RTL freeze). The group has been laid out again to global route without
overflow and detailed route without violations (run N), and its first whole sign-off reads
SIGNOFF FAIL on timing and on a cut-off ground rail in the last row, which the floorplan
now avoids. On the fixed floorplan detailed route kept its last violations in the
south rows under a macro block's inner edge, where the wires between the outer rows and the
middle pass under the macros. The committed flow caps the cells under the west one during
global placement (run Z2): global route has no overflow, at -88.3 ps setup and -14.8 ps
hold at FF, and detailed route, now run to round 40, leaves 4 violations, all against the
supply pads of rail-to-strap via stacks in the east one, and one clean-up round leaves 3 of
them at the same pads (`runs/spm_group_feed.rst`). The ECO, final stage and sign-off have
not run on that database. The last whole
sign-off of the group is on run Y's capped routes (143 violations, no ECO): SIGNOFF FAIL,
with grid, IR and LVS opens passing and routing, DRC, LVS shorts, slack, slew and clock
slew failing (`runs/spm_group/signoff_run_y_final.txt`). The top has been taken through its tree and global
route on the group's new floorplan with 70 gcells of overflow left (run J9, the committed
flow, on views from run X's global route; `runs/glen_spm_revision2.rst`).

## Targets and results

Figures come from the runs named in the last column. Bench, mutant and coverage figures are
from commit dae617a (RTL of commit 3c2e848, bench with the directed cases of requests that meet). The group's revision-2 figures are from run N
(flow of commit c825ea8, routed, sign-off before the ECO), runs X and Y (flows of commits 0ba0ec7
and 6e3694a, global and detailed route) and run Z2 (flow of commit 5a9deb4, global route, and
detailed route to round 40 as the flow now sets it); the top's from runs J5 (flow of commit
c57d120) and J7 (flow of commit 3972916), both with the group's run N views, J8 (flow of commit
0ba0ec7) and J9 (flow of commit 49a8a9e) with views from run X's global route. Sign-off figures are from the last whole runs before revision 2: the
group's second layout (flow of commit 5534297) and the top's run I (RTL 4a5d206, flow
1786485). Flow figures before detailed route rest on estimated parasitics, and at the top
on the group's abstract views, so they are estimates; the macros have only a typical view.

| target (specification) | limit | measured | where from |
|---|---|---|---|
| port throughput, no bank conflicts | at least 136 GB/s | 136.46 GB/s | bench `test=workload` (`make test`) |
| DMA bank to memory, both directions running | at least 17 GB/s | 17.06 GB/s | bench `test=workload` |
| DMA memory to bank, both directions running | at least 17 GB/s | 17.06 GB/s | bench `test=workload` |
| read latency without contention | at most 7 cycles | 5 cycles | bench `test=workload` |
| mutants, top (all / control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; both survivors proved equal at the ports | `make mutants`, `make mutant-proofs` |
| mutants, bank group (all / control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20, with the feed-through bench | `make mutants` |
| line and branch coverage, top | 90% | 99.53%, 98.78% | `make mutants` |
| every `spine_out_` bit equal to its input, each cycle, in reset and shift | pass | pass, and fails on four hand-built faults | `tb/spm_group_feed_tb.sv` under `make mutants` |
| group die | at most 17,000 um2 | 16,976 um2 (230.256 x 73.728 um) | run N |
| group global route | no overflow | 0 (run N); 0 on the fixed floorplan: setup -26.2 ps, hold -3.9 ps at FF (run Y); with the west mouth capped, setup -88.3 ps, hold -14.8 ps at FF (run Z2); 25 and 55 gcells with a lower density or both mouths capped (runs Z, Z3) | `runs/spm_group_feed.rst`, runs N, Y, Z, Z2, Z3 |
| group detailed route | no violation | 0 after 41 rounds (2 h 42 min on twelve threads, run N); on the fixed floorplan 4 after 41 rounds (2 h 22 min, run Z2), against 39, 143 and 147 after 14 rounds (runs X, Y, Z2) | `runs/spm_group_feed.rst`, runs N, X, Y, Z2 |
| group setup and hold, routed | met | sign-off: setup -64.1 ps at SS (591 ends), return outputs -61.4 ps, hold -8.4 ps at FF (66 ends); at global route -48.4 ps and -9.1 ps | run N |
| whole sign-off, bank group | SIGNOFF PASS | SIGNOFF FAIL on run Y's capped routes without clean-up or ECO (flow of commit ddfc6a5): routing, DRC and LVS shorts from 143 router violations, clock slew 101 ps at TT on four pins; slack (-68.2 ps setup, -3.1 ps hold), slew and record open; grid, IR, LVS opens, equivalence and gate-level simulation pass. Run N before it failed on its cut-off ground rail | `runs/spm_group_feed.rst`, `runs/spm_group/signoff_run_y_final.txt` |
| whole sign-off, top | SIGNOFF PASS | not run on the revision-2 RTL; run I read SIGNOFF FAIL (11 checks) | `runs/glen_spm_route.rst`, `runs/signoff.csv` |
| top global route | no overflow | 70 gcells (run J9, the committed flow), 327 (run J8), 790 (run J7), 422 (run J5); 399,695 in run I; M7 over the groups 41 to 76% in every gcell row (J9), the worst cut of the south strip 98.1% of M4 (run J9) | `runs/glen_spm_revision2.rst`, runs J8 and J9 |
| clk_core skew through the hierarchy | 100 ps | 121.0 ps at SS and 60.1 ps at FF on global-route parasitics (run J9); 130.2 and 59.9 ps (run J8) | `runs/glen_spm_revision2.rst`, runs J8 and J9 |
| static IR drop per rail, both levels summed | 3% | not summed: no top IR figure yet | `make ir-sum` |
| top scan shift and four-state reset, final netlist | pass | pass on run I (37 chains, 36,275 flops) | `make gatesim-top`, run I |
| top rule report | pass | fail on run I: 459 trunk wires off M6 and M7, 357 shapes in reserved M7 tracks | `make rule-report-top`, run I |
| flat timing of both levels, SS and FF, both modes | met | fail on run I: setup -1,664 ps, hold -275 ps | `make flat-timing`, run I |
| top channels | at most 12 um | 11.904 um between rows, 11.952 um between columns | `make partition-outline`, run I |
| SLVT share | at most 25% of cells | 4.6% group, 8.5% top, 6.2% of all (run I); 4.7% group at global route (run N), 4.9% (run Y), 9.3% top (run J8) | `make slvt-share` |
| cells at synthesis, top's own | bar 174,000 (1.5 x 116,000) | 58,289 | run I |
| cells at synthesis, group | bar 45,000 (1.5 x 30,000) | 14,827 with the feed-through buffers | run K |
| hand-off views and their check against flat timing | within 10 ps | built; 12 of 12 comparisons fail on run I's databases (view optimistic by 12 to 59 ps) | `make views` |

## Open items

- Group: the last 3 detailed-route violations of run Z2 after a clean-up round (M3 against
  the supply pads of rail-to-strap via stacks in the east mouth), then the routed ECO
  (`flow/spm_group/eco.tcl`), the final stage and the whole sign-off; none has run on the
  fixed floorplan with clean routes. Run Z2 misses setup by 88.3 ps at global route on a
  few return, lane request and scan paths, which the ECO has to take. Placement alone has
  not removed the load on the mouths: capping one moves the violations to the other, and
  capping both or lowering the density overflows global route (runs Z, Z2, Z3). Thinning
  the via stacks in the mouths was not tried. One clock leaf joins return registers 40 um
  from its buffer, which broke the clock slew limit at TT in run Y's sign-off.
- Top: 70 gcells of overflow in run J9 (M6 42, M7 20, M4 7, M2 1), under G6's south edge
  (G7's return bits), in a hub cluster at x 107 to 111 um and at the hub's east edge; the
  south strip's worst cut uses 98.1% of M4 against the plan's 80%. On global-route
  parasitics the return from G7 misses by 95 ps and the queue-to-stage path by 85 ps; skew
  through the hierarchy is 121.0 ps at SS. Hold repair after the tree adds 12,282 buffers.
  IR drop with VDD and VSS alternating on M6, the rule report and detailed route were not
  run on J9, which ran on the group's global-route views.
- The group's timing views are optimistic against flat timing (12 to 59 ps on run I): one
  clock-to-output table per output and setup figures written with ideal input drivers.
- Everything else in `signoff/pending` stands until both levels are signed off again.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): the testbench and the mutants at both levels through `signoff`, the proofs of the top's two surviving mutants, the reference model's own test, the bank group through synthesis, floorplan and placement, the floorplan and scan check, and the early sign-off of both levels |
| `make model` | the two Murphi protocol models under rumur (outside CI, about four minutes) |
| `make group-place`, `make group-grt`, `make group-final` | the bank group's flow by stage; each stage reruns when the content of its inputs changed |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-grt`, `make top-final` | the top's flow by stage to GDS, with the group's abstract from `make group-abstract` |
| `make gatesim-top`, `make layout-top-checks` | the project's own checks on the top's final database |
| `make gatesim-group`, `make layout-group-checks`, `make layout-cases` | the project's own checks on the group's final database, and their bad inputs |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the own checks; hours, outside CI |
| `make views`, `make views-cases` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF, SDC, manifest) and the check of the group's view against flat timing, and their bad inputs |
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
