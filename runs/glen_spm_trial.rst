Top-level trial: glen_spm to global route
=========================================

These are the first passes of the top through the flow, from synthesis to global route. They
try the floorplan, the grid, the pins and the constraints, and measure the budgets that the
plan derives. Three runs decided something:

* Run A used a provisional group abstract built in ``build/glen_spm`` from the contract's ports
  (225.2 x 73.7 um, 2,631 pins on M3 along the south edge, M6 supply lines, a flat 180 ps of
  setup and 200 ps of clock to output) and the RTL of 08:50, which merged all eight groups'
  return lanes in the hub.
* Run B used the group's own views (227.7 x 73.7 um, slow and fast Liberty) and the RTL of
  10:40, which merges the return lanes by column beside the groups.
* Run C is run B with the kit's 320 ps slew limit in the constraints.

Each ran ``make top-synth top-floorplan top-place`` on four threads, then the flow's ``do-cts``
without the post-tree repair and a global route with three congestion rounds and no repair.
Runs A and B routed in a separate OpenROAD run with the clock nets routed as signals; run C routed
in the flow itself (``make top-grt``), which stops on GRT-0116 and keeps ``5_1_grt-failed.odb``
for the reports and the map. The stock route, with 30 rounds, kept dropping the clock tree's
spacing rules a few nets at a time and was stopped after half an hour, so ``route.tcl`` now drops
them at once. Timing figures are at SS with 5% derates and 28 ps of setup uncertainty, with ideal
clocks at placement, and rest on the groups' abstract views.

Outline and grid
----------------

OpenROAD here accepts a polygon for ``initialize_floorplan -die_area``. The rows stop at the
notch, the pin placer takes the notch's edges as die edges, and pdngen draws its straps over the
L only, so the die is a polygon (495.5 x 578.6 um, notch 235.7 x 267.4 um) rather than a
rectangle with blockages over the notch. The core stays 0.54 um inside it, since rails and straps
on the outline itself crossed it (GRT-0041). Global route does not know the polygon, but it
counts every gcell of the notch as full, so no wire enters it.

Two points of the grid needed work:

* pdngen builds no via where a one-track M7 line crosses a group's one-track M6 supply line,
  because it wants the via's enclosure inside the crossing (PDN-0110 on every crossing). The
  kit's ``VIA67`` fits both lines exactly, and ``group_vias.tcl`` places it on all 47,424 of them.
  Both supply nets then pass ``check_power_grid``.
* With the reserved M7 tracks obstructed first, pdngen dropped every M7 supply line on a track
  next to a reserved one. Each net now sits on its own track midway between two reserved tracks
  (tracks 2 and 6 of every 68).

Global placement cannot use regions in this release (GPL-0302 with a negative target density,
then GPL-0304, for inclusive and exclusive regions alike), so the hub, the translation unit and
the register block are placed by their connections. The DMA issue lanes needed more: the placer
pulled them 500 um north towards the movers. Their 570 flops are held in the south strip beside
the replica during global placement and released for legalization.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Stage (run C, top only)
     - Planned
     - Measured
   * - Synthesis
     - about 20,000
     - 49,539 (u_hub 23,819, u_xlat 24,043, u_regs 1,609)
   * - Placement
     - about 35,000
     - 75,333 (26,649 repair buffers)
   * - Flops
     -
     - 11,396, all scan
   * - Specification's bar for the top's own cells
     - 40,000
     - missed at synthesis

The count is set by the RTL. The translation unit holds 5,751 flops at synthesis (the write
side 1,481, translation and TLB 1,152, the descriptor slots 1,138, the four movers 748, the read
side 744, the queue 475), and the hub 5,513 (16 ports of 164, the return register 1,224, the
replica 576, the DMA lanes 570, the owner table 512). The plan's 20,000 did not count these
buffers. Either ``glen_xlat`` gets smaller buffers (its write buffer and slots are half of its
flops), or the estimate is corrected, as the design review allows for the group, and the bar
with it.

Placed timing at SS
-------------------

After setup repair at placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - A, first placement
     - A, DMA lanes held
     - B
     - C
   * - Worst setup slack
     - -233 ps (no repair)
     - -102.8 ps
     - -102.9 ps
     - -89.1 ps
   * - Total negative slack
     - -1,361 ns (no repair)
     - -0.54 ns
     - -0.92 ns
     - -2.71 ns
   * - Replica loop: slack, wire
     - -187 ps, 617 um
     - -4.2 ps, 471 um
     - -97.3 ps, 741 um
     - -89.1 ps, 691 um
   * - DMA hold loop: slack, wire
     - -111 ps, 769 um
     - +74 ps, 261 um
     - +5.7 ps, 483 um
     - -8.0 ps, 465 um
   * - Spine (input register to group pin): slack, wire
     - -6 ps, 588 um
     - +3.2 ps, 668 um
     - -102.9 ps, 643 um
     - +33.4 ps, 538 um
   * - Return (group pin to output register): slack, wire
     - +111 ps, 566 um
     - +89 ps, 570 um
     - +194.8 ps, 591 um
     - +190.0 ps, 637 um

In run A the worst endpoints were scan inputs reaching the east groups with half a cycle of
external delay. Scan inputs are now false paths in the functional mode, where scan enable is
held low, keep the whole cycle in the flow's constraints, and keep the specification's 5 ns in
shift mode.

In run B the spine's worst path was one unbuffered wire of about 450 um into G7, with a 2,050 ps
slew at ``u_group7/req_bank[24]``. The groups' views carry no slew limit on their pins, so
repair left it alone. Run C sets the kit's own 320 ps as the design's limit, and the spine
then meets timing with 33 ps to spare.

What remains is the replica loop, 89 ps over the 938 ps cycle and 42 ps beyond the 47 ps allowed
at placement. Its worst path runs from port 6's bank register through the replica's decode, the
17-way round robin of bank 10 and the 32-bank OR of port 6's grants, back to port 6's hold logic:

.. code-block:: text

   u_hub/g_port[6].u_port/lane_bank[0]   QN           63.0 ps
   u_hub/u_replica ... g_bank[10] arbiter            537.4 ps
   u_hub/u_replica/_1188_ (grant OR)                 778.6 ps
   u_hub/g_port[6].u_port/in_deny        D           963.6 ps   required 874.6 ps, slack -89.1 ps

Twenty gates sit in the loop, so it can afford little wire, and here it runs 691 um. Port 6 and
port 7 sit at the top of the west arm, and the sixteen port registers fill both arms of the
corner for about 140 um (x 9 to 137 um and y 9 to 114 um). The corner itself is G0's from 20 um,
so the replica settles at x 153 to 213 um. No placement of this hub brings the loop to the plan's
300 um, because its registers need the area of both strips. This calls for the plan's fallback,
an issue register in the hub with a two-deep skid, which takes the arbitration out of the loop
at a read latency of 5, still within 7. SLVT on the loop, which the plan also allows, was not
tried. The DMA hold loop, 8 ps short, goes with it.

Global route
------------

Run A's netlist carried 5,040 nets across the cut into the east column, against the plan's
2,616: 1,525 driven straight by the east groups' return pins, 1,978 by cells of the hub's return
merge and 1,471 by spine repeaters. Run C, with the column merge, carries 2,694. The platform
derates every layer by 25% on top of the reserved tracks; M7 holds no pins, so from run B it
keeps 95% of its free tracks (``layers.tcl``). Run C still leaves 2.6 million gcells of overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2400037       1061778           44.24%            17 /  3 / 251764
   M3             3201943       3160003           98.69%             3 / 14 / 1692513
   M4             2398021        823598           34.34%            16 /  1 / 138663
   M5             2365860        962532           40.68%             2 / 10 / 485883
   M6             1540181        376642           24.45%             9 /  2 / 48336
   M7             1455205         89305            6.14%             1 /  6 / 23005

   over u_group0 (130 gcell rows)
     M3  capacity  815022  usage 1080934  (132.6%)  overflow 267919
     M5  capacity  611202  usage  702669  (115.0%)  overflow 94095
     M7  capacity  458337  usage  464538  (101.4%)  overflow 8266
   crossing into the east column (547 gcell rows up to the notch)
     M2  capacity    7994  usage    8040  (100.6%)  overflow 547
     M4  capacity    6496  usage    6179  ( 95.1%)  overflow 365
     M6  capacity    4872  usage    4570  ( 93.8%)  overflow 165
   nets crossing the cut: 2694

Usage counts blocked tracks as used. The crossing is within a few percent of its tracks, with
1,077 wires too many summed up its column. The map of that run (``glen_spm_congestion.png`` then, now run I's: red for more
than one track of overflow a gcell, yellow for less, black for full without overflow) shows the
rest: every group below the top of its column is red, while the strips and channels are green.
About 2,850 wires a gcell row climb over G0 beyond its M7 tracks, onto M3 and M5 that the group
has taken, so some 5,300 in all where the plan counts 2,600. The spine is the cause: repair
builds each bit as a tree from the hub with a branch for each group, so a bit for the west
column climbs over G0 up to four times, and one for G4 or G5 climbs over G3.

This calls for a trunk per spine bit up each column with a tap in the channel under each group.
The simplest form is the spare stage that the plan allows on the spine: a register for each bit
in the channel above G0 and in the strip under the notch for the east column, each feeding the
groups beyond it, which also halves the 540 to 640 um paths. The stage goes on every path alike,
so the read latency becomes 5 (6 with the issue register above, still within 7). Without it, the
trunks must be built by script before repair, which the flow does not do yet.

Clock tree
----------

The tree was built but not repaired. In run C ``clk_core`` reaches 1,177 ps of insertion with
651 ps of skew, and setup after the tree is -795 ps, hold -284 ps. The builder puts the 146 clock
gates and the eight groups on one macro tree (526 ps to the groups' pins), then pads the
register tree with a dozen delay buffers to match it. Without that padding
(``-delay_buffer_derate 0`` on run B's placement) the insertion is still 446 to 913 ps with
467 ps of skew: the register tree alone takes 900 ps from the notch's west edge to the hub's
corner. The tree needs a design of its own before hold and the 100 ps skew target can be
judged: a trunk on M6 and M7 from the clock pin with taps at the hub's corner, the top logic row
and each channel, the clock gates on the register tree, and the groups' pins clocked earlier
than the top's registers by their own insertion (155 ps in the slow view).

Not done or not checked
-----------------------

* No repair after the tree or at global route, so timing after global route only shows the tree:
  -867 ps of setup and -1,040 ps of hold at SS, the spine at -210 ps and the replica loop at
  -473 ps with propagated clocks (``glen_spm/5_1_grt_budgets.rpt``). No detailed route, no IR
  drop, no sign-off run beyond ``--early``.
* The early check of the constraints (``make early-top``) passes lock, exceptions, constrained
  and sdc on the netlist of the current RTL with the group's own views, typical Liberty
  included.
* Scan outputs carry zero external delay in the functional mode and no port budget, which the
  full sign-off may refuse once the chains are stitched.
* Chains: 36, each of the groups' 32 followed by a share of the top's registers, three of the top
  alone, and chain 35 with the 65 hclk registers alone. Their lengths are not checked against
  1,000 flops, since the group's chain lengths are not in its views.
* Setup repair at placement is stopped after 1,000 moves, because on the replica loop it ran for
  more than 4,000 without gain.
