# Glen-SPM

Glen-SPM is the shared scratchpad memory of one accelerator cluster. Sixteen accelerator
ports and four DMA movers reach 32 banks of 512 x 64 bits, held in eight copies of one
hardened bank group (`spm_group`, eight `fakeram_256x64` macros each) under the top
(`glen_spm`), which holds the port registers and flow control, the ownership table, the
AHB-Lite registers and the translation unit with its TLB and DMA movers. The process is
ASAP7 and the core clock 1,066 MHz (938 ps). The specification is `doc/plan.rst`, and what
is seen at the ports and registers is specified in `doc/interface.rst`.

<img src="runs/glen_spm_place.png" width="300" alt="Top level placed, the eight bank groups as abstracts, the hub at the south-west corner and the translation unit beside the notch">

The design is **not signed off**. Both levels are placed at full size on the designed
floorplan, and the top's placed timing is within the 5% allowed. The bank group is routed
to GDS and its sign-off reads SIGNOFF OPEN, with two small misses (`signoff/pending`,
`runs/spm_group_signoff.rst`). The top has no route yet: its global route still overflows (`runs/glen_spm_placed.rst`).

## Targets and results

Figures come from the runs named in the last column. The bench, mutant and coverage
figures are from commit d5f9ba2. The group's layout and sign-off were built with the flow of
commit 5534297 on the group RTL that is still current. The top's runs D to F used the RTL of
commit f97f678 and the flow of commit b6c45e9; the one later RTL change (the R buffer's
enables, d5f9ba2) has not been placed yet. Flow figures before detailed route rest on
estimated parasitics, and at the top on the group's abstract views, so they are estimates;
the macros have only a typical view.

| target (specification) | limit | measured | where from |
|---|---|---|---|
| port throughput, no bank conflicts | at least 136 GB/s | 136.46 GB/s | bench `test=workload` (`make test`) |
| DMA bank to memory, both directions running | at least 17 GB/s | 17.06 GB/s | bench `test=workload` |
| DMA memory to bank, both directions running | at least 17 GB/s | 17.06 GB/s | bench `test=workload` |
| read latency without contention | at most 7 cycles | 5 cycles | bench `test=workload` |
| mutants, top (all / control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `make mutants` |
| mutants, bank group (all / control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make mutants` |
| line and branch coverage, top | 90% | 99.5%, 98.8% | `make mutants` (coverage runs with the mutants) |
| whole sign-off, bank group | SIGNOFF PASS | SIGNOFF OPEN: setup -1.7 ps on 1 endpoint, 3 slew pins at 0.322 ns, both in `signoff/pending` | `runs/spm_group_signoff.rst`, `runs/signoff.csv` |
| group static IR drop, sign-off | 0.75% per rail | VDD and VSS pass (VSS 0.27%) | `runs/spm_group_signoff.rst` |
| group hold, sign-off | met | +2.0 ps | `runs/spm_group_signoff.rst` |
| group scan shift and four-state reset, final netlist | pass | pass: 4 chains of 680 flops | `make gatesim-group` |
| group utilization, final | 46% planned | 50.1% | `make layout-group-checks` |
| group clock trunk on M5 and M6 | no wire off its layers | 8 wires off them near the root buffers | `make layout-group-checks` |
| top setup at SS, placed (ideal clocks) | within about 47 ps | -15.4 ps (replica loop -1.2 ps, was -89.1 ps) | `runs/glen_spm_placed.rst`, run F |
| top channels | at most 12 um | 11.904 um between rows, 11.952 um between columns | `make partition-outline`, run F |
| top global route | no overflow | 558,195 gcells of overflow (2.6 million in run C) | `runs/glen_spm_placed.rst`, run F |
| clk_core skew through the hierarchy | 100 ps | 193 ps at SS, 116 ps at FF before repair (90 and 88 ps on run D's placement) | `runs/glen_spm_placed.rst`, run F |
| SLVT share | at most 25% of cells | 4.6% group, 9.6% top placed, 6.4% of 234,378 cells in all | `make slvt-share`, run F |
| cells at synthesis, top's own | bar 60,000 | 57,732 | `runs/glen_spm_placed.rst`, run D |
| cells at synthesis, group | bar 66,000 | 13,455 | `runs/spm_group_trial.rst` |
| scan chains | at most 1,000 flops | 37 chains of 981 | `runs/glen_spm_placed.rst` |
| static IR drop per rail, both levels summed | 3% | not measured (no top IR run) | |
| whole sign-off, top | SIGNOFF PASS | not run (no route) | |

## Open items

- Top routing. With the router's M6 rule worked round, global route of the top still
  overflows by 558,195 gcells, over the middle 189 um of each group, where the groups' pins
  put 13.8 trunks per um on 11.3 free M7 tracks, and in the south strip by the hub. Spreading
  the group's pins over its whole edge is the next change. After that come repair after the
  tree (stopped after 650 moves so far), detailed route, GDS and the top's sign-off. Until then the top's own checks (flat timing, scan shift,
  four-state reset, rule report, the IR sum) have nothing to read and stand in
  `signoff/pending`.
- Bank group: setup -1.7 ps on one input path and three slew pins at 0.322 ns, which the
  routed ECO (threshold swaps only) cannot rebuffer, and 8 clock trunk wires off M5 and M6
  near the root buffers.
- The top's clock tree: on run F the leaf trees behind port 6's slot gates spread to 193 ps
  of skew at SS, and setup repair after the tree stayed at -302.8 ps on the clock gates of
  the translation unit's R buffer, whose enable came from `axi_rvalid`. Those entries now
  load through an enable instead (after run F, not yet placed).
- RTL freeze is not declared, because the top's layout may still call for RTL changes.
- Two mutants of the top survive: `glen_ahb_core.sv:79` (the core arms a cycle early while
  `recovering_sync` is high, which never meets a request) and `glen_xlat_slots.sv:422`
  (accept without valid). No legal stimulus at the ports has told either apart.
- The top's own cells are 57,732 at synthesis against the estimate of 20,000, inside the
  bar of 60,000 but with little room left; the translation unit and the hub hold most of it.
- The Murphi pipeline model still models the old input and skid registers and latency 4, and
  runs cut down to stay under five minutes; `doc/models.rst` lists what both models leave out.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): the testbench and the mutants at both levels through `signoff`, the reference model's own test, the bank group through synthesis, floorplan and placement, the floorplan and scan check, and the early sign-off of both levels |
| `make model` | the two Murphi protocol models under rumur (outside CI, about four minutes) |
| `make group-place`, `make group-grt`, `make group-final` | the bank group's flow by stage; each stage reruns when the content of its inputs changed |
| `make top-synth`, `make top-place`, `make top-grt` | the top's flow by stage, with the group's abstract from `make group-abstract` |
| `make gatesim-group`, `make layout-group-checks`, `make layout-cases` | the project's own checks on the group's final database, and their bad inputs |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the own checks; hours, outside CI |

Builds go to `build/`, which may be a link to a cache folder.

Tools the project needs, all as installed on the chip machine: `signoff` (the project's
sign-off, configured in `signoff/`; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (read_slang built in), Verilator 5, Python 3,
KLayout, Icarus Verilog for the gate-level checks, and rumur with a C compiler for `make model`
(Debian package `rumur`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks, by level |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `doc/` | plan, interface, design review, integration notes, models |
| `runs/` | the table of runs, run records, layout pictures and report excerpts |
| `scripts/` | the project's own checks and small utilities |
| `tests/cases/` | inputs the project writes for its own tests |
