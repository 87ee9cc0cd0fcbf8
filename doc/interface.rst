Glen-SPM interface
==================

Glen-SPM is the shared scratchpad of one accelerator cluster. It holds 32 banks of
512 words of 64 bits (128 KB in all). Sixteen accelerator ports read and write single
words. Four DMA movers copy strided blocks between the banks and system memory over an
AXI4 master, and translate virtual addresses with their own TLB, which asks the system
MMU on a miss. An AHB-Lite slave holds the ownership table, which gives each bank to the
ports of one task, and a few control and status registers.

The top level is ``glen_spm``. The banks sit in eight copies of the hardened bank group
``spm_group``, whose ports are given at the end because a bank group testbench works
from them.

We write "edge" for a rising edge of ``clk_core`` unless another clock is named. A
transfer on a valid and ready pair takes place at an edge at which both are high, and
the payload is sampled at that edge. Every valid output that has a ready stays high with
its payload unchanged until the transfer takes place, unless a core reset intervenes. The
design does not require this of its inputs, beyond what AXI4 and AHB-Lite require.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 80

   * - Port
     - Dir
     - Use
   * - ``clk_core``
     - in
     - Core clock, 938 ps (1,066 MHz). Every port except ``ahb_*`` is timed to it.
   * - ``rst_core_n``
     - in
     - Core reset, active low. It may fall and rise at any time relative to
       ``clk_core`` and must stay low for at least four cycles with the clock running.
   * - ``hclk``
     - in
     - AHB-Lite clock, 2.5 ns, asynchronous to ``clk_core``.
   * - ``ahb_hresetn``
     - in
     - AHB-Lite reset, active low. It is sampled at rising edges of ``hclk`` like any
       AHB input, so it must be low across at least one such edge and must rise
       synchronously to ``hclk``.

The reset of each domain alone is described under `Resets`_.

Accelerator ports
-----------------

Port p uses bit p of each one-bit signal and bits ``[p*W +: W]`` of a signal W bits
wide per port.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``acc_req_valid``
     - in
     - 16
     - Request present.
   * - ``acc_req_ready``
     - out
     - 16
     - Request can be taken. Driven from registers, so it never depends on an input in
       the same cycle.
   * - ``acc_req_write``
     - in
     - 16
     - 1 for a write, 0 for a read.
   * - ``acc_req_bank``
     - in
     - 80
     - Bank 0 to 31.
   * - ``acc_req_addr``
     - in
     - 144
     - Word 0 to 511 in the bank.
   * - ``acc_req_wdata``
     - in
     - 1024
     - Write data.
   * - ``acc_rsp_valid``
     - out
     - 16
     - High for one cycle for each read.
   * - ``acc_rsp_rdata``
     - out
     - 1024
     - Read data, zero whenever ``acc_rsp_valid`` of that port is low, except in a core
       reset before the edge given under `Core reset alone`_.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

A port has no tag and the return has no ready. Every accepted read gets exactly one
response and a write gets none. The requests of one port take effect at the banks in the
order in which they were accepted, so the responses of a port come back in the order of
its reads and a read sees every earlier write of the same port.

The read latency is the parameter ``RETURN_LATENCY`` of package ``glen_pkg``, which is
5 now. Without contention, the output register loads the word of a read accepted at edge
n at edge n + ``RETURN_LATENCY``, so a receiver that samples at rising edges sees
``acc_rsp_valid`` high one edge later. A read that waits for its bank is loaded
``RETURN_LATENCY - 1`` edges after the edge at which it leaves its queue. If placed
timing needs a spare stage on the return, the parameter grows to 6, and it never exceeds
7. The figure ``read_latency_cycles`` counts the edges from acceptance to the edge that
loads the response, which is the difference of the two sampling edges less one.

Flow control
~~~~~~~~~~~~

Each port has a queue of two slots behind its pins. The flow control is exact, and a
model can follow it cycle by cycle:

* An accepted request is written into the free slot that a write pointer names, and the
  pointer moves to the other slot. The head of the queue is the oldest request in it.
* The request at the head leaves at the edge that ends the cycle in which its bank
  grants it, or at once if it is denied (see `Ownership and denial`_). The other slot
  then becomes the head.
* ``acc_req_ready`` is high exactly when the queue holds at most one request and the
  core is ready (``core_ready``, see `Resets`_). It falls at the edge at which the second
  slot fills and rises at the edge at which a slot frees.

So a port holds at most two requests that its bank has not yet granted, and after its
head first fails to leave, at most one more request is accepted. A request that arrives
at an empty queue is arbitrated in the next cycle, so without contention every request
spends one cycle at the head and ``acc_req_ready`` stays high. This is the same behaviour
as an input register with a skid register behind it.

Bank arbitration
~~~~~~~~~~~~~~~~

In every cycle each bank grants at most one requester. The requesters of a bank are the
ports whose queue head is an owned request for it (positions 0 to 15) and one DMA
requester (position 16), which is a half of the DMA write lane or of the DMA read lane
that addresses the bank. The bank keeps a round-robin pointer, zero after reset. It
grants the first requester at or after the pointer, counting upwards modulo 17, and then
sets the pointer to the winner plus one. Without requesters the pointer stays. So a
waiting request is granted within 17 cycles, and after reset the lowest-numbered port
goes first.

When both DMA lanes address one bank in one cycle, a flag in the bank picks which of them
is the DMA requester, and it flips each time one of them is granted while the other was
waiting. The flag is zero after reset, and the write lane then goes first. The DMA lanes
are not visible at the ports, so the bench does not predict their grant cycles.

Ownership and denial
~~~~~~~~~~~~~~~~~~~~

Register ``OWNER_b`` holds the ports that own bank b. The ownership bit of a request is
looked up when the request is accepted and travels with it, so a request is served or
denied by the table as it stood at its acceptance, however long it waits.

A request whose bit is zero is denied. It takes no part in arbitration and moves no
pointer. It leaves the queue at the next edge, a denied write is dropped, and a
denied read returns zero data in its place among the port's responses, with the timing
of a read that is granted at once. The denial sets bit p of ``DENIED`` at the edge at
which the request leaves the queue, and the bit stays set until software
clears it. An AHB read of ``DENIED`` sees the bit if it starts after the response of the
denied read, or for a denied write, after the edge at which a read in its place would
have been answered.

After a reset no port owns any bank, so every port request is denied until software
writes the table. DMA ignores ownership and may use any bank.

Descriptors and completions
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``desc_valid``
     - in
     - 1
     - Descriptor present.
   * - ``desc_ready``
     - out
     - 1
     - Descriptor can be taken. Low while the four-entry queue is full or the core is
       not ready. It never depends on ``desc_valid`` in the same cycle.
   * - ``desc_data``
     - in
     - 128
     - One descriptor.
   * - ``desc_done_valid``
     - out
     - 1
     - Completion present.
   * - ``desc_done_ready``
     - in
     - 1
     - Completion taken.
   * - ``desc_done_tag``
     - out
     - 8
     - Tag of the completed descriptor.
   * - ``desc_done_error``
     - out
     - 1
     - The descriptor ended with an error.

Descriptor format
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 127
     - ``dir``
     - 0 memory to bank (AXI read, bank write), 1 bank to memory (bank read, AXI write).
   * - 126:124
     - reserved
     - Must be zero.
   * - 123:116
     - ``tag``
     - Returned on ``desc_done_tag``. The design does not check that tags are unique.
   * - 115:76
     - ``vaddr``
     - Virtual byte address of row 0. Bits 3:0 must be zero.
   * - 75:64
     - ``row_beats``
     - 16-byte beats in a row, 1 to 4095.
   * - 63:52
     - ``rows``
     - Number of rows, 1 to 4095.
   * - 51:28
     - ``stride``
     - Unsigned byte distance between the starts of consecutive rows. Bits 3:0 must be
       zero.
   * - 27:26
     - reserved
     - Must be zero.
   * - 25:13
     - ``bank_stride``
     - Beat distance between the starts of consecutive rows in the banks.
   * - 12:0
     - ``bank_offset``
     - SPM beat index of row 0, beat 0.

Beat i of row r has the virtual address ``vaddr + r*stride + 16*i`` (modulo 2\ :sup:`40`)
and the SPM beat index ``b = (bank_offset + r*bank_stride + i) mod 8192``. Beat index b
names word ``b[8:0]`` of banks ``2*b[12:9]`` and ``2*b[12:9] + 1``. Bytes 7:0 of the
beat are that word of the even bank and bytes 15:8 that word of the odd bank.

Pages are 4 KB. Each row is cut at page boundaries into pieces, and each piece is one
AXI burst of up to 256 beats. The bursts of one descriptor are issued in row order and,
within a row, in address order.

Completion and errors
~~~~~~~~~~~~~~~~~~~~~

Every accepted descriptor gets exactly one completion. ``desc_done_valid`` stays high
with its tag and error until ``desc_done_ready`` takes it, and the descriptor's slot
frees at that edge. Completions may leave in any order. When several descriptors are
done at once, they leave in round-robin order over the eight slots. A descriptor is
complete when all its bursts have ended. A memory-to-bank burst ends when both halves of
its last beat have been granted at the banks, and a bank-to-memory burst ends at its
write response.

A descriptor completes with ``desc_done_error`` high in these cases:

* ``row_beats`` or ``rows`` is zero, a reserved field is not zero, or bits 3:0 of
  ``vaddr`` or ``stride`` are not zero. The descriptor is accepted and takes a slot, but
  no mover. It moves no data, sends no MMU or AXI request, and may complete ahead of
  descriptors accepted before it.
* The MMU answers a page of the descriptor with a fault. Every descriptor waiting on
  that page issues no further bursts and completes once the bursts it has in flight
  have ended. Bursts issued before the fault move their data.
* A write response, or any read beat, of one of its bursts has ``SLVERR`` or ``DECERR``.
  The descriptor still runs to its end, and a read beat with an error is written to the
  banks like any other.

Dispatch
~~~~~~~~

A descriptor leaves the four-entry queue for one of the eight descriptor slots and keeps
the slot until its completion is taken. A descriptor takes the lowest-numbered free
slot. It leaves only when a slot is free and, unless it is malformed, a mover takes it.
A descriptor that misses in the TLB gives up its mover and waits in its slot. A free
mover takes a descriptor that is ready to resume before the queue head, and ready
descriptors are served round-robin over the slots. Work goes to the lowest-numbered idle
mover that has room for another burst in its direction, and a direction gets a third or
a fourth mover only while the other direction has no well-formed descriptor waiting at
the queue head and none ready to resume in a slot.

Misses can delay a descriptor whose pages are present only by filling the slots. Eight
descriptors that miss on eight different pages take every slot while only four of them
can have a request out, and the queue head then waits until one of them has resumed,
finished and had its completion taken. That includes one or two MMU round trips, and it
happens only while all eight slots are taken.

MMU interface
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``mmu_req_valid``
     - out
     - 1
     - Translation request.
   * - ``mmu_req_ready``
     - in
     - 1
     - Request taken.
   * - ``mmu_req_id``
     - out
     - 2
     - Pending-page entry that asks.
   * - ``mmu_req_vpn``
     - out
     - 28
     - Virtual page number (``vaddr[39:12]``).
   * - ``mmu_rsp_valid``
     - in
     - 1
     - Response, one cycle. There is no ready because the design always accepts it.
   * - ``mmu_rsp_id``
     - in
     - 2
     - Entry of the request answered.
   * - ``mmu_rsp_ppn``
     - in
     - 28
     - Physical page number.
   * - ``mmu_rsp_fault``
     - in
     - 1
     - The page has no translation.

The TLB has 16 entries in four sets of four ways, with set ``vpn[1:0]`` and a
pseudo-LRU tree in each set. A page that is present makes no request. Hits and installs
update the tree, and a new page replaces the way that the tree points to, even when
another way of the set is invalid. A response installs its translation unless the page
is already present, in which case nothing changes. A fault installs nothing, and the
page is requested again at its next miss. Lookups happen inside the unit, so the ports
do not show every eviction, and a page can be requested again once other pages of its
set have been installed.

There are four pending-page entries, one for each page being fetched, so at most four
requests are outstanding, each id has at most one, and no two outstanding requests carry
the same ``vpn``. A new entry takes the lowest free index, and the requests of several
entries go out lowest index first. An entry frees one edge after the last of its waiters
has resumed, before that waiter offers its next burst. An entry answered with a fault
frees at the second edge after the response is taken, and an answered entry frees at a
flush, without waiting for its waiters in either case. When descriptors miss on a page that is already
pending, they wait for that entry and no second request is sent. When the response
comes, each waiter issues its next burst with the translation of that response, without
a TLB lookup, so installs in between cannot make it miss again.

The MMU may answer outstanding requests in any order and after any delay of at least one
cycle. The physical address of a beat is ``{ppn, vaddr[11:0]}``. A response on an id
that has no outstanding request breaks the protocol, and the behaviour is then
undefined.

AXI4 master
-----------

The AXI4 ports follow the AXI4 names. Only the signals in the table are ports, and the
integration notes give the values for the others.

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 50

   * - Signals
     - Dir
     - Width
     - Meaning
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     -
   * - ``axi_awid``, ``axi_arid``
     - out
     - 2
     - Mover 0 to 3.
   * - ``axi_awaddr``, ``axi_araddr``
     - out
     - 40
     - Physical address, bits 3:0 zero.
   * - ``axi_awlen``, ``axi_arlen``
     - out
     - 8
     - Beats less one.
   * - ``axi_awsize``, ``axi_arsize``
     - out
     - 3
     - Always ``3'b100`` (16 bytes).
   * - ``axi_awburst``, ``axi_arburst``
     - out
     - 2
     - Always INCR (``2'b01``).
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     -
   * - ``axi_wdata``
     - out
     - 128
     -
   * - ``axi_wstrb``
     - out
     - 16
     - Always all ones.
   * - ``axi_wlast``
     - out
     - 1
     -
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     -
   * - ``axi_bid``
     - in
     - 2
     -
   * - ``axi_bresp``
     - in
     - 2
     - ``SLVERR`` or ``DECERR`` ends the descriptor with an error.
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     -
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     -
   * - ``axi_rid``
     - in
     - 2
     -
   * - ``axi_rdata``
     - in
     - 128
     -
   * - ``axi_rresp``
     - in
     - 2
     - ``SLVERR`` or ``DECERR`` ends the descriptor with an error.
   * - ``axi_rlast``
     - in
     - 1
     -

A burst never crosses a 4 KB page. Each mover uses its own ID. A descriptor that was
parked on a miss may resume in another mover, and its later bursts then carry that
mover's ID. Each mover has at most two read bursts and two write bursts outstanding. A
read burst counts until its last beat has been written to the banks, which is after its
last R beat, and a write burst until its write response. ``axi_arvalid`` and
``axi_awvalid`` come from registers.

Write data follow the order of the write addresses, and the beats of a burst may be
offered before its address has been taken. The design accepts read data of different
IDs interleaved, and expects read data and write responses of one ID in issue order.
``axi_rready`` and ``axi_bready`` may be low in any cycle. ``EXOKAY`` counts as ``OKAY``.
An R beat or a write response on an ID with nothing outstanding breaks the protocol, and
the behaviour is then undefined.

AHB-Lite registers
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     -
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - ``NONSEQ`` and ``SEQ`` start a transfer alike (bit 0 is ignored). ``IDLE`` and
       ``BUSY`` get a zero-wait ``OKAY``.
   * - ``ahb_hwrite``
     - in
     - 1
     -
   * - ``ahb_hsize``
     - in
     - 3
     - Only ``3'b010`` (word). Any other size gets ``ERROR`` and has no effect.
   * - ``ahb_hwdata``
     - in
     - 32
     - Bits 31:16 are ignored.
   * - ``ahb_hready``
     - in
     - 1
     - HREADY of the fabric.
   * - ``ahb_hreadyout``
     - out
     - 1
     -
   * - ``ahb_hrdata``
     - out
     - 32
     - Bits 31:16 are always zero.
   * - ``ahb_hresp``
     - out
     - 1
     - 0 ``OKAY``, 1 ``ERROR`` (the two-cycle response of AHB-Lite).

.. list-table::
   :header-rows: 1
   :widths: 20 12 8 8 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000 + 4b, b = 0 to 31
     - ``OWNER_b``
     - RW
     - 0
     - Bit p set: port p owns bank b.
   * - 0x080
     - ``DENIED``
     - RW1C
     - 0
     - Bit p set: a request of port p was denied. Writing 1 clears the bit, and writing
       0 leaves it alone.
   * - 0x084
     - ``FLUSH``
     - WO
     - \-
     - Any write flushes the TLB. Reads return 0.
   * - 0x088
     - ``STATUS``
     - RO
     - \-
     - Bit 0 core ready, bit 1 flush busy, bits 10:8 banks per group (4). Other bits 0.
       Writes are ignored and end ``OKAY``.
   * - Other
     -
     -
     -
     - Read 0, writes ignored, ``OKAY``.

Every word transfer while the core side is ready, to an unmapped address too, crosses
into ``clk_core`` and back. A write has taken effect in the core by the time it
completes, and a read returns the value sampled in the core during the transfer. While
the core side is not ready as seen in ``hclk`` (see `Resets`_), every transfer ends with
``ERROR`` and changes nothing, so ``STATUS`` bit 0 reads 1 in every ``OKAY`` read.

The wait states depend on the phase of the two clocks. With ``hclk`` at 2.5 ns and
``clk_core`` at 938 ps they are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Wait states
   * - After one idle cycle or more
     - 4 or 5
   * - Directly after another transfer
     - 5 to 7
   * - First transfer after ``ahb_hresetn`` rises
     - 4 to 8
   * - Size other than a word, or core side not ready
     - 1, the first cycle of the two-cycle ``ERROR``

A transfer that takes more than 8 wait states while the core stays ready is an error.

TLB flush
~~~~~~~~~

Writing ``FLUSH`` invalidates every TLB entry and resets the pseudo-LRU trees at one
``clk_core`` edge, the flush edge, which falls after the address phase of the write and
before it completes. At that edge:

* every pending entry whose request has been offered on ``mmu_req``, whether or not the
  MMU has taken it, becomes stale, and so does a response taken at that edge
* a descriptor that holds the translation of a response and has not yet used it drops
  it, and looks its page up again

A stale response is dropped, fault or not. Its entry then asks for the same page again
under the same id.

Flush busy (``STATUS`` bit 1) rises at the flush edge. Each flush marks every burst in
flight at its edge, and also the bursts issued later with a translation looked up in the
cycle before that edge or held by a piece that had not yet issued. Flush busy falls one
or two cycles after the last marked burst has ended, and it is high for at least one
cycle even when nothing is in flight. A second flush while busy marks the bursts in
flight at its own edge as well. Marked bursts still use the old translation, so software
waits for flush busy to read 0 before it reuses a physical page that was unmapped.

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - Scan shift. Low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Low in functional operation.
   * - ``scan_in``
     - in
     - 37
     - Chain inputs. Bits 36:32 reach no flop until the flow stitches the chains.
   * - ``scan_out``
     - out
     - 37
     - Chain outputs, tied low in the RTL until the flow stitches the chains.

Shift runs with both clocks at 10 ns. Shifting leaves the arbiters of the hub and of the
groups in unrelated states, so ``rst_core_n`` must be applied after shift and before any
traffic.

Resets
------

``core_ready`` is an internal signal that is high when the whole core is out of reset.
It is seen at the ports through the ready signals. We count ``clk_core`` edges from the
first edge at which the ``rst_core_n`` pin is sampled low or high, as edge 1. When the
pin changes close to an edge (inside the setup and hold window of the synchronizer's
first flop), the count may start one edge later.

Core reset alone
~~~~~~~~~~~~~~~~

From edge 3 after ``rst_core_n`` is first sampled low, ``acc_req_ready`` of every port,
``desc_ready``, ``axi_rready`` and ``axi_bready`` are low, so nothing is taken on them at
edge 4 or later. From edge 5, ``core_ready`` is low and every valid and ready output of
the core domain is low. ``acc_rsp_rdata`` is zero from edge 7. Before those edges the
outputs may still change. All of them hold until ``core_ready`` rises.

The reset clears all core state: requests in flight, the ownership table (no port owns
any bank), ``DENIED``, the TLB and pending pages, the descriptor queue, the movers and
their slots, completions not yet taken, and flush busy. The bank contents are kept. A
port write or DMA write half that leaves its queue on a grant at edge 3 or earlier is
written, and one that would leave at edge 4 or later is lost. Without contention a port
write accepted at edge 2 or earlier is therefore written. A read accepted before the
reset may or may not get its response, and no descriptor accepted before it completes,
unless its completion is taken before ``desc_done_valid`` falls.
The NoC side of the AXI and MMU interfaces is reset with ``rst_core_n``, so neither side
finishes a transfer begun before the reset, and the MMU sends no response to a request
made before it.

At edge 5 after ``rst_core_n`` is first sampled high, ``core_ready`` rises, and at edge 6
``acc_req_ready`` of every port, ``desc_ready``, ``axi_rready`` and ``axi_bready`` rise. A
request or descriptor offered in the first cycle that they are high is served. A port
request at that time is denied, because the table is empty.

The register block's core side stops serving at edge 5, when ``core_ready`` falls, and
the ``hclk`` side sees this through a synchronizer. A transfer whose address phase comes
more than four ``hclk`` cycles after ``core_ready`` falls, and before it rises again,
ends with ``ERROR``. Transfers are served normally again from 8 ``hclk`` cycles after
``core_ready`` rises. One whose address phase is near either change may end either way.

With ``test_mode`` high the synchronizer is bypassed, and every edge count in this
section is two edges shorter: the readies are low from edge 1 and rise again at edge 4.

AHB reset alone
~~~~~~~~~~~~~~~

From the first ``hclk`` edge that samples ``ahb_hresetn`` low until the first that
samples it high, ``ahb_hreadyout`` is high, ``ahb_hresp`` is ``OKAY`` and no transfer is
taken. The reset clears the AHB side of the register block and nothing in the core.
Traffic goes on, and the ownership table, ``DENIED``, the TLB and flush busy keep their
values. A transfer whose address phase is at the first ``hclk`` edge at which
``ahb_hresetn`` is high is taken.

Register transfers caught by a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome of a register transfer depends on where the reset falls in the handshake.
We name the ``hclk`` edges of the transfer as follows:

* A0 is the edge that ends its address phase.
* The raise edge is the ``hclk`` edge at which the slave passes the transfer to the
  core side. It is A0 + 1 when the crossing is idle, and later when the handshake of the
  previous transfer is still closing, after another transfer or after an AHB reset.
* The transfer is served at the ``clk_core`` edge at which the core side performs it.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Reset
     - Effect in the core
     - Seen by the AHB master
   * - ``ahb_hresetn`` low at A0
     - None
     - Transfer not taken
   * - ``ahb_hresetn`` first low after A0, up to and including the raise edge
     - None
     - Abandoned by the master's own reset
   * - ``ahb_hresetn`` first low after the raise edge
     - Done whole, exactly once, before any later transfer is served
     - Abandoned by the master's own reset
   * - Core side stops serving before the transfer is served
     - None
     - ``ERROR``
   * - Core side stops serving just after the transfer is served
     - Done, then cleared by the reset
     - ``OKAY`` or ``ERROR``
   * - Core side stops serving after the transfer has completed
     - Cleared by the reset
     - ``OKAY``

No transfer is passed to the core in a cycle in which ``ahb_hresetn`` is low. When the
acknowledge of the core side and its loss of ready reach ``hclk`` in the same cycle, the
transfer ends with ``OKAY``.

Requests that meet
------------------

The third column names the testbench run (``+test=`` name) and the step inside it that
shows the row. Runs in which the cycle model of the port registers is on (see
``tb/ports.svh``) also check every grant order and read value against it.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - Outcome
     - Bench
   * - Two ports, one bank, one cycle
     - The round robin orders them. After reset the lower-numbered port goes first. The
       other is granted in the next cycle unless other requesters come before it.
     - ``conflicts``: every port reads one bank, one grant a cycle in port order; one
       word of bank 10 from several ports in one cycle
   * - Two ports write one word in one cycle
     - The word ends with the data of the later grant.
     - ``conflicts``: one word of bank 10 from several ports in one cycle (sixteen
       writes, read after the last grant)
   * - A read and a write of one word from two ports in one cycle
     - The round robin orders them. The read returns the old word if it is granted first.
     - ``conflicts``: one word of bank 10, the read granted first and then the write
       granted first
   * - A write and then a read of one word from one port
     - The read returns the written word, even in the next cycle.
     - ``conflicts``: one word of bank 10 (a read in the cycle after the write)
   * - A write of one port and a later read from another port
     - The read sees the write if it is accepted after the writing port has received
       the response of a later read of its own (to any bank). Otherwise the order is
       free.
     - ``conflicts``: words of group 0 written by one port and read by another
   * - A port and a DMA half on one bank in one cycle
     - The round robin orders them with DMA at position 16. The arrival of a DMA half
       is not visible at the ports, so the order is free.
     - ``conflicts``: DMA against saturated ports on bank 8 takes the slot after port 15
   * - A port and DMA on one word
     - The order is free. A word written by both ends with one of the two values whole.
       A port read while DMA writes the word, and a DMA read while a port writes it,
       return the old or the new word whole.
     - ``dma``: requests that meet on one word (six lags of the port, both orders seen)
   * - DMA read lane and DMA write lane on one bank
     - They alternate, and each waits for at most one grant of the other, so each keeps
       half the bank's rate while both wait. The order is free, and a word read while
       it is written is returned old or new, whole.
     - ``dma``: both lanes on the same 256 beats of pair 7 (each lane at least 40% of
       the cycles, W halves old or new); both DMA lanes on every bank pair at once
   * - Two DMA writes to one word (from two descriptors, or overlapping rows of one)
     - The order is free. The word ends with one of the two values whole.
     - ``dma``: two descriptors on the same 64 beats of pair 5
   * - A port read after a memory-to-bank completion
     - A read accepted at any edge at which ``desc_done_valid`` is high for that
       descriptor, or later, returns the data the descriptor wrote.
     - ``dma``: two ports read the last beat in every cycle across the completion;
       ``double_buffer``
   * - A port write before a bank-to-memory descriptor
     - The descriptor reads the new word if it is accepted after the writing port has
       received the response of a later read of its own. Otherwise the order is free.
     - ``dma``: strided rows that cross pages (W beats compared with the banks after the
       ports' writes)
   * - A denied and an owned request on one bank in one cycle
     - The denied one takes no part and leaves the pointer alone.
     - ``ownership``: random masks, traffic on every bank
   * - Ownership change during traffic
     - The bit is sampled at acceptance from the table register. The table takes the new
       mask at one edge. Requests accepted at that edge or before it keep the old mask
       and those accepted after it get the new one. That edge falls after the address
       phase of the AHB write and before the write completes.
     - ``ownership``: writes held in the queue while their owner is removed; ownership
       flips under continuous traffic
   * - Denial and a ``DENIED`` clear in the same core cycle
     - The bit stays set.
     - ``crossing``: denials swept across a ``DENIED`` clear. The clear edge cannot be
       seen at the ports, so the bench accepts either order and does not single out
       the same-cycle case.
   * - A TLB flush while a translated burst is in flight or waits to issue
     - The burst runs to its end with the translation it was given, and flush busy
       stays high until it has ended. A translation requested or answered before the
       flush and not yet used is dropped, and the page is requested again (see
       `TLB flush`_).
     - ``flush``: flush busy holds while a write burst waits for its response, and while
       a translated read burst waits for its address; flush busy reads 0 with no flush
       while a translated piece waits to issue, and a flush then marks that piece, whose
       burst holds flush busy after the bursts in flight at the flush have ended; a
       translation requested before the flush is asked again. ``dispatch``: a flush
       between the MMU answer and the next burst of its waiter. In every run, a
       ``STATUS`` read that finds flush busy 1 fails unless a ``FLUSH`` write began after
       the start of the last read that found it 0
   * - Core reset during port and DMA traffic
     - Requests, descriptors and translations in flight are lost and the bank contents
       are kept. Without contention a port write accepted at edge 2 or earlier is
       written and one accepted later is lost. The readies fall at edge 3, so nothing is
       taken at edge 4 or later. All readies rise at one edge, and a request offered
       then is served (see `Core reset alone`_).
     - ``core_reset``: reset in mid-traffic of the ports and of DMA both ways; port
       writes around the reset edges; offered from inside the reset. The grant edge of
       a DMA half is not seen at the ports, so the DMA part of the edge rule is not
       checked. ``reset_ready``: 14 resets falling at points spread over the cycle
       while every port and ``desc_valid`` offer in every cycle and the memory offers
       R beats and B responses. Nothing is taken from edge 4 until the readies rise.
   * - AHB reset during port, DMA and register traffic
     - Port and DMA traffic goes on. The ownership table, ``DENIED``, the TLB and flush
       busy keep their values (see `AHB reset alone`_).
     - ``ahb_reset``: a page in the TLB and a denial that the AHB resets must keep;
       flush busy through an AHB reset
   * - A reset of either domain during a register transfer
     - As given under `Register transfers caught by a reset`_.
     - ``crossing``: one-edge AHB resets at every point of a write handshake.
       ``ahb_reset``: core reset while an ownership write is under way

Throughput and latency figures
------------------------------

The workload run of the testbench measures these figures. The specification's limits
are in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - Measurement
   * - ``port_gbps``
     - 8 bytes for each accepted request of all ports, over the cycles from the first
       acceptance to the last, both included. Each port uses a bank of its own and
       offers a request in every cycle. The full rate is 136.4 GB/s.
   * - ``dma_write_gbps``
     - 16 bytes for each AXI read beat of memory-to-bank descriptors, over the cycles
       from the first such beat to the last, both included, with the AXI slave never
       stalling and the pages present in the TLB. The full rate is 17.06 GB/s.
   * - ``dma_read_gbps``
     - The same for AXI write beats of bank-to-memory descriptors.
   * - ``read_latency_cycles``
     - As defined under `Requests and responses`_, for a read without contention.

Both DMA directions run at the same time as the ports, on the 16 banks that the ports
do not use.

Bank group ``spm_group``
------------------------

The group is placed eight times. Group k (input ``group_id``) holds banks 4k
to 4k + 3 and so DMA bank pairs 2k and 2k + 1. It ignores requests and DMA halves for
other banks. The top has already folded ownership into ``req_valid`` and holds every
request that loses, so the group keeps nothing that loses arbitration. Its arbiters are
the same module as the top's replica and make the same grants.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous, active low, from the top's reset tree.
   * - ``group_id``
     - in
     - 3
     - Tied at the top.
   * - ``req_valid``
     - in
     - 16
     - Lane p valid.
   * - ``req_write``
     - in
     - 16
     -
   * - ``req_bank``
     - in
     - 80
     - Lane p at ``[p*5 +: 5]``.
   * - ``req_addr``
     - in
     - 144
     - Lane p at ``[p*9 +: 9]``.
   * - ``req_wdata``
     - in
     - 1024
     - Lane p at ``[p*64 +: 64]``.
   * - ``dma_wr_valid``
     - in
     - 2
     - DMA write half h. Bit 0 is the even bank of the pair and bit 1 the odd bank.
   * - ``dma_wr_pair``
     - in
     - 8
     - Half h at ``[h*4 +: 4]``, pair 0 to 15 (banks 2 x pair and 2 x pair + 1).
   * - ``dma_wr_addr``
     - in
     - 18
     - Half h at ``[h*9 +: 9]``.
   * - ``dma_wr_data``
     - in
     - 128
     - Half h at ``[h*64 +: 64]``.
   * - ``dma_rd_valid``
     - in
     - 2
     - DMA read half h.
   * - ``dma_rd_pair``
     - in
     - 8
     - Half h at ``[h*4 +: 4]``.
   * - ``dma_rd_addr``
     - in
     - 18
     - Half h at ``[h*9 +: 9]``.
   * - ``rsp_rdata``
     - out
     - 1024
     - Lane p carries the word that lane p read, else zero.
   * - ``dma_rdata``
     - out
     - 128
     - Half h carries the word that read half h read, else zero.
   * - ``scan_en``
     - in
     - 1
     -
   * - ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``
     - in
     - 4
     -
   * - ``scan_out``
     - out
     - 4
     - Tied low in the RTL.

The two halves of a DMA lane are independent in the group, since one half may run a beat
ahead of the other, so each carries its own pair and word.

Each spine input is also passed on to the group above through a ``spine_out_`` output,
1,464 bits in all:

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``spine_out_req_valid``
     - out
     - 16
     - ``req_valid`` passed on.
   * - ``spine_out_req_write``
     - out
     - 16
     - ``req_write`` passed on.
   * - ``spine_out_req_bank``
     - out
     - 80
     - ``req_bank`` passed on.
   * - ``spine_out_req_addr``
     - out
     - 144
     - ``req_addr`` passed on.
   * - ``spine_out_req_wdata``
     - out
     - 1024
     - ``req_wdata`` passed on.
   * - ``spine_out_dma_wr_valid``
     - out
     - 2
     - ``dma_wr_valid`` passed on.
   * - ``spine_out_dma_wr_pair``
     - out
     - 8
     - ``dma_wr_pair`` passed on.
   * - ``spine_out_dma_wr_addr``
     - out
     - 18
     - ``dma_wr_addr`` passed on.
   * - ``spine_out_dma_wr_data``
     - out
     - 128
     - ``dma_wr_data`` passed on.
   * - ``spine_out_dma_rd_valid``
     - out
     - 2
     - ``dma_rd_valid`` passed on.
   * - ``spine_out_dma_rd_pair``
     - out
     - 8
     - ``dma_rd_pair`` passed on.
   * - ``spine_out_dma_rd_addr``
     - out
     - 18
     - ``dma_rd_addr`` passed on.

A ``spine_out_`` bit equals its input bit in the same cycle, with no register between
them, in every mode and also while the group is in reset or shifting scan. The top chains
the groups with these outputs. The west spine stage drives G0, and G0, G1, G2 and G6 drive
G1, G2, G6 and G7. The east stage drives G3, and G3 and G4 drive G4 and G5. The outputs of
G7 and G5 are left open. The spine inputs, the return outputs and the control pins are on
the group's south edge, with the return pins spread evenly among the spine inputs over the
whole edge, and each spine output is on the north edge straight above its input pin.

Every input is captured by the lane registers at edge t. The banks arbitrate as
described under `Bank arbitration`_ and the granted accesses take place at edge t + 1.
The return registers load the words read at edge t + 2, so they appear on ``rsp_rdata``
and ``dma_rdata`` after that edge. Apart from the spine passed on, no combinational path
crosses the group.

``rst_core_n`` and ``group_id`` are registered at the pins like every other input. A
reset clears the lane valids, the arbiter pointers and flags and the registered read
grants, so both outputs are zero from the third edge at which ``rst_core_n`` is sampled
low until a read returns. A write captured at the first edge that samples ``rst_core_n``
low is still done, and a read captured then returns zero. The lane registers capture
again from the second edge that samples it high.

Three banks per group
---------------------

The design is built with four banks per group. If trial synthesis ever sets three,
``STATUS`` bits 10:8 read 3 and banks 4k + 3 are absent. Their ``OWNER`` registers read
zero and ignore writes, so every request to them is denied. A DMA half sent to an absent
bank leaves at once, its write is dropped and its read returns zero with the normal
latency. Software therefore gives DMA only bank pairs 2k (banks 4k and 4k + 1).
