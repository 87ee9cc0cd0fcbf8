Glen-SPM integration notes
==========================

Glen-SPM (``glen_spm``) is the shared scratchpad of one accelerator cluster, and the SoC
places it once in each of its four clusters. It is a hardened block in ASAP7 with an
L-shaped outline of 519.5 um by about 648 um. The cluster's NoC router sits in the notch
of 247.7 x 267.0 um at the north-east quarter. The height is planned and not yet built.
The first layout was 611.8 um high, and the south arm grows by 36 um for the wires that
cross into the east column. An accelerator read returns five cycles after the request is
accepted when there is no contention (``RETURN_LATENCY`` 5), within the seven allowed.
The ports, registers and their behaviour are specified in ``interface.rst``, and the
design with its floorplan and budgets in ``plan.rst``.

Views
-----

The Makefile builds the hand-off views from the final databases of both levels.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - ``glen_spm`` with the eight ``spm_group`` instances and the 64 macros merged in.
   * - LEF
     - Abstract of ``glen_spm`` with the notched outline, the pins, and obstructions on
       M1 to M7 that leave the reserved M7 tracks open. The supply pins are on M9.
   * - Liberty
     - Timing model of ``glen_spm`` at each corner: SS (0.63 V, 100 C), TT (0.7 V, 25 C)
       and FF (0.77 V, 0 C).
   * - Netlists
     - Verilog of ``glen_spm`` and ``spm_group`` after routing, with scan stitched.
   * - SPEF
     - Parasitics of both levels at each corner.
   * - SDC
     - Constraints of both levels for the ``func`` and ``shift`` modes.

The kit's macro has a typical view only. Its timing at SS and FF is the typical view
derated by 10%, so every figure that passes through a macro is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - What the SoC must provide
   * - ``clk_core``
     - 1,066 MHz (938 ps), the LPDDR5X-8533 command clock that also clocks the NoC, so
       DMA runs on the NoC's clock. In shift mode, 10 ns.
   * - ``hclk``
     - The 400 MHz fabric clock (2.5 ns), asynchronous to ``clk_core``. In shift mode,
       10 ns.
   * - ``rst_core_n``
     - Low for at least four ``clk_core`` cycles with the clock running. The NoC side of
       the AXI4 and MMU interfaces must be reset with it.
   * - ``ahb_hresetn``
     - Deasserted synchronously to ``hclk``, as AMBA requires. It is used directly, with
       no synchronizer, and is timed as an AHB input.

The ``clk_core`` skew inside the block, over both levels, is within 100 ps. The clock
pin is on the notch's west edge.

Boundary timing
---------------

The block's port budgets assume these delays outside it, in both directions, against
the clock of each interface. Inputs are taken as driven by ``BUFx2_ASAP7_75t_R`` and
outputs as loaded by 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside delay
     - Clock
   * - ``acc_*``
     - 420 ps
     - ``clk_core``
   * - ``axi_*``, ``mmu_*``, ``desc_*``
     - 470 ps
     - ``clk_core``
   * - ``ahb_*``, ``ahb_hresetn``
     - 1.25 ns
     - ``hclk``

``rst_core_n`` is asynchronous and has no delay budget.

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

Placement and routing
---------------------

The accelerator ports 0 to 7 are on the west edge and 8 to 15 on the south edge, each
within about 150 um of the south-west corner. The AXI4, MMU and descriptor pins and
``clk_core`` are on the notch's west edge, beside the top logic row, where the router in
the notch reaches them. The AHB-Lite pins and ``hclk`` are on the north edge.

The block routes signals on M1 to M7 and uses M8 and M9 for power only. One M7 track in
four over the whole outline is left free for SoC nets that cross the cluster. These are
the tracks whose index, counted from the first M7 track of the kit's grid at the die
origin, is a multiple of four. The SoC must route no signal over the block on any other
M7 track, nor on M8 or M9.

Bank group pins
~~~~~~~~~~~~~~~

The bank group ``spm_group`` is hardened once and placed eight times in one orientation.
The request spine enters the lowest group of each column and is passed on through each
group to the one above, so the group has pins on two edges. Its ports are listed in
``interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Pins
     - Ports and placement
   * - South
     - 2,631
     - The 1,464 spine inputs (``req_*``, ``dma_wr_*``, ``dma_rd_*``), the 1,152 return
       outputs (``rsp_rdata``, ``dma_rdata``), ``clk_core``, ``rst_core_n``,
       ``group_id`` and the test pins. They are on M3, spread evenly over the whole edge
       between x 4.0 and 223.6 um, with the return pins interleaved among the spine
       inputs. ``clk_core`` is on M6.
   * - North
     - 1,464
     - The ``spine_out_*`` outputs, each straight above its input pin.
   * - East, west
     - 0
     -

Power
-----

The block has one supply (VDD) and one ground (VSS). Its M8 and M9 meshes cover the
whole L, and M7 straps on unreserved tracks over every bank group join the groups' M6
supply lines to the M8 mesh. The SoC feeds the block from its bumps, about 50 um apart,
and the block's IR-drop analysis takes each bump as the points of the M9 straps under a
16 um pad. The static IR
drop within the block, from those points to the cells, is at most 3% (2.25% at the top
level and 0.75% in a group). The SoC's grid above the bumps is not counted in it.

Test
----

The block has 37 scan chains of at most 1,000 flops, about 980 on average
(``scan_in`` and ``scan_out``), with ``scan_en`` and ``test_mode``. Every flop is an
``SDFH`` scan flop, so each chain inverts. Shift runs at 100 MHz on both clocks. In
``test_mode`` the core reset follows the ``rst_core_n`` pin.

Software rules
--------------

* After a core reset no port owns any bank, so the accelerator manager writes the
  ``OWNER`` registers before it starts an accelerator. An AHB access ends with ``ERROR``
  until the core is out of reset and for a few ``hclk`` cycles after, as given in
  ``interface.rst``.
* An ownership change applies to every request accepted after the AHB write completes.
  Requests accepted before the write began keep the ownership they were accepted under,
  however long they wait, and those accepted while it is under way may see either.
* After unmapping a page, software writes ``FLUSH`` and waits for ``STATUS`` flush busy
  to read 0 before it reuses the physical page. Flush busy covers every burst in flight
  at the flush, so a second flush while busy needs no special care, and a poll that
  reads 0 at once is correct when nothing was in flight.
* Every register access, to an unmapped address too, holds the fabric for several wait
  states while it crosses into the core clock. The counts are tabled in
  ``interface.rst``. Only bits 15:0 of the write data are used, and bits 31:16 read 0.
* After scan shift, ``rst_core_n`` must be applied before any traffic.
