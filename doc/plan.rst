Glen-SPM plan
=============

Glen-SPM is the shared scratchpad memory of one accelerator cluster. The SoC has four
such clusters, each with sixteen fixed-function accelerator ports. The accelerators
work out of the scratchpad in place of caches, and four DMA movers fill and drain it
from system memory. We build it in ASAP7 at 1,066 MHz (938 ps). The requirement sizes it
at about 196,000 placed cells and 64 ``fakeram_256x64`` macros.

The scratchpad has 32 banks of 512 x 64 bits, 128 KB in all. A bank is given whole to
one task, so each bank arbitrates only among the ports of its owner and the DMA movers,
and competing tasks never meet on a bank. This follows "Accelerator-Rich CMPs: From
Concept to Real Hardware", Section III-B. The translation unit, with one shared TLB
and several DMA movers, follows Section III-A of the same document. Translation,
splitting at page boundaries and completion are separate stages there, so a TLB miss or
a long transfer never holds up later descriptors. The strided descriptor (length, repeat
count, stride, bank offset and bank stride) is the one of its Section IV-A.

The banks sit in eight copies of one hardened bank group, ``spm_group`` (instances
``u_group0`` to ``u_group7``, group k holding banks 4k to 4k + 3). The top,
``glen_spm``, holds the port registers and the flow control, the ownership table, the
port-side return merge, the AHB-Lite register block, and the translation unit with its
movers. Everything seen at the ports and registers, with the outcome wherever requests
meet, is specified in ``interface.rst``. This plan gives the architecture, the floorplan,
and the sizes and margins behind them.

Bandwidth
---------

Without bank conflicts every port completes one 8-byte access per cycle:

* 16 ports x 8 bytes x 1.066 GHz = 136.4 GB/s, against 136 GB/s required.

DMA moves 128-bit AXI4 beats:

* 16 bytes x 1.066 GHz = 17.06 GB/s in each direction, against 17 GB/s required.

The margin is 0.3% in both cases, so every stage on these paths must take a beat every
cycle in steady state. One DMA issue register shared by both directions would give
8.53 GB/s each way when both run, so each direction has its own lane from the movers to
the banks. A beat is split over the two banks of a pair (8 bytes each), so DMA at full
rate in both directions uses four bank accesses per cycle of the 32 available. The
movers keep a beat per cycle on AXI by issuing the next burst's address before the
current burst ends.

Request pipeline
----------------

A request is accepted at edge E0 and its read data leaves at E5, five cycles later. The
requirement allows seven.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Edge
     - Register
     - Work before the edge
   * - E0
     - Port queue slot, in the hub
     - Pins to register. The ownership bit ``mask[bank][port]`` is looked up and stored
       with the request.
   * - E1
     - Spine stage (``u_spine_west``, ``u_spine_east``)
     - The head of each port queue and the DMA issue lanes drive the 1,464 group inputs
       (16 lanes of valid, write, bank, address and data, and both DMA lanes) to the
       stage of each column. In the same cycle the replica arbiter in the hub decides
       which heads retire.
   * - E2
     - Group lane register
     - Each stage bit enters the lowest group of its column (G0 or G3) and is passed on,
       unregistered, through every group of the column to the one above. Each group
       decodes the bank of every lane in front of its lane registers.
   * - E3
     - Macro
     - Each bank arbitrates round-robin among its lanes and the DMA requester, and the
       17-way select drives the macro pins.
   * - E4
     - Group return register
     - Macro read, macro select (word address bit 8), and the return select that puts
       each bank's word on the lane of the port that read it.
   * - E5
     - Top output register, in the hub
     - The return lanes of the groups are ORed by column on the way to the hub, and the
       bundles are ORed into one under G0's pins (see `Return merge`_).

The latency from E0 to E5 is the parameter ``RETURN_LATENCY`` in ``rtl/glen_pkg.sv``,
now 5. The ``acc_rsp_valid`` shift register, the DMA read return, the W buffer of the
translation unit, the reference model and the testbench all use it. A stage on the spine
is added on every path alike and the parameter follows, because a stage on some paths only
would let two reads of one port reach the output OR in the same cycle. The return has no
such stage (see `Spine and return lengths`_). A group passes the spine on to the group
above it without a register, so every group of a column sees a request in the same cycle
and the latency is the same for all 32 banks.

Flow control
~~~~~~~~~~~~

Flow control is exact and needs no replay. The hub runs a replica of all 32 bank
arbiters (the same ``spm_bank_arbiter`` module) on the heads of the port queues, two
cycles ahead of the groups and with the same inputs. The groups keep no state that the
replica lacks, and both start from one reset, so their grants are equal. A request that
loses stays at the head of its queue and is sent again in the next cycle. A losing
request in a group is simply dropped.

Each port has a queue of two slots with a write pointer and a head pointer
(``glen_port_regs``). An accepted request is written into the slot that the write
pointer names, and a slot's data flops load on that acceptance only. The head slot is
the request that the replica arbitrates and the spine carries. A grant or a denial
retires the head and moves the head pointer on. Ready is registered and falls when both
slots will be full after the edge, so in the cycle in which the head first loses, the
port can still deliver one more request. A port therefore never has more than two
requests waiting in the hub. At the pins this behaves exactly like the input and skid
registers planned first, apart from the latency.

The replica loop runs from the valid, owned and bank fields of the heads through the
arbiters and back in one cycle. Only these flops depend on the grant:

* the slot valid flags, the head pointer and ``acc_req_ready`` of each port
* the first stage of the ``acc_rsp_valid`` shift register, which takes the read retire
* the slot valid flags, the head pointers and the ready of both DMA issue lanes, the
  first stage of the DMA read return and the retire counter of the DMA write lane

They are placed beside the replica together with the owned and bank fields of the
slots. The 80 data flops of each slot stay by the port pins, and no grant reaches their
clock gates. While ready is high the slot under the write pointer is free, so its gate
opens at every such edge and the slot copies the pins, and only its valid flag says
whether it holds a request. The gate's enable thus comes from registers. An enable taken
from ``acc_req_valid``, after the 420 ps input delay, missed the clock gate's check by
50 ps in the top's run G. The R buffer of the translation unit takes ``axi_rvalid`` the
same way, with its free entry copying the pins at every edge. The DMA issue lanes are built the same way (``glen_dma_issue``). Each half
is a two-slot queue with its own head pointer, a beat enters both halves together, and
a skid register in front of them holds a beat offered while a half is full. SLVT cells
may be used on the loop.

We first planned input registers whose hold enables closed the loop. In the top's run C
the loop then ran 691 um, from a port's bank flop through the replica to the clock gate
of that port's data flops by the pins, and missed by 89 ps. The fallback then planned, an
issue register with a two-deep skid at latency 5, was not built. The queue keeps the
latency, and the one added cycle comes from the spine stage (see `Spine and return
lengths`_).

Each arbiter keeps a round-robin pointer over 17 requesters (16 ports and one DMA
requester) and a one-bit flag that alternates the two DMA lanes when both address the
bank. The state changes only on a grant and resets to zero in both copies.

Ownership and denial
~~~~~~~~~~~~~~~~~~~~

Ownership is a 16-bit port mask for each of the 32 banks. The mask bit is sampled when
a request is accepted and is stored with it in its queue slot. A request
that is not owned retires at once without arbitration. Its write is dropped, its read
returns zero in order, and the sticky denial bit of its port is set. It is never sent to
a group with valid high, so the groups need no mask.

Sampling at acceptance matters because a request may wait in the hub for many cycles. If
the mask were applied later, a write accepted under the old mask and still held would be
dropped when ownership moves. The register block applies a mask write in one
``clk_core`` cycle and completes the AHB write only after that, so every request
accepted after the write completes sees the new mask.

Bank group
----------

A group holds 16 lane registers, the two DMA lanes, four bank arbiters with their 17-way
selects, eight macros behind the ``spm_sram`` wrapper, the return select and 1,152
return flops (16 lanes and two DMA halves of 64 bits). Each bank is two macros, and word
address bit 8 picks the macro. Each bank performs one access per cycle.

The group decodes the bank of each lane in front of its lane register, which then holds
one request bit for each bank of the group in place of the valid and bank bits (78 bits
a lane, 1,248 flops). The arbiters start straight from these flops, which keeps the bank
compare out of the E3 cycle, where the arbitration, the 17-way select and the macro
setup already sit. ``rst_core_n`` and ``group_id`` are registered at the pins like every
other input.

Every input is captured by a lane register right behind the pins, and every return
output comes straight from a return register, so the group gives most of the cycle to the
top's spine and return. The DMA write and read lanes each carry two halves, one for the
even and one for the odd bank of a pair, with their own pair and word index because one
half may run a beat ahead of the other.

The group also passes the spine on. Each of its 1,464 spine inputs is driven out again by
its own buffer on a ``spine_out_`` output of the same width and order, with no register
and no logic, and that output feeds the same input of the group above. The spine thus
goes from G0 to G1, G2, G6 and G7 in the west column and from G3 to G4 and G5 in the
east, and G7's and G5's outputs have no load. A bit crosses the group on about 74 um of
wire, on M5 where it passes over the macros and on M3 or M5 between the two macro blocks.
This is the only combinational path through the group. Why the spine runs this way, and
what it costs, is given under `RTL freeze`_.

The kit's macro has no write mask, reads before writing on the same edge, and gives X on
its output when it is not enabled. The wrapper's return path is therefore gated by the
registered grant, so no X reaches the return registers.

Banks per group move the size most. We plan four. Trial synthesis may still choose three
to bring the group nearer its cell estimate, and the three-bank map is then the one in
``interface.rst``.

Translation unit and DMA
------------------------

Descriptors enter a four-entry queue. A mover takes the descriptor at the head of the
queue only when one of the eight descriptor slots is free, and the descriptor keeps that
slot until its completion is taken. The four movers walk the rows of their descriptors
and cut each row at 4 KB page boundaries into pieces. Each piece is looked up in the
TLB, and on a hit it becomes one AXI4 INCR burst of at most 256 beats (a page holds
exactly 256 beats).

On a miss the descriptor parks in its slot and the mover is free at once, whether or not
a pending-page entry is free and whether or not its page is already pending. There are
four pending-page entries, one per page, and each sends one ``mmu_req`` with its index
as the id. A parked descriptor waits on the entry of its page, or takes a free entry, or
waits for one to free. When the response comes, the translation is installed if the
page is absent and the waiters become ready to resume in any free mover. A fault ends
each waiter with an error once its pieces in flight have ended.

The entry keeps the PPN of its response until all its waiters have resumed, and only
then frees. Each waiter issues its next piece with that PPN, without a TLB lookup.
Looking the page up again on resume has no bound on progress. In a column walk with a
16 KB stride every page falls in one set, four installs by the other entries can evict
the page before the waiter gets a mover, and the waiter then misses again. A flush drops
every saved PPN not yet used, and its waiters look their pages up again, because a burst
issued after the flush from an older translation would escape flush busy.

Eight slots let all four movers stay busy while four other descriptors wait on the
four pending pages. The slot is reserved before a descriptor can miss, so a mover never
waits for a parking place and the unit cannot deadlock with parked descriptors and busy
movers waiting for each other. A malformed descriptor takes a slot but no mover and
completes from its slot with an error.

A free mover serves descriptors that are ready to resume before the queue head,
round-robin over the slots, so a stream of new descriptors cannot starve a waiter. Work
goes to the lowest idle mover that has room for a burst in its direction. A direction
gets a third or fourth mover only while the other direction has nothing waiting.

The TLB has 16 entries in four sets of four ways (set ``vpn[1:0]``) with tree
pseudo-LRU in each set. The replacement and flush rules are in ``interface.rst``.

Data lanes
~~~~~~~~~~

The DMA write lane (memory to bank) and the DMA read lane (bank to memory) both sit in
the hub beside the port queues, because the replica must see DMA requests in
the same cycle as the groups do. Each lane has its two halves, its own skid and a
registered ready toward the movers. Each half retires on its own grant, only the losing
half is held, and one half runs at most one beat ahead of the other. Holding a beat
whole until both halves win could starve it for ever when two ports alternate on the two
banks of the pair.

The movers are in the top logic row, up to about 490 um from the hub, or up to 36 um more
with the wider south strip, and the lanes are planned without a register stage between
them. If placed timing needs one, every beat on it is still in flight when the registered
ready falls, so each lane's skid grows by one beat for each stage.

Read data for AXI writes comes back from the banks through the hub into a W buffer of
9 beats (``RETURN_LATENCY`` + 4) shared by all movers. The round trip from issue to
buffer is about seven cycles at ``RETURN_LATENCY`` 5, so the buffer keeps a beat per cycle
with two beats to spare for bank conflicts. W carries no ID, so its beats must leave in
AW order. The bank reads for W are therefore issued in AW order too, and buffer space is
reserved for each burst in that order. Otherwise two movers whose AWs are taken in one
order and whose bank reads are served in the other fill the buffer with beats that W
may not send yet, and W stops for good.

A mover may have a second burst in flight in each direction, and AR and AW each leave
from a register with one skid entry behind it.

Completion and flush
~~~~~~~~~~~~~~~~~~~~

A descriptor completes when all its bursts have ended. A memory-to-bank burst ends when
both halves of its last beat have been granted at the banks, which can be well after the
beat has left AXI. A bank-to-memory burst ends at its write response. Completions may
leave out of order.

The hub reports each memory-to-bank beat to the translation unit with a retire pulse
(``dmaw_retire_valid``) that rises at the edge that ends the cycle in which its second
half is granted. The spine stage does not move this pulse, so the banks now write the
beat two edges after it rises, where it was one before. A port read accepted once the
completion is seen passes the same spine stage, so it still reaches its macro well
after the write.

A write to ``FLUSH`` clears the TLB in one cycle. A pending entry whose request was sent
before the flush is marked stale, its response is discarded, and it then requests its
page again. Bursts translated before the flush run to their end with the old
translation, so the flush also sets flush busy, and software waits for it to clear
before it reuses a physical page that was unmapped.

Every burst carries a mark. A flush marks each burst in flight, and flush busy clears
when no marked burst is left. A piece that holds a translation but has not issued yet,
and a translation made in the flush cycle, are marked as well when their burst issues.
We first planned an epoch count of the bursts translated before the flush, with one
epoch bit a burst. That count never reaches zero when two flushes pass over one burst,
and the descriptor model found it (``models.rst``). Marks work for any number of
flushes.

Registers and crossings
-----------------------

The AHB-Lite slave runs on ``hclk``. Each register access crosses to ``clk_core`` by a
four-phase request and acknowledge, each through a two-flop synchronizer
(``glen_sync``). The ``hclk`` side raises the request once the previous handshake has
closed (request low and the synchronized acknowledge low). The address and write data
wait in hold registers without reset, loaded when the request rises and stable while it
is high. The core side performs the access, loads the read data into a register that is
stable while the acknowledge is high, and raises the acknowledge. Only bits 15:0 cross,
because every register field fits in them.

Every word access while the core side is ready, to an unmapped address too, makes the
full round trip, and its wait states are tabled in ``interface.rst``.

Reset handshake
~~~~~~~~~~~~~~~

The crossing must survive a reset of either side alone. The core side drives a
``ready`` flag to ``hclk``, low while the core is in reset or ``core_ready`` is low. The
``hclk`` side sends back ``recovering``, its registered view of ``ready`` being low, and
holds its request low while ``ready`` reads low, so a transfer then ends with ``ERROR``.
After a reset the core side serves nothing until it has seen ``recovering`` rise and
fall. That shows that the ``hclk`` side saw the core not ready, dropped its request and
saw ``ready`` again, so any request seen after that was raised on a current view.

The first rule we planned was weaker. The core ignored a request already high after its
reset until it had seen it low, and the ``hclk`` side raised a request only after the
acknowledge read low. The ``hclk`` side could still raise a request on a stale view of
``core_ready`` while the core was in reset. The core then left reset, saw the request
low and then high, and performed a write that the AHB side had answered with ``ERROR``.
Random tests with resets hit this 4 times in 1,500 operations.

``ahb_hresetn`` resets only the AHB state machine. The request register and the
``hclk`` synchronizers keep running through it, so a request caught by the reset runs
its handshake to the end and its write is done whole. Clearing the request with
``ahb_hresetn`` lost step with the core side at some clock ratios, and a cleared
acknowledge synchronizer could let the next access complete on the previous
acknowledge. No request is raised in a cycle in which ``ahb_hresetn`` is low, because a
master in reset drives no write data. An acknowledge that reaches ``hclk`` in the same
cycle as ``ready`` low wins, and the transfer ends with ``OKAY``.

Placement and timing
~~~~~~~~~~~~~~~~~~~~

The core side of the register block sits in the hub beside the ownership table. The
``hclk`` side and its hold registers sit in the north strip beside the AHB-Lite pins.
About 50 nets cross the west column between them: request, acknowledge, ``ready``,
``recovering``, the 10-bit word address, the write bit and 16 bits each of write and
read data. Every path between the clocks, in both directions, is bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period, with the hold check
removed. The data is stable for at least two cycles of the receiving clock before the
synchronized handshake lets it be used, and the wait states above assume the bound.

Resets
------

``rst_core_n`` must be low for at least four ``clk_core`` cycles with the clock running.
``glen_reset_sync`` takes it through two flops, and a registered reset tree carries it to
the groups and the top logic. Every functional flop has a synchronous reset or none,
because ASAP7 has no scan flop with an asynchronous reset. A clock gate's enable
includes the reset, so gated registers are cleared too.

Each group registers its reset once more at its pins, and so does each spine stage. The
top logic takes one more stage as well, so the hub, the spine stages and the groups
enter and leave reset on the same edge. A port or DMA write that is in the spine stage
at that edge is lost, one cycle of grants more than without the stage.
``core_ready`` rises one edge after the reset has left every group, and it gates the
accelerator, descriptor and AXI readies and all DMA issue. Those readies are also gated
by the synchronizer's output, so they fall at edge 3, one edge before the reset of the
logic behind them is asserted, and nothing is taken into a queue that the reset clears.
They still rise at edge 6. The edge counts are in ``interface.rst``.

The reset of each domain alone:

* ``rst_core_n`` clears every request in flight, the ownership table (no port owns any
  bank), the denial bits, the TLB, the queue, the slots, the movers and the completions.
  The NoC side of the AXI and MMU interfaces is reset with it. The AHB side keeps
  running and answers ``ERROR`` until the crossing's ``ready`` returns.
* ``ahb_hresetn`` clears the AHB interface only. It is deasserted synchronously to
  ``hclk`` and used directly as a synchronous reset, timed as an AHB input, so the slave
  leaves reset on the same edge as the manager. A write caught by it after the request
  has risen is done whole, and one caught earlier is not done.

After scan shift the arbiter pointers of the hub and of the groups hold unrelated values,
so ``rst_core_n`` must be applied before traffic.

Clocking
--------

``clk_core`` (938 ps) enters on the notch's west edge at the top logic row. A top trunk
on M6 and M7 drives the eight group clock pins and the top's own leaf trees. Each group
builds its own tree with its trunk on M5 and M6. The top's leaves are balanced to the
groups' insertion delay, so the skew over both levels stays within 100 ps.

The top's trunk is an H-tree over the core with five levels of splits, BUFx24 nodes and a
repeater every 200 um, so every tap sees the same number of stages and about the same
wire. A first trunk that chained its buffers along the channels reached near taps at
about 150 ps and the far corner at about 600 ps. That spread is mostly wire, which hardly
changes between corners, while the delay cells that padded the near taps nearly double
from FF to SS, so no padding suited both corners. Each group pin has its own tap under
the pin. Register taps, each clock gate and each group are balanced as separate units,
toward one target fixed from the natural latencies, and the group pins lead by the
group's own insertion in its views (about 148 ps at SS, 96 ps at FF). On the placement of
the new RTL (``runs/glen_spm_placed.rst``) this gave 562 to 652 ps of insertion at SS and
90 ps of skew through the hierarchy at SS and 88 ps at FF, before repair.

The net into a group's clock pin drives no register or clock gate directly, so by the
first rule under `Manufacturability rules`_ it is a trunk net of the top and must stay
on M6 and M7. A pin on M3 or M5 would break the rule at all eight groups, so the group
clock pin is on M6, on the first unreserved track from the south edge, and the top
reaches it from M7 by V6.

``hclk`` (2.5 ns, asynchronous) enters beside the AHB-Lite pins on the north edge and
clocks only the ``hclk`` side of the register block.

In shift mode both clocks run at 10 ns with ``scan_en`` high. Clock gates are ``ICGx1``
behind ``glen_clock_gate``, with the test enable on ``scan_en``.

The setup uncertainty is 28 ps on ``clk_core`` and 75 ps on ``hclk``, and the hold
uncertainty 8 ps on both. Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF.

Scan
----

Every flop is an ``SDFH`` scan flop, so chains invert. Each group has four chains of
680 flops. The top has 14,515 flops at synthesis, the 2,930 of the two spine stages
included. We stitch them into 37 chains (``scan_in`` and ``scan_out`` are 37 bits):

* chains 0 to 31 each start with one group chain and continue with top flops
* chains 32 to 36 hold top flops only

Every chain gets the same share, group flops counted, and the ``hclk`` flops close the
northernmost chain behind a lockup latch.

That is 21,760 group flops and 14,515 top flops, about 980 a chain on average and at
most 1,000. A shift load at 100 MHz then takes at most 10 us.

No chain crosses between ``clk_core`` and ``hclk`` without a lockup latch, and none ends
on the first stage of a synchronizer. In ``test_mode`` the output of
``glen_reset_sync`` follows the pin, so the tester controls reset.

Manufacturability rules
-----------------------

The product's three manufacturability rules only tighten the kit's own. The flow applies
them by script from the installed kit files, and a rule report reads them back from each
final database.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Rule
     - How the flow applies it
     - What the rule report checks
   * - Clock trunks on M6 and M7 at the top, M5 and M6 in a group
     - The clock tree is built with the trunk layers of its level, and the router is
       given that layer range for clock nets above the leaf level.
     - No wire of a trunk net (a clock net that drives no register or clock gate
       directly) lies off its layers.
   * - One site of padding on each side of every cell with five or more signal pins,
       scan flops included
     - The script counts the signal pins of every master in the kit's LEF and sets
       placement padding on those with five or more before global placement. The
       padding stays through repair and detailed placement.
     - Every instance of a listed master has one free site on each side in its row,
       fillers aside.
   * - One M7 track in four over the outline, and one M6 track in four over each group,
       kept free for SoC nets
     - The script reads the track grid from the kit, counts tracks from the die origin,
       and places a routing obstruction on every fourth track before routing.
     - No wire of the block lies on a reserved track.

The padding costs the most area. Every scan flop takes two more sites, and at 46%
utilization this crowds the rows beside the macros.

Floorplan
---------

The figures in this section are planned. The flow records the measured ones in
``runs/``. This is the second floorplan. The first one, which run I took to GDS, could not
be routed (see `Routing over the groups`_), and the present one differs from it in the
flow of the spine and in the height of the south strip.

The top is an L of 519.5 x about 648 um, with the cluster's NoC router in a notch of
247.7 x 267.0 um at the north-east quarter (its inner corner at x 271.9 um and about
y 381 um). It holds nine rows of equal size. Eight are the bank groups and one, just north
of the south arm and touching the notch, is the top's logic row. The outline is computed
from the group's LEF by ``flow/glen_spm/outline.tcl``.

.. code-block:: text

                west column                   east column
   north  +--------------------------+
          | north strip (AHB-Lite)   |
          | G7                       |
          | G6                       |              notch
          | top logic row            |<- AXI4, MMU, descriptor pins, clk_core
          +--------------------------+---------------------------+
          | strip under the notch (G2-to-G6 repeaters)           |
          | G2                       ||  G5                      |
          | G1                       ||  G4                      |
          | G0                       ||  G3                      |
          | south strip (u_spine_west under G0, u_spine_east     |
          | under G3, the crossing into the east column)         |
   south  +------------------------------------------------------+
     hub at the south-west corner, ports 0-7 on the west edge and ports 8-15
     on the south edge, each within about 150 um of the corner

The hub holds the port queues and output registers, the replica arbiter, the DMA issue
lanes, the ownership table and the core side of the register block. The two spine
stages sit in the top rows of the south strip, ``u_spine_west`` under G0's pins and
``u_spine_east`` under G3's, each register at the x of the pin it drives. The top logic
row holds the translation unit, the movers and the AXI4, MMU and descriptor interfaces
beside their pins, which are on the notch's west edge. All groups share one orientation,
with the spine inputs, the return outputs and the control pins on the south edge and the
spine outputs on the north edge. Channels between rows are at most 12 um. The edge strips
hold registers, repeaters and the column merges of the returns, and carry the crossing
into the east column and the nets that do not fit over the groups:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Strip
     - Width (um)
     - First floorplan, run I (um)
   * - West strip
     - 32
     - 32
   * - South strip
     - 100
     - 64
   * - Strip under the notch
     - 36
     - 36
   * - East edge
     - 20
     - 20
   * - North strip
     - 22
     - 22
   * - Channels between rows and columns
     - 12
     - 12

Only the south strip grows, for the crossing into the east column, and the die grows by
36 um with it. Its height is the north strip (22 um), G7, G6 and the logic row with two
channels (3 x 73.7 + 2 x 12 = 245.1 um), the strip under the notch (36 um), G2, G1 and G0
with two channels (245.1 um) and the south strip (100 um), 648.2 um. Cut to whole rows it
will come out slightly lower, as the first floorplan's 612.2 um did at 611.8 um. The width
is unchanged: the west strip (32 um), two groups (227.7 um each), the channel between the
columns (12 um) and the east edge (20 um), 519.5 um.

Bank group
~~~~~~~~~~

The group logic is about 13,000 placed cells (1,900 um2), and its eight macros take
8 x 16.72 x 42.0 = 5,618 um2. At 46% utilization the core needs
(1,900 + 5,618) / 0.46 = 16,340 um2, which at 74 um of height is 221 um wide. With its
margin the outline is about 225 x 74 um, and the group's views give 227.7 x 73.7 um. The
1,464 feed-through buffers add about 110 um2 as ``BUFx2`` (0.27 x 0.27 um), under 1% of
the core, so the outline stays.

The macros stand along the north edge as two blocks of two facing pairs, one block at
each end. In each pair the left macro is mirrored (MY) and the right one is not (R0), so
their pins face each other across a 7 um channel, and both macros of a bank share the
address and data nets straight across it. A block is 2 x (16.72 + 7 + 16.72) = 81 um
wide, so the two blocks leave about 63 um of full height in the middle. The lane
registers, arbiters, selects and return select fill that middle and the 32 um band under
the macros, so only each bank's 75 inputs and 128 outputs pass under its macros.

The group has 4,095 pins:

* 2,631 on the south edge: the 1,464 spine inputs, the 1,152 return outputs, the clock,
  reset, ``group_id`` and the test pins. They are on M3, each on the track nearest its
  even share of the edge from x 4.0 to 223.6 um (one macro halo in from either end), 2.32
  tracks apart on average. Each request lane sits beside its own return lane, with the
  return bits spread evenly among the request bits, lanes 0 to 7 to the west and 8 to 15
  to the east, and the DMA lanes, clock, reset and test pins between them. The clock
  keeps its place in that row but is drawn on M6.
* 1,464 on the north edge: the ``spine_out_`` outputs, each straight above its input pin.

In the first floorplan the pins were packed at two M3 tracks a pin over the middle 189 um
of the south edge, and the group had no pins on the other edges.

Return merge
~~~~~~~~~~~~

Every group drives its own 1,152 return nets (1,024 of port lanes and 128 of DMA read
data). ORed only in the hub, the eight groups would bring 9,216 nets to it, and the east
column alone would send 3,456 of them across the south arm. The returns are therefore
merged by column on the way, with an OR stage for each lane bit beside each group's pin
row, in the strips and channels:

* ``u_merge_east`` ORs G3 to G5, so one 1,152-bit bundle crosses the south arm.
* ``u_merge_north`` ORs G6 and G7 above the top logic row.
* ``u_merge_west`` ORs G0 to G2, and its stages beside G2 and G1 take the bundle of
  ``u_merge_north`` too, so a single bundle passes G0.

The final OR of the hub's return merge, which takes G0's own lanes, the west bundle and
the east bundle, is placed under G0's pin of each bit and not in the hub. G0's return pins
now cover its whole edge, and about 393 of them lie east of the hub's east edge, some
150 um from the corner. If they ran west to the hub on their own, the cut at the hub's
east edge would carry them beside the east bundle, 3,208 nets in all. With the OR under
the pin one net a bit goes on west, and every cut between the hub and G3 carries the same
nets (see `Crossing into the east column`_). The OR stages are part of the return's one
cycle (see `Timing budgets`_).

Crossing into the east column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east column is reached through the south arm. The AXI4 pins sit on the notch's west
edge beside the top logic row, so their nets stay out of the south arm. In run I's
netlist the crossing carried 2,815 nets:

* 1,464 inputs of ``u_spine_east`` (1,280 port lane bits and 184 DMA lane bits)
* 1,152 nets of the east return bundle
* about 200 DMA and control nets

``u_spine_east`` sits under G3's pins and the east bundle leaves G3's pins, both in the
south strip, and a net can change rows on its way only in the 12 um gap between the
columns. Nearly all of the crossing therefore runs in the south strip, at every cut from
the hub to G3. Only M4 (pitch 48 nm, 20.8 tracks per um) and M6 (pitch 64 nm,
15.6 tracks per um) are counted, because M2 serves the cells in the strip, and the rows of
stage flops and merge ORs at a cut take about 160 of those tracks. At 80% use the nets
need 2,815 / 0.8 = 3,519 tracks, and with the rows' share the strip needs
(3,519 + 160) / 36.4 = 101 um. The south strip is therefore about 100 um.

At 100 um (run J3) the worst cut, at the hub's east edge, still ran M4 at 99%, because
the west stage's registers east of the hub take their inputs across that edge too, about
3,300 nets there. The strip is now 125 um (run J4), which brings the whole crossing to
70% of M4 and 72% of M6, but that one cut only to 95.6% of M4, so the hub's placement is
the next change (``runs/glen_spm_revision2.rst``).

The first floorplan had a 64 um south strip, and run I's global route ran this cut at
94.9% on M2, 91.2% on M4 and 96.8% on M6 (``runs/glen_spm_route.rst``).

Routing over the groups
~~~~~~~~~~~~~~~~~~~~~~~

A group owns M1 to M6, so the top routes over it on M7 alone, and only vertically. One M7
track in four is reserved, and the top's M7 supply straps take two in every 68 at the
4.352 um pitch of the top grid. That leaves 49 tracks in 68, 11.3 per um or 2,563 over a
227.7 um group. The top's horizontal wires (M2, M4, M6) are confined to the strips and
channels.

In the first floorplan each stage bit climbed its column as one trunk at its pin's x,
over every group below the last one it fed. Over G0 the west column carried the 1,464
spine trunks, the 1,152 nets of the return bundle and about 370 nets of the mover lanes
and the AHB crossing, 2,990 nets on 2,563 tracks. Over the group's pin span the trunks
came to 13.8 per um, and the flow cut every stage net into a buffer chain with a buffer in
the channel under each group (``flow/glen_spm/trunks.tcl``). Run I's global route kept
399,695 gcells of overflow, with M7 over G0 at 95.4%. Spreading the group's pins over the
whole edge brings the trunks only to 11.9 per um (``runs/spm_group_pins_trial.rst``).

The spine now runs through the groups, so over G0 the top carries only the return bundle
and the 370 other nets, 1,522 nets or 59% of the free M7 tracks. With the 370 in the west
strip it is 1,152 nets, 45%. No other group has more nets over it. The return pins are
spread over the whole edge, so the return trunks come to about 5.3 per um against 11.3
free (47%) and go straight down without a jog in a channel.

A spine hop between two groups is a straight vertical wire across a 12 um channel, from a
spine output to the input straight above it. The hop from G2 to G6 crosses the strip under
the notch, the logic row and one channel, 36 + 73.7 + 12 = about 120 um. A row of 1,464
top repeaters, each at its bit's pin x in the strip under the notch, drives it, so G2's
feed-through buffer sees the load of a channel hop and G6 the slew of one, which is what
the group is closed for.

The logic row and the strip under the notch are crossed by about 2,670 vertical nets,
nearly all of them the 1,464 spine hops from G2 to G6 and the 1,152 return trunks from G6
and G7, with the mover and AHB nets. They run on M5 and M7, with 7,285 tracks over
227.7 um, and use 37% of them. The translation unit's placement and the top's grid keep
M5 bands clear at the pin x of every spine and return bit.

The top's global route with the fed-through groups must end with no overflow and keep M7
at 80% or less in every gcell row over the groups. It has not yet been run.

The groups' LEF obstructs M1 to M6 over the whole block. OpenROAD's global router copies
a block's obstruction on the layer under its top routing layer one layer up, so with
M7 as the top's last layer it saw no M7 track over any group, while the detailed router
does not do this. The top therefore reads a copy of the group's LEF without the M6
obstruction and blocks M6 over each group with top-level obstructions, leaving a window
round the group's clock pin (``flow/glen_spm.mk`` and ``groups.tcl``). The group's own
LEF, the hand-off view, keeps its M6 obstruction.

Spine and return lengths
~~~~~~~~~~~~~~~~~~~~~~~~

The spine takes two cycles. In the first, a request runs from the head of its port queue
or DMA lane to the stage of each column in the south strip. In the first floorplan the
longest such path, from a port's slots near the corner to the far end of
``u_spine_east``, was about 600 um, and about 740 um counted from the head pointer beside
the replica, which selects the slot (DR4-3). The stages stay in the top rows of the
wider strip, so these paths grow by up to 36 um, depending on how far south the hub's
rows lie.

In the second cycle each stage register drives its bit into G0 or G3 and on up its
column. To G7 the bit passes through G0, G1, G2 and G6 (4 x 73.7 um), the channels under
G1, G2 and G7 (36 um) and the hop from G2 to G6 with its repeater (about 120 um), about
455 um as in the first floorplan. To G5 it passes through G3 and G4 and two channels,
about 175 um.

Each stage (``glen_spine_stage``) has 1,464 registers and its own reset flop, 1,465 in
all, and 2,930 for both. The data registers of each port lane and each DMA half load only
with that lane's valid, behind one clock gate each, and the valid flops are reset. The
two copies have equal inputs and must stay separate instances through synthesis. Each
stage register drives a net that runs to the pin of G0 or G3 right above it and is then
the trunk of the whole column, so hold on it is handled as given under `Timing budgets`_.

The return has no stage. Its longest path, from G7 through ``u_merge_north``,
``u_merge_west`` and the final OR under G0's pin to the output register in the hub, was
about 620 to 700 um in the first floorplan, with five or six OR2 levels, and the wider
strip adds up to 36 um. Run I met it with 43.7 ps to spare after placement. A spare
return stage is no longer allowed. Inside a merge chain a register delays only the groups
above it: port 3's read of G7 at edge n and its read of G0 at edge n + 1 would meet at
the output OR at n + 6, and one word would be lost. If the return misses, faster wires
(M7, repeater spacing, LVT) are the first remedy.

Power grid and IR drop
----------------------

Groups have M1 and M2 rails and M5 straps, and M5 is their main strap layer. Their
supply pins are M6 lines drawn only between the reserved M6 tracks, which limits them to
0.032 um in width, about 11.9 ohm per um. The top has M8 and M9 meshes over the whole L.
Power is fed at the SoC's bumps, about 50 um apart, each taken as the points of the M9
straps under a 16 um pad.

In the kit M6 and M8 both run horizontally, so a group's M6 lines never cross an M8
strap and cannot be joined to it directly. The top therefore runs M7 straps over every
group, one track wide on unreserved tracks, at a pitch of 10 um or less. They are joined
by V6 to every M6 supply line of the group and by V7 to every M8 strap. The group's own
IR run is fed only at those V6 points (``power.sources``), not over the whole pin, so
the drop along the thin M6 lines between straps falls in the group's share. At a 10 um
pitch that drop is about 0.8 mV. With 20 um between feeds it would be about 3.1 mV, 60%
of the group's share, and neither level's run would see it.

The static IR-drop limit of 3% per rail is shared between the levels, since their drops
add at a group's cells:

* top, from the bumps to the group's M6 supply pins: 2.25% (15.75 mV of 0.7 V)
* group, from its M6 supply pins to its cells: 0.75% (5.25 mV)

The macros are taken at 2.5 mW each, 20 mW a group and 160 mW in all. The top's IR
analysis draws each group's signed-off power at that group's M6 supply pins. The
sign-off tool does this by default for a hardened block, taking the block's power from
its own run. The project's own script then adds the top's worst drop at the group pins
to the group's own worst drop and holds the sum to 3%.

Timing budgets
--------------

Port budgets of the top, against a period of 938 ps and 28 ps of setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Ports
     - External delay
     - Left inside, before setup
   * - ``acc_*``
     - 420 ps
     - 938 - 420 - 28 = 490 ps
   * - ``axi_*``, ``mmu_*``, ``desc_*``
     - 470 ps
     - 938 - 470 - 28 = 440 ps
   * - ``ahb_*`` (``hclk``, 2.5 ns, 75 ps)
     - 1.25 ns
     - 2,500 - 1,250 - 75 = 1,175 ps

The group's port budgets are derived from the top's. The lane-register inputs go straight
into the lane registers and the return outputs come straight from the return registers,
so the group keeps little of the cycle:

* input delay 0.70 ns max and 0.0 ns min, output delay 0.70 ns max and 0.0 ns min,
  against ``clk_core`` at the mean clock arrival at the group's registers
* which leaves 938 - 700 - 28 = 210 ps inside the group, for pin to lane register with
  setup, and for return register to pin with clock to output

The top's spine, from a spine stage register to the pins of G0 or G3, then has 700 ps
less the difference in insertion delay between the top's leaves and the group's. The
return from group pin to output register has the same.

The feed-through, from a spine input to its ``spine_out_`` output, is budgeted on its
own. In the functional mode the group's SDC keeps the 700 ps input delay on the spine
inputs and gives the spine outputs an output delay of 120 ps, which stands for the hop to
the next group, so the feed-through has 938 - 700 - 120 - 28 = 90 ps at SS for one buffer
and about 74 um of wire. In shift mode the input delay is 5,000 ps and the spine output
delay 4,000 ps. The spine outputs carry the load of a 12 um channel hop, and the spine
inputs see the slew of one. These figures serve the group's own closure only. The path
from a spine stage through the fed-through groups to G7's lane registers is checked flat
across both levels, and so is the return from G7.

Hold into G0 and G3 needs care. The stage registers sit right under the pins of G0 and
G3, and the net from a stage register to its pin is also the trunk of the whole column. A
hold buffer on that net would delay every group above, and a hold buffer on the
feed-through would repeat in every group up to G7, costing about 2 ps at SS for each ps
gained at FF. Therefore:

* the skew between the spine-stage leaves and the group clock pins is at most about
  30 ps
* no hold buffer goes on the net from a stage to G0 or G3
* any hold delay inside the group goes on the lane-register branch only, after the
  feed-through's branch point, and its SS cost is counted on G7's path, where the same
  delay ends the longest spine path

The flat cases that cover this are G0 and G3 hold at SS and FF, and G6 and G7 setup at
SS.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Path
     - Budget
   * - Replica loop (queue head, arbitration, slot valid flags, head pointer and ready)
     - One cycle, with the loop's flops beside the replica. SLVT may be used.
   * - Queue head or DMA lane to spine stage
     - One cycle over about 600 um, or 740 um from the head pointer, and up to 36 um more
       in the wider south strip.
   * - Spine stage to lane register
     - One cycle over about 455 um to G7, through four fed-through groups of at most
       90 ps each and the repeated hop from G2 to G6. Checked flat.
   * - Lane register, arbitration and 17-way select to macro pins
     - One cycle, less 55 ps of macro setup at SS (the typical view's 50 ps with the 10%
       derate of a typical-only view).
   * - Macro to return register
     - About 240 ps of macro clock to output at SS (the typical view's 218 ps with the
       10% derate), then the macro and return selects.
   * - Return register to output register
     - One cycle over about 620 to 740 um, the OR stages of the column merges included.
       No spare stage. Checked flat from G7.

SLVT cells are limited to 25% of the cells. LVT is the main flavour and RVT is not used.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Plan
   * - Group
     - About 15,000 cells at synthesis (13,455 in the trial, ``runs/spm_group_trial.rst``)
       and about 21,000 placed with the 1,464 feed-through buffers (19,246 at global
       route without them). The group's sign-off configuration plans 30,000 cells, twice
       15,000, in place of the customer's estimate of 22,000. The die is at most
       17,000 um2 (227.7 x 73.7 um, the 46% outline at freeze).
   * - Top
     - About 58,000 cells at synthesis (58,289 and 14,515 flops in run I). Of the 57,732
       of run D, ``u_xlat`` had 25,517, ``u_hub`` 21,045, ``u_spine_west`` and
       ``u_spine_east`` 3,028 each, ``u_regs`` 1,609, the three column merges 1,152 each,
       and 49 the reset tree. The top's sign-off configuration plans 116,000 cells, twice
       58,000. We first planned 20,000, which left out the buffers and flops of the
       translation unit and the hub (``runs/glen_spm_trial.rst``). Placement adds the
       1,464 repeaters of the hop from G2 to G6, the other repeaters and the hold
       buffers.
   * - Whole chip
     - About 250,000 placed cells (254,118 in run I), not the 196,000 first estimated.
   * - Macros
     - 64, eight in each group.
   * - Die
     - 519.5 x about 648 um less the 247.7 x 267.0 um notch, about 0.270 mm2.

RTL freeze
----------

The RTL was first frozen at commit 4a5d206, the RTL of run I. Its last two changes came
from the top's placed and clock-tree runs (``runs/glen_spm_route.rst``): the R buffer and
the port slots take their load enables from registers, since the enables from the pins
missed by 174.6 ps and 50.4 ps.

We freeze the RTL again at commit 3c2e848, with the spine feed-through. The reason is run
I's global-route report. Each group below another carried 2,990 nets on 2,563 free M7 tracks, the crossing
into the east column ran M2, M4 and M6 at 91 to 97%, and 399,695 gcells of overflow were
left. The change adds the 1,464 ``spine_out_`` outputs to ``spm_group``, each assigned
from its input, and chains the groups in ``glen_spm`` (net ``thru_*[k]`` is the spine out
of group k). The bench gives the same figures as before: 136.46 GB/s at the ports,
17.06 GB/s each way for DMA and a read latency of 5 cycles. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit. The readies toward
the ports were later gated by the synchronized reset as well, because the bench's
``reset_ready`` test found them high at edges 4 and 5 of a core reset, where what they
took was lost.

The feed-through has a cost, which we accept:

* 1,464 buffers a group, because sign-off buffers every switching port, and 11,712 in
  all, since the one hardened group is placed eight times
* in G7 and G5, 2,928 of them drive open outputs, which leaves about 11,700 stuck-at
  faults that cannot be observed
* at full write traffic each of G7 and G5 spends about 2.7 mW on them (estimate),
  inside the group's IR share

The outlines at freeze:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Outline
     - Measured
   * - Bank group
     - 227.664 x 73.728 um (16,785 um2 die, 16,597 um2 core), sized for 46% of cells
       and macros. The die may be at most 17,000 um2.
     - 50.1% utilization on the final database of the group's second layout, before the
       feed-through (``make layout-group-checks``, ``runs/spm_group_signoff.rst``)
   * - Top
     - L of 519.534 x about 648 um less the notch of 247.662 x 266.988 um, with a
       100 um south strip. Channels of 12 um between groups, cut to whole rows.
     - Not yet built. The first floorplan (run I) measured 611.820 um high, with
       channels of 11.904 um between rows and 11.952 um between columns, and strips of
       63.936 um (south), 32.256 um (west), 19.998 um (east) and 21.996 um (north)
       (``make partition-outline``)

Verification
------------

The specification and a Python reference model (``model/``) come before the RTL. Two
Murphi models check the two protocols at the smallest size at which requests collide.
One follows the request pipeline cycle by cycle, with two ports of one task, two banks
in two groups and both DMA lanes, including the port and lane queues, the replica, the
spine stage and the group arbiters. The other follows descriptors, slots, page
pieces, TLB misses, MMU responses, faults and flushes. Their results, and what they leave
out, are in ``models.rst``.

The self-checking testbench is written from ``interface.rst``. Its workload run measures
the port and DMA throughput with both DMA directions running together, and the read
latency. It also writes and reads every data and address bit in one bank of G7 and one
of G5, at the ends of the two spine chains. The group has a bench of its own for the
feed-through, which checks each ``spine_out_`` bit against its input on every cycle, also
during reset and scan shift, so that a tied or swapped bit fails a mutant run of the
group. The project's own scripts cover the scan shift simulation (with a reset after
shift), the four-state reset simulation, flat timing and skew across both levels, the
floorplan and scan targets, the SLVT share, the rule report and the sum of both levels'
IR drop. The findings of the design review and the test or run that covers each are in
``design_review.rst``.
