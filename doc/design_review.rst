Glen-SPM design review
======================

Before design work the plan was reviewed by readers who had no part in it and were given
only the requirements and the plan. They read it once for each kind of failure:
ordinary operation (R1), limits, errors and mode changes (R2), and budgets (R3). The
plan was fixed, and the changed plan was reviewed again in the same way (DR2). After
those fixes the plan and the interface were reviewed once more (DR3), this time also
against the layer directions, wire widths and macro views of the installed kit. The
change that followed the top's run C, the port queues and the spine stage, was reviewed
the same way (DR4). Each row gives a failing case that the reviewers showed, the fix now
in the plan, and the test or run that covers it.

The RTL work found one more hole, in the reset handshake of the register crossing. It
is recorded as R2-1a, under the finding that it refines.

Testbench runs are named by their plusargs. The Murphi models run under ``make model``,
and their results are in ``models.rst``. Flow runs are recorded in ``runs/``. The Result
column gives the outcome of the testbench and flow runs named in each row on the RTL of
this revision. Bench results come from ``signoff run --only bench`` with all twelve runs,
and flow figures from the trial runs recorded in ``runs/``, which rest on global-route
parasitics or earlier and on an estimated group view at the top, so they are estimates.
On the RTL with the port queues and the spine stage the bench passes all twelve runs,
with 136.46 GB/s at the ports, 17.06 GB/s each way for DMA and a read latency of 5
cycles. Run I took that RTL to GDS (``runs/glen_spm_route.rst``). The findings on the
change that followed run I are under `Revision 2`_.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1-1
     - serious
     - A DMA half loses a bank in the hub's replica while the movers and their issue
       register sit in the top logic row, about 490 um away. The hold loop is then about
       980 um, twice what one cycle allows, and registering the request again at the hub
       would let the replica see DMA one cycle after the groups.
     - The DMA issue lanes sit in the hub as the 17th requester of every bank, with
       their own skid and a registered ready toward the movers, and drive the group DMA
       lanes.
     - Placed timing of the DMA hold loop. Pipeline Murphi model with both DMA lanes.
       ``test=double_buffer`` (DMA against port conflicts).
     - bench and model pass; placed loop -8.0 ps over 465 um in the top's run C, estimate
   * - R1-2
     - serious
     - A beat is held whole while its two halves are arbitrated by two round-robin
       arbiters. With two ports alternating on banks 0 and 1 the halves never win in the
       same cycle, the beat starves, and the AXI R channel stops for every mover.
     - Each half retires on its own grant and only the losing half is held. One half
       runs at most one beat ahead of the other.
     - ``test=double_buffer`` (double buffering in one bank pair). Deadlock check of the
       pipeline Murphi model.
     - pass
   * - R1-3
     - moderate
     - A spare return stage is added for the east column only. Port 8 reads G5 in one
       cycle and G0 in the next, both words reach the output OR together, and one is
       lost. If the stage is added everywhere but the valid shift register stays at four,
       ``acc_rsp_valid`` leads the data.
     - The return latency is one parameter, used by the groups, the valid shift
       register, the DMA read return and the testbench.
     - ``test=conflicts`` (back-to-back reads across groups). ``read_latency_cycles`` of
       ``test=workload``.
     - pass
   * - R1-4
     - moderate
     - Completion is signalled on RLAST while the last beat still waits for a bank, so
       ``desc_done_valid`` leaves before the word is written. After a fault the tag could
       be freed while pieces still write.
     - A memory-to-bank burst ends at the grant of its last half-write and a
       bank-to-memory burst at its write response. An error completion waits for the
       pieces in flight.
     - ``test=dma`` (port read in the cycle of completion, under conflict, and a fault in
       mid-descriptor).
     - pass
   * - R1-5
     - moderate
     - With three banks per group, bank 4k + 3 does not exist, yet a mask for it lets
       the replica grant requests that no group serves, and bank 4k + 2 has no odd DMA
       partner.
     - The three-bank map is defined. Absent banks read zero masks and are denied, and
       DMA pairs are limited to banks 4k and 4k + 1.
     - A denial test on an absent bank in ``test=ownership``, only if trial synthesis
       picks three banks.
     - not applicable: four banks
   * - R2-1
     - serious
     - A reset of one side of the AHB crossing alone. ``ahb_hresetn`` asserting while the
       core's synchronizer still sees the request clears the held address and data, and
       the core writes zero to a mask. A core reset in mid-write lets the core perform a
       write that the AHB side answered with ERROR, and the handshake falls out of step.
     - The hold registers have no reset. After its own reset the core ignores a request
       already high until it has seen it low. The ``hclk`` side waits for the
       acknowledge to read low before raising a request. The core side's rule was replaced
       under R2-1a.
     - ``test=ahb_reset`` and ``test=core_reset`` (each reset alone during an ownership
       write, at several phase offsets). Clock-domain crossing check of sign-off.
     - pass
   * - R2-1a
     - serious
     - The rule of R2-1 leaves a hole. The ``hclk`` side raises a request on its stale
       view of ``core_ready`` while the core is in reset. The core leaves reset, sees the
       request low and then high, and performs a write that the AHB side answered with
       ``ERROR``. Random tests with resets hit this 4 times in 1,500 operations.
     - The core side drives a ``ready`` flag to ``hclk``, and the ``hclk`` side returns
       ``recovering`` and holds its request low while ``ready`` reads low. The core
       serves nothing after a reset until ``recovering`` has risen and fallen. The
       request register and the ``hclk`` synchronizers are not reset by
       ``ahb_hresetn``, only the AHB state machine is.
     - ``test=core_reset`` (AHB traffic straight through short core resets, and a core
       reset during an ownership write). ``test=ahb_reset``.
     - pass
   * - R2-2
     - serious
     - With every flop reset through a synchronizer, the AHB slave leaves reset two or
       three ``hclk`` edges after the manager, so an ownership write in the first cycle
       after reset is answered OKAY and lost. A ``rst_core_n`` pulse shorter than a clock
       can be missed while the NoC does reset.
     - ``ahb_hresetn`` is deasserted synchronously to ``hclk`` and timed as an AHB input,
       with no synchronizer. ``rst_core_n`` must be low for four ``clk_core`` cycles with
       the clock running.
     - ``test=ahb_reset`` (AHB write in the first cycle after ``ahb_hresetn`` rises).
       ``test=core_reset`` (port access in the first cycle that ready is high).
     - pass
   * - R2-3
     - serious
     - A descriptor of 16 rows of 256 bytes on an unmapped page. Pieces 0 to 3 miss,
       fill a four-entry piece buffer and send four MMU requests for one page, and piece
       4 stalls the translator, so later descriptors wait a full MMU round trip. The four
       responses install one page in four ways, and a flush drops responses and leaves
       parked pieces with no rule.
     - A miss parks the whole descriptor on a pending-page entry, with one entry and one
       ``mmu_req`` per page. A translation is installed only if its page is absent. A
       flush makes the pending entries request again.
     - Descriptor Murphi model. ``test=dma`` (a miss while later descriptors hit,
       misses of several descriptors on one page). ``test=flush`` (a flush during a
       miss).
     - pass
   * - R2-4
     - moderate
     - Ownership masks or TLB valid bits behind a clock gate enabled by their write
       strobe are not cleared by a synchronous reset, because the gated clock is stopped.
     - The enable of the clock gate wrapper includes the domain reset.
     - Four-state reset simulation on the netlist. ``test=core_reset`` (reset in
       mid-traffic, then the registers read back).
     - bench pass; netlist four-state run not done
   * - R2-5
     - moderate
     - After scan shift without a reset, the replica's and a group's round-robin
       pointers differ, so one request is served twice and another lost.
     - ``rst_core_n`` must be applied after shift and before traffic. The integration
       notes state it.
     - Scan shift simulation followed by a reset and a short functional check.
     - pass at both levels on the final netlists (top: 37 chains, 36,275 flops, run I)
   * - R3-1
     - serious
     - With the macros in one row along the group's north edge, the cut between banks 1
       and 2 carries at least 1,850 nets (all 1,280 lane bits, DMA and return) over about
       2,190 tracks in the band under the row and on M6 over it.
     - Two blocks of two facing pairs, one at each end. The lane registers, arbiters and
       selects fill the full-height middle, so only each bank's 75 inputs and 128
       outputs pass under the macros.
     - Congestion map and overflow of the first group global route.
     - pass: no overflow at group global route
   * - R3-2
     - serious
     - The crossing into the east column carries about 2,624 nets through the south
       strip, two channels and the strip under the notch. At 12 um each, and with M2
       counted under the cells, they give about 2,490 tracks.
     - Edge strips sized for the crossing, with channels of 12 um or less. The sizes
       were set again under DR2-6, DR4-1 and V2-5, and the count holds with the returns
       merged by column (DR3-1).
     - Overflow and use of those paths in the first top global route.
     - open: 2,815 nets cross in the top's run I, M2, M4 and M6 at 91 to 97% with 394
       gcells of overflow on the cut
   * - R3-3
     - serious
     - The top's 2.0% IR share with point feeds on a 50 um grid. The kit's own notes read
       2.7% at 1.6 W/mm2 and this design draws about 1.7 W/mm2. M6 supply lines between
       reserved tracks can only be 0.032 um wide.
     - Each bump is taken as the points of the M9 straps under a 16 um pad. A via stack
       at every M8 crossing over a group, replaced under DR3-2. M5 is the group's main
       strap layer. The split is 2.25% at the top and 0.75% in a group.
     - ``signoff`` ir at both levels, and the project's sum of the two.
     - not run
   * - R3-4
     - moderate
     - The replica loop over a 520 um round trip sums to about 950 ps at SS with LVT,
       over the 938 ps period.
     - Port pins within about 150 um of the south-west corner, so the loop spans at most
       300 um. SLVT may be used there. The fallback is a hub issue register with a
       two-deep skid (latency 5).
     - Placed timing of the loop at SS with OCV and uncertainty.
     - pass placed and after the tree with the port queues (-0.3 and +1.6 ps, run I);
       -144.9 ps routed through the overflow's detours
   * - R3-5
     - moderate
     - The group logic (about 13,000 placed cells, 1,900 um2) in a 243 x 73 um outline is
       42%, not 46%. Shrinking to 46% narrows the group to about 225 um and leaves the top
       about 2,500 usable M7 tracks for about 2,600 nets over G0. The top's repeaters
       (about 15,000) were not counted.
     - The group outline follows 46% at RTL freeze. The M7 budget over G0 counts the
       west strip. The top's cell budget counts the repeaters. The 22,000 estimate is
       corrected after trial synthesis.
     - Cell counts at trial synthesis and placement. Top global route over the west
       column.
     - recorded; top global route over G0 overflowed in the trial
   * - R3-6
     - moderate
     - The locked cell ceilings are twice the estimates, so synthesis may reach three
       times them. The macro-area goal fixes four banks.
     - None for the cell ceilings, because synthesis settings alone move the count by
       half, and the runs record the count against the estimate. The macro-area goal
       stands for 64 macros and is revised only if trial synthesis picks three banks.
     - Cell counts in ``runs/`` against the estimates.
     - recorded
   * - DR2-1
     - serious
     - Eight descriptors, each on a different page, arrive with the TLB empty. Four
       park on the pending-page entries, and the movers that take the next four hold
       them while they wait for a place to park. The parked descriptors then wait for a
       free mover, the movers wait for a parking place, and DMA stops.
     - Eight descriptor slots. A mover takes a descriptor only when a slot is free, and
       a miss parks the descriptor in its slot and frees the mover at once.
     - ``test=deadlock``. Deadlock check of the descriptor Murphi model.
     - pass
   * - DR2-2
     - serious
     - Memory-to-bank and bank-to-memory descriptors run together through one DMA issue
       register, which takes one beat per cycle in all. Each direction gets 8.53 GB/s,
       half of the 17 GB/s required.
     - Separate DMA write and read lanes in the hub, each with its two halves, its own
       skid and a registered ready.
     - ``test=workload`` with both directions running together (``dma_read_gbps`` and
       ``dma_write_gbps``).
     - pass: 17.06 GB/s each way
   * - DR2-3
     - serious
     - A port's write is accepted while its task owns the bank and then waits in the
       input or skid register behind a conflict. Software moves the bank to another task
       in that time, and the mask, applied only when the write leaves the hub, drops a
       write that was legal when accepted.
     - The ownership bit is sampled at acceptance and stored with the request.
     - ``test=ownership`` (ownership change while writes wait behind a conflict).
       Pipeline Murphi model.
     - pass
   * - DR2-4
     - serious
     - Software unmaps a page, flushes the TLB and reuses the page as soon as the flush
       write completes. A burst translated before the flush is still waiting for AXI or
       for the banks, or an MMU response to a request sent before the flush installs the
       old translation afterwards, and DMA reaches the reused page.
     - Flush busy stays set until every burst translated before the flush has ended.
       Responses to requests sent before the flush are discarded and the page is
       requested again. Software waits for flush busy to clear before reuse.
     - ``test=flush`` (flush during a miss and with bursts in flight, polling flush busy).
       Descriptor Murphi model.
     - pass
   * - DR2-5
     - serious
     - The top's IR-drop check draws no current for the bank groups, so it reads a drop
       far too low at the very pins that feed most of the power.
     - The sign-off tool takes a hardened block's power from its own run by default, and
       the plan states that the top draws each group's signed-off power at its M6 supply
       pins. The project's script adds both levels' drops.
     - ``signoff`` ir at the top and in the group, and the project's IR sum, with the
       first full pass.
     - not run
   * - DR2-6
     - serious
     - The south arm is too low for the wires crossing into the east column. With M2
       left to the cells, the planned 24 um south strip, 20 um strip under the notch and
       two 12 um channels give 68 um x 36.4 tracks per um = 2,475 tracks on M4 and M6,
       about 1,980 at 80% use, for about 2,616 nets.
     - The AXI4 pins move to the notch's west edge. The south strip grows to about 36 um
       and the strip under the notch to about 30 um, for 90 um in all. The die becomes
       about 490 x 580 um, and the spine paths grow to about 620 to 670 um, so one spare
       stage is allowed on the spine and one on the return, on every path alike. The
       spine's was taken as the spine stage, and the return's was withdrawn under V1-2.
     - Floorplan check in CI (strips, channels, pin sides). Overflow on the crossing in
       the first top global route. Placed timing of the spine and return.
     - open: the crossing is within a few percent of its tracks in the top's run C
   * - DR3-1
     - serious
     - The returns of the eight groups are ORed only in the hub, so 9,216 return nets
       run toward it. With the spine and the DMA lane inputs, about 4,920 nets cross
       into the east column, which needs 169 um of strip and channel height against the
       90 um planned. Over G0 the west column carries about 6,072 nets on 3,840 tracks.
     - The returns are merged by column before the crossing (``u_merge_west``,
       ``u_merge_east``, ``u_merge_north``), so one 1,152-bit bundle leaves each column.
       The crossing is back to 2,616 nets, and the climb over G0 uses about 80% of its
       tracks.
     - Top global route of the crossing and over G0.
     - merge in the RTL; crossing down from 5,040 to 2,694 nets, over G0 the spine still overflows
   * - DR3-2
     - moderate
     - M6 and M8 both run horizontally in the kit, so the planned via stacks at the
       crossings of a group's M6 lines with M8 straps have no sites. The drop along the
       0.032 um M6 lines between feeds falls in neither level's IR run. With feeds
       20 um apart it is about 3.1 mV, 60% of the group's share.
     - M7 straps over every group at a pitch of 10 um or less, on unreserved tracks,
       joined by V6 to every M6 supply line of the group and by V7 to every M8 strap.
       The group's IR run is fed only at those via points.
     - ``signoff`` ir at both levels with the first full pass. The top's grid script.
     - not run
   * - DR3-3
     - moderate
     - The W buffer is shared, and its bank reads are not tied to AW order. Mover 1's
       AW is taken first, the read lane serves mover 0, and mover 0's beats fill the
       buffer. W must start with mover 1's first beat, which has no space, and W hangs.
     - Bank reads for W are issued in AW order, and buffer space is reserved in that
       order. This is built.
     - A testbench case in ``test=dma`` with two movers writing at once and
       ``axi_awready`` held low for one of them.
     - pass (test=dispatch)
   * - DR3-4
     - moderate
     - A descriptor that waited on a miss looks its page up again when it resumes. In a
       column walk with a 16 KB stride every page falls in one set, other installs can
       evict the page first, and the waiter misses again with no bound.
     - The pending entry keeps the PPN of its response, and each waiter issues its next
       piece with it, without a lookup. A flush drops the saved PPNs not yet used.
       Waiters are served before the queue head.
     - Descriptor Murphi model (``DROP_CARRIED_AT_FLUSH``). ``test=dma`` (a column walk
       with a 16 KB stride). ``test=flush`` (a flush between an MMU response and the
       next burst of its waiter).
     - pass (test=dispatch)
   * - DR3-5
     - minor
     - The interface and the plan differed by one edge on the mask that a request
       accepted at the edge of a mask change gets.
     - The interface now says that requests accepted at that edge or before keep the
       old mask, as the plan samples the table register at acceptance.
     - Pipeline Murphi model. ``test=ownership`` (ownership flips under continuous
       traffic).
     - fixed in the interface
   * - DR3-6
     - minor
     - The group clock pin is on M3 or M5. The top's net into it drives no register
       directly, so it is a trunk net, and it leaves the top's M6 and M7 trunk layers at
       eight pins. The rule report fails at every group.
     - Decided by the flow. Either the group clock pin goes on M6 on an unreserved
       track, reached from the top by M7 and V6, or the rule report treats a hardened
       block's clock pin as a leaf and gives that reason.
     - Rule report with the first full pass.
     - fixed in the group (clock pin on M6); the top's rule report (run I) finds 459
       trunk wires off M6 and M7, routed through the overflow
   * - DR3-7
     - minor
     - The spare stages allowed on the spine and the return are not counted. They need
       about 5,232 flops, and the scan chains then exceed 1,000 flops.
     - They are counted in the top's size, the strips and the scan plan if they are
       used. The spine stage is now taken, with 1,465 flops in each column's copy, and
       no return stage.
     - Top placement record in ``runs/``. Cell and flop counts at synthesis.
     - spine stage counted in size and scan (DR4-9)
   * - DR3-8
     - minor
     - The plan called the typical view's macro figures (218 ps clock to output, 50 ps
       setup) the derated ones, so a script that took them was 22 ps and 5 ps
       optimistic at SS.
     - The plan gives 240 ps and 55 ps as the derated SS figures and 218 ps and 50 ps
       as the typical view's.
     - Placed timing through the macros at SS.
     - fixed in the plan
   * - DR3-9
     - minor
     - Eight descriptors that miss on eight different pages fill every slot while only
       four have a request out. A later descriptor whose pages are present waits one or
       two MMU round trips for a slot.
     - None. The wait is bounded by the eight slots, and it happens only while all
       eight slots are taken. The interface states the bound.
     - ``test=deadlock`` (eight descriptors missing on eight pages with the MMU holding
       every answer, then descriptors that hit).
     - not adopted
   * - DR4-1
     - serious
     - ``u_spine_east`` sits in the south strip under G3, so all 1,464 of its inputs
       cross in that strip. At 36 um it gives 1,048 tracks of M4 and M6 at 80% use.
     - The south strip grows to 64 um and the strip under the notch to 36 um, and the
       crossing count is redone. The whole crossing is at 58%, but the south strip also
       carries the east return bundle from G3's pins, about 2,040 nets after what can
       change rows between the columns, which is 88% of its M4 and M6 tracks. The strip
       grows again, to about 100 um, under V2-5.
     - Top global route with both stages placed: demand in the south strip at the gap
       between the columns, and under G0.
     - open: the south strip between the hub and G3 overflows in run I's map
   * - DR4-2
     - moderate
     - The two spine stages have equal inputs, and synthesis with ``synth -flatten``
       merges them into one, so every bit climbs from one place again.
     - The top is synthesized with its hierarchy kept, so both copies stay separate.
     - Flop count of each copy in the synthesized netlist.
     - pass: 1,465 flops in each copy
   * - DR4-3
     - moderate
     - The head pointer beside the replica drives the 80-bit slot select of each port
       by the pins. From port 0 to the far end of ``u_spine_east`` that path is about
       740 um, more than the about 720 um that one cycle covers.
     - None yet. If placed timing misses, each port's slots get their own copy of the
       head pointer, or the select moves beside the replica.
     - Placed timing from the hub to ``u_spine_east``.
     - pass at placement: +40.0 ps over 598 um (run E in ``runs/glen_spm_placed.rst``)
   * - DR4-4
     - moderate
     - The stage registers sit right under the pins of G0 and G3, and the group's
       minimum input delay is 0.0 ns, so hold into those groups rests on a few um of
       wire.
     - Hold buffers on those paths are allowed for in the south strip. Replaced under
       V2-2, since that net is now the trunk of the whole column.
     - Flat hold at FF across both levels.
     - fail: -275.0 ps at FF in run I's flat timing, with 412 ps of clock skew from the
       routed detours
   * - DR4-5
     - moderate
     - The return keeps no stage over 620 to 670 um, and the plan gave no slack for it.
     - The plan states the return's slack from run C (190 ps over 637 um) and keeps one
       return stage allowed on every path alike, which would make the latency 6. The
       stage was withdrawn under V1-2.
     - Placed timing of the return on the widened floorplan.
     - pass at placement: +112.2 ps over 634 um (run E)
   * - DR4-6
     - moderate
     - ``acc_req_ready``, ``dmaw_ready``, ``dmar_ready`` and the read retire into the
       valid shift register also end the replica loop. The plan did not name them, so
       they could be placed by the pins.
     - The plan lists every flop that depends on the grant. The flow holds the port
       queue control and the DMA lanes beside the replica during global placement, and
       leaves the first stage of the valid shift registers and the DMA retire counter
       to the placer.
     - Endpoints of the placed replica loop report.
     - pass at placement: the worst loop path ends at a port's ``acc_req_ready`` flop
       beside the replica, -0.1 ps over 153 um (run E)
   * - DR4-7
     - minor
     - If the queue pointers did not reset with the slot valid flags, a reset after scan
       shift could leave the write and head pointers apart, and requests would leave out
       of order.
     - Both pointers reset in the same register block as the slot valid flags, in
       ``glen_port_regs`` and in each half of ``glen_dma_issue`` (with the lane's shared
       write pointer and skid flag).
     - Reading of the RTL. Scan shift simulation with a reset after shift.
     - pass: shift, reset and functional check on the top's final netlist (run I)
   * - DR4-8
     - minor
     - A core reset in mid-traffic loses one more cycle of granted writes, those held in
       the spine stage when it and the group lanes clear.
     - The interface gives the boundary. A write that leaves its queue on a grant at
       edge 3 or earlier is written, and one from edge 4 is lost.
     - ``test=core_reset``.
     - bench pass; the new boundary has no case of its own
   * - DR4-9
     - minor
     - About 12,200 top flops and the group chains fill 36 chains to about 950 flops on
       average, near their capacity.
     - 37 chains (``scan_in`` and ``scan_out`` 37 bits). With 14,515 top flops at
       synthesis and 21,760 in the groups, that is about 980 a chain, at most 1,000.
     - Chain report of the stitched netlist. Scan shift simulation.
     - pass: 37 chains of at most 981 flops, shifted through on the final netlist (run I)
   * - DR4-10
     - moderate
     - Over G0 the climb is back at the 80% limit. A trunk per bit needs about 11.6
       tracks per um where M7 has 11.2 free, about 460 nets must go into the west strip,
       and nothing in the flow keeps each bit as one trunk.
     - The west strip grows to 32 um and the east edge to 20 um, and each stage register
       is placed at its pin's x. The plan's count, with the group's actual pin row, is
       13.8 trunks per um against 11.3. Stage nets are now cut into buffer chains and
       merge ORs into OR2 chains before placement (``flow/glen_spm/trunks.tcl``).
       Replaced in revision 2, which feeds the spine through the groups.
     - Count per gcell row over G0 in the top's global route.
     - open: over G0 M7 is at 95.4% with 11,296 gcells of overflow in run I. A group
       trial with its pins spread over the whole edge brings the trunks to 11.9 a um
       (``runs/spm_group_pins_trial.rst``)

Revision 2
----------

Run I, the top's first full pass, ended global route with 399,695 gcells of overflow. Over
every group with another group above it, 2,990 nets competed for 2,563 free M7 tracks, and
the south strip between the hub and G3 was 91 to 97% full on M2, M4 and M6. We answered
with a change to where the data runs rather than to the flow's settings, and reviewed two
versions of it against the requirements and the plan, as before. The first routed the
return through the groups. Its findings (V1) led to the second, in which the groups pass
the spine on instead (V2), and that is the plan now.

With the feed-through in the RTL the bench gives 136.46 GB/s at the ports, 17.06 GB/s in
each DMA direction and a read latency of 5 cycles. No layout of this RTL exists yet. The
first flow result that counts is the top's global route, which must finish with zero
overflow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - V1-1
     - serious
     - Once G0's return pins span the whole edge, about 393 of its bits have pins east of
       the hub, which ends some 150 um from the corner. Sent west on their own, they pass
       the hub's east edge together with the 1,152 east return bits and 1,663 spine and
       DMA nets. That cut then holds 3,208 nets, 92% of a 96 um strip.
     - Each bit's OR of the east bundle into the west one stands under G0's pin for that
       bit, and a single net per bit continues to the hub. Every cut between the hub and
       G3 then holds the same 2,815 nets.
     - Use of M4 and M6 at each cut of the south strip from the hub to G3, in the top's
       global route.
     - fail (run J3, ``runs/glen_spm_revision2.rst``): the ORs stand under G0's pins,
       but the worst cut is still the hub's east edge, at 99.0% of M4 and 91.2% of M6.
       The cause was not the hub's edge but the rows: each crossing had both ends in one
       row under the groups. With every crossing in a row of its own (run J5) the strip
       from the hub to G3 keeps 22 gcells of overflow against 23,338 (run J4), but its worst
       cut is still 97.2% of M4 (93.8% in run J11), so the row stays a fail
   * - V1-2
     - moderate
     - A spare return register that is "the same on every path" but sits inside a merge
       chain only delays the groups upstream of it. A read of G7 by port 3 at edge n and
       a read of G0 at n + 1 then arrive at the output OR together at n + 6, and one word
       is lost.
     - No spare return stage. The return must close in one cycle, first by faster wires
       (M7, tighter repeater spacing, LVT).
     - Flat setup at SS on the slowest return bit from G7. ``test=conflicts`` (reads in
       consecutive cycles to different groups).
     - bench passes; the return from G7 is +56.1 ps placed (run J) and -218.7 ps on run
       J3's global route through the south strip's detours; flat setup on a routed top
       not yet run
   * - V1-3
     - moderate
     - If the groups carried the return, the port-side return select would move from
       the top, where the requirements put it, into the partitions.
     - Not adopted. The top keeps the return merge, and the groups pass the spine on
       (V2).
     - Covered by the rows of V2.
     - not adopted
   * - V1-4
     - minor
     - The first version miscounted: G7's return goes through six OR2 levels and about
       800 um, and the spine by itself needs 6.4 trunks a um.
     - The plan's counts were made again for V2.
     - Return and spine figures in the placed and routed reports.
     - placed (run J): the spine to G7 runs 469 um with +283.6 ps, the return from G7
       628 um with +56.1 ps; routed figures not yet run
   * - V1-5
     - minor
     - About 2,670 nets cross the top logic row vertically (spine and return of G6 and
       G7, mover and AHB nets), more than its free M7 can take.
     - The plan counts the logic row and the strip under the notch on M5 and M7 together.
       The translation unit is placed, and the grid drawn, so that M5 stays free at the x
       of every spine and return pin.
     - Use of M5 and M7 over the logic row in the top's global route.
     - pass on the whole (run J3): 38.4% of M5 and 49.7% of M7 over the strip under the
       notch and the logic row. One gcell row at G6's south edge reaches 99.9% of M5.
       The translation unit's placement and grid were not changed for it
   * - V1-6
     - minor
     - The plan said that all group pins are on the south edge. With the spine outputs on
       the north edge that is false, and a pin check built on it would reject a good
       layout.
     - The plan lists the pins edge by edge.
     - The pin-side rule of the floorplan check, shown to fail once with one pin placed
       on the wrong edge.
     - pass: ``scripts/check_floorplan.tcl`` plans ``spine_out_*`` on the north edge
       (``NORTH_PORTS``) and every other pin on the south. ``make group-check-cases``
       reads the placed group against settings that plan the return outputs north, and the
       check fails with 2,488 pins off their planned edge
   * - V2-1
     - moderate
     - Between G2 and G6 the spine crosses the strip under the notch and the logic row,
       far more than one 12 um channel. G2's buffer, sized for a channel, would see about
       twice its load, and G6's inputs a slew the group was never closed for.
     - 1,464 top repeaters in the strip under the notch, each at the x of its bit's pin,
       drive that hop. The group is closed for a 12 um hop only.
     - Flat setup and slew of the G2-to-G6 hop at SS. The group's signed-off port
       budgets.
     - placed (run J): 1,464 repeaters stand in the strip, and the spine to G7 through
       the hop has +283.6 ps; the group's budgets (feed-through 90 ps) are in its SDC.
       The group's sign-off of run Z11 passes slew at its spine outputs but misses the
       feed-through budget on 16 of 1,464 bits by up to 13.0 ps (run Z7: 19.6 ps), where
       the feed buffers stand 24 to 28 um above their input pins and their climbs to the
       north pins detour. Moving the failing bits' buffers to their pins (run Z9) made the
       misses larger (28.7 ps) and is out of the flow. Flat timing of the hop is not yet run
   * - V2-2
     - moderate
     - The wire from a stage register to G0 or G3 now also feeds every group above. A
       hold buffer on it slows the whole column, and one on the path inside the group is
       copied into every group up to G7, where each ps won at FF costs about 2 ps at SS.
     - Stage leaves and group clock pins within about 30 ps of each other. No hold buffer
       on a stage's net to G0 or G3. Hold delay inside the group only on the branch to
       the lane registers, with its SS cost charged to G7's path. This replaces DR4-4.
     - Flat hold of G0 and G3 at SS and FF, and flat setup of G6 and G7 at SS.
     - open: the spine stages' nets to G0 and G3 are kept from repair. Balanced to the
       view's earliest register, they missed hold at every G0 and G3 input by up to
       104 ps (run J). Balanced to the groups' mean arrival and at least to the latest
       group (run J3), the groups' registers sit within 16 ps of the top's mean at SS
       and 29 ps at FF after the tree. Flat timing not yet run
   * - V2-3
     - moderate
     - The bench of the group's sign-off does not look at the 1,464 new outputs. A
       ``spine_out_`` bit tied off or swapped with another then escapes the group's
       mutants and appears only as a bad access to a bank above G0 or G3.
     - A group bench checks each ``spine_out_`` bit against its input on every cycle,
       during reset and scan shift included. The top bench writes and reads back every
       data and address bit in one bank of G7 and one of G5.
     - ``tb/spm_group_feed_tb.sv``, an extra bench in the group's sign-off
       configuration, with mutants. A top bench case on one bank of G7 and one of G5.
     - pass: the feed bench compares 3,513,600 spine bits in each of its two runs, and it
       fails at once on hand-built copies with a tied bit, two swapped bits, a bit gated by
       ``scan_en`` and a registered field. The top's ``test=conflicts`` walks all data
       and address bits in bank 29 (G7) and bank 22 (G5) and reads both pairs out by DMA,
       and it fails on six hand-built faults on G7's and G5's spine inputs. Group mutants
       30 of 30 and 20 of 20, top mutants 30 of 30 and 18 of 20 (the two survivors are
       proved equal in ``formal/mutants``). No mutant is drawn on the feed-through
       itself, which is a plain wire, and a swap inside ``spm_group`` applied once per
       group cancels at G7 and G5, so only the feed bench sees it
   * - V2-4
     - minor
     - In G7 and G5, 2,928 feed-through buffers drive outputs with no load. About 11,700
       stuck-at faults behind them are unobservable, and at full write traffic they cost
       each of the two groups about 2.7 mW.
     - Kept. Sign-off buffers every switching port, and the eight groups are one hardened
       block. The plan gives the buffers, the faults and the power.
     - Group power and IR at sign-off, with the workload switching the feed-through.
     - pass for power and IR (run Z11, the signed database, ``runs/spm_group_feed.rst``):
       the group's sign-off reads 61.4 mW with the workload switching the feed-through, and
       its IR check passes at 0.51% against 0.75% with each rail fed only at the V6 points of
       the top's M7 lines (run Z9: 61.4 mW and 0.51%; run Z7: 0.49%, but fed over the whole
       M6 lines). The group as a whole is not signed off: slack is open
   * - V2-5
     - minor
     - At 96 um the south strip has no M4 or M6 left for the stage flop and merge OR rows
       at each cut. The 2,815 nets then have about 3,338 tracks, 84%.
     - The strip is sized with those rows' share taken out first, which gives about
       100 um.
     - Use of M4 and M6 at each cut of the south strip in the top's global route.
     - fail (run J3): with the strip at 100 um, M4 is at 77.6% and M6 at 84.3% over the
       whole crossing, and the worst cut (the hub's east edge) at 99.0% and 91.2%. At
       125 um (run J4) the crossing is at 69.9% and 72.0%, but that cut still at 95.6%
       of M4. With the crossings in rows of their own (run J5) the crossing is at 72.5%
       of M4 and 75.6% of M6, and the worst cut at 97.2% and 84.3%. With VDD and VSS
       alternating on M5 (run J11) the worst cut is at 93.8% of M4 and 79.0% of M6, and
       with the AXI read buffer held by its pins (run J13) at 93.5% and 77.8%
