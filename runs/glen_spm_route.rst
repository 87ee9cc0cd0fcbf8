Top level, first full pass
==========================

Runs G and I took the top from synthesis towards GDS on the group views of the second
group layout (commit 5534297's flow). Run G used the RTL of commit 04824b1 and was stopped
in timing repair after the tree. Run I used the RTL of commit 4a5d206 and reached GDS with
the flow of commit 1786485. Placement and the tree ran on eight threads, routing on
twelve.

Placement
---------

The R buffer of the translation unit first loaded through an enable in place of its clock
gates (commit d5f9ba2). Placed, that was worse than the gates. ``axi_rvalid`` arrives
470 ps into the cycle and its enable fanned out to 133 muxes for each entry:

.. code-block:: text

   -174.6  axi_rvalid -> u_xlat/u_read/g_buffer[1].stored[128]
   -142.4  axi_rvalid -> u_xlat/u_read/g_buffer[0].stored[128]

The free entry under the write index now copies the pins at every edge, and the buffer
count alone says whether it holds a beat, so the enables come from registers only. The
port slots had the same fault at their clock gates, which showed only after the tree
(setup repair stopped at -50.4 ps on the enable of port 6's slot gate). Their gate now
opens whenever ready is high, on the slot under the write pointer, which is then free.
Neither change is seen at the ports, and the bench gives the same figures.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placed
     - Run F
     - Run G
     - Run I
   * - Worst setup
     - -15.4
     - -2.6
     - -0.3
   * - Replica loop
     - -1.2
     - -2.6
     - -0.3
   * - DMA hold loop
     - +7.4
     - +4.9
     - +16.8
   * - Hub to spine stage
     - +19.3
     - +1.2
     - +31.9
   * - Return
     - +40.5
     - +53.0
     - +43.7

Clock tree
----------

On run G the tree builder cloned the slot gates of ports 6 and 7 by itself. It does so
when a gate's registers lie in far clusters, and it put each clone by its cluster on a
long clock wire from the gate's tap. The clones' registers came last:

.. code-block:: text

   clone_1_u_hub/g_port[6].u_port/g_slot[0].u_slot_gate/u_icg   74 registers, late latency 867.9 ps
   slow top registers 14451: insertion min 592.8 mean 625.4 max 796.5 ps, skew 203.6 ps

A port's slot registers feed the replica and both spine stages, so the placer spreads
them: the registers of port 7's first slot gate span 130 x 102 um. ``cts.tcl`` now splits
every gate whose registers span more than 60 um (width plus height) by halving them until
each part fits, moves the gate to the first part and a copy of it to each of the others,
and gives every part a gate tap of its own. Run G then had 123 copies and no clones.

Hold repair on run G did not converge. It added 14,000 buffers in 9,000 moves and stopped
gaining at a total of -53 ns, with the worst endpoint at -82.4 ps on ``hclk``. The AHB
slave's registers, ``hclk``'s only sinks, lay from the south strip (y 44 um, pulled to the
owner table) to the north edge (y 610 um), and the last wire of ``hclk``'s tree took
202 ps. They are now held by the AHB pins during global placement, which leaves the
crossing paths long but within their 938 ps bound. Run I:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F (first tree)
     - Run G (gate splits)
     - Run I
   * - Gate copies
     - none
     - 123
     - 171
   * - Skew through the hierarchy, SS / FF, before repair
     - 192.8 / 115.6 ps
     - 78.7 / 88.8 ps
     - 93.3 / 93.7 ps
   * - Top register insertion at SS, min / mean / max
     - 593.0 / 635.3 / 785.8 ps
     - 549.8 / 578.2 / 628.6 ps
     - 526.9 / 546.8 / 620.1 ps
   * - Setup / hold after repair
     - not reached
     - stopped
     - -48.6 ps (SS) / -79.0 ps (FF)
   * - Hold buffers
     - not reached
     - 14,000 when stopped
     - 10,793

The latest registers of run I are ``u_spine_east/req_valid[8..15]``. They form a tile of
fewer than 12 registers, which ``cts.tcl`` hangs on the nearest register tap however far
it is, and their leaf net has 188 ps of slew. The scan paths into them miss hold by up to
79 ps, and hold repair stopped after three buffers on each. Setup misses by 48.6 ps from
``desc_data`` into the descriptor queue (a 470 ps input delay).

Global route
------------

The route keeps the overflow that five congestion rounds leave (``GLOBAL_ROUTE_ARGS``
with ``-allow_congestion``). Three attempts stopped at the end of the stage, each after
13 minutes of routing: the flow's own incremental route after power recovery failed on
the overflow (GRT-0116), and an incremental route with the overflow allowed, or the
antenna repair's own reroute, kept no routes, so the estimate after it stopped the stage
(EST-0005). ``route.tcl`` now skips every incremental route once the first route leaves
overflow, ``post_grt.tcl`` then skips repair, and antenna repair is off, since the kit
has no diode cell (GRT-0246).

.. code-block:: text

   Layer   Resource   Demand    Usage   Overflow
   M2      3137967   1076764   34.31%     50937
   M3      4195546   1711366   40.79%    119674
   M4      3144291   1072277   34.10%     43259
   M5      3101892    952202   30.70%     69893
   M6      2025951    744864   36.77%     85202
   M7      4092922   1954915   47.76%     30730
   Total  19698569   7512388   38.14%    399695

   over u_group0: M3 101.7%, M5 106.0%, M7 95.4% (overflow 11,296)
   west strip beside u_group0: M7 47.5%
   crossing into the east column: M2 94.9%, M4 91.2%, M6 96.8%, 2,815 nets

The overflow fell from 558,195 (run F, no tree, three rounds) to 399,695. It lies where
run F's did, over the middle of each group below another and in the south strip. The
nets that detour round it stretch the clock as well as the data, so timing on the routed
estimates is far off the tree's:

.. code-block:: text

   slow top registers 14451: insertion min 567.8 mean 674.6 max 939.5 ps, skew 371.7 ps
   slow setup: worst slack -1205.5 ps, total negative slack -664324.3 ps
   fast hold: worst slack -283.9 ps, total negative slack -154850.8 ps
   spine_west   slack  -1205.5 ps  wire 469 um
   return       slack   -303.0 ps  wire 592 um
   replica      slack    -68.2 ps  wire 159 um

Detailed route
--------------

``DETAILED_ROUTE_END_ITERATION`` of 1 gives two rounds, iterations 0 and 1. Each took
about 42 minutes on twelve threads, with 34 GB at the peak, and the pass keeps the
violations left:

.. code-block:: text

   iteration 0: Number of violations = 1033096
   iteration 1: Number of violations = 167056

   Viol/Layer      M2     M3     M4     M5     M6     M7
   Short         9796   3242   8618   1216  42272  11575
   eolKeepOut    7932   5415  11153   2789  16850  13071
   Metal Spacing 1726   2599   1598    784   1092    691
   (cuts: V6 spacing 5,779, V6 shorts 4,904)

   Total wire length = 4316767 um, M7 1224960 um, vias 1718238

Most shorts are on M6 and M7, over the groups and where the trunks climb from the
channels. A first attempt with three rounds was stopped in its first round, which had
taken 12 minutes for 30%.

The final report stopped once on the L outline. The notch is held by system
obstructions, and the stock report deletes every obstruction before it writes the DEF,
which fails on those (ODB-1111). ``final.tcl`` now releases them to it. The final
database is written before that step and keeps them.

Sign-off and own checks
-----------------------

The whole sign-off ran on run I's final database and GDS in both modes
(``signoff run signoff/glen_spm.toml --record``, 83 minutes on twelve threads) and reads
SIGNOFF FAIL. An earlier start failed structure and crossings only because the
configuration did not list the specified constant outputs, ignored inputs and the bus
crossing; they were listed (commit c15a63e's configuration, without the group LEF line)
and the run was started again. Both then pass.

.. code-block:: text

   PASS  size, structure, design, bench, coverage, equiv, crossings, gatesim, mutants,
         placement, rtl, parasitics, corners, power, constrained, exceptions, goals
   FAIL  grid         17568 supply pins are on no net of their kind: trunk_u_group1_req_valid_0_/VDD ...
   FAIL  macros       lef/spm_group: the obstructions on M6
   FAIL  slack        setup/func/SS: -1.6148 ns, u_spine_west/g_lane[3].wdata_q[57] to u_group7/req_wdata[249]
                      hold/func/SS: -0.26687 ns, u_spine_east/g_lane[10].wdata_q[59] to u_spine_east/req_valid[11]/SI
   FAIL  electrical   slew/func/SS: 9768 pins over; worst trunk_u_group7_req_wdata_249_/A 2.634 ns
   FAIL  clocks       port_skew/func/SS/clk_core: 0.25951 ns (at most 0.0469)
   FAIL  routing      4 of 44 items passed
   FAIL  drc          3 of 25 items passed (M4.S.2: 2992, M4.AUX.3: 1552, M4.S.1: 1328, ...)
   FAIL  lvs          shorts: 1019
   FAIL  sdc          output_delay/func: scan_out[0] ... no [[timing.port]] gives output_ns
   FAIL  levels       spm_group: build/signoff/spm_group.full2/report.json says OPEN
   ERROR ir           the current of trunk_u_group1_req_valid_0_ ... cannot be counted
   SIGNOFF FAIL glen_spm (not signed off): 18 passed

Most failures follow from the overflow. Two are faults of the flow that the run found.
``global_connect`` skips dont_touch cells (ODB-0383), so the 8,784 trunk and return chain
buffers have no supply connection, which fails the grid and stops the IR count. The final
stage now clears the flag first. The top is laid out with the group LEF copy that has no
M6 obstruction, and the configuration now lists that copy. Neither change has been run.
The trunk and tap buffers shared their output net's name, which stopped both gate-level
simulations. The nets of run I's final database were renamed (594) by the procedure that
the final stage now runs, before this sign-off. The GDS is unchanged by it.

The project's own checks on run I:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, reset and functional check (``make gatesim-top``)
     - pass: 37 chains, 36,275 flops, longest 981
   * - Four-state reset in Icarus
     - pass
   * - SLVT share (``make slvt-share``)
     - pass: 8.5% of the top's 100,150 cells, 6.2% of 254,118 in all
   * - Utilization and channels (``make partition-outline``)
     - pass: channels 11.904 and 11.952 um
   * - Rule report (``make rule-report-top``)
     - fail: 459 trunk wires off M6 and M7, 357 shapes in reserved M7 tracks; padding
       passes on 20,958 cells
   * - Flat timing of both levels (``make flat-timing``)
     - fail: func setup -1,664 ps (SS) and -1,218 ps (FF), hold -267 ps (SS) and -275 ps
       (FF), clk_core skew 462 ps (SS) and 412 ps (FF); shift setup passes, shift hold
       -136 ps (SS) and -173 ps (FF)
   * - IR sum of both levels (``make ir-sum``)
     - fail: no IR report of the top

Not done
--------

* No routed ECO of the top, and no run of the final stage with the supply and LEF fixes.
* No IR figure at the top, so none for both levels together.
* The group's spread pins (``spm_group_pins_trial.rst``), which the next pass needs
  before the top can route without overflow, are not in the group's layout yet.

The congestion map of run I's global route is ``glen_spm_congestion.png`` and its
placement ``glen_spm_place.png`` (``make top-images``).
