# Glen-SPM

Glen-SPM is the shared scratchpad memory of one accelerator cluster. Sixteen accelerator
ports and four DMA movers reach 32 banks of 512 x 64 bits, held in eight copies of one
hardened bank group (`spm_group`, eight `fakeram_256x64` macros each) under the top
(`glen_spm`), which holds the port registers and flow control, the ownership table, the
AHB-Lite registers and the translation unit with its TLB and DMA movers. The process is
ASAP7 and the core clock 1,066 MHz (938 ps). The specification is `doc/plan.rst`, and what
is seen at the ports and registers is specified in `doc/interface.rst`.

<img src="runs/glen_spm_place.png" width="300" alt="Top level placed, the eight bank groups as abstracts, the hub at the south-west corner and the translation unit beside the notch">

The design is **not signed off**. Both levels have a GDS and a whole sign-off run. The
bank group reads SIGNOFF OPEN with two small misses (`signoff/pending`,
`runs/spm_group_signoff.rst`). The top went through its first full pass (run I): placed
at -0.3 ps, a clock tree with 93 ps of skew through the hierarchy, then a global route that
still overflows by 399,695 gcells and two detailed route rounds that leave 167,056
violations, to GDS and sign-off (`runs/glen_spm_route.rst`). Its whole sign-off reads SIGNOFF FAIL: 18 checks pass (bench, mutants, coverage, equivalence, crossings, gate-level simulation, structure, placement, power among them) and 11 fail, nearly all from the routing overflow (`signoff/pending`).
The RTL is frozen at commit 4a5d206 (`doc/plan.rst`, RTL freeze).

## Targets and results

Figures come from the runs named in the last column. The bench, mutant and coverage
figures are from commit 4a5d206, the frozen RTL. The group's layout and sign-off were
built with the flow of commit 5534297 on the group RTL that is still current. The top's
run I used the RTL of commit 4a5d206 and the flow of commit 1786485 (the later commit c15a63e changes only the final stage and the sign-off configuration, after the run). Flow figures
before detailed route rest on estimated parasitics, and at the top on the group's
abstract views, so they are estimates; the macros have only a typical view.

| target (specification) | limit | measured | where from |
|---|---|---|---|
| port throughput, no bank conflicts | at least 136 GB/s | 136.46 GB/s | bench `test=workload` (`make test`) |
| DMA bank to memory, both directions running | at least 17 GB/s | 17.06 GB/s | bench `test=workload` |
| DMA memory to bank, both directions running | at least 17 GB/s | 17.06 GB/s | bench `test=workload` |
| read latency without contention | at most 7 cycles | 5 cycles | bench `test=workload` |
| mutants, top (all / control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; both survivors proved equal at the ports | `make mutants`, `make mutant-proofs` |
| mutants, bank group (all / control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make mutants` |
| line and branch coverage, top | 90% | 99.5%, 98.8% | `make mutants` (coverage runs with the mutants) |
| whole sign-off, bank group | SIGNOFF PASS | SIGNOFF OPEN: setup -1.7 ps on 1 endpoint, 3 slew pins at 0.322 ns, both in `signoff/pending` | `runs/spm_group_signoff.rst`, `runs/signoff.csv` |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 18 pass; macros, grid, routing, ir, drc, lvs, slack, clocks, electrical, sdc and levels fail, each in `signoff/pending` | `runs/glen_spm_route.rst`, `runs/signoff.csv`, run I |
| group static IR drop, sign-off | 0.75% per rail | VDD and VSS pass (VSS 0.27%) | `runs/spm_group_signoff.rst` |
| static IR drop per rail, both levels summed | 3% | not summed: the top's IR check did not count run I, whose trunk buffers had their supply pins on no net | `make ir-sum`, run I |
| group hold, sign-off | met | +2.0 ps | `runs/spm_group_signoff.rst` |
| group scan shift and four-state reset, final netlist | pass | pass: 4 chains of 680 flops | `make gatesim-group` |
| top scan shift and four-state reset, final netlist | pass | pass: 37 chains, 36,275 flops, longest 981, then reset and a functional check; no control output unknown after reset | `make gatesim-top`, run I |
| group utilization, final | 46% planned | 50.1% | `make layout-group-checks` |
| group clock trunk on M5 and M6 | no wire off its layers | 8 wires off them near the root buffers | `make layout-group-checks` |
| top rule report (trunk layers, padding, reserved tracks) | pass | fail: 459 trunk wires off M6 and M7, 357 shapes in reserved M7 tracks; padding passes | `make rule-report-top`, run I |
| top setup at SS, placed (ideal clocks) | within about 47 ps | -0.3 ps (replica loop -0.3 ps, was -89.1 ps in run C) | `runs/glen_spm_route.rst`, run I |
| top setup and hold after the tree's repair | met | -48.6 ps at SS, -79.0 ps at FF | `runs/glen_spm_route.rst`, run I |
| clk_core skew through the hierarchy | 100 ps | 93.3 ps at SS, 93.7 ps at FF after the tree; flat on the routed top 462 ps (SS) and 412 ps (FF) | `runs/glen_spm_route.rst`, `make flat-timing`, run I |
| top channels | at most 12 um | 11.904 um between rows, 11.952 um between columns | `make partition-outline`, run I |
| top global route | no overflow | 399,695 gcells of overflow (2.6 million in run C) | `runs/glen_spm_route.rst`, run I |
| top detailed route | no violation | 167,056 after two rounds | `runs/glen_spm_route.rst`, run I |
| flat timing of both levels, SS and FF, both modes | met | fail: setup -1,664 ps (SS), hold -275 ps (FF) in the functional mode; shift setup passes, shift hold -173 ps (FF) | `make flat-timing`, run I |
| SLVT share | at most 25% of cells | 4.6% group, 8.5% top, 6.2% of 254,118 cells in all | `make slvt-share`, run I |
| cells at synthesis, top's own | bar 60,000 | 58,289 | run I |
| cells at synthesis, group | bar 66,000 | 13,455 | `runs/spm_group_trial.rst` |
| scan chains | at most 1,000 flops | 37 chains of 981 | `make top-place`, run I |

## Open items

- Top routing. Global route still overflows by 399,695 gcells, over the middle of each
  group that has another above it, where the group's pins put 13.8 trunks per um on 11.3
  free M7 tracks, and in the south strip by the hub. The routed estimates put the clock
  skew at 372 ps and setup at -1,205 ps through the detours, and the detailed route keeps
  167,056 violations. A group trial with its pins spread over the whole south edge routes
  without loss inside the group and brings the trunks to 11.9 per um
  (`runs/spm_group_pins_trial.rst`); it goes in with the next group layout, then the
  south strip's share.
- Top sign-off (run I): beyond the routing, the trunk and return chain buffers had their
  supply pins on no net (global_connect skips dont_touch cells), so the grid check failed
  and the IR check could not count the top, and with it the IR sum of both levels. The
  final stage clears the flag since; it has not been rerun. `scan_out` has no
  functional-mode budget in the sign-off configuration.
- Clock tree: the registers `u_spine_east/req_valid[8..15]` hang on a far register tap,
  because a tile of fewer than 12 registers joins the nearest tap however far it is. Their
  scan paths miss hold by up to 79 ps after repair.
- Bank group: setup -1.7 ps on one input path and three slew pins at 0.322 ns, which the
  routed ECO (threshold swaps only) cannot rebuffer, and 8 clock trunk wires off M5 and M6
  near the root buffers.
- No routed ECO of the top yet (`make top-eco` exists but was not run on run I).
- The top's own cells are 58,289 at synthesis against the estimate of 20,000, inside the
  bar of 60,000 but with little room left; the translation unit and the hub hold most of it.
- The Murphi pipeline model runs in two scopes with the slots renamed to stay under five
  minutes; `doc/models.rst` lists what both models leave out.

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
