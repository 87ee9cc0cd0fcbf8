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
now avoids. On the fixed floorplan the committed flow (placement density 0.40) reaches
global route without overflow at -26.2 ps setup and -3.9 ps hold at FF (run Y), and
detailed route, stopped after fourteen rounds, leaves 39 to 143 violations in the south
rows (runs X and Y), which a clean-up stage reroutes. In run X it left one, which the
flow now avoids; in run Y it did not converge and was stopped. Run Y's capped routes, taken
through the final stage without clean-up or ECO, read SIGNOFF FAIL: grid, IR and LVS opens
now pass, and routing, DRC, LVS shorts, slack, slew and clock slew fail
(`runs/spm_group_feed.rst`, `runs/spm_group/signoff_run_y_final.txt`). The top has been taken through its tree and global
route on the group's new floorplan with 327 gcells of overflow left (run J8, the
committed flow, on views from run X's global route; `runs/glen_spm_revision2.rst`).

## Targets and results

Figures come from the runs named in the last column. Bench, mutant and coverage figures are
from commit dae617a (RTL of commit 3c2e848, bench with the directed cases of requests that meet). The group's revision-2 figures are from run N
(flow of commit c825ea8, routed, sign-off before the ECO) and runs X and Y (flows of commits 0ba0ec7
and 6e3694a, global and detailed route); the top's from runs J5 (flow of commit c57d120) and J7 (flow of commit
3972916), both with the group's run N views, and J8 (flow of commit 0ba0ec7) with views from run X's
global route. Sign-off figures are from the last whole runs before revision 2: the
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
| group global route | no overflow | 0 (run N); 0 on the fixed floorplan: setup -27.1 ps, hold +1.3 ps at FF (run X); setup -26.2 ps, hold -3.9 ps at FF (run Y) | `runs/spm_group_feed.rst`, runs N, X and Y |
| group detailed route | no violation | 0 after 41 rounds (2 h 42 min on twelve threads, run N); on the fixed floorplan 39 (run X) and 143 (run Y) after 14 rounds, run X 1 after its first clean-up round, run Y's clean-up not ended | `runs/spm_group_feed.rst`, runs N, X and Y |
| group setup and hold, routed | met | sign-off: setup -64.1 ps at SS (591 ends), return outputs -61.4 ps, hold -8.4 ps at FF (66 ends); at global route -48.4 ps and -9.1 ps | run N |
| whole sign-off, bank group | SIGNOFF PASS | SIGNOFF FAIL on run Y's capped routes without clean-up or ECO (flow of commit ddfc6a5): routing, DRC and LVS shorts from 143 router violations, clock slew 101 ps at TT on four pins; slack (-68.2 ps setup, -3.1 ps hold), slew and record open; grid, IR, LVS opens, equivalence and gate-level simulation pass. Run N before it failed on its cut-off ground rail | `runs/spm_group_feed.rst`, `runs/spm_group/signoff_run_y_final.txt` |
| whole sign-off, top | SIGNOFF PASS | not run on the revision-2 RTL; run I read SIGNOFF FAIL (11 checks) | `runs/glen_spm_route.rst`, `runs/signoff.csv` |
| top global route | no overflow | 327 gcells (run J8, the committed flow on the group's new floorplan), 790 (run J7), 422 (run J5); 399,695 in run I; M7 over the groups 41 to 76% in every gcell row, the worst cut of the south strip 97.7% of M4 (run J8) | `runs/glen_spm_revision2.rst`, run J8 |
| clk_core skew through the hierarchy | 100 ps | 130.2 ps at SS and 59.9 ps at FF on global-route parasitics (run J8); 117.4 and 51.0 ps (run J7) | `runs/glen_spm_revision2.rst`, runs J7 and J8 |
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

- Group: a detailed route without violations on the fixed floorplan, then the routed ECO
  (`flow/spm_group/eco.tcl`), the final stage and the whole sign-off; none has run on the
  fixed floorplan. The violations that detailed route leaves sit in the south rows at x 70
  to 90 um (run Y: 125 of 143), on the banks' write data selects and against the M3 pads of
  the rail-to-strap via stacks. The clean-up stage (`flow/spm_group/route_clean.tcl`) took
  run X from 39 to 1 in one round; in run Y it stood at 115 when the router stopped on a
  pin without access point, which the stage now handles. Run N's ECO figures (flavour
  swaps alone -42.8 ps from -64.1 ps) are the only routed ECO figures so far.
- Top: 327 gcells of overflow in run J8 (M6 192, M7 128, M4 6, M2 1, none on M3), in the
  stage register rows under G0 and G3 and round the notch's corner; the south strip's
  worst cut uses 97.7% of M4 against the plan's 80%. On global-route parasitics the return
  from G7 misses by 112 ps, the queue-to-stage path by 115 ps and the hub loops by 31 to
  47 ps; skew through the hierarchy is 130.2 ps at SS, set by one lockup latch at 722 ps.
  Hold repair after the tree adds 12,012 buffers. J8 ran on the group's global-route
  views, so its timing moves again with routed ones.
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
