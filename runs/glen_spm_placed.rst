Top level: placement of the new RTL, clock tree and the router's view of the groups
===================================================================================

These runs follow ``glen_spm_trial.rst``. Run C there missed the replica loop by 89 ps at
placement and overflowed global route over every group. The RTL then changed in two ways
(``doc/plan.rst``, design review DR4): each port's input and skid registers became a
two-slot queue, so the grant reaches only the slot flags, the head pointer and ready, and a
register stage per column (``u_spine_west``, ``u_spine_east``) was put on every group
input, which takes the read latency to 5. The strips were widened to 32 um (west), 64 um
(south), 36 um (under the notch) and 20 um (east edge), and the rows snap down so that no
channel is wider than 12 um. All runs used the group's own views and eight threads unless
stated; timing is at SS with 5% derates and 28 ps of setup uncertainty, ideal clocks at
placement.

Run D: the new RTL
------------------

Synthesis of the top's own logic gives 57,732 cells (u_hub 21,045, u_xlat 25,517, each
spine stage 3,028, u_regs 1,609, each column merge 1,152) and 14,515 flops, against the
specification's bar of 60,000. The two spine stages stay separate. With 21,760 group flops
the chains need 37 ports (``scan_in`` and ``scan_out`` grew from 36), and the flow stitches
37 chains of 981 flops. The spine stages are held under G0's and G3's pins and the queue
control beside the replica during global placement.

.. list-table::
   :header-rows: 1

   * - Path (worst)
     - Run C
     - Run D
     - Run E
   * - Replica loop: slack, wire
     - -89.1 ps, 691 um
     - -1.2 ps, 183 um
     - -0.1 ps, 153 um
   * - DMA hold loop
     - -8.0 ps
     - +13.1 ps
     - +15.0 ps
   * - Hub to spine stage
     - (no stage)
     - +48.2 ps, 551 um
     - +40.0 ps, 598 um
   * - West stage to G7
     - -
     - +210.1 ps, 500 um
     - +0.2 ps, 533 um
   * - Return, group to output register
     - +190.0 ps
     - +161.0 ps
     - +112.2 ps, 634 um
   * - Worst setup, whole design
     - -89.1 ps
     - -1.2 ps
     - -0.1 ps
   * - Worst hold at FF
     - -
     - +1.0 ps
     - +1.5 ps

The loop now runs from one port's head pointer through the replica to another port's ready
flop, all beside the replica, so the placed top is within the 47 ps allowed at placement.

Run E: one wire per bit over each group
---------------------------------------

A global route of run D's placement still overflowed, by 2.3 million gcells. Two things
made a bit pass over a group more than once. Repair buffered each stage net as a tree with
a branch for each group, and each column merge was a three-input OR that the placer put
wherever its pins pulled it, so over G1 the west column carried two return bundles.
``flow/glen_spm/trunks.tcl`` now cuts the nets before placement. Each stage register drives
its first group and a buffer in the channel under the next group, which drives that group
and the next buffer (8,784 buffers in all), and these nets are kept from repair. Each
OR3 becomes two OR2s, one under each group's pins (5,760 gates). Held in their channels
as fixed cells, the chains stopped global placement at an overflow of 0.137, so they only
start there and are free to move. Counting the global-route guides across the middle of
each group then gives about the plan's figure:

.. code-block:: text

   G0: 2472 guide crossings   trunk 1170  chain 752  group_out 328  stage 131
   G1: 2555 guide crossings   trunk 1301  chain 1089  u_hub 104
   G6: 2240 guide crossings   trunk 1139  group_out 1088

The overflow fell only to 2.0 million, though, and the router's congestion report put
"capacity:0" on nearly every vertical edge over a group. The global router copies a block's
obstruction on the layer under its top routing layer one layer up: the groups' LEF blocks
M6, so M7 over every group had no capacity at all. The detailed router does not do this;
a cropped design with one group routed a net straight over it on M7. The top therefore
reads the group's LEF without its M6 obstruction (``flow/glen_spm.mk`` derives the copy)
and blocks M6 over each group with its own obstructions, with a window round the group's
clock pin, which the router keeps to their layer. In an experiment on run E's placement
this gave M7 its capacity back (4.09 million derated M7 resources against 1.91 million)
and took the overflow from 2.50 to 1.05 million with no repair rounds, mostly on M2 and M3.

Run F: the new group views and M6 blocked from the top
------------------------------------------------------

Run F takes the group's second layout (its clock pin on M6, views written one corner a
session), the group LEF without M6 obstruction and the top's own M6 obstructions, from
floorplan to placement, then the same global route as the trials (three congestion
rounds, no clock tree, no repair).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E
     - Run F
   * - Worst setup at SS, placed
     - -0.1 ps
     - -15.4 ps (TNS -21.6 ps)
   * - Replica loop / DMA hold loop
     - -0.1 / +15.0 ps
     - -1.2 / +7.4 ps
   * - Hub to spine stage / west stage to G7
     - +40.0 / +0.2 ps
     - +19.3 / +18.9 ps
   * - Return
     - +112.2 ps
     - +40.5 ps, 641 um
   * - M7 derated resources
     - 1,907,920
     - 4,092,922
   * - Global route overflow
     - 2,040,760
     - 558,195
   * - Nets across the cut into the east column
     - 2,816
     - 2,819

The return lost 72 ps because the new views carry the group's routed clock to output
(271 to 363 ps at SS) where the first ones had the placed figure. The overflow left is on
M3 (253,125), M5 (109,668), M6, M2 and M4 (about 57,000 each) and M7 (24,701):

.. code-block:: text

   over u_group0 (400 x 130 gcells)
     M3  capacity  814893  usage  839109  (103.0%)  overflow 28523
     M5  capacity  611202  usage  659702  (107.9%)  overflow 51474
     M7  capacity  458337  usage  449449  ( 98.1%)  overflow 11642
   west strip beside u_group0
     M7  capacity   65532  usage   28534  ( 43.5%)  overflow 0
   crossing into the east column
     M2 91.9%   M4 89.8%   M6 92.8%   nets crossing the cut: 2819

The map of run F (``glen_spm_congestion.png`` then, now replaced by run I's) showed where. G5 and G7, with nothing above them,
are clear. Over every other group the red band is the middle 189 um, where the group's
pins lie, so a trunk at its pin's x has 13.8 wires per um to fit on 11.3 free M7 tracks,
as the plan counted. The router moves few of them to the ends of the group or to the west
strip, which stays at 44%. The rest of the overflow lies in the south strip between the
hub and G3. Spreading the group's pins over its whole south edge (227.7 um) would bring
the trunks to 11.5 per um, and is the next change, with the next look at the hub's
share of the south strip.

Clock tree
----------

The first trunk chained its buffers along the channels. Near taps arrived at about
150 ps and the far corner at 600 ps, and the delay cells that padded the near taps scale
differently between corners than wire does, so balancing ran away over five rounds to
1,032 ps of insertion, with 154 ps of skew at SS and 218 ps at FF. The trunk is now an
H-tree with equal stages to every tap, clock gates are balanced as units of their own, and
the target is fixed once. On run D's placement, before repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - First trunk
     - H-tree
   * - Top register insertion at SS, min / mean / max
     - 895 / 953 / 1,049 ps
     - 562 / 603 / 652 ps
   * - Skew through the hierarchy, SS / FF
     - 154 / 218 ps
     - 90 / 88 ps
   * - Hold before repair, SS / FF
     - -179 / -157 ps
     - -97 / -96 ps
   * - Delay buffers
     - 703
     - 873

On run F's placement the same scripts did worse. Balancing reached its target
(225 units, 1,245 delay buffers in two rounds), but inside the clock gates of port 6's
slots the leaf trees spread, so the latest top register sits at 786 ps:

.. code-block:: text

   slow top registers 14451: insertion min 593.0 mean 635.3 max 785.8 ps, skew 192.8 ps
   slow group registers (pin + 150.2 ps): min 640.4 max 655.3 ps
   fast top registers 14451: insertion min 394.8 mean 412.4 max 510.4 ps, skew 115.6 ps
   slow hold: worst slack -289.2 ps      fast hold: worst slack -177.0 ps

The worst hold paths run from the ``acc_req_wdata`` inputs into the gated slot flops of
port 6, whose leaf trees reach the clock about 70 ps after the mean at FF. The worst setup
before repair, -451 ps, is a clock-gating check from ``axi_rvalid`` into gates of the
translation unit's W buffer that repair had cloned far from their tap.

In the flow's own constraints ``scan_en`` and ``test_mode`` now have no setup check: they
switch only in shift mode, which times them at 10 ns, and at 938 ps their 36,000-pin trees
failed both setup and the hclk crossing bound by up to 908 ps.

Not done or not checked
-----------------------

* Timing repair after the tree was stopped after 650 setup moves (about ten minutes),
  before hold repair, so no repaired tree figures exist yet. On run F setup repair stays at
  -302.8 ps on the same clock-gating check: the W buffer's gates take their enable from
  ``axi_rvalid`` through logic, after 470 ps of input delay, which repair cannot mend. Those
  two entries now load through an enable instead of a clock gate (``rtl/glen_xlat_read.sv``,
  after run F); no run has placed that yet.
* No detailed route of the top, so no sign-off run, GDS, flat timing, scan shift, four-state
  simulation, rule report or IR sum at the top. Global route still overflows (run F).
* Run F's global route ran without a clock tree, so ``clk_core`` went as one signal net of
  3,594 pins.
* The trunk nets between delay buffers drive no register, so the rule report will hold them
  to M6 and M7; the router's clock layer range is M6 to M7, but this is not yet checked.
