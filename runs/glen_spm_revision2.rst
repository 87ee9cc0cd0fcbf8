Top level on the fed-through groups
===================================

Revision 2 of the plan feeds the spine through the groups, so the top no longer builds
buffer chains over them. The flow now puts a repeater at each pin's x in the strip under
the notch for the hop from G2 to G6, keeps every net between a spine stage and a group and
between two groups from repair, splits the column merges into two-input ORs under the
groups' pins as before, and holds the hub's three-input ORs under G0's pins during global
placement. The south strip is 100 um tall instead of 64, so the die is 525.0 x 647.7 um
with the notch's corner at (274.8, 380.7) um. The AHB registers, the notch's input
registers (desc_data among them) and the tree's strays get the fixes listed in
``doc/design_review.rst``. All runs use the RTL of commit 3c2e848 and six threads, with
the group's views of its global-routed database (runs f and K in
``spm_group_feed.rst``).

Placement
---------

Run J placed at -4.5 ps at SS with ideal clocks (the replica loop), and hold was met. The
budgets at placement:

======================== =========== ======== =============================================
path                     slack (ps)  wire     end points
======================== =========== ======== =============================================
replica loop             -4.5        202 um   port 14 head pointer to port 2 slot valid
queue to spine stage     +5.2        596 um   port 9 head pointer to the east stage
spine stage to G7        +283.6      469 um   through G0, G1, G2, the hop and G6
spine stage to G5        +516.8      177 um   through G3 and G4
return from G7           +56.1       628 um   G7 to the hub's output register
DMA return               +0.9        787 um   G7 to the hub
======================== =========== ======== =============================================

The top has 74,962 cells of its own when placed (taps left out), 1,464 of them hop
repeaters.

Clock tree and hold
-------------------

The first tree (run J) balanced the top's leaves to the earliest register in the group's
view, 116.7 ps at FF, while the group's port budgets count from its mean arrival, 178.6 ps.
Every G0 and G3 input then missed hold by up to 104 ps, and hold repair stopped at its
limit after 19,400 buffers (RSZ-0060). The views now carry each corner's mean arrival
(``spm_group_<corner>.insertion``). Run J2 balanced to it, but its target stayed at the
arrival of nine tenths of the top's registers, 618.9 ps at SS, while the groups' registers
came at up to 678.8 ps, and hold repair still added 18,064 buffers. The target now is at
least the latest group's registers. The views of the global-routed group also took the
platform's clock wire estimate, the same at every corner, which put the fast insertion at
178.6 ps against 228.0 ps slow, so the groups came 40 ps late at FF when balanced at SS.
With the M5 estimate the group's tree was built with, the views read 179.1 ps slow and
127.7 ps fast. Run J3 has both fixes.

Run J3 balanced at SS to 679.6 ps with 2,550 delay buffers. After the tree, before
repair, the groups' registers came at 598 to 612 ps at SS against the top's mean of 596 ps
(skew through the hierarchy 106.6 ps, top registers alone 98.0 ps) and at 413 to 419 ps at
FF against 390 ps (41.4 ps). Hold repair then added 16,319 buffers, and left -10.6 ps at FF
(setup -89.7 ps at SS, placement parasitics). The worst hold ends before repair are the
accelerator and AHB input registers, whose port budgets allow a minimum input delay of
0 ps from the mean clock arrival, and the scan paths of the translation unit. That many
hold buffers is still the open question from run I (10,793 there), and it is not answered
here: the count by kind of end point was not taken.

Global route
------------

Run J2 ended its global route with 132,211 gcells of overflow, against 399,695 in run I:

====== ========= ========== =========
layer  run I     run J2     run J3
====== ========= ========== =========
M2     not kept  38,284     38,051
M3     not kept  268        229
M4     not kept  43,214     43,826
M5     not kept  386        623
M6     not kept  48,952     45,763
M7     not kept  1,107      1,263
total  399,695   132,211    129,755
====== ========= ========== =========

Over the groups M7 now carries the return and little else, so the climb that run I could
not route is gone. What is left runs east and west, on M2, M4 and M6. Run J2's stage
stopped in the project's congestion report (a real capacity summed with incr, fixed since)
after the route itself had finished, so its database and the report by region were lost.

Run J3's report by region (``runs/glen_spm/revision2/5_1_grt_congestion.rpt``, at most
about 80% planned):

=============================================== ============ ==================== =========
region                                          layer        use (worst row/cut)  overflow
=============================================== ============ ==================== =========
over G0                                         M7           80.6% (85.5%)        770
over G1, G2, G4, G6                             M7           71 to 76%            0
over G3                                         M7           74.1% (79.8%)        171
over G5, G7                                     M7           41%                  0
west strip                                      M3, M5, M7   38, 32, 42%          0
strip under the notch and logic row             M5, M7       38% (99.9%), 50%     0, 7
south strip, hub to G3                          M2           76.3% (90.7%)        10,254
south strip, hub to G3                          M4           77.6% (99.0%)        14,721
south strip, hub to G3                          M6           84.3% (91.2%)        5,219
=============================================== ============ ==================== =========

2,600 nets cross the cut at G3's west edge, against the 2,815 of run I. The worst cut on
every layer is at x 151 to 153 um, the hub's east edge, which is the cut that V1-1 was
about. The hub's merge ORs now stand under G0's pins, but the west spine stage's registers
also sit under G0's pins, so the inputs of the half of them east of the hub cross that edge
too: about 3,300 nets there by that count, which no revision-2 figure allowed for. The map
of this run (since replaced by run J5's) showed the rest of the overflow in the hub itself
and along G0's and G3's south edges, where the spine stages and the merge ORs meet the
groups' pins, and none over the upper groups.

Timing on the global route's parasitics follows the detours in the south strip: setup
-380.0 ps at SS (queue head to the east stage, 576 um), the return from G7 -218.7 ps, hold
-122.8 ps at FF, and 231 ps of skew through the hierarchy. The spine to G7 is met
(+2.4 ps over 513 um), the spine to G5 by 140 ps.

Next, at the cause: the west stage's inputs that cross the hub's east edge (the stage
registers east of the hub could take their inputs from a copy of the queue heads' drivers
placed at the edge, or the hub could move east under G0), then the hub's own density, and
the count of hold buffers by kind.

South strip at 125 um
---------------------

The plan grows the south strip until no cut exceeds 80%, so run J4 took it from 100 to
125 um (die 525.0 x 672.8 um), with everything else as in run J3. Global route kept
114,666 gcells of overflow (M2 34,768, M4 35,961, M6 42,193, M7 1,050). Over the
crossing M2, M4 and M6 fell to 70.9%, 69.9% and 72.0%, but the worst cut, at the hub's
east edge, is still at 95.6% of M4 (M6 77.4%, M2 84.2%), with 23,338 gcells of overflow
between the hub and G3 against 30,194 in run J3
(``runs/glen_spm/revision2/5_1_grt_congestion_J4.rpt``). Most of the overflow is
therefore in the hub and along G0's and G3's south edges, which the strip's height does not
reach, and the next change is to the hub's placement and the west stage's inputs, not the
strip. Skew through the hierarchy after the tree was 125.6 ps at SS and 47.0 ps at FF. The
outline stays at 125 um for the next run, as the plan's remedy for the crossing.

Not run
-------

No detailed route, final stage, sign-off or own check was run on a revision-2 top. The
flat-timing, rule-report and IR figures in ``README.md`` are still run I's.

Run J5
------

The count of 3,300 nets at the hub's east edge does not hold. Each hub output is one net
to both spine stages (1,444 of them load nothing else in the stages), so it crosses that
edge once. The cause is where the flow put the two ends of every crossing. A west stage
register sits in the rows under G0 at its pin's x, its twin under G3 at the same offset
242 um east, in the same row. The last OR of the east merge under G3 and the hub's OR under
G0 that takes its output are likewise in one row. Each of these nets therefore asks for one
straight wire along the 7 um under the groups, which hold about 440 tracks of M2, M4 and
M6, and about 330 after the router's 25% reserve. Before placement, with the scripts of run
J4, 2,449 of the 2,598 nets between placed cells that cross x 268 um (the channel between
the columns) had their pins on both sides of it in y 118 to 125 um. Whatever the router
cannot keep there spills into the strip below and into the hub, which matches where runs J3
and J4 left their overflow, and a taller strip does not change it.

``flow/glen_spm/trunks.tcl`` now moves both ends of every crossing into one row of its own,
spread over the strip from just above the hub's two anchored blocks to 1 um below the stage
registers (58 to 120 um). The golden-ratio sequence picks the rows so that every cut sees
the crossings spread evenly:

* each hub net gets a BUFx6f repeater under the east stage register, and the west
  register's branch stays at the west end of the same row;
* the hub's three-input OR stays at the x of G0's pin and the last OR of the east merge at
  the x of G3's pin, both in the crossing's row. Those of ports 4-7 and of DMA read data
  keep to the upper half, because their outputs turn north again;
* the crossing nets are kept from repair during global placement, and the cells are
  released after it, so the placement stage's repair buffers each crossing along its row.

With these changes, 81 of the 2,598 nets crossing x 268 um had pins on both sides in those
7 um before placement. Global route then kept 422 of overflow, against 114,666:

=========================================== =========== =========== ===========
figure                                      run J3      run J4      run J5
=========================================== =========== =========== ===========
south strip                                 100 um      125 um      125 um
overflow M2                                 38,051      34,768      7
overflow M4                                 43,826      35,961      10
overflow M6                                 45,763      42,193      295
overflow M7                                 1,263       1,050       110
overflow, all layers                        129,755     114,666     422
overflow, south strip from the hub to G3    30,194      23,338      22
worst cut of the south strip, M2            90.7%       84.2%       84.6%
worst cut of the south strip, M4            99.0%       95.6%       97.2%
worst cut of the south strip, M6            91.2%       77.4%       84.3%
M7 over G0                                  80.6%       80.4%       76.0%
M7 overflow over G0                         770         557         0
nets across G3's west edge                  2,600       2,603       2,623
setup at SS after global route (ps)         -380.0      not kept    -118.0
hold at FF after global route (ps)          -122.8      not kept    -21.5
=========================================== =========== =========== ===========

The project's report by region is ``runs/glen_spm/revision2/5_1_grt_congestion_J5.rpt``,
with the budgets and summary beside it. The map of J5 (yellow for up to one track a gcell
over, red for more) showed what was left; ``glen_spm_congestion.png`` now holds J7's. Of the 422, M6 on the stage registers' rows under G0 and G3 holds
192, M7 in the hub 93, M6 and M7 in the strip under the notch 74, and 63 are scattered
elsewhere. The worst cut of the project's report is still at the hub's east edge, at 97.2%
of M4 at x 162.45 um, but the whole strip from the hub to G3 keeps only 10 of overflow on
M4.

.. image:: glen_spm_congestion.png
   :width: 300

The run used the RTL of commit 3c2e848, the views of the group's global-routed run N, the
flow of commit c825ea8 with the changes above, and three threads. Figures by stage:

=============== ========== ========== ========== ========== =========== ===========
stage           cells      setup SS   hold SS    hold FF    run time    note
=============== ========== ========== ========== ========== =========== ===========
synthesis       not kept   not judged not judged not judged 1 min 42 s
floorplan       not kept   not judged not judged not judged 7 min 51 s  grid 7 min 8 s
placement       84,021     -193.8     +18.5      +3.8       10 min 50 s ideal clocks
clock tree      101,883    -274.7     +5.6       -10.1      24 min 49 s 13,080 hold buffers
global route    101,883    -118.0     -19.5      -21.5      9 min 12 s  route 3 min 34 s
=============== ========== ========== ========== ========== =========== ===========

The tree balanced at SS to 668.9 ps with 1,609 delay buffers in two rounds. Skew through
the hierarchy was 90.7 ps at SS and 43.7 ps at FF before repair, and 94.5 ps and 40.2 ps on
the global route, against 125.6 ps and 47.0 ps in run J4. The budgets on the global
route:

======================== =========== ======== =============================================
path                     slack (ps)  wire     end points
======================== =========== ======== =============================================
replica loop             -61.6       277 um   port 12 head pointer to port 11 ready
DMA hold loop            -43.9       214 um   port 0 head pointer to the DMA write lane
queue to spine stage     -110.8      466 um   port 15 head pointer to the east stage
spine stage to G7        +210.6      466 um   through G0, G1, G2, the hop and G6
spine stage to G5        +442.8      180 um   through G3 and G4
return from G7           -61.1       534 um   G7 to the hub's output register
DMA return               -118.0      1,121 um G5 to the hub's DMA read register
======================== =========== ======== =============================================

The worst DMA return ends at ``u_hub/u_return/dmar_rdata[60]``, which the placer put in the
top logic row beside the movers, at (194.4, 455.8) um. The bit comes down the east column,
turns west at its crossing row and climbs again to the logic row. It missed by
193.8 ps already at placement, where run J had +0.9 ps over 787 um. The queue-to-stage path
now runs along its crossing row through the repeater, and went from +17.3 ps at placement
to +10.6 ps after the tree and -110.8 ps on the global route. Neither has been looked at
yet, nor has the count of hold buffers by kind of end point been taken.

Two earlier placements of J5 were stopped before the tree. Both stood the repeater under
the west register and left the east merge's ORs under G3. In the first, the crossing nets
were left to the placer's repair during global placement, whose buffers are free cells and
gathered in the top 20 um of the strip. In the second, they were kept from it, and repair
after placement buffered each net along its diagonal up to the groups' rows. Of about 2,600
nets across x 268 um, 1,431 and 1,345 had no pin below 100 um, against 872 in J5's
placement, which is about what an even spread over 58 to 120 um gives. We counted these on
the placed databases.

No detailed route, final stage, sign-off or own check was run on J5.

Run J6
------

Run J5's two worst budgets had different causes. We read them on J5's placed and routed
databases:

* The DMA return. All 128 of the hub's DMA read return registers (``dmar_rdata``) were
  placed in the top logic row by the movers that they feed, none in the south strip. A bit
  from the east column therefore came down its column, turned west along its crossing row to
  the hub's OR under G0 and climbed the whole west column inside the cycle that ends at the
  register (1,160 um at placement).
* The queue-to-stage path. On the worst path (port 15, 466 um) the crossing row with its
  repeater and five repair buffers took 271 ps, about what a repeated wire of 240 um costs.
  From the head pointer's output to the select gate's output took 576 ps, through five
  buffers and an inverter. The pointer sits in the queue control block at (128.6, 37.8) um,
  while the select gate had been pulled to the x of its bit's west stage register, at
  (253.4, 90.5) um, so the 79 loads of the select net spread over that span. The clocks cost
  another 74 ps against ideal clocks (launch at 699.3 ps, capture at 601.5 ps, with 23.5 ps
  of pessimism removed).

Run J6 made two changes, both during global placement only:

* ``trunks.tcl`` puts each DMA read return register beside its hub OR in the OR's crossing
  row, in the upper half of the strip.
* The 1,264 head selects (79 per port) were held in one block per port just above the queue
  control, at y 54.4 to 58.2 um, so that the span would lie on the single-bit nets after the
  selects.

The run started from J5's synthesis and floorplan, with J5's group views and three threads.
At placement both budgets improved as intended, but only the DMA return kept its gain on
the global route:

=============================== ============ ============ ============ ============
figure                          J5 placed    J6 placed    J5 routed    J6 routed
=============================== ============ ============ ============ ============
replica loop (ps)               -4.7         -4.7         -61.6        -164.7
DMA hold loop (ps)              +7.6         +1.9         -43.9        -171.8
queue to spine stage (ps)       +17.3        +152.3       -110.8       -322.0
DMA lanes to spine stage (ps)   +288.6       +231.1       +156.6       +66.4
spine stage to G7 (ps)          +312.6       +198.9       +210.6       +90.5
spine stage to G5 (ps)          +521.2       +390.5       +442.8       +319.0
return from G7 (ps)             +61.5        +54.3        -61.1        -107.5
DMA return (ps)                 -193.8       +176.9       -118.0       +165.8
setup at SS (ps)                -193.8       -39.5        -118.0       -322.0
hold at SS (ps)                 +18.5        +18.4        -19.5        -104.8
hold at FF (ps)                 +3.8         +3.7         -21.5        -81.2
skew through the hierarchy, SS  not judged   not judged   94.5 ps      139.4 ps
=============================== ============ ============ ============ ============

The DMA return now ends on a register in the strip (488 um from G7) and keeps +165.8 ps on
the global route. The head selects did not work. Global route kept 2,243 gcells of overflow
against J5's 422:

====== ======= =======
layer  run J5  run J6
====== ======= =======
M2     7       311
M3     0       578
M4     10      313
M5     0       155
M6     295     609
M7     110     277
====== ======= =======

We summed the overflow of J6's database by region. 1,221 gcells lie in the select block's
band (x below 160 um, y 53 to 62 um), 544 of them on M3 and 210 on M7, and 239 more in the
rest of the hub. The stage rows under G0 and G3 fell from 195 to 56, and the logic row and
the strip under the notch from 74 to 16. Another 615 (M6 382, M4 151) lie above the south
strip outside the logic row, and we have not located them further. The worst
queue-to-stage path now spends 384.7 ps in one AND2 of the select logic and its input wire
from a BUFx5 that drives 63 loads. The latest top register's clock (a hub slot register)
arrives at 767.0 ps at SS, against 708.8 ps for the latest after the tree, so the whole hub
lost timing. In the project's report the south strip from the hub to G3 keeps
M2, M4 and M6 at 76.1%, 70.5% and 75.0% (worst cuts 86.7%, 90.5% and 85.4% at x 162.45 um),
M7 over G0 is at 75.2%, and 2,624 nets cross G3's west edge.

The selects' block is therefore taken out of the scripts again. The register change in
``trunks.tcl`` stays, but it has been run only together with the block. The
queue-to-stage path still needs a shorter select net that does not pack 1,264 gates and
their outputs into one band of the hub. J6's reports were not copied into
``runs/glen_spm/revision2/``, since its overflow is worse.

=============== ========== ========== ========== ========== =========== ======================
stage           cells      setup SS   hold SS    hold FF    run time    note
=============== ========== ========== ========== ========== =========== ======================
placement       85,428     -39.5      +18.4      +3.7       12 min 4 s  ideal clocks
clock tree      101,876    -93.3      +3.4       -4.8       39 min 24 s 11,738 hold buffers
global route    101,876    -322.0     -104.8     -81.2      11 min 34 s overflow 2,243
=============== ========== ========== ========== ========== =========== ======================

The tree balanced at SS to 655.6 ps with 1,475 delay buffers in two rounds. Skew through the
hierarchy was 109.6 ps at SS and 44.0 ps at FF before repair, against J5's 90.7 ps and
43.7 ps. Setup repair after the tree took 1,412 s against J5's 515 s. The worst setup path
at placement and after the tree is the AHB read word (``u_regs/u_core/read_word``), not a
budget. No detailed route, final stage, sign-off or own check was run on J6, and the
congestion map was not drawn again.

Run J7: the committed top flow as one
-------------------------------------

J7 ran the committed top flow from placement (flow of this commit's parent with J5's
group views from run N, three threads, 65 minutes to global route): J5's crossing rows
with the DMA read return registers beside their ORs, without J6's select block.

=============== ========== ========== ========== ========== =========== ======================
stage           cells      setup SS   hold SS    hold FF    run time    note
=============== ========== ========== ========== ========== =========== ======================
placement       84,268     -4.3       +18.3      +3.8                   ideal clocks
clock tree      103,180    -92.3      -10.7      -9.4       43 min 19 s 14,070 hold buffers
global route    103,180    -142.9     -39.5      -24.7      9 min 58 s  overflow 790
=============== ========== ========== ========== ========== =========== ======================

====================== ========== ==========
budget at global route J5         J7
====================== ========== ==========
replica loop           -61.6      -39.6
DMA hold loop          -43.9      -36.3
queue to stage         -110.8     -71.8
return from G7         -61.1      -67.0
DMA read return        -118.0     +160.1
====================== ========== ==========

The DMA read return now meets with room, as J6 showed, and the other loops came out
better with the placement that the moved registers gave. The overflow rose from 422 to
790 gcells: M3 259, M6 306, M7 213. The M3 part is new and lies in one vertical column at
x 198 um from y 124 to 290 um, over G0 and G1, carrying the west return merge chain,
``column_rsp_rdata`` bits and a clock trunk (``clock_trunk_h_0_0_1_1``). There the global
router finds four free vertical tracks a gcell and needs five, and its layer assignment
put the excess on M3, which the group's routing view obstructs: the guide of
``chain_u_merge_west__0524__1_net`` runs on M3 from y 209.2 to 294.7 um at x 198.9 um,
straight over G1. Counted across G1 at y 247 um, the
guides climbing on M3, M5 and M7 number 10 to 15 in each 2 um of x over most of the group,
but 18 to 20 in every other 2 um between x 190 and 206 um, 71 of them merge chain nets,
against about 14 free M7 tracks in 2 um (four a gcell) after the withheld tracks, the straps and the 5%
adjustment. The merge chain's climbs are denser there than the even spread of the
group's return pins would give. The cause is the group's pin order: the slots of the
south edge under the four macro pin channels go only to return and control pins
(``flow/spm_group/floorplan.tcl``, so that no spine input's feed-through runs up a
channel), and read from J7's placement, G1's south edge holds 22 to 24 return pins in
each 2 um at x 198 to 206 um, against 8 or 9 elsewhere. The same columns stand at x 48 to
56, 88 to 96 and 238 to 246 um; only the one at x 198 overflowed in J7, where a clock
trunk climbs as well. The return chains climb straight above their pins, so the fix is
either to spread the climbs sideways in the 12 um channels between the groups or to give
the group's channel slots no more return pins than its other slots; neither was run. The map
(``glen_spm_congestion.png``, ``make top-images`` on J7) shows it as the vertical line over
G0 and G1, and ``glen_spm_place.png`` is J7's placement.

Skew through the hierarchy was 117.4 ps at SS and 51.0 ps at FF on global-route parasitics
(110.5 and 43.2 after the tree), over the 100 ps limit at SS. The latest top register
(748.0 ps) is the lockup latch after ``u_regs/u_core/u_request_sync/stage1``, and the next
latest are the hub's slot registers behind their clock gates, near 715 ps. Hold repair
after the tree inserted 14,070 buffers. No detailed route, sign-off or own check was run
on J7.
The report excerpts are in ``runs/glen_spm/revision2/5_1_grt_*_J7.rpt``.

Run J8: the committed top flow on the group's new floorplan
-----------------------------------------------------------

The machine was replaced and every build folder with it, so J8 ran the top from synthesis
(three threads, about 80 minutes to global route) on views written from the group's run X
at global route (``make group-abstract GROUP_ABSTRACT_STAGE=5_1_grt``): the group's fixed
floorplan, whose pins J7's views from run N did not have, and a clock insertion of
160.7 ps at SS against run N's routed 179.3 ps. The flow was the committed one with one
change, which placed each return chain OR at its bit's rank in an even spread of the
group's return pins (``flow/glen_spm/trunks.tcl``), to take the climbs away from the
column at x 198 um. Run J7b repeated J8 from its floorplan without that change, and its
global-route database is the same to the byte: the chain ORs are placed with status
PLACED, and global placement's initial solve takes no account of where they stand, so
the change did nothing and was dropped. What the chains do above the pins is decided by
global placement alone.

=============== ========== ========== ========== ========== ======================
stage           cells      setup SS   hold SS    hold FF    note
=============== ========== ========== ========== ========== ======================
placement       84,127     -3.1       +18.8      +3.9       ideal clocks
clock tree      100,503    -73.3      +2.7       -0.1       12,012 hold buffers
global route    100,503    -153.1     -16.0      -14.2      overflow 327
=============== ========== ========== ========== ========== ======================

====================== ========== ==========
budget at global route J7         J8
====================== ========== ==========
replica loop           -39.6      -46.9
DMA hold loop          -36.3      -30.5
queue to stage         -71.8      -114.8
return from G7         -67.0      -112.0
DMA read return        +160.1     +184.1
====================== ========== ==========

The overflow fell from 790 to 327 gcells: M2 1, M4 6, M6 192, M7 128, and none on M3.
The column over G0 and G1 is gone; with the change above shown to do nothing, this comes
from the group's new views, whose pins and timing both differ from run N's, and which of
the two moved it was not found. M7 over the groups reads 41 to 76% in every gcell row,
the west strip 41% of M7, the strip under the notch 50% of M7 with one M5 row at 99.9%,
and the south strip's worst cut (x 162 um) 86.7%, 97.7% and 85.4% of M2, M4 and M6,
against the plan's 80%. The map (``glen_spm_congestion.png``, ``make top-images`` on J8)
shows the remaining overflow in the stage register rows under G0 and G3 and round the
notch's corner, and ``glen_spm_place.png`` is J8's placement.

Timing is worse than J7's on the paths to and from the groups: the queue to stage by
43 ps and the return from G7 by 45 ps, and skew through the hierarchy reads 130.2 ps at
SS (59.9 ps at FF) against 117.4 ps, with the same lockup latch latest (721.9 ps). The
views from global route carry estimated parasitics and a shorter insertion, so these
figures move again once the group's routed views exist. No detailed route, sign-off or
own check was run on J8. The report excerpts are in
``runs/glen_spm/revision2/5_1_grt_*_J8.rpt``.

Run J9: clock cells and M6 supply lines
---------------------------------------

About 300 of J8's 327 gcells of overflow were clock nets, which the top routes on M6 and M7
only. The M6 supply pair (VSS and VDD 0.096 um apart every 10.8 um) blocked one whole gcell
row, and the stage gates, their delay chains and taps stood in those rows under G0 and G3,
at the top of the logic row and in the strip under the notch. The 32 ownership bank gates
each got three BUFx24 at one centroid, which stacked about 96 clock nets in one M7 column in
the hub. J9 makes three changes, run from J7b's synthesis with three threads on the same group views as J8 (75 minutes
from floorplan to global route):

* ``flow/glen_spm/cts.tcl``: a gate with at most 20 registers within 60 um drives them itself as ICGx5
  (119 gates); the tree builder added 1,553 buffers against 1,910.
* ``flow/glen_spm/post_cts.tcl``: after balancing and after repair, the clock cells are legalized with
  each M6 supply line, widened by 0.3 um, as a blockage (3,427 cells, largest move 16.6 um).
* ``flow/glen_spm/pdn.tcl``: VDD and VSS alternate on M6, 5.4 um apart; the grid check still reports
  every shape of both nets connected.

=================================== ================== ==================
figure at global route              J8                 J9
=================================== ================== ==================
overflow, gcells                    327                70
overflow on M2, M4, M6, M7          1, 6, 192, 128     1, 7, 42, 20
setup at SS (ps)                    -153.1             -157.0
hold at SS / FF (ps)                -16.0 / -14.2      -8.5 / -14.4
skew through the hierarchy, SS (ps) 130.2              121.0
cells                               100,503            100,649
hold buffers                        12,012             12,282
queue to stage / return G7 (ps)     -114.8 / -112.0    -85.0 / -95.0
=================================== ================== ==================

The stage rows, the logic row and the strip under the notch have no overflow left. What
remains is the row under G6's south edge (20 on M6, G7's return bits), a cluster in the hub
at x 107 to 111 um (20), the hub's east edge (6) and single gcells. The M7 adjustment was
kept at 5%, since only detailed route can show that M7 needs no margin. IR drop, detailed
route and the rule report were not run on J9.

Runs J10 and J11: trunk nodes, gate taps, M5 pairs and return chains
--------------------------------------------------------------------

We read J9's overflowed gcells against the nets in them. Five causes were found, and each
fix went into the flow (three threads, J9's group views, ``/var/cache`` build folder):

* ``flow/glen_spm/cts.tcl``: an H-tree node that fell on a group was placed 1 um off its
  edge, and its M6 leg then ran along the row that the return legs need. Nodes now sit 6 um
  off the edge, in the middle of the channel. On a copy of J9's tree this alone took
  overflow from 70 to 55 gcells, with none left under G6 or in the G3/G4 channel.
* ``flow/glen_spm/cts.tcl`` and ``balance.tcl``: the hub cluster was the balance delay
  chains ahead of the gates, not the gate trees. Gates that drive their registers as ICGx5
  needed about three buffers more than gates with a tree. They now get gate taps of their
  own, and the delay that every gate of a tap needs is placed once ahead of the tap (J10).
* ``flow/glen_spm/trunks.tcl`` and ``post_place.tcl``: J10 put a return chain net on M3 over
  G1 and G2 (129 gcells at x 199 um), where M7 was already full. The chain ORs are now held
  at an even spread of the group's return pins during global placement.
* ``flow/glen_spm/pdn.tcl``: every overflowed gcell at the hub's east edge, and the south
  strip's worst cut, was a column under an M5 VDD/VSS pair, whose via stacks block M4 (98%
  against 81 to 82% beside it). VDD and VSS now alternate on M5 every 5.4 um.
* ``flow/glen_spm/balance.tcl``: the 12 links of one register tap's delay chain were stacked
  on one spot and crossed one another on M7. They are now lined up west of their unit.

J10 ran the first two from J9's placement, and J11 all five from the floorplan's grid, so
the last three were not judged apart.

=================================== ================== ================== ==================
figure at global route              J9                 J10                J11
=================================== ================== ================== ==================
overflow, gcells                    70                 161                35
overflow on M2, M3, M4, M6, M7      1, 0, 7, 42, 20    4, 130, 7, 8, 12   4, 0, 9, 13, 9
setup at SS / FF (ps)               -157.0 / -32.9     -156.3 / -31.6     -191.0 / -62.5
hold at SS / FF (ps)                -8.5 / -14.4       -11.1 / -15.3      -27.0 / -31.3
skew through the hierarchy, SS (ps) 121.0              118.2              143.6
cells                               100,649            99,049             99,267
delay / hold buffers                1,458 / 12,282     503 / 11,636       575 / 11,505
south strip worst cut, M4 / M6      98.1% / 84.3%      97.7% / 84.7%      93.8% / 79.0%
return from G7 (ps)                 -95.0              -104.3             -75.3
=================================== ================== ================== ==================

J11's congestion by region is in ``runs/glen_spm/5_1_grt_congestion.rpt`` and its map in
``runs/glen_spm_congestion_j11.png`` (``flow/glen_spm/congestion_map.tcl``). M7 over every
group stays between 41 and 77% in every gcell row. Three spots are left:

* G0's south-east corner (15 gcells): DMA read and return nets cross the fully blocked M6
  of G0's east-edge gcells while M7 there is only 4 to 6 of 9 tracks used. The cause was
  not found.
* One VDD stripe column at x 232.6 um (10 gcells) and one M2 gcell at (259.9, 107.7) um.
  Halving the blocking pads was not enough where the crossing band is fullest. The band
  also holds 1,198 cells of the AXI read buffer (``u_xlat/u_read``), which the placer put
  in the south strip.
* The logic row at x 253.7 um (9 on M7), where the clock trees of four translation-unit
  slot gates climb in one column.

Timing went back in J11. The worst setup path (-191.0 ps) runs from ``axi_rdata`` into the
read buffer cells in the strip, hold misses by 27 to 31 ps at the accelerator inputs, and
skew through the hierarchy rose to 143.6 ps; which change moved the skew was not found. The
south strip's worst cut is still 93.8% of M4 against 80%. IR drop with VDD and VSS
alternating on M5 and M6, detailed route, the rule report and the clock slew of the new taps
were not checked. J11's first start stopped in global placement (ODB-0359, the east merge's
last ORs cannot be held once moved onto the crossing rows) and was restarted from placement
after the fix.
Runs J12 and J13: the group's views from run Z5
-----------------------------------------------

J12 ran the committed top flow from synthesis, unchanged, on views written from the
group's run Z5 at global route (the committed group flow). The views put the group's mean
insertion at 162.1 ps at SS and 110.0 ps at FF. The group's chain lengths were read from
Z5's global-route database (four chains of 680 flops, as before). J12 took 4 minutes in
synthesis, 12 in floorplan, 16 in placement, 71 in the tree stage and 14 in global route,
on three threads.

J12 did not reproduce J11's overflow. It ended with 155 gcells, 130 of them one net on M3
over G2, but with the same worst setup path and less skew. J13 is J12 with the read buffer
held by its pins (below), run from global placement on J12's floorplan. J13 also has 129
gcells on M5, which the table's layer row leaves out:

=================================== ================== ================== ==================
figure at global route              J11                J12                J13
=================================== ================== ================== ==================
overflow, gcells                    35                 155                133
overflow on M2, M3, M4, M6, M7      4, 0, 9, 13, 9     1, 130, 5, 12, 7   0, 0, 1, 3, 0
setup at SS / FF (ps)               -191.0 / -62.5     -183.6 / -60.9     -233.1 / +113.3
hold at SS / FF (ps)                -27.0 / -31.3      -12.8 / -15.2      -12.0 / -15.7
skew through the hierarchy, SS (ps) 143.6              111.5              109.1
cells                               99,267             99,588             100,502
delay / hold buffers                575 / 11,505       578 / 11,886       486 / 11,888
south strip worst cut, M4 / M6      93.8% / 79.0%      94.1% / 78.8%      93.5% / 77.8%
return from G7 (ps)                 -75.3              -73.0              -112.2
=================================== ================== ================== ==================

AXI read buffer
~~~~~~~~~~~~~~~

The worst setup path of J11 and J12 ends on an entry of the AXI read buffer
(``u_xlat/u_read``):

::

  Startpoint: axi_rdata[96] (input port clocked by clk_core)
  Endpoint: u_xlat/u_read/g_buffer[1].stored[96]$_DFFE_PP_
     2   38.4   91.5  190.2 1435.0 v u_xlat/u_read/place28980/Y (BUFx3_ASAP7_75t_SL)
     1    1.0   31.2  236.0 1671.0 v u_xlat/u_read/_3861_/Y (AO21x1_ASAP7_75t_SL)
                            -183.6   slack (VIOLATED)

Each of the buffer's 266 entry registers loads its pin through one AO21, the entry's load
enable. The notch anchor held only registers whose D is the pin's own net (460 of them, all in the
descriptor queue), so the entries were free in global placement, and the placer pulled them
to the DMA write lane that the buffer feeds. In J12's placement the 264 entry registers
stood at a mean y of 109 um in the south strip, against the pins at 406 to 479 um on the
notch's west edge, and 1,576 of the unit's 3,981 cells lay below y 150 um. The tree stage's
setup repair then spent 2,881 s on these ends (the whole stage took 71 minutes), held the
worst slack at -51 ps from its 90th move on and finished at -145.6 ps.

The same placement explains two of the overflow spots. All 12 gcells of M6 overflow at
G0's south-east corner (x 257 to 263 um, y 124 to 145 um) hold only read buffer nets, which
come down the channel between the columns from the notch and turn into the strip there. The
cuts of the south strip between x 230 and 258 um, where J11 kept its overflow in the column
of the VDD stripe at x 232.6 um and J12 has M4 5 and M2 1, carry the buffer's nets among the
crossing, and the buffer's cells take M2 in that band.

The anchor now also holds a register whose D is reached from an AXI4, MMU or descriptor
pin through one gate that drives nothing else (``flow/glen_spm/anchors.tcl``). That adds
the 264 read buffer entries, 29 registers of the MMU response and 2 of the write path, 755
registers in all, at most 12 in one pin's row as before. In J13's placement the entries
stand at a mean y of 470.6 um by their pins, and 9 of the unit's 3,580 cells lie below
y 150 um. The axi_rdata paths left the worst ends, and the
corner's M6 spot and the logic row's M7 overflow are gone. A route of J13's
placement without its clock nets kept no overflow, where the same trial on J12's placement
kept 144 gcells (M3 130).

The lane register of the read unit (``dmaw_valid``, ``dmaw_data``) went to the notch with
the buffer, so the long wire moved from the pins' side of the buffer to the lane's side,
and the lane's valid now misses by 233.1 ps into the hub's DMA write slot gates:

::

  Startpoint: u_xlat/u_read/dmaw_valid$_SDFFE_PN0P_
  Endpoint: u_hub/u_dma_write/g_half[0].g_slot[0].u_slot_gate/u_icg
     2    7.9  170.0  300.4 1427.7 ^ u_xlat/u_read/_3191_/Y (INVx2_ASAP7_75t_L)
                            -233.1   slack (VIOLATED)

The lane registers belong beside the DMA issue lanes in the south strip, held there during
global placement as ``anchor_dma_lanes`` holds the issue registers. That has not been run.
After the tree the worst end is a descriptor input, where hold repair put ten buffers on
``desc_data[85]`` and setup then missed by 110.5 ps. J12 had the same end at -117.6 ps
behind the read buffer's -144.9 ps. The descriptor queue's entries are clocked 83 ps
before the input delay's reference register at SS but after it at FF, so their hold and
setup cannot both be met by buffers.

=================================== ================== ==================
figure after the tree and repair    J12                J13
=================================== ================== ==================
setup at SS / FF (ps)               -144.9 / -50.5     -110.5 / +144.0
hold at SS / FF (ps)                +10.6 / +8.7       +9.9 / +7.4
skew through the hierarchy, SS (ps) 96.0               89.7
worst setup end                     read buffer entry  desc_data input
tree stage (minutes)                71                 75
=================================== ================== ==================

Return climb on M3
~~~~~~~~~~~~~~~~~~

J12's 130 gcells on M3 are one net, ``u_hub/u_return/net39535``, a repeater net of the DMA
read return from ``u_hub/u_return/dmar_rdata[103]`` in the hub to the write path in the
logic row. Placement's repair put its repeater in the channel under G2 at x 198.9 um and the
next one in the logic row at x 201.9 um, so the net climbs G2 at x 198.9 um, in the column
where G0 to G2 have 32 to 48 return pins in 4 um under a macro pin channel, against 16 or 17
elsewhere. M7 is full there, and the router put the climb on M3, which the group's view
blocks:

::

  M3 gcell (349,519) at (198.93, 295.83) um: capacity 16 usage 17
      u_hub/u_return/net39535 SIGNAL {198.93 295.26 199.50 423.51}

This is J10's fault with another net. J11's spread of the chain ORs keeps the chains out of
those columns, but the 128 DMA read return climbs go where repair puts their repeaters. We
did not fix it. The return registers already stand at G0's DMA pins (x 128 to 166 um,
where return pins are not crowded), so a repeater row for the climbs at those x, held
during global placement like the hop repeaters, is the next step. It has not been written.
J13 has no M3 overflow, but 129 gcells on M5 are again one repeater net
(``net38282``, from ``wire38282`` at (199.2, 124.1) um under G0) climbing G0 at x
198.9 um, the same column.

Translation unit clocks in the logic row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

J12's 7 gcells of M7 overflow in the logic row are all clock nets of the translation unit,
in three columns: the low-half gates of the write buffer's entries (x 187.5 um), the TLB
entry gates (x 242.8 um) and the descriptor queue's entry gates beside the trunk (x 262.8
to 266.8 um). Each of these units keeps all its entries' registers in one block, so their
gates stand together and the root nets of their leaf trees climb in the same column,
which is what J11 saw at x 253.7 um. We did not change the tree for it. J13 has no M7 overflow there, with the same tree.

Skew and hold
~~~~~~~~~~~~~

Skew through the hierarchy read 96.0 ps at SS after the tree and repair, and 111.5 ps at
global route. Between the two, every balancing unit moved later, by 18.8 ps on average,
but unevenly: the hub's units by 9 to 23 ps (14.9 ps on average) and the translation
unit's by 21 to 37 ps (25.2 ps). The units that moved most, ``clock_tap_register26`` and
``clock_tap_register27`` (+37.2 and +36.7 ps) and the write address gate (+36.6 ps), stand
at x 263 to 265 um in the logic row, beside the column at x 262.8 um where the trunk's
first leg (``clock_trunk_h``) climbs on M7 and M7 overflows. Two lane gates of the west
spine stage moved by 32 and 35 ps as well. The taps are balanced on placement estimates,
so what global route adds to a unit's clock wire stays as skew. Whether the trunk's legs or
the leaf trees take the extra delay was not separated. J11's 143.6 ps was not reproduced
on these views.

Hold at global route misses by up to 15.2 ps at FF at the accelerator inputs, as in J11.
After the tree's repair every end met hold (+8.7 ps at FF). The input delay counts from the
clock of a register near the mean (at global route ``u_xlat/u_write/g_entry[2].high[31]``,
395.7 ps early at FF), while port 15's slot registers are clocked at 454.5 ps late, and the
5% derates of the two clock paths have no common path to give back. The slot registers'
clocks moved later by about 18 ps at SS between the tree and global route, and the repair
after global route runs only on a route without overflow (``post_grt.tcl``), so these ends
keep the tree's hold buffers.
J13 reads 109.1 ps of skew at SS at global route (89.7 ps after the tree) and misses hold
by 15.7 ps at FF, now at the east spine stage's lane registers. Its route has overflow, so
the repair after global route was skipped again. The return from G7 fell from -73.0 to
-112.2 ps and the queue to the east stage reads -89.6 ps, both unrepaired since the tree.

Not run
~~~~~~~

Detailed route, IR drop with VDD and VSS alternating on M5 and M6, the rule report, the
clock slew of the taps and every sign-off check were not run on J12 or J13. The two routes
of the placed databases without their clock nets were trials in a session of their own, not
flow runs. The repeater row for the DMA return climbs and any change to the translation
unit's gated trees were not written.
