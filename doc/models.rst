Models
======

We keep three models of Glen-SPM in ``model/``. The Python reference model follows what
is seen at the ports and registers, and the testbench can use it as its oracle. Two
Murphi models check the two protocols that the block owns: the request pipeline (port
queues, replica and group arbiters, DMA issue lanes, spine stage, ownership) and the descriptor
protocol of the translation unit (pieces, TLB, pending-page entries, MMU, flush, AXI,
completion). Both Murphi models are run at the smallest size at which requests collide.

Reference model
---------------

``model/glen_spm_model.py`` uses only the Python standard library. It has three parts.

* ``Hub`` steps one ``clk_core`` edge at a time. It holds the 32 banks of 512 x 64 bits,
  the ownership table, the sticky denial bits, the input and skid register of every
  port with its registered ready, 32 bank arbiters, and the two DMA issue lanes with
  their two beat registers and separately retiring halves. The RTL has a two-slot queue
  in place of each pair of registers, which behaves the same at the ports. The inputs
  given to ``step()`` are those driven in the cycle before the edge, and the returned
  ``Cycle`` holds the outputs seen after it. A read accepted at edge n is in the output
  register after edge n + ``RETURN_LATENCY`` (5) without contention, which is the
  ``read_latency_cycles`` count of the interface specification.
* ``Descriptor``, ``pieces()`` and ``reference_transfer()`` give the descriptor format,
  the cut of each row at 4 KB pages, the SPM beat of every row and beat (modulo 8192),
  and the data that a descriptor moves, with its error flag. The transfer also counts
  the targets written twice, whose final value the specification leaves free.
* ``Tlb`` and ``Translator`` follow the TLB (4 sets of 4 ways, tree pseudo-LRU), the
  descriptor queue, the eight slots, the four movers, the four pending-page entries,
  stale responses, flush busy and completions at transaction level.

Where the specification leaves a choice to the RTL, the model picks one and says so in
its code: ``Translator`` serves a resumed descriptor before a new one and gives work to
the lowest free mover, and the MMU request of the lowest pending entry goes first. A
testbench must compare these only where the specification fixes the order.

The examples in ``model/test_model.py`` were worked by hand first. They include the
grant order of ports 2, 5 and 9 on one bank (responses at edges 5, 6 and 7), the DMA
alternation from pointer 10 (write lane, port 2, port 9, read lane), the ready pattern
of two ports writing one bank every cycle, a row of six beats at ``0x3FE0`` cut into 2
and 4 beats, the SPM beats 8190, 8191, 0, 98, 99, 100 of a two-row descriptor, and the
victim ways 0, 2, 1, 3 of a set filled from reset. The current run gives 31 passed,
0 failed.

Request pipeline model
----------------------

``model/pipeline.m`` has one rule per clock edge, which takes the offers of both ports
and the movers for that cycle, plus rules for a core reset and an ownership change
between two edges. In every state it holds the registers of the design:

* the two-slot queue of each port (``glen_port_regs``) with its slot valid flags, write
  pointer, head pointer and registered ready, and the write, bank and owned fields of
  each slot,
* the DMA write lane and read lane (``glen_dma_issue``), each with its skid register, a
  two-slot queue with its own head pointer for each half, one write pointer shared by
  both halves and a registered ready toward the movers,
* the replica arbiter of each bank (pointer and DMA alternation flag),
* the spine stage, which takes the owned head of every port queue and every waiting DMA
  half at each edge, whether or not it won,
* the lane registers of the groups, which take the spine stage at the next edge, and the
  group arbiters that decide on them two edges after the replica,
* the macro contents.

The model has two ports of one task and two banks in two groups. DMA half h goes to
bank h. Bank 0 belongs to the task from reset and bank 1 changes hands at any edge.
Each port writes its own value (port p writes p + 1, DMA writes 3), so a wrong word
shows who wrote it. Only requesters 0, 1 and 16 ever ask, so the 17 pointer values of
the round robin fold into three without changing any grant.

With every offer in one run the model ran past five minutes, so ``make model`` runs it
in two scopes, selected by the constant ``DMA_READS``. Both find no error.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Run
     - Offers in each cycle
     - States
     - Time (s)
   * - ``pipeline``
     - The first port idles, reads bank 0 or 1, or writes bank 0. The second port
       idles or writes bank 0. The movers offer a write beat or nothing.
     - 333,528
     - 57
   * - ``pipeline-dma``
     - The first port idles, reads bank 1 or writes bank 0. The second port idles. The
       movers offer a write beat, a read beat or nothing.
     - 372,741
     - 37

Times are on two threads of the build machine.

Both slots of a queue have the same logic, and only the reset picks slot 0. After every
edge the model therefore renames the slots of each queue so that the write pointer names
slot 0 (``RENAME_SLOTS``). This merges states that differ in slot names alone. Every
relation between the pointers, the slot flags and the order of the requests is kept, so
a pointer that moves wrongly still breaks the queue invariants. With ``RENAME_SLOTS``
false the two scopes gave 1,478,088 and 2,840,869 states in 259 and 279 s, also
without an error. These runs are not part of ``make model``.

The top's reset tree puts the hub, the spine stages and the groups into reset on one
edge, which is the model's reset rule. At that edge the group lane registers still reach
the macros, a request in the spine stage is lost, and the macros keep their contents. A
write that left its queue two or more edges before the reset edge is therefore written,
and a later one is lost, as the interface specification gives for a core reset.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - How it is checked
   * - Replica and group grants are equal
     - Every group grant, including the one at the reset edge, is compared with the
       replica grant of two edges before, which travels with the requests through the
       spine stage and the lane registers.
   * - No accepted request is lost or served twice
     - Each request carries the number of its own port's requests still ahead of it.
       It must be zero when the request leaves its queue on a grant or a denial, and
       the request behind it must then count one or more. An accepted request must
       find its slot free. DMA halves are counted alike, per half and including the skid
       register. A granted request reaches the macro two edges later by the grant
       check above.
   * - Data read equals the last write
     - A read carries the bank value at its replica grant, tracked from replica grants
       alone, and it must match the macro when the group serves it. DMA reads alike.
   * - Reads of a port return in order
     - The response valid pipe of the hub starts where a read leaves its queue, and the
       order count above is checked there. The macro access follows exactly two edges
       later, by the grant check.
   * - Ownership is sampled at acceptance
     - A granted request must have been owned when it was accepted, and a denied one
       must not have been.
   * - No deadlock
     - Whenever a request or DMA half waits at a queue head, some request is granted or
       denied at that edge. A DMA write beat may wait at most six edges without a half
       being granted.
   * - A DMA half runs at most one beat ahead
     - The valid slots of one half are a subset of those of the other, so the half
       ahead holds no beat that the other lacks and presents at most the next beat.
   * - Queue pointers agree with the slot flags
     - In every port queue and DMA half, the head names a valid slot whenever one is
       valid, and the write pointer differs from the head exactly when one slot is
       valid. The valid slots, with the skid register for a DMA half, equal the
       accepted requests not yet served, at most two in a port queue and three for a
       DMA half.
   * - Ready is registered from the slots
     - A port's ready equals a free slot after the edge, and a DMA lane's ready an
       empty skid register. Both are low while the core is not ready, and nothing is
       accepted then.
   * - Writes at a core reset
     - After the reset edge each bank holds the last write that left its queue two or
       more edges before it.

Left out
~~~~~~~~

* Addresses within a bank. Each bank is one word, so every two requests to a bank
  collide.
* The return path after the macro (the group return register, the top output register
  and the response valid pipe). Its delay is the same on every path, so we check data
  where a read leaves the macro and order where it leaves its queue. The Python model
  and the testbench cover the return timing.
* Reads of the second port, and writes of the first port to bank 1. The second port
  and reads of bank 0 are not run together with DMA reads. With every offer in one run
  and the slots renamed, the model had explored 3.6 million states in ten minutes, with
  1.7 million queued, when we stopped it.
* The retire pulse of the DMA write lane (``glen_dma_retire``).
* The AHB crossing. An ownership change is a single event between two edges.
* Scan, a reset of one level without the other, and the edge counts from the reset pin
  to the reset edge and from reset release to ready. The hub, the spine stages and the
  groups reset on one edge, as the RTL's reset tree gives.
* A fault in the logic of one slot alone, which the renaming hides. Only the runs with
  ``RENAME_SLOTS`` false cover it.

Descriptor model
----------------

``model/descriptor.m`` follows descriptors as messages between the stages of the
translation unit. Three descriptors of two pieces each are offered in turn, and piece k
of descriptor d lies in page (d + k) mod 3, so the first pieces miss in different pages
and the second piece of one descriptor shares a page with the first piece of the next.
The unit has a queue of one, one mover, one pending-page entry, two slots (movers plus
entries, as in the design) and a TLB of one set with two ways. The MMU answers any
outstanding request after any delay with a translation or a fault, the AXI slave ends
any burst in flight with ``OKAY`` or an error, completions are taken in any order, and
up to two flushes come at any time.

A message that the receiving state does not expect stops the check: an MMU response on
an id with no request outstanding, a second request on an id before its response, and
a burst response for a burst that is not in flight. A state from which no rule can fire
is reported as a deadlock, and a state with every descriptor retired is the only end.

Besides these, the model checks that no piece is issued after a fault, that a completion
comes only when no burst is in flight and that it carries an error exactly when a piece
faulted or had an AXI error, that a descriptor without a fault moved all its pieces,
that one page has at most one pending entry and one TLB way, that a stale response is
never installed and a fresh one never discarded, that no burst uses a translation from
before the last flush, and that flush busy is high exactly while a burst translated
before the last flush is in flight.

Left out: the data moved (the Python model has it), the AXI channels beat by beat, the
bank side of memory-to-bank bursts (their end is one event), the descriptor format and
malformed descriptors, the MMU request handshake delay and the four-entry queue.

The model frees a pending-page entry when its response arrives and keeps the translation
with each waiting descriptor. The RTL keeps it in the entry instead, which stays taken until
every waiter has a mover, so the model does not cover how that held entry limits new
requests. The Python reference model frees the entry at the response too.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 32 36 16 16

   * - Run
     - Result
     - States
     - Time (s)
   * - ``pipeline``
     - no error
     - 333,528
     - 57
   * - ``pipeline-dma``
     - no error
     - 372,741
     - 37
   * - ``descriptor``
     - no error
     - 430,621
     - 4
   * - ``pipeline``, ``WHOLE_BEAT`` true
     - DMA write beat starves
     - 104,879
     - 8
   * - ``pipeline``, ``SAMPLE_AT_ACCEPT`` false
     - request served that was not owned at acceptance
     - 3,010
     - 0
   * - ``descriptor``, ``USE_SLOTS`` false
     - deadlock
     - 144
     - 0
   * - ``descriptor``, ``DROP_CARRIED_AT_FLUSH`` false
     - translation from before the flush used
     - 100
     - 0
   * - ``descriptor``, ``EPOCH_COUNT`` true
     - flush busy invariant fails
     - 400
     - 0

Times are on two threads of the build machine. States at an error depend on the thread
schedule. We also ran the descriptor model with two movers, two entries, four slots and
four descriptors in four pages. It explored 45 million states in 310 s without an
error, with 7.5 million still queued, before we stopped it, so that size is not a
complete check.

We also broke the group arbiter by hand (it dropped its DMA flag before each decision)
to see the grant comparison fail, and it did after 84,520 states. That change is not
kept in the file.

What the models found
---------------------

Each broken variant stays in its model behind a constant, and ``make model`` requires
its error, so the check that catches it is known to work.

Whole-beat DMA writes starve (``WHOLE_BEAT``)
  A write beat waits on one bank pair while two ports take turns on its two banks, so
  that each bank grants a port whenever the other grants the lane. A beat that needs
  both halves in one cycle never gets them. This is case R1-2 of the Glen-SPM design
  review. The model of the first plan reached a second shape of it, with the read lane
  in place of a second port. With each half retiring on its own grant the model finds no
  starvation.

Ownership looked up late (``SAMPLE_AT_ACCEPT``)
  Port 0 reads bank 1 while it does not own it, the ownership of bank 1 is given
  before the next edge, and the replica then grants the read. With the mask sampled at
  acceptance the read is denied, as the specification says.

Parking in the pending entry deadlocks (``USE_SLOTS``)
  Without slots a parked descriptor is stored in its pending entry, and a mover that
  finds no free entry holds its descriptor. Descriptor 0 misses page 0 and parks in the
  only entry. Descriptor 1 misses page 1 and holds the only mover. The MMU answers page
  0, so descriptor 0 is ready, but it needs the mover, and the entry frees only when
  descriptor 0 has left. No rule can fire. The trace also spends both flushes first,
  because a state counts as stuck only when no rule at all is enabled. With a slot for
  every descriptor from its mover to its completion, a miss frees the mover at once and
  the model finds no deadlock.

Translation kept across a flush (``DROP_CARRIED_AT_FLUSH``)
  We let a waiting descriptor resume with the translation that its MMU response
  brought, so that it cannot miss again when other installs evict the page before it
  gets a mover. A flush that comes between the response and the next issue must drop
  that translation. Otherwise the descriptor issues a burst from a translation older
  than the flush after the flush, flush busy does not wait for it, and software may
  already be reusing the physical page.

One-bit epoch for flush busy (``EPOCH_COUNT``)
  Flush busy kept as a count of the bursts in flight at the flush, decremented when a
  burst of an older epoch ends, with a one-bit epoch per burst. A burst is issued, two
  flushes follow, and the burst then ends with the current epoch bit, so the count
  never reaches zero and flush busy stays high with nothing in flight. Marking every
  burst in flight at a flush, and clearing flush busy when no marked burst is left, is
  correct for any number of flushes.

Decisions
---------

These choices were needed to write the models. The first four agree with the Glen-SPM
interface specification.

* A request that is not owned leaves the input register at once, in order behind the
  requests ahead of it, and takes no part in arbitration.
* A table write lands at one edge. A request accepted at that edge keeps the old mask.
* A denial in the same cycle as a ``DENIED`` clear leaves the bit set.
* A stale entry requests its page again only after its stale response has arrived, so
  one id never has two requests outstanding.

The other two should be added to the specification:

* A resumed descriptor issues its next piece with the translation from its MMU
  response, and a flush drops every such translation not yet used.
* Flush busy marks the bursts in flight at each flush. The epoch count named in the
  Glen-SPM plan (section Completion and flush) must not be a one-bit epoch, see above.

The reference model also fixes two points that the ports cannot show and that the RTL
may choose otherwise: the victim is the tree's way even when another way of the set is
empty, and a flush also resets the tree bits.

Testbench cases
---------------

Every counterexample and decision above becomes a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Description
   * - ``dma_pair_read_write_port``
     - A memory-to-bank and a bank-to-memory descriptor on one bank pair, with a port
       writing the even bank every other cycle. Both descriptors must complete and the
       AXI R channel must not stop.
   * - ``dma_pair_two_ports``
     - Case R1-2 of the design review, which the model reaches only in its
       ``WHOLE_BEAT`` variant. Two ports alternate on the two banks of a pair during a
       memory-to-bank descriptor. The descriptor completes and the words are right.
   * - ``owner_change_waiting``
     - Ownership of a bank given, and later taken, while the port has requests waiting
       in its queue. Each keeps the outcome of the mask it was
       accepted under.
   * - ``misses_exceed_entries``
     - Six descriptors, all missing in different pages, with the MMU answering slowly.
       All complete, at most four MMU requests are outstanding, and later hits go on.
   * - ``flush_before_resume``
     - A flush between the MMU response of a page and the next burst of the descriptor
       waiting on it. The descriptor asks for the page again and its burst uses the new
       translation.
   * - ``flush_while_response_in_flight``
     - A flush while an MMU request is outstanding. Its response is discarded, the same
       id asks again, and flush busy waits for the bursts in flight at the flush.
   * - ``second_flush_while_busy``
     - A burst in flight, two flushes, then the burst ends. Flush busy must read 0 once
       it has ended.
   * - ``fault_with_pieces_in_flight``
     - A row that crosses from a mapped page into a faulting one. The completion has
       the error and comes only after the first burst has ended.
   * - ``denial_and_clear``
     - A denied request in the cycle of a ``DENIED`` clear. The bit stays set.

Running them
------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - What it does
   * - ``python3 model/test_model.py``
     - Hand-worked examples against the reference model. Prints ``N passed, M failed``
       last and exits non-zero on a failure. Runs in CI as ``make model-test``.
   * - ``make model``
     - Runs ``model/run_models.sh``: rumur on both models, the generated C compiled with
       ``cc -O2 -mcx16``, two threads. It then runs each broken variant below and
       requires the checker to report its error. Outside CI.

rumur comes from the Debian package of that name. The C files, binaries and logs go to
``build/model/``.

Not done
--------

* The descriptor model at the design's sizes (four movers, four entries, eight slots)
  was not run. The two-mover size did not finish in five minutes.
* Neither Murphi model checks liveness beyond the bounds above. The write-lane wait is
  bounded, but a waiting port request and a DMA read half are covered only by the
  progress check and the round robin.
* The reference model has not yet been run against the RTL.
