Bank group with the spine fed through
=====================================

The group now passes its 1,464 spine bits on to the group above (``spine_out_`` pins on
the north edge), so the group layout was redone with the north pins, the south pins
spread over the whole edge with the returns interleaved, the lane registers held at
their pins, and a buffer of its own for every fed-through bit. All runs are ``make
group-grt`` from synthesis with five or six threads, RTL of commit 3c2e848. The die is
230.256 x 73.728 um (16,976 um2): at the 46% of the freeze the feed-through buffers put it
8 um2 over the 17,000 um2 goal, so the utilization is taken at 46.1%.

Feed-through buffers
--------------------

``buffer_ports`` hangs each spine output's buffer on the input buffer, which also drives
the bank decode and the lane register. At placement the feed-through then missed its own
budget by 103.3 ps (``req_bank[15]`` to ``spine_out_req_bank[15]``, 193 ps through the
input buffer, two repair buffers and the decode's load). ``global_place.tcl`` now feeds
each output buffer (BUFx4) from the input pin beside the input buffer, and it drives the
wire up to the north edge itself. The placed worst path went back to the decode of
``req_bank`` into ``lane_req_q`` (-50.3 ps before repair), and no feed-through is among
the worst 20 paths.

M5 over the macros
------------------

Over the macro blocks M5 is the only way up, since the macros obstruct M1 to M4, and the
M5 straps take eight of every 56 tracks. The first pin plans left M5 overflow that global
route's extra rounds did not clear. The cause was where the north pins and the spine
inputs sat, and each run moved one of them:

.. list-table::
   :header-rows: 1

   * - Run
     - North pins
     - South pins
     - Overflow after 5 / 10 / 15 rounds, end
   * - a
     - nearest M5 track, strap phase taken 0.06 um off
     - spread, returns interleaved
     - end: 78 (M5 38), failed
   * - b
     - 0.45 um clear of each strap pair
     - as a
     - 251 / 215 / 141, 64 after 30 rounds, failed
   * - c
     - as b, and none over the macros' 7 um pin channels
     - as a
     - 492 / 484, stopped
   * - e
     - as c
     - slots under the pin channels go to return and control pins
     - 278 / 201 / 146, end: 197 (M5 190), failed
   * - f
     - only off the strap tracks (at most 0.255 um from the input's x)
     - as e
     - 94 / 76 / 36, then 0 after 25 rounds

The 0.45 um margin crowded the north pins into the rest of each 2.7 um strap pitch, up to
16 pins in one um, and pins over a pin channel made the feed-through jog over the macros,
where M6 is the only horizontal layer. Run f also takes the global router's derate off
M5. The map below (``make group-m5-map``) shows run f's M5 use at global route: the feed-through fills 80 to 100%
of M5 over the macro blocks (blue outlines), and the pin channels between them stay free
for the banks' own wires.

.. image:: spm_group/m5_use_grt.png
   :width: 600

Lane registers
--------------

Held by their pins during global placement (12 rows above the port buffers), the lane
registers stay within a few um of their pins. Two variants that also gave the port
buffers and the return registers bands of their own, filled to half or to 80%, crowded
the south edge and left 958 and 129 gcells of overflow after ten and fifteen rounds, so
they were stopped, and run f's placement stands.

Detailed route and the south rows
---------------------------------

Run f's detailed route (seven threads) was stopped after nine rounds with 5,279
violations left, most of them shorts in the lowest 10 um, where the 2,631 pins, all the
port buffers including the 1,464 feed-through buffers, the lane registers and their hold
buffers met. Run K stands the feed-through buffers at their pin's x in the rows just under
the macros' halo instead, so the south rows keep only the input and output buffers, the
lane registers and their hold buffers. Its detailed route (six threads, stopped after four
rounds by ``DETAILED_ROUTE_END_ITERATION``) came down three times as fast:

=================== ====== ====== ====== ======
violations after    0      1      2      3
=================== ====== ====== ====== ======
run f               26,548 16,279 15,030 8,152
run K               21,080 10,111 9,872  2,504
=================== ====== ====== ====== ======

Global route and repair (estimated parasitics):

=============================== ========================== ==========================
figure                          run f                      run K
=============================== ========================== ==========================
overflow after 5 / 10 / 15      94 / 76 / 36, then 0       63 / 50 / 18, then 0
setup at SS                     -108.7 ps, TNS -3,038 ps   -127.4 ps, TNS -2,787 ps
hold at FF                      -10.0 ps, TNS -517 ps      +0.6 ps
hold buffers (tree, route)      1,657 and 605              1,645 and 450
cells (taps left out)           21,591                     21,396
=============================== ========================== ==========================

In run f the worst setup path was an input whose repair buffer was legalized 100 um from
its pin in the crowded south rows. In run K the worst are the return outputs (up to
-127.4 ps), because their registers sit in the middle of the die while the pins now span
its whole width, and the feed-throughs (-74.7 ps), whose buffers now drive the port net's
other half. The lane registers take a hold buffer each, since their input wire is a few
um long. Run K's detailed route was not finished, and no ECO, final stage or sign-off was
run on a revision-2 group (``signoff/pending``).

Rebuild on a new machine and run L
----------------------------------

Run K was rebuilt from a clean build folder (``make group-grt`` with six threads, then
``make group-route`` with eight), flow of commit 3e061e2. Global route gave the same slack
to the tenth of a ps (-127.421 ps), and the whole flow to global route took 11.6 minutes.
Detailed route (the flow's default of up to 64 rounds) was still running when this record
was written, and after 26 rounds it had stalled near 56 violations (354, 213, 113, 83 after
rounds 10 to 13, then 64 to 56 for the next twelve):

=================== ====== ====== ===== ===== ===== ===== ==== ==== ==== ====
violations after    0      1      2     3     4     5     6    7    8    9
=================== ====== ====== ===== ===== ===== ===== ==== ==== ==== ====
run K, rebuilt      21,080 10,111 9,872 2,504 1,297 1,052 931  729  654  553
=================== ====== ====== ===== ===== ===== ===== ==== ==== ==== ====

The worst paths of run K at global route fall into these groups (SS, global-route
parasitics):

========================================== ============ ==========
start to end                               worst (ps)   end points
========================================== ============ ==========
``dma_rdata`` return registers to pins     -127.4       9
``rsp_rdata`` return registers to pins     -108.0       19
``req_wdata`` to ``spine_out_req_wdata``   -74.7        33
``req_wdata`` to lane data registers       -59.9        38
``req_bank`` to ``lane_req_q``             -56.4        50
========================================== ============ ==========

Three causes were read off these paths:

* A return register's QN inverter (``INVx1``) drives the whole wire to its output buffer,
  60 um away at its pin (97 ps and a 311 ps edge for ``dma_rdata[36]``). These paths met
  timing during the repair at global route, whose worst end was ``lane_req_q``, and lost
  it in the incremental route after hold repair and legalization.
* The lane data registers carry up to 130 ps at SS of hold delay (a ``BUFx2`` and an
  ``HB4xp67``) that was added after the tree on placement parasitics. On global-route
  parasitics the same register has 55.6 ps of hold slack left at FF, so most of that
  delay is not needed.
* The feed-through spends 80 ps on the port's driver into 18.8 fF (the 27 um wire up to
  the feed-through buffer, and the lane branch) and 70 ps in the ``BUFx4`` that drives the
  74 um to the north edge, against 90 ps.

Run L tried three fixes at once: hold repaired only at global route, a ``BUFx8`` as the
feed-through buffer, and a setup margin of 15 ps in both repairs. It took 16.5 minutes to
global route, with no overflow (M2 to M6 at 48, 53, 49, 44 and 40%):

====================================== ============ ============
figure at global route                 run K        run L
====================================== ============ ============
setup at SS                            -127.4       -138.3
return registers to pins               -127.4       -138.3
feed-through                           -74.7        -41.4
input to lane data register            -59.9        -44.3
``req_bank`` to ``lane_req_q``         -56.4        -55.0
hold at FF                             +0.6         -9.3 (51 ends)
hold buffers (tree, route)             1,645, 450   0, 252
====================================== ============ ============

The stronger feed-through buffer and the later hold repair each gained about 15 to 33 ps
where they act, but hold repair at global route stopped with 51 ends unmet
(RSZ-0064), because the setup margin kept it off paths that share the lane inputs, and
the return outputs lost more in the incremental route. Run L therefore did not replace
run K, and its settings were not kept. The return outputs are left to the routed ECO
(``flow/spm_group/eco.tcl``), which can resize the inverter and buffer the wire, and
which has not yet been run on a revision-2 layout.

Runs M and N: the ``BUFx8`` feed-through buffer alone
-----------------------------------------------------

Both runs took the ``BUFx8`` feed-through buffer from run L and kept run K's hold repair
after the tree, with no setup margin (flow of commit 54dae34 plus
``GROUP_FEED_BUFFER = BUFx8_ASAP7_75t_L`` in ``flow/spm_group/place.mk``; 12 threads,
11 minutes to global route). Run M also repaired setup and hold once more after the flow's
last incremental route (a trial hook in ``flow/spm_group/report_route.tcl``, not kept).
Run N is the flow as committed with this change.

====================================== ============ ============ ============
figure at global route (SS setup,      run K        run M        run N
FF hold)
====================================== ============ ============ ============
setup, worst                           -127.4       -75.8        -48.4
setup, total                           -2,787       -2,632       -1,767
return registers to pins               -127.4       -75.8        -38.8
hold, worst                            +0.6         -32.4        -9.1 (72 ends)
cells (tap cells left out)             21,396       21,529       21,477
overflow                               0            0            0
====================================== ============ ============ ============

Before its own extra repair, run M's database was run N's (-48.4 ps, -9.1 ps). The extra
repair added 76 hold buffers and some setup buffers, and its legalization moved cells up to
37.5 um; across the stage 430 cells moved more than 2 um, 320 of them port buffers
(``BUFx2``) in the rows along the south edge, which the new buffers crowd. The return
paths and the lane registers' hold then lost 27 and 23 ps. A repair after the last route
therefore needs the old cells held in place, as the routed ECO does
(``flow/spm_group/eco.tcl``), and the hook was not kept.

In run N the worst setup ends are 50 ``lane_req_q`` registers (``req_bank`` decode:
port 28 ps, input buffer 23, ``XOR2`` 22, ``AND5`` 42, ``BUFx24`` and 29 ps of wire to a
fanout of four, ``AND3`` 31), whose clock arrives 27.5 ps before the register that the
port budgets count from; then 37 feed-through ends and 15 return outputs. Global route
used 49.6, 51.9, 49.6, 48.0 and 39.8% of M2 to M6. Run N went on to detailed route with
twelve threads.

Run N: detailed route and the first sign-off of a revision-2 layout
--------------------------------------------------------------------

Detailed route of run N (twelve threads) reached zero violations after 41 rounds in 2 h
42 min (21,240 after the first pass, 182 after 16 rounds, 2 after 30). The last few dozen
stood at the south-west corner (x 10 to 40 um, y under 10 um), where the return registers,
port buffers and lane registers share the rows under the pins. Nothing else changed
between global and detailed route.

The final stage then stopped in its report with PSM-0069: VSS is not in one piece. We ran
the GDS step by hand and the whole sign-off on this routed database, before any ECO
(``signoff run signoff/spm_group.toml`` on ``base/6_final.odb``, 6_final.odb sha256
dee8fc13..., in place of the ECO's database that the configuration names). It reads
SIGNOFF FAIL, with 22 checks passed (``runs/spm_group/signoff_run_n_routed.txt``):

=========== ========================================================================
check       result on run N, routed, before the ECO
=========== ========================================================================
drc         pass
routing     pass
equiv       pass
gatesim     pass
power       pass, 60.7 mW
slack       fail: setup -64.1 ps at SS (591 ends), return outputs -61.4 ps (519
            ends), feed-through -7.6 ps at TT (one end), hold -8.4 ps at FF (66 ends)
electrical  open: 16 pins over 0.32 ns at SS (worst ``u_return/_6836_/A1``, 0.436 ns)
grid        fail: 61 pins and shapes of VSS cut off
lvs         fail: VSS open at ``PHY_EDGE_ROW_269_5_Right_374``
ir          error: VSS not in one piece
record      fail: the recorded figures are the previous layout's
=========== ========================================================================

The cut-off VSS is the last row. Its ground rail lies at y 73.44 um, 0.27 um under the
north edge, and since revision 2 the spine outputs stand on that edge, so pdngen leaves out
every rail via there, as it did on the south edge before the rows were kept two rows from
it. Only the middle gap between the macro columns (x 84.9 to 145.3 um) has that row, and it
held only fillers, taps and end caps. The VSS straps on M5 then end at 72.96 um, so the
highest M6 VSS line (y 73.15 um), which ``flow/spm_group/post_pdn.tcl`` draws, meets no
strap and floats as well. The floorplan now stops the rows two short of the north edge too,
and draws no M6 line that meets no strap. On the new floorplan ``check_power_grid`` finds
both nets in one piece (it fails VSS on run N's), with 56 VSS lines in place of 57 and the
same 4,408 vias. The group has not been laid out again with this fix.

Sign-off's setup figures are better than the flow's on the same database (-83.7 ps at SS,
-25.3 ps hold at FF, read by ``flow/spm_group/eco.tcl`` from its own extraction).

The routed ECO (``make group-eco``, twelve threads) was started on run N's routed database.
On its own extraction it read setup -83.7 ps and hold -25.3 ps before any change. Flavour
swaps alone, which keep every wire, took setup to -41.5 ps (2,097 cells to SLVT). The
repair that followed resized 343 cells and inserted buffers, for an estimate of -32.4 ps
and -13.3 ps with no slew violation left, but it changed the pins of 2,783 nets, most of
them in the crowded rows along the south edge. Detailed route of those nets went from
22,032 violations to 2,737 in ten rounds, slower than the first route (553 after ten),
and it was stopped there. Its database was not written.

One return path read on run N's global route shows why the return outputs miss:
``dma_rdata[117]`` is at -38.8 ps with its register's QN inverter still an ``INVx1``
driving 16.5 fF (93 ps, 215 ps edge), and +24.1 ps once that inverter alone is an
``INVx4``. Timing repair at global route left these at ``INVx1``, so the flow now sizes
them before repair (``flow/spm_group/post_cts.tcl``, return drivers).

Run O: the grid fix and the return drivers
------------------------------------------

Run O took both changes from the floorplan on (twelve threads, 26 minutes to global route
with one restart). After the tree, 1,079 of the 1,152 return outputs were driven by an
``INVx1``, and all of them became ``INVx4``. The first attempt swapped them after the
parasitics estimate and stopped repair with EST-0104, so the swap now comes first.

==================================== ============ ============
figure at global route               run N        run O
==================================== ============ ============
setup at SS, worst                   -48.4        -123.2
setup at SS, total                   -1,767       -4,895
hold at FF, worst                    -9.1         +4.2
setup ends under 0: return outputs   15           3
setup ends under 0: feed-through     41           11
setup ends under 0: lane data        54           13
setup ends under 0: ``lane_req_q``   50           64
placed wire length (legalized HPWL)  416,735 um   524,203 um
M2, M3, M4 use at global route       50, 52, 50%  61, 67, 60%
cells (tap cells left out)           21,477       21,590
SLVT share                           4.7%         9.1%
==================================== ============ ============

The return outputs, feed-throughs and lane data paths gained as expected, and hold is
met, but the ``req_bank`` decode into ``lane_req_q`` lost 75 ps. Its budget counts from
the register nearest the mean clock arrival, which this tree put at 285.4 ps against
237.2 ps in run N, while the lane registers at the south edge are still clocked near
208 ps. The placement also came out with 26% more wire, although global placement ended
at nearly the same HPWL in both runs. The macros sit 0.24 um lower with the shorter core,
and nothing else in the placement inputs changed, so we have not found the cause of
either difference. Run O was not routed.

Runs P to U: placement without the routability rounds
-----------------------------------------------------

Run O's placement was not a fluke of the shorter core. Global placement ran nine
routability rounds in both runs, each driven by the placer's own estimate (RUDY), which saw
9% of its tiles overflowed while global route later found none. Each round inflates the
cells in the tiles it calls congested and starts again from a snapshot, and the run ends on
the round with the least estimated congestion. That choice swung the outcome: the same
netlist ended with 401,000 um of wire in run N and 508,000 um in run O, with the bank
nets 48% longer and the clock tree one level deeper.

We tried four ways to leave the rounds out, each at placement or global route:

============ ================================================ ==================================================
run          placement settings                               outcome
============ ================================================ ==================================================
P            routability estimate from the global router      placement stopped, signal 8 in the timing-driven
                                                               repair inside the placer
P            no routability rounds, stock overflow 0.10       overflow stuck at 0.13 while the density penalty
                                                               grew without end; 860,000 um of wire, GPL-0305
S            no rounds, stop at overflow 0.13, density 0.62   350,000 um; global route 42 gcells over
S2           as S, density 0.50, stop at 0.15                 357,000 um; 20 gcells over
U            as S2, middle gap kept empty (soft blockage)     387,000 um; 0 gcells over with the M2 to M4
                                                               derate at 0.20 in global route
============ ================================================ ==================================================

The overflow floor near 0.13 is the south edge: the port buffers and the lane registers
held by their pins cannot spread, and ``global_place.tcl`` moves the port buffers onto
their pins after placement anyway, so the placer now stops at 0.15. Without the rounds the
cells stay in the south rows (45 to 63% of their area) and the middle gap above the
macros' lower edge stays nearly empty. Global route then ran one or two tracks over
capacity in about 20 gcells at the inner corners of the two macro blocks, in the halo
strips under the macros and over their corners, carrying SRAM read data, return selects
and feed-through wires horizontally. Keeping the middle gap empty did not move that.
Those strips hold no rows and need no pin access, but a region adjustment for them alone
gave M3 and M4 a capacity of 15 million tracks in the global router, so the derate of M2
to M4 was lowered from 0.25 to 0.20 everywhere instead.

The constraints are also read again on global-route parasitics before the flow's repair
there (``flow/spm_group/route.tcl``). The tree stage's SDC named the register nearest the
mean clock arrival on placement parasitics, and on run O's global route that register
stood 42 ps after the mean (285 ps against 243 ps), which made input setup look 42 ps
worse and input hold as much better. Run Q repeated run O's global route with this change
and a setup margin of 20 ps: -102.2 ps, as bad as before, because run O's placement put
the decode into ``lane_req_q`` 39 ps of wire from its input buffer. Run R (the stock
rounds with the stop at 0.13) and run T (the same with the lane request clocks below)
placed like run O, with 485,000 um of wire and -109.8 ps after the tree, and were
stopped there.

The lane request registers were clocked up to 58 ps before the mean in run S, and the
tree stage now gives every leaf whose lane request registers sit more than 10 ps early a
clock buffer of its own (``flow/spm_group/post_cts.tcl``). In runs S4 and U no leaf was
that early on U's placement, and two in S4; the worst input path after the tree is still
the decode into ``lane_req_q`` (-44.4 ps in run U, against -59.8 ps in run N).

The routed ECO now reads the routed parasitics before the constraints, so that the port
budgets' reference register is chosen on routed clock arrivals, and reads them once more
after. Its first part, run again on run N's routed database, then reads setup -64.1 ps
and hold -8.6 ps before any change, the figures of run N's sign-off (-64.1 and -8.4),
where the old order read -83.7 and -25.3 ps. Flavour swaps alone take setup to -42.8 ps
there (3,365 cells to SLVT, 191 taken back for hold), so the repair after them is still
needed on run N. The repair now runs only for the kinds of miss that the swaps leave, at
no margin.

Run U at global route
~~~~~~~~~~~~~~~~~~~~~

================================== ============ ============
figure at global route             run N        run U
================================== ============ ============
setup at SS, worst                 -48.4        -52.5
setup at SS, total                 -1,767       -1,317
hold at FF, worst                  -9.1         +5.1
hold at SS, worst                  not read     +19.0
setup at FF, worst                 not read     +25.2
overflow                           0            0
M2, M3, M4 use                     50, 52, 50%  45, 58, 49%
cells (tap cells left out)         21,477       20,510
SLVT share                         4.7%         3.8%
================================== ============ ============

Of the 66 setup ends under 0, 57 are the decode into ``lane_req_q``, 4 feed-through
outputs, 3 lane data or address registers and 2 address feed-throughs. No return output
misses. For each of the 72 lane request registers we read both sides: the worst
(``lane_req_q[30]``) has -52.5 ps on its input and +34.8 ps on the arbiter paths that it
starts, and ``lane_req_q[62]`` and ``[63]`` have -44.1 and -42.8 ps against +68.8 and
+70.0 ps. The tree stage's clock buffers act only on leaves more than 10 ps before the
mean, and none was, so a later clock for these registers, sized by the two slacks of
each rather than by the mean, would gain up to 30 ps on most of them. Run V below does that.

Detailed route of run U started at 00:23 on twelve threads and went from 30,054
violations in its first round to 216 after sixteen (run N: 21,240 and 182), then rose to
1,223 and fell again, to 288 after twenty-two rounds. The twenty-third round then ran on
one thread for over 40 minutes at 287 violations, one window holding up the rest, and the
run was stopped there when the session's time ran out. Run U has no routed database, ECO,
final stage or sign-off, and whether the compact south rows route clean is still open.

Run V: lane request clocks by their two slacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run V repeated run U from its placement, with the tree stage choosing the late lane request
registers by their own slacks instead of by the mean arrival: after the port budgets are
read on the built tree, every lane request register whose input misses while the arbiter
paths that it starts keep more than 30 ps more slack is moved, with the others of its leaf
that qualify, behind a ``BUFx4`` of their own (``flow/spm_group/post_cts.tcl``). Eight
buffers moved 71 registers. Three threads, 14 minutes from the tree to global route.

===================================== ============ ============
figure                                run U        run V
===================================== ============ ============
setup at SS after the tree            -44.4        -11.5
setup at SS, worst, global route      -52.5        -32.0
setup at SS, total, global route      -1,317       -188
hold at FF, worst, global route       +5.1         +3.1
hold at SS, worst, global route       +19.0        +16.0
overflow                              0            0
setup ends under 0                    66           24
of them into ``lane_req_q``           57           9
cells (tap cells left out)            20,510       20,570
===================================== ============ ============

The remaining ends are 9 lane request registers (worst ``lane_req_q[3]``, -32.0 ps on its
input and +29.0 ps on its arbiter paths), 7 feed-through outputs, 6 lane and DMA data
registers and two SRAM write data pins. Run V was not routed: the session's time went to
run U's detailed route, which it could not finish.

Run V: detailed route capped, and the clean-up stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run V's global route was detailed-routed on twelve threads with the router stopped after
its sixteenth round (``DETAILED_ROUTE_END_ITERATION``, flow of commit 94505c8):

========== ======= ======= ======= ====== ====== ====== ====== ====== ====== ====
round      0       1       2       3      4      5      6      7      8      9
violations 28,788  17,467  16,441  6,549  3,996  2,694  1,824  1,418  1,232  860
========== ======= ======= ======= ====== ====== ====== ====== ====== ====== ====

Rounds 10 to 16 left 670, 423, 334, 297, 235, 233 and 226; round 16 ran on one thread for
about 40 minutes (detailed route 7,753 s in all). All 226 lay in x 80 to 160 um, y 0 to
25 um: M2 and M3 end-of-line and spacing on the banks' write data selects (``lane_grant``
and ``lane_wdata`` nets) in the middle of the south rows. Run U had stalled in the same
place in its twenty-third round and run V in its seventeenth, so the flow now stops after
round 13 and hands the rest to ``flow/spm_group/route_clean.tcl``: in up to three rounds it
destroys the wires of every net in a violation (from the second round also of the nets
with wires within 0.5 um per round of a violation box), reroutes them, writes the database
and the count after each round, and the stage fails unless the count is 0. On a copy of
run N's routes with 41 nets ripped in one 6 x 4 um spot it reached 0 violations in six
iterations (25 minutes on three threads); it stopped once on a report line whose net name
was escaped wrongly, which is now parsed with the odb escapes. Run V's own clean-up was
started on the round-16 database, and the machine was replaced before it ended: run V has
no routed database, ECO or sign-off.

Run W: placement density 0.40
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The violations sit where placement packs the banks' write data selects most densely. Run W
repeated run V from its floorplan with ``PLACE_DENSITY`` 0.40 in place of 0.50 (flow of
commit 0ba0ec7). Signal pins in a 5 um square were counted on the legalized placement over
the south rows in x 80 to 160 um:

===================================== ============ ============
figure                                run V        run W
===================================== ============ ============
placed wire length (HPWL)             387,400 um   392,700 um
setup at SS after placement           -62.7        -87.6
signal pins, worst 5 um square        471          396
signal pins, mean over the hot area   336          304
setup at SS, worst, global route      -32.0        -27.1
setup at SS, total, global route      -188         -263.2
hold at FF, worst, global route       +3.1         +1.3
hold at SS, worst, global route       +16.0        +18.0
setup at FF, worst, global route      not read     +0.3
cells (tap cells left out)            20,570       20,964
SLVT share at global route            not read     5.4%
===================================== ============ ============

Placement alone reads worse, since the wider spread lengthens the port-to-register wires,
but the repair after it gains that back by global route. Run W's detailed route (twelve
threads, stopped after round 13) read 26,798, 14,383 and 14,379 violations in its first
three rounds when the machine was replaced; its global-route overflow was not written
into this record before then. Padding of two sites on the 2,908 bank selects was tried
on run W's placement and left out: detailed placement moved the cells about as far as
without it (11,741 against 11,637 um in all) and global placement ignores the padding.

Run X: the committed flow from a clean build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced with all build folders lost, and run X rebuilds the group with
the flow of commit 0ba0ec7 from synthesis (``make group-final GROUP_THREADS=12``).
Synthesis to global route took 35 minutes. Global route has no overflow (M2 to M9 at 47% of
their resource in all, 532,588 um of wire), and the stage report
(``5_1_grt_summary.rpt``) reads exactly run W's figures: setup -27.1 ps at SS (total
-263.2 ps), hold +18.0 ps at SS and +1.3 ps at FF, setup +0.3 ps at FF, 20,964 cells and
5.4% SLVT. The flow repeats itself at a fixed thread count, and run X stands for run W from
here on.

Detailed route of run X (twelve threads, stopped after round 13) took 48 minutes and
converged far better than runs U and V, with no stall:

========== ======= ======= ======= ====== ====== ====== ====== ====== ====== ====== ==== ==== ====
round      0       1       2       3      4      5      6      7      8      9      10   11   12   13
violations 26,798  14,383  14,379  4,094  2,093  1,048  680    508    397    364    187  131  69   39
========== ======= ======= ======= ====== ====== ====== ====== ====== ====== ====== ==== ==== ====

The clean-up stage then rerouted the 26 nets in the 39 violations (1 left after 12
iterations, each of 5 to 9 minutes) and, in its second round, the 39 nets within 0.5 um
of it (2 left). What stayed was one M6 spacing violation between the net ``clk_core`` and
a reserved track's obstruction at x 115.6 um, y 0.03 um, reported in both rounds
(``5_2_route_clean_1.rpt``, ``_2.rpt``). The tree gives its root nets a non-default rule
of double spacing, and that includes the port net from ``clk_core`` to the root buffer.
Its pin lies on the second M6 track from the south edge, 0.032 um from the obstruction of
the first, which is reserved, so no route into the pin can keep 0.064 um there. No
rerouting of its neighbours could remove it, and run X was stopped in its third round.
The global route stage now takes the port net off the rule (``flow/spm_group/route.tcl``);
it runs 15 um from the pin to the root buffer.

Run Y: the clock port net on the default rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run Y is run X from its tree with that change (``make group-final GROUP_THREADS=12``).
Its global route has no overflow and reads setup -26.2 ps at SS (total -224.6 ps), hold
+13.7 ps at SS and -3.9 ps at FF (total -15.4 ps), setup +22.2 ps at FF, 20,955 cells and
4.9% SLVT: the repair after the changed route came out slightly differently, and hold at
FF is left to the routed ECO.

Detailed route of run Y (twelve threads, 48 minutes, stopped after round 13) came out
worse than run X's:

========== ======= ======= ======= ====== ====== ====== ====== ====== ====== ====== ==== ==== ====
round      0       1       2       3      4      5      6      7      8      9      10   11   12   13
violations 26,648  14,309  14,102  3,993  1,914  1,155  807    636    545    440    250  210  186  143
========== ======= ======= ======= ====== ====== ====== ====== ====== ====== ====== ==== ==== ====

Of the 143, 125 lie in x 70 to 90 um, y 10 to 30 um, in the south rows left of the
middle: M3 spacing (31), M2 end-of-line keep-out (27), shorts on M2 to M5 (38), mostly on
the banks' write data selects (``lane_grant``, ``lane_wdata``, ``select_wdata``), and 40
of them against VDD or VSS: M3 pads of the via stacks that join every row's rails to the
straps, one stack a row at each strap (VDD at x 81.45 um, for one). Run X's 39 lay in the
same rows. The first clean-up round rerouted the 101 nets in the violations and stood at
115 after eleven iterations, when the router stopped with DRT-1231 (no access point) on
``lane_wdata\[619\]$_DFF_P_/SE``, a scan enable pin on a net that the round had not
touched; the stage then failed without writing the round's database. The clean-up now
reroutes that pin's net too and starts the round again (``flow/spm_group/route_clean.tcl``).

Run again on run Y's capped database, the round met the same stop in its twelfth
iteration, rerouted ``net9321`` (the scan enable net of that pin) and started again, and
ended at 164 violations, more than the 143 it began with. The second round took the wires
off the 1,128 nets within 0.5 um of a violation and stood at 15,894, 4,790 and 3,623 in
its first three iterations; it was stopped there as not converging. Rerouting a few nets
served run X's 39 scattered violations but not run Y's 143 packed into one 20 um square:
the cause there is the density of the write data selects beside the rail-to-strap via
stacks, which a later run has to remove at placement or in the grid.

To judge the fixed floorplan's grid and timing on routed wires all the same, the final
stage was run straight on run Y's capped database (143 router violations, no clean-up, no
ECO) in a build folder of its own, and ``signoff run`` on it with
``-D layout=build/spm_group_Yfinal/results/asap7/spm_group/base``. The final stage's own
check reads both supplies in one piece (PSM-0040 for VDD and VSS), which run N's could not.

The whole sign-off of that layout reads SIGNOFF FAIL with 20 checks passed
(``runs/spm_group/signoff_run_y_final.txt``, 6 minutes on fourteen cores). What run N
failed on the cut-off ground rail now passes: grid, IR and LVS opens find nothing, and
their pending rows are removed. What fails follows from the 143 router violations left in
the south rows (routing, DRC, LVS with 24 shorts) or waits for the routed ECO: setup
-68.2 ps at SS on 465 ends (``lane_req_q`` to the SRAM write data, as in run N), spine
outputs -26.6 ps, hold -3.1 ps at FF on two return scan hops, 30 pins over the 0.32 ns
slew limit at SS (the same ``u_return`` select pins as run N, worst 0.582 ns), and a
clock slew of 101 ps at TT on four return registers' clock pins against 60 ps, which is
new and not yet traced.

Runs Z, Z2 and Z3: the mouths under the macro blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run Y's last violations were not where the pins are densest. Its worst 5 um square
(x 80 to 85 um, y 20 to 25 um) held 378 signal pins, fewer than squares in the middle of
the south rows that had no violation (up to 402). What sets it apart is the traffic. The
macros obstruct M1 to M4 above y 31 um, so every wire between the outer rows and the
middle of the die passes through the rows under a block's inner edge. Run Y's route guides
used the most M2 there, 4,900 to 5,000 pieces in a 10 um square at x 80 and x 150 um
against 3,000 to 4,600 elsewhere in the south rows, and the most M3 and M5 at x 80 um. We
call these squares the mouths.

Global placement honours a partial blockage (``create_blockage -max_density``), which
takes part of a region's area away from the cells. Trial global placements of run Y's
netlist counted the signal pins in 10 um squares of the south rows:

========================================= ============= ============== ===============
trial global placement                    x 70 to 100   x 100 to 140   placed HPWL
========================================= ============= ============== ===============
run Y, density 0.40                       965 to 1,326  1,013 to 1,367 393,400 um
west mouth capped at 25%                  187 to 724    960 to 1,428   not read
west mouth capped at 65%, density 0.40    665 to 905    1,010 to 1,432 not read
west mouth capped at 65%, density 0.36    645 to 839    938 to 1,324   405,100 um
density 0.36 alone                        878 to 1,231  927 to 1,250   411,500 um
========================================= ============= ============== ===============

``pre_place.tcl`` now creates the partial blockages that ``GROUP_MOUTH_REGIONS`` lists,
and ``global_place.tcl`` removes them before legalization. Three runs followed, each from
placement with eight threads and the flow otherwise as in run Y:

========================= ============== ============== ============== ==============
figure                    run Y          run Z          run Z2         run Z3
========================= ============== ============== ============== ==============
density                   0.40           0.36           0.40           0.40
mouths capped at 65%      none           west           west           west and east
legalized HPWL            not kept       409,637 um     409,555 um     421,472 um
global route wire         532,588 um (X) 561,866 um     553,270 um     587,131 um
global route overflow     0              25, failed     0              55, failed
setup at SS, worst        -26.2          not reached    -88.3          not reached
setup at SS, total        -224.6         not reached    -770.0         not reached
hold at FF, worst         -3.9           not reached    -14.8          not reached
cells (taps left out)     20,955         20,507 placed  21,184         not reached
SLVT share                4.9%           not reached    6.1%           not reached
========================= ============== ============== ============== ==============

Run Z kept one gcell of overflow in each of 25 gcells after the global router's thirty
extra rounds, at both blocks' inner corners (x 148 to 150 um and x 79.8 um, y 26 to 33 um)
and in the pin channels, and the flow stopped there (GRT-0116). Run Z2, at the old
density, routed with no overflow. In its legalized placement the west mouth's squares
hold 644 to 915 signal pins against run Y's 957 to 1,317.
The picture below is run Z2 at global route (``flow/spm_group/image.tcl`` and
``flow/common/layout_image.py`` on its ``5_1_grt.odb``). The thinner band in the south rows
under the west block's inner edge is the capped mouth.

.. image:: spm_group/place_z2.png
   :width: 600

Run Z2's global-route setup is worse than run Y's in a handful of paths: a return output
whose register sits far from its pin (``rsp_rdata[544]``, -88.3 ps, an ``INVx4`` into
43.8 fF), two ``lane_req_q`` paths to bank 2's SRAMs (-69.2 ps) and the first scan hop
from ``scan_in[0]`` (-61.5 ps, a ``BUFx2`` into 25.2 fF). After them the worst is
-34.1 ps. These are the routed ECO's kind of miss.

Detailed route of run Z2 (twelve threads, stopped after round 13) went the way of run Y:

========== ======= ======= ======= ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ====
round      0       1       2       3      4      5      6    7    8    9    10   11   12   13
violations 27,365  14,055  13,345  3,481  1,674  1,226  689  613  423  351  202  160  152  147
========== ======= ======= ======= ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ====

The violations moved to the east mouth: 136 of the 147 lie in x 150 to 160 um, y 5 to
20 um, and 30 of them name VDD or VSS (M2 76, M3 48, M4 12; end-of-line keep-out 57,
spacing 36, shorts 33). The west mouth keeps one. The clean-up's first round ended at 159
and its second took the wires off 1,012 nets, as in run Y, so it was stopped.

Run Z3 capped both mouths. The cells that left them went to the middle and to the outer
rows, global route's wire grew 10% over run X's, and 55 gcells stayed one track over, most
of them in the halo strip under the outer pin channels (18 at x 170 um, 11 at x 50 um).
It failed at global route like run Z, and the flow was set back to run Z2's settings.

Three placements (run Y's density, run Z2's capped west mouth, run Z3's two) have now
missed a clean detailed route in thirteen rounds or at global route. Each relief of one
mouth shifts the load to the other or to global route, so the south rows are near their
limit with this netlist and floorplan. What was not tried: thinning the rail-to-strap
via stacks in the mouths, where a fifth of the violations touch a supply (run Y's IR drop
is 0.31% against 0.75%, worst at x 77 um in the west mouth). A global-route derate of
0.5 on M2 to M4 over the west mouth alone was tried as a bare global route of run Y's tree
(no repair, three threads): it left 5,528 gcells of overflow where the same route without
it left 36, so the router has nowhere else to put that traffic.

The clock slew of run Y's sign-off (101 ps at TT against 60 ps on four ``rsp_rdata[520]``
to ``[527]`` return registers) comes from the tree as built. Their leaf net
``clknet_leaf_76_clk_core`` already joined them to 14 DMA return registers and a dummy load
in the tree stage's database, with the four 40 um east of the leaf buffer (x 165 um against
125.7 um) and the others within 22 um of it. Twelve of run Y's leaves reach more than 40 um
from their buffer. A tree built with ``CTS_CLUSTER_DIAMETER`` at 25 um on run Z's
placement did not bound them (91 leaves against 100, the widest with 30 sinks over 80 um),
so it was not kept, and the cause in the tree builder's clustering was not found.

Run Z2: forty rounds of detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run Z2's global route was detailed-routed once more with the router's own rounds up to
round 40 in place of the cap at 13 and the clean-up (``DETAILED_ROUTE_END_ITERATION=40``,
twelve threads, 2 h 22 min). The first fourteen rounds repeated the capped run exactly,
and the router's later rounds kept going down where the clean-up had not:

========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
round      13   14   16   18   19   20   22   25   29   31   35   36   39   40
violations 147  133  128  112  76   70   39   38   22   20   18   13   6    4
========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The four left are M3 spacing or shorts between a signal and the supply pad of a
rail-to-strap via stack, all in the east mouth (x 148.9 to 159.7 um, y 4.6 to 14.1 um):
``g_bank[1].u_bank/lane_grant[40]``, ``g_bank[3].u_bank/lane_grant[35]`` and
``bank_rdata[204]`` against VSS, ``net383`` against VDD. The flow now stops the router
after round 40 (``flow/spm_group.mk``) and hands the rest to the clean-up.

One clean-up round (eight iterations, twelve threads) rerouted the four nets and stood at
226, 71, 26, 17, 17, 5, 5 and 3 violations. The three left are at the same three places,
M3 against the pads of the via stacks at x 148.947, 151.545 and 159.645 um (VDD with
``net383``, VSS with ``g_bank[3].u_bank/lane_grant[35]`` and with ``lane_wdata[307]``), so
rerouting the signals does not remove them, and the stage failed as it should.

Run Z2: the pad stacks taken out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four last violations lies 15 nm or less from the M3 pad of one rail-to-strap
via stack (VIA23, VIA34 and VIA45 with a 90 x 34 nm patch on M3 and M4), next to a pin
that the signal must reach there. The clean-up round now takes such a stack out before it
reroutes the signal (``remove_supply_pad_stacks`` in ``flow/spm_group/reroute.tcl``), and
only where the rail keeps another stack to a strap of its net. On run Z2's forty-round
routes (flow of commit 441897d, twelve threads) it took out four of the 170 stacks on
those rails, each of which keeps 85:

.. code-block:: text

   Supply pad: the stack of VSS at 159.6 6.48 (4 shapes) taken out; its rail keeps 85
   Supply pad: the stack of VSS at 151.5 8.64 (4 shapes) taken out; its rail keeps 85
   Supply pad: the stack of VSS at 151.5 14.04 (4 shapes) taken out; its rail keeps 85
   Supply pad: the stack of VDD at 148.992 4.59 (4 shapes) taken out; its rail keeps 85
   Clean-up round 1: 0 violations left

The round's iterations stood at 223, 77, 23, 22, 22 and 0 violations (16 min 52 s). The
static drop with those stacks gone is judged again at sign-off. The same rounds now also
follow the routed ECO's detailed route (commit 2e1568d).
