Glen-SPM integration notes
==========================

Glen-SPM (``glen_spm``) is the shared scratchpad of one accelerator cluster, and the SoC
places it once in each of its four clusters. It is a hardened block in ASAP7 with an
L-shaped outline, built around eight copies of the hardened bank group ``spm_group``.
An accelerator read returns five cycles after the request is accepted when there is no
contention (``RETURN_LATENCY`` 5). What is seen at the ports and registers is specified
in ``interface.rst``, and the design with its floorplan and budgets in ``plan.rst``.
These notes give what the chip needs around the block.

The block is not signed off. Neither level has passed its whole sign-off, and the top
has not been laid out to GDS on revision 2 of the plan (see the README). Figures below
name the run or file they come from. Figures from runs before detailed route rest on
estimated parasitics, and every figure through a macro rests on its typical-only view,
so both kinds are estimates.

Outline and notch
-----------------

The outline is an L. The cluster's NoC router fills the notch at the north-east quarter,
and the AXI4, MMU and descriptor pins face it across the notch's west edge.
``flow/glen_spm/outline.tcl`` computes the outline from the group's LEF. With the group of
run N (230.256 x 73.728 um) and the 125 um south strip of runs J4 and J5, it gives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Bounding box
     - 524.988 x 672.840 um (run J5 reads 525.0 x 672.8 um)
   * - Notch
     - 250.236 x 266.952 um, inner corner at (274.752, 405.888) um
   * - Area of the L
     - about 286,400 um2
   * - Group rows (lower edge)
     - y 124.992, 210.624 and 296.256 um (G0 to G2 west, G3 to G5 east), 405.888 um
       (top logic row), 491.520 and 577.152 um (G6 and G7)
   * - Columns (west edge)
     - x 32.256 um (west) and 274.752 um (east)

The outline moves with the group's LEF and the strips' heights, so these figures hold
only until the next layout of either level. The first floorplan (run I) was 519.5 x
611.8 um.

Pins
----

All signal pins are on M4 or M5 at the outline, 0.4 um deep.

.. list-table::
   :header-rows: 1
   :widths: 26 8 18 48

   * - Interface
     - Pins
     - Edge, layer
     - Place
   * - Accelerator ports 0 to 7
     - 1,168
     - West, M4
     - Port p from y = 2.0 + 18.5p um over 18.0 um, ports in order from the south-west
       corner
   * - Accelerator ports 8 to 15
     - 1,168
     - South, M5
     - Port p from x = 2.0 + 18.5(p - 8) um over 18.0 um
   * - AXI4, MMU, descriptors
     - 607
     - Notch west edge, M4
     - Spread over the height of the top logic row (y 405.9 to 479.6 um), half below and
       half above the clock
   * - ``clk_core``, ``rst_core_n``
     - 2
     - Notch west edge, M4
     - Middle of the top logic row, y about 442.8 um
   * - AHB-Lite with ``ahb_hresetn``
     - 87
     - North, M5
     - x 20 to 60 um
   * - ``hclk``
     - 1
     - North, M5
     - x 61.0 um
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 76
     - West, M4
     - y 250.6 to 356.3 um

Each accelerator port's 146 pins lie within 150 um of the south-west corner, where the
hub holds its queue. ``flow/glen_spm/pins.tcl`` places the pins and fails if any is left
unplaced.

Bank group pins
~~~~~~~~~~~~~~~

The bank group ``spm_group`` is hardened once and placed eight times in one orientation.
The request spine enters the lowest group of each column and is passed on through each
group to the one above, so the group has pins on two edges. Its ports are listed in
``interface.rst``, section Bank group ``spm_group``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Pins
     - Ports and placement
   * - South
     - 2,631
     - The 1,464 spine inputs, the 1,152 return outputs, ``clk_core``, ``rst_core_n``,
       ``group_id`` and the test pins, on M3 and spread evenly between x 4.0 and
       223.6 um, with the return pins interleaved among the spine inputs. ``clk_core``
       is on M6.
   * - North
     - 1,464
     - The ``spine_out_*`` outputs, each straight above its input pin.
   * - East, west
     - 0
     -

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Period
     - Entry and tree
   * - ``clk_core``
     - 938 ps (1,066 MHz) in the functional mode, 10 ns in shift
     - The notch's west edge at the middle of the top logic row. A top trunk on M6 and
       M7 drives the eight group clock pins and the top's leaves, and each group builds
       its own tree with its trunk on M5 and M6.
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk_core``, 10 ns in shift
     - The north edge beside the AHB-Lite pins. It clocks only the bus side of the
       register block.

``clk_core`` is the LPDDR5X-8533 command clock, which also clocks the NoC, so the AXI4
and MMU interfaces share the router's clock. The setup uncertainty is 28 ps on
``clk_core`` and 75 ps on ``hclk``, and the hold uncertainty 8 ps on both
(``signoff/glen_spm.limits.toml``). The ``clk_core`` skew through both levels must stay
within 100 ps. Run J5 measured 94.5 ps at SS and 40.2 ps at FF on global-route
parasitics, with the tree balanced to 668.9 ps of insertion at SS
(``runs/glen_spm_revision2.rst``). The only paths between the two clocks are those of the
register crossing, and the SDC bounds each to one ``clk_core`` period.

Resets and their sequencing
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What the SoC must provide
   * - ``rst_core_n``
     - Asynchronous at the pin, low for at least four ``clk_core`` cycles with the clock
       running. The NoC side of the AXI4 and MMU interfaces must be reset with it. It
       has no delay budget, and its wire to the reset synchronizer is bounded to one
       ``clk_core`` period.
   * - ``ahb_hresetn``
     - Low across at least one ``hclk`` edge and deasserted synchronously to ``hclk``,
       as AMBA requires. It is used without a synchronizer and is timed as an AHB input.

At power-up both resets are asserted with both clocks running, and they may be released
in either order. Until the core is ready every AHB transfer ends with ``ERROR``, so the
accelerator manager
polls ``STATUS`` until a read ends ``OKAY`` (bit 0 then reads 1) and then writes the
``OWNER`` registers, since no port owns a bank after a core reset.

Each domain can be reset alone. The edge counts and the fate of requests in flight are
in ``interface.rst``, sections Core reset alone, AHB reset alone and Register transfers
caught by a reset. For the chip this means:

* A core reset alone loses the descriptors, completions and AXI4 and MMU transactions in
  flight, which is why the NoC side must be reset with it. The bank contents are kept,
  but the ownership table and the TLB are empty afterwards, so the manager writes the
  ``OWNER`` registers again. The AHB side answers ``ERROR`` meanwhile and needs no reset.
* An AHB reset alone leaves the core running. A register write caught by it is done whole
  or not at all, so the manager reads the register back to learn which.

In ``test_mode`` the core reset synchronizer is bypassed and the registered reset tree
follows the ``rst_core_n`` pin, so the tester controls the reset.

Port budgets
------------

The block's port budgets assume these delays outside it, in both directions, against the
clock of each interface at its mean arrival at the block's own registers
(``constraints/glen_spm/glen_spm.sdc`` and ``signoff/glen_spm.limits.toml``). Inputs are
taken as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded by 5 fF. Minimum delays
are zero everywhere.

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - Ports
     - Functional mode
     - Shift mode
     - Clock
   * - ``acc_*``
     - 420 ps
     - 5 ns
     - ``clk_core``
   * - ``axi_*``, ``mmu_*``, ``desc_*``
     - 470 ps
     - 5 ns
     - ``clk_core``
   * - ``ahb_*``, ``ahb_hresetn``
     - 1.25 ns
     - 5 ns
     - ``hclk``
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 0 (``scan_in`` not timed)
     - 5 ns
     - ``clk_core``
   * - ``scan_out``
     - 0
     - 5 ns
     - ``clk_core``

In the functional mode ``scan_en`` and ``test_mode`` are tied low, and ``scan_in``
reaches only deselected scan pins. In shift mode both are held high and both clocks run
at 10 ns.

AXI4 signals that are not ports
-------------------------------

The master has no ports for the AXI4 signals below. The SoC ties them where the
interconnect needs them:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signals
     - Value
     - Reason
   * - ``AWLOCK``, ``ARLOCK``
     - 0
     - No exclusive accesses.
   * - ``AWCACHE``, ``ARCACHE``
     - ``4'b0011``
     - DMA bypasses the caches (normal, non-cacheable, bufferable).
   * - ``AWPROT``, ``ARPROT``
     - ``3'b010``
     - Unprivileged, non-secure data access, unless the SoC's security map needs
       otherwise.
   * - ``AWQOS``, ``ARQOS``, ``AWREGION``, ``ARREGION``
     - 0
     -
   * - User signals
     - 0
     - None are used.

Routing tracks withheld for the SoC
-----------------------------------

The block routes signals on M1 to M7 and uses M8 and M9 for power only. One M7 track in
four over the whole outline is left free for SoC nets that cross the cluster. These are
the tracks whose index, counted from the first M7 track of the kit's grid at the die
origin, is a multiple of four. The top's M7 supply lines sit on other tracks, and the
hand-off LEF leaves the withheld tracks open while it obstructs the rest of M1 to M7. The
SoC must route no signal over the block on any other M7 track, nor on M8 or M9. The notch
is outside the outline and free.

Each group also withholds one M6 track in four over its own outline, counted from its
first M6 track. The groups sit on a 0.576 x 0.192 um grid, so these tracks line up with
the top's M6 grid. The top obstructs M6 over every group, so the LEF does not offer them
to the SoC.

The rule report (``scripts/rule_report.tcl``) reads both reservations back from the final
databases. It has not been run on revision 2. On run I it found 357 shapes of the top in
reserved M7 tracks (README, targets table), so the M7 reservation is not yet shown to
hold.

Power
-----

The block has one supply (VDD) and one ground (VSS) at 0.7 V nominal. Its M8 and M9
meshes cover the whole L with 1.6 um straps at an 8.0 um pitch, and the supply pins are
the M9 straps. M7 lines, one track wide on unreserved tracks, join the groups' M6 supply
lines to the M8 mesh at a via stack on every crossing (``flow/glen_spm/pdn.tcl``).

The SoC feeds the block from its bumps, about 50 um apart. The plan takes each bump as the
points of the M9 straps under a 16 um pad, and the top's IR check is fed so
(``signoff/glen_spm_feed.toml``). Each rail's bumps stand 50 um apart in x and y, VDD from
25 um and VSS from 50 um, and each feeds its rail where the rail's M9 and M8 straps cross
under its pad. An SoC whose bump map differs should check the top's drop with its own. The
group's IR check is fed at the V6 cuts of the top's M7 lines over it
(``signoff/spm_group_feed.toml``).

The static IR-drop limit of 3% per rail is shared out, since the drops of the two levels
add at a group's cells:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Level
     - Share
     - Measured
   * - Top, bumps to the groups' M6 supply pins
     - 2.25% (15.75 mV)
     - Not measured on a finished top. Run J21, a revision-2 route with 5 router violations
       left and no ECO, read 8.48% (59.3 mV) on VDD, lowest at each group's single VDD node;
       whether that measures the grid or how the group's current is attached was not read
       (``runs/glen_spm_revision2.rst``).
   * - Group, M6 supply pins to its cells
     - 0.75% (5.25 mV)
     - 0.51% (3.56 mV on VSS; VDD 0.41%, 2.85 mV), fed at the V6 cuts of the top's M7
       lines, on the group's signed database (run Z11, ``runs/spm_group_feed.rst``).
   * - Sum of both levels
     - 3%
     - Not summed, since the top has no figure (``make ir-sum``).

Each group draws at its M6 supply pins the power of its own sign-off run, with the macros
at 2.5 mW each (20 mW a group). The group's signed database (run Z11) reads 61.4 mW, 3.4 mW
of it in the clock tree (``runs/spm_group/signoff_run_z11.txt``). The top has no signed
database on revision 2, so neither its power nor its IR drop is measured; run I recorded
553.2 mW for the whole block, on a layout that did not route and before revision 2. In G7
and G5 the feed-through buffers drive open outputs and spend about 2.7 mW each at full write
traffic (estimate, ``plan.rst``).

Scan
----

Every flop is an ``SDFH`` scan flop, so each chain inverts. Each group has four chains of
680 flops. The top stitches them with its own flops into 37 chains (``scan_in`` and
``scan_out``):

* chains 0 to 31 each start with one group chain and go on with 301 top flops
* chains 32 to 36 hold 981 top flops each
* chain 31 ends with the ``hclk`` flops behind one lockup latch, 959 flops in all

That is 36,275 flops, at most 981 a chain against a limit of 1,000, on run I's final
netlist (``runs/glen_spm/scan_chains.rpt``, ``runs/glen_spm_route.rst``). The revision-2
top has not been stitched to its final netlist yet.

The tester drives the chains as follows:

1. Hold ``scan_en`` and ``test_mode`` high and run both clocks at 10 ns. A full load takes
   at most 1,000 shifts, 10 us.
2. After the last shift or capture, lower ``scan_en`` and ``test_mode`` and apply both
   resets, ``rst_core_n`` for at least four ``clk_core`` cycles and ``ahb_hresetn``
   across an ``hclk`` edge.
3. Start functional traffic only after ``core_ready`` (the accelerator readies rise).

The reset in step 2 is required because shifting leaves the round-robin pointers of the
hub's replica and of the groups in unrelated states, and a request would then be served
twice or lost. The project's scan simulation (``make gatesim-top``,
``tb/gate/glen_spm_scan_tb.sv``) follows these steps and then checks register transfers
and port requests. It passed on run I's netlist.

Software rules
--------------

* After a core reset no port owns any bank. The manager writes the ``OWNER`` registers
  before it starts an accelerator. DMA ignores ownership, so the manager gives a
  descriptor only banks that no running task owns, unless the task expects the transfer.
* An ownership change applies to every request accepted after the AHB write completes.
  Requests accepted before it keep the ownership they were accepted under, however long
  they wait. To hand a bank from one task to another, the manager stops the old task's
  ports, lets each of them receive the response of a read issued after its last write,
  and only then writes ``OWNER`` and starts the new task. A write of the old task can
  otherwise land after the new task's first access.
* After unmapping a page, software writes ``FLUSH`` and waits for ``STATUS`` flush busy
  to read 0 before it reuses the physical page. Flush busy covers every burst that can
  still use an old translation, so a second flush while busy needs no special care, and a
  poll that reads 0 at once is correct when nothing was in flight.
* The design does not check that descriptor tags are unique. Software keeps the tags of
  outstanding descriptors apart if it needs to tell their completions apart.
* Every word access to the registers while the core side is ready, to an unmapped
  address too, holds the fabric for several wait states while it crosses into the core
  clock. The counts are in ``interface.rst``, section AHB-Lite registers. Only bits 15:0
  of the write data are used, and bits 31:16 read 0.
* After scan shift, ``rst_core_n`` must be applied before any traffic (see `Scan`_).

Views and their validity
------------------------

``make views`` builds the hand-off views from the final databases of both levels and
writes a manifest with the checksum of each database and the verdict of the sign-off run
that read it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - ``glen_spm`` with the eight ``spm_group`` instances and the 64 macros merged in.
   * - LEF
     - Abstract of ``glen_spm`` with the L outline on the overlap layer, the pins, and
       obstructions on M1 to M7 that leave the withheld M7 tracks open. The supply pins
       are on M9.
   * - Liberty
     - Timing models of ``glen_spm`` and ``spm_group`` at SS (0.63 V, 100 C), TT
       (0.7 V, 25 C) and FF (0.77 V, 0 C).
   * - Netlists
     - Verilog of ``glen_spm`` and ``spm_group`` after routing, with scan stitched, with
       and without supply pins.
   * - SPEF
     - Parasitics of both levels.
   * - SDC
     - Constraints of both levels for the ``func`` and ``shift`` modes at each corner, with
       clocks, case analysis and port delays written as plain numbers.

The views are valid only as far as these limits allow:

* They have not been built on revision 2, because the top has not reached GDS on it. The
  last views came from run I's databases, which did not route cleanly and were not signed
  off.
* The group's Liberty views were optimistic against flat timing on run I. ``make views``
  compares, at every corner and mode, the worst setup and hold across the group boundary
  with the group's views against the same with its netlist and parasitics, and allows
  10 ps. All 12 comparisons failed, the views optimistic by 12 to 59 ps (README, targets
  table). The views hold one clock-to-output table per output, and their setup figures
  were written with ideal input drivers. Until they pass, the top's own sign-off, which
  times the groups by these views, can pass while flat timing fails, and flat timing
  (``make flat-timing``) is the reference.
* The top's own Liberty model is written the same way and is not compared with flat
  timing.
* The macro has a typical view only. Its timing at SS and FF is that view derated by
  10%, so every figure through a macro is an estimate.
