// Glen-SPM cluster scratchpad top level.
module glen_spm
  import glen_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          hclk,
  input  logic          ahb_hresetn,

  // ACCELERATOR PORTS
  input  logic [15:0]   acc_req_valid,
  output logic [15:0]   acc_req_ready,
  input  logic [15:0]   acc_req_write,
  input  logic [79:0]   acc_req_bank,
  input  logic [143:0]  acc_req_addr,
  input  logic [1023:0] acc_req_wdata,
  output logic [15:0]   acc_rsp_valid,
  output logic [1023:0] acc_rsp_rdata,

  // DESCRIPTORS
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,
  output logic          desc_done_valid,
  input  logic          desc_done_ready,
  output logic [7:0]    desc_done_tag,
  output logic          desc_done_error,

  // MMU
  output logic          mmu_req_valid,
  input  logic          mmu_req_ready,
  output logic [1:0]    mmu_req_id,
  output logic [27:0]   mmu_req_vpn,
  input  logic          mmu_rsp_valid,
  input  logic [1:0]    mmu_rsp_id,
  input  logic [27:0]   mmu_rsp_ppn,
  input  logic          mmu_rsp_fault,

  // AXI4 MASTER
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [1:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [1:0]    axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [1:0]    axi_rid,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // AHB-LITE SLAVE
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]   scan_out
);

  logic                                rst_sync_n;
  logic                                rst_top_stage_n;
  logic                                rst_top_n;
  logic [GROUPS-1:0]                   rst_group_n;
  logic [1:0]                          rst_spine_n;     // west, east
  logic                                core_ready;
  logic                                ready_enable;

  logic [PORTS-1:0]                    hub_req_valid;
  logic [PORTS-1:0]                    hub_req_write;
  logic [PORTS*BANK_WIDTH-1:0]         hub_req_bank;
  logic [PORTS*ADDR_WIDTH-1:0]         hub_req_addr;
  logic [PORTS*DATA_WIDTH-1:0]         hub_req_wdata;
  logic [1:0]                          hub_dma_wr_valid;
  logic [2*PAIR_WIDTH-1:0]             hub_dma_wr_pair;
  logic [2*ADDR_WIDTH-1:0]             hub_dma_wr_addr;
  logic [2*DATA_WIDTH-1:0]             hub_dma_wr_data;
  logic [1:0]                          hub_dma_rd_valid;
  logic [2*PAIR_WIDTH-1:0]             hub_dma_rd_pair;
  logic [2*ADDR_WIDTH-1:0]             hub_dma_rd_addr;

  logic [PORTS-1:0]                    west_req_valid;
  logic [PORTS-1:0]                    west_req_write;
  logic [PORTS*BANK_WIDTH-1:0]         west_req_bank;
  logic [PORTS*ADDR_WIDTH-1:0]         west_req_addr;
  logic [PORTS*DATA_WIDTH-1:0]         west_req_wdata;
  logic [1:0]                          west_dma_wr_valid;
  logic [2*PAIR_WIDTH-1:0]             west_dma_wr_pair;
  logic [2*ADDR_WIDTH-1:0]             west_dma_wr_addr;
  logic [2*DATA_WIDTH-1:0]             west_dma_wr_data;
  logic [1:0]                          west_dma_rd_valid;
  logic [2*PAIR_WIDTH-1:0]             west_dma_rd_pair;
  logic [2*ADDR_WIDTH-1:0]             west_dma_rd_addr;

  logic [PORTS-1:0]                    east_req_valid;
  logic [PORTS-1:0]                    east_req_write;
  logic [PORTS*BANK_WIDTH-1:0]         east_req_bank;
  logic [PORTS*ADDR_WIDTH-1:0]         east_req_addr;
  logic [PORTS*DATA_WIDTH-1:0]         east_req_wdata;
  logic [1:0]                          east_dma_wr_valid;
  logic [2*PAIR_WIDTH-1:0]             east_dma_wr_pair;
  logic [2*ADDR_WIDTH-1:0]             east_dma_wr_addr;
  logic [2*DATA_WIDTH-1:0]             east_dma_wr_data;
  logic [1:0]                          east_dma_rd_valid;
  logic [2*PAIR_WIDTH-1:0]             east_dma_rd_pair;
  logic [2*ADDR_WIDTH-1:0]             east_dma_rd_addr;

  logic [GROUPS-1:0][PORTS-1:0]                        thru_req_valid;    // spine out of each group; G5's and G7's have no load
  logic [GROUPS-1:0][PORTS-1:0]                        thru_req_write;
  logic [GROUPS-1:0][PORTS*BANK_WIDTH-1:0]             thru_req_bank;
  logic [GROUPS-1:0][PORTS*ADDR_WIDTH-1:0]             thru_req_addr;
  logic [GROUPS-1:0][PORTS*DATA_WIDTH-1:0]             thru_req_wdata;
  logic [GROUPS-1:0][1:0]                              thru_dma_wr_valid;
  logic [GROUPS-1:0][2*PAIR_WIDTH-1:0]                 thru_dma_wr_pair;
  logic [GROUPS-1:0][2*ADDR_WIDTH-1:0]                 thru_dma_wr_addr;
  logic [GROUPS-1:0][2*DATA_WIDTH-1:0]                 thru_dma_wr_data;
  logic [GROUPS-1:0][1:0]                              thru_dma_rd_valid;
  logic [GROUPS-1:0][2*PAIR_WIDTH-1:0]                 thru_dma_rd_pair;
  logic [GROUPS-1:0][2*ADDR_WIDTH-1:0]                 thru_dma_rd_addr;

  logic [GROUPS*PORTS*DATA_WIDTH-1:0]  group_rsp_rdata;
  logic [GROUPS*2*DATA_WIDTH-1:0]      group_dma_rdata;
  logic [COLUMNS*PORTS*DATA_WIDTH-1:0] column_rsp_rdata;
  logic [COLUMNS*2*DATA_WIDTH-1:0]     column_dma_rdata;
  logic [PORTS*DATA_WIDTH-1:0]         north_rsp_rdata;
  logic [2*DATA_WIDTH-1:0]             north_dma_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS*4-1:0]                 group_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                owner_wr_valid;
  logic [BANK_WIDTH-1:0]               owner_wr_bank;
  logic [PORTS-1:0]                    owner_wr_mask;
  logic [BANKS_TOTAL*PORTS-1:0]        owner_mask;
  logic [PORTS-1:0]                    denied;
  logic [PORTS-1:0]                    denied_clear;
  logic                                flush_req;
  logic                                flush_busy;

  logic                                dmaw_valid;
  logic                                dmaw_ready;
  logic [BEAT_WIDTH-1:0]               dmaw_beat;
  logic [2*DATA_WIDTH-1:0]             dmaw_data;
  logic [DMA_TAG_WIDTH-1:0]            dmaw_tag;
  logic                                dmaw_retire_valid;
  logic [DMA_TAG_WIDTH-1:0]            dmaw_retire_tag;
  logic                                dmar_valid;
  logic                                dmar_ready;
  logic [BEAT_WIDTH-1:0]               dmar_beat;
  logic [1:0]                          dmar_rvalid;
  logic [2*DATA_WIDTH-1:0]             dmar_rdata;

  // CORE RESET
  glen_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  // RESET TREE
  // Every group and spine stage registers its reset once more inside, so
  // the top logic takes one extra stage here and leaves reset on the same
  // edge as they do.
  always_ff @(posedge clk_core) begin
    rst_group_n <= {GROUPS{rst_sync_n}};
    rst_spine_n <= {2{rst_sync_n}};
    rst_top_stage_n <= rst_sync_n;
    rst_top_n <= rst_top_stage_n;
  end

  // CORE READY
  always_ff @(posedge clk_core) begin
    if (!rst_top_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Readies toward the ports fall from the synchronized reset, two edges
  // ahead of the reset of the logic behind them, so that nothing is taken
  // into a queue that the reset is about to clear.
  assign ready_enable = core_ready & rst_sync_n;

  // HUB
  glen_hub u_hub (
    .clk_core          (clk_core),
    .rst_n             (rst_top_n),
    .core_ready        (core_ready),
    .ready_enable      (ready_enable),
    .scan_en           (scan_en),
    .acc_req_valid     (acc_req_valid),
    .acc_req_ready     (acc_req_ready),
    .acc_req_write     (acc_req_write),
    .acc_req_bank      (acc_req_bank),
    .acc_req_addr      (acc_req_addr),
    .acc_req_wdata     (acc_req_wdata),
    .acc_rsp_valid     (acc_rsp_valid),
    .acc_rsp_rdata     (acc_rsp_rdata),
    .owner_wr_valid    (owner_wr_valid),
    .owner_wr_bank     (owner_wr_bank),
    .owner_wr_mask     (owner_wr_mask),
    .owner_mask        (owner_mask),
    .denied            (denied),
    .denied_clear      (denied_clear),
    .dmaw_valid        (dmaw_valid),
    .dmaw_ready        (dmaw_ready),
    .dmaw_beat         (dmaw_beat),
    .dmaw_data         (dmaw_data),
    .dmaw_tag          (dmaw_tag),
    .dmaw_retire_valid (dmaw_retire_valid),
    .dmaw_retire_tag   (dmaw_retire_tag),
    .dmar_valid        (dmar_valid),
    .dmar_ready        (dmar_ready),
    .dmar_beat         (dmar_beat),
    .dmar_rvalid       (dmar_rvalid),
    .dmar_rdata        (dmar_rdata),
    .req_valid         (hub_req_valid),
    .req_write         (hub_req_write),
    .req_bank          (hub_req_bank),
    .req_addr          (hub_req_addr),
    .req_wdata         (hub_req_wdata),
    .dma_wr_valid      (hub_dma_wr_valid),
    .dma_wr_pair       (hub_dma_wr_pair),
    .dma_wr_addr       (hub_dma_wr_addr),
    .dma_wr_data       (hub_dma_wr_data),
    .dma_rd_valid      (hub_dma_rd_valid),
    .dma_rd_pair       (hub_dma_rd_pair),
    .dma_rd_addr       (hub_dma_rd_addr),
    .column_rsp_rdata  (column_rsp_rdata),
    .column_dma_rdata  (column_dma_rdata)
  );

  // TRANSLATION UNIT
  glen_xlat u_xlat (
    .clk_core          (clk_core),
    .rst_n             (rst_top_n),
    .core_ready        (core_ready),
    .ready_enable      (ready_enable),
    .scan_en           (scan_en),
    .flush_req         (flush_req),
    .flush_busy        (flush_busy),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .desc_done_valid   (desc_done_valid),
    .desc_done_ready   (desc_done_ready),
    .desc_done_tag     (desc_done_tag),
    .desc_done_error   (desc_done_error),
    .mmu_req_valid     (mmu_req_valid),
    .mmu_req_ready     (mmu_req_ready),
    .mmu_req_id        (mmu_req_id),
    .mmu_req_vpn       (mmu_req_vpn),
    .mmu_rsp_valid     (mmu_rsp_valid),
    .mmu_rsp_id        (mmu_rsp_id),
    .mmu_rsp_ppn       (mmu_rsp_ppn),
    .mmu_rsp_fault     (mmu_rsp_fault),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .dmaw_valid        (dmaw_valid),
    .dmaw_ready        (dmaw_ready),
    .dmaw_beat         (dmaw_beat),
    .dmaw_data         (dmaw_data),
    .dmaw_tag          (dmaw_tag),
    .dmaw_retire_valid (dmaw_retire_valid),
    .dmaw_retire_tag   (dmaw_retire_tag),
    .dmar_valid        (dmar_valid),
    .dmar_ready        (dmar_ready),
    .dmar_beat         (dmar_beat),
    .dmar_rvalid       (dmar_rvalid),
    .dmar_rdata        (dmar_rdata)
  );

  // REGISTER BLOCK
  glen_ahb_regs u_regs (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .clk_core       (clk_core),
    .core_rst_n     (rst_top_n),
    .owner_wr_valid (owner_wr_valid),
    .owner_wr_bank  (owner_wr_bank),
    .owner_wr_mask  (owner_wr_mask),
    .owner_mask     (owner_mask),
    .denied         (denied),
    .denied_clear   (denied_clear),
    .flush_req      (flush_req),
    .flush_busy     (flush_busy),
    .core_ready     (core_ready)
  );

  // SPINE STAGES
  // One copy per column, so a spine net past its stage serves the groups of
  // one column only. Both copies have equal inputs and must not be merged.
  glen_spine_stage u_spine_west (
    .clk_core        (clk_core),
    .rst_core_n      (rst_spine_n[0]),
    .scan_en         (scan_en),
    .in_req_valid    (hub_req_valid),
    .in_req_write    (hub_req_write),
    .in_req_bank     (hub_req_bank),
    .in_req_addr     (hub_req_addr),
    .in_req_wdata    (hub_req_wdata),
    .in_dma_wr_valid (hub_dma_wr_valid),
    .in_dma_wr_pair  (hub_dma_wr_pair),
    .in_dma_wr_addr  (hub_dma_wr_addr),
    .in_dma_wr_data  (hub_dma_wr_data),
    .in_dma_rd_valid (hub_dma_rd_valid),
    .in_dma_rd_pair  (hub_dma_rd_pair),
    .in_dma_rd_addr  (hub_dma_rd_addr),
    .req_valid       (west_req_valid),
    .req_write       (west_req_write),
    .req_bank        (west_req_bank),
    .req_addr        (west_req_addr),
    .req_wdata       (west_req_wdata),
    .dma_wr_valid    (west_dma_wr_valid),
    .dma_wr_pair     (west_dma_wr_pair),
    .dma_wr_addr     (west_dma_wr_addr),
    .dma_wr_data     (west_dma_wr_data),
    .dma_rd_valid    (west_dma_rd_valid),
    .dma_rd_pair     (west_dma_rd_pair),
    .dma_rd_addr     (west_dma_rd_addr)
  );

  glen_spine_stage u_spine_east (
    .clk_core        (clk_core),
    .rst_core_n      (rst_spine_n[1]),
    .scan_en         (scan_en),
    .in_req_valid    (hub_req_valid),
    .in_req_write    (hub_req_write),
    .in_req_bank     (hub_req_bank),
    .in_req_addr     (hub_req_addr),
    .in_req_wdata    (hub_req_wdata),
    .in_dma_wr_valid (hub_dma_wr_valid),
    .in_dma_wr_pair  (hub_dma_wr_pair),
    .in_dma_wr_addr  (hub_dma_wr_addr),
    .in_dma_wr_data  (hub_dma_wr_data),
    .in_dma_rd_valid (hub_dma_rd_valid),
    .in_dma_rd_pair  (hub_dma_rd_pair),
    .in_dma_rd_addr  (hub_dma_rd_addr),
    .req_valid       (east_req_valid),
    .req_write       (east_req_write),
    .req_bank        (east_req_bank),
    .req_addr        (east_req_addr),
    .req_wdata       (east_req_wdata),
    .dma_wr_valid    (east_dma_wr_valid),
    .dma_wr_pair     (east_dma_wr_pair),
    .dma_wr_addr     (east_dma_wr_addr),
    .dma_wr_data     (east_dma_wr_data),
    .dma_rd_valid    (east_dma_rd_valid),
    .dma_rd_pair     (east_dma_rd_pair),
    .dma_rd_addr     (east_dma_rd_addr)
  );

  // BANK GROUPS
  // The spine enters G0 and G3 from the stages and is fed through each group
  // to the one above: G0, G1, G2, G6, G7 in the west column and G3, G4, G5
  // in the east.
  spm_group u_group0 (
    .clk_core               (clk_core),
    .rst_core_n             (rst_group_n[0]),
    .group_id               (3'd0),
    .req_valid              (west_req_valid),
    .req_write              (west_req_write),
    .req_bank               (west_req_bank),
    .req_addr               (west_req_addr),
    .req_wdata              (west_req_wdata),
    .dma_wr_valid           (west_dma_wr_valid),
    .dma_wr_pair            (west_dma_wr_pair),
    .dma_wr_addr            (west_dma_wr_addr),
    .dma_wr_data            (west_dma_wr_data),
    .dma_rd_valid           (west_dma_rd_valid),
    .dma_rd_pair            (west_dma_rd_pair),
    .dma_rd_addr            (west_dma_rd_addr),
    .spine_out_req_valid    (thru_req_valid[0]),
    .spine_out_req_write    (thru_req_write[0]),
    .spine_out_req_bank     (thru_req_bank[0]),
    .spine_out_req_addr     (thru_req_addr[0]),
    .spine_out_req_wdata    (thru_req_wdata[0]),
    .spine_out_dma_wr_valid (thru_dma_wr_valid[0]),
    .spine_out_dma_wr_pair  (thru_dma_wr_pair[0]),
    .spine_out_dma_wr_addr  (thru_dma_wr_addr[0]),
    .spine_out_dma_wr_data  (thru_dma_wr_data[0]),
    .spine_out_dma_rd_valid (thru_dma_rd_valid[0]),
    .spine_out_dma_rd_pair  (thru_dma_rd_pair[0]),
    .spine_out_dma_rd_addr  (thru_dma_rd_addr[0]),
    .rsp_rdata              (group_rsp_rdata[0*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH]),
    .dma_rdata              (group_dma_rdata[0*2*DATA_WIDTH +: 2*DATA_WIDTH]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[0*4 +: 4]),
    .scan_out               (group_scan_out[0*4 +: 4])
  );

  spm_group u_group1 (
    .clk_core               (clk_core),
    .rst_core_n             (rst_group_n[1]),
    .group_id               (3'd1),
    .req_valid              (thru_req_valid[0]),
    .req_write              (thru_req_write[0]),
    .req_bank               (thru_req_bank[0]),
    .req_addr               (thru_req_addr[0]),
    .req_wdata              (thru_req_wdata[0]),
    .dma_wr_valid           (thru_dma_wr_valid[0]),
    .dma_wr_pair            (thru_dma_wr_pair[0]),
    .dma_wr_addr            (thru_dma_wr_addr[0]),
    .dma_wr_data            (thru_dma_wr_data[0]),
    .dma_rd_valid           (thru_dma_rd_valid[0]),
    .dma_rd_pair            (thru_dma_rd_pair[0]),
    .dma_rd_addr            (thru_dma_rd_addr[0]),
    .spine_out_req_valid    (thru_req_valid[1]),
    .spine_out_req_write    (thru_req_write[1]),
    .spine_out_req_bank     (thru_req_bank[1]),
    .spine_out_req_addr     (thru_req_addr[1]),
    .spine_out_req_wdata    (thru_req_wdata[1]),
    .spine_out_dma_wr_valid (thru_dma_wr_valid[1]),
    .spine_out_dma_wr_pair  (thru_dma_wr_pair[1]),
    .spine_out_dma_wr_addr  (thru_dma_wr_addr[1]),
    .spine_out_dma_wr_data  (thru_dma_wr_data[1]),
    .spine_out_dma_rd_valid (thru_dma_rd_valid[1]),
    .spine_out_dma_rd_pair  (thru_dma_rd_pair[1]),
    .spine_out_dma_rd_addr  (thru_dma_rd_addr[1]),
    .rsp_rdata              (group_rsp_rdata[1*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH]),
    .dma_rdata              (group_dma_rdata[1*2*DATA_WIDTH +: 2*DATA_WIDTH]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[1*4 +: 4]),
    .scan_out               (group_scan_out[1*4 +: 4])
  );

  spm_group u_group2 (
    .clk_core               (clk_core),
    .rst_core_n             (rst_group_n[2]),
    .group_id               (3'd2),
    .req_valid              (thru_req_valid[1]),
    .req_write              (thru_req_write[1]),
    .req_bank               (thru_req_bank[1]),
    .req_addr               (thru_req_addr[1]),
    .req_wdata              (thru_req_wdata[1]),
    .dma_wr_valid           (thru_dma_wr_valid[1]),
    .dma_wr_pair            (thru_dma_wr_pair[1]),
    .dma_wr_addr            (thru_dma_wr_addr[1]),
    .dma_wr_data            (thru_dma_wr_data[1]),
    .dma_rd_valid           (thru_dma_rd_valid[1]),
    .dma_rd_pair            (thru_dma_rd_pair[1]),
    .dma_rd_addr            (thru_dma_rd_addr[1]),
    .spine_out_req_valid    (thru_req_valid[2]),
    .spine_out_req_write    (thru_req_write[2]),
    .spine_out_req_bank     (thru_req_bank[2]),
    .spine_out_req_addr     (thru_req_addr[2]),
    .spine_out_req_wdata    (thru_req_wdata[2]),
    .spine_out_dma_wr_valid (thru_dma_wr_valid[2]),
    .spine_out_dma_wr_pair  (thru_dma_wr_pair[2]),
    .spine_out_dma_wr_addr  (thru_dma_wr_addr[2]),
    .spine_out_dma_wr_data  (thru_dma_wr_data[2]),
    .spine_out_dma_rd_valid (thru_dma_rd_valid[2]),
    .spine_out_dma_rd_pair  (thru_dma_rd_pair[2]),
    .spine_out_dma_rd_addr  (thru_dma_rd_addr[2]),
    .rsp_rdata              (group_rsp_rdata[2*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH]),
    .dma_rdata              (group_dma_rdata[2*2*DATA_WIDTH +: 2*DATA_WIDTH]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[2*4 +: 4]),
    .scan_out               (group_scan_out[2*4 +: 4])
  );

  spm_group u_group3 (
    .clk_core               (clk_core),
    .rst_core_n             (rst_group_n[3]),
    .group_id               (3'd3),
    .req_valid              (east_req_valid),
    .req_write              (east_req_write),
    .req_bank               (east_req_bank),
    .req_addr               (east_req_addr),
    .req_wdata              (east_req_wdata),
    .dma_wr_valid           (east_dma_wr_valid),
    .dma_wr_pair            (east_dma_wr_pair),
    .dma_wr_addr            (east_dma_wr_addr),
    .dma_wr_data            (east_dma_wr_data),
    .dma_rd_valid           (east_dma_rd_valid),
    .dma_rd_pair            (east_dma_rd_pair),
    .dma_rd_addr            (east_dma_rd_addr),
    .spine_out_req_valid    (thru_req_valid[3]),
    .spine_out_req_write    (thru_req_write[3]),
    .spine_out_req_bank     (thru_req_bank[3]),
    .spine_out_req_addr     (thru_req_addr[3]),
    .spine_out_req_wdata    (thru_req_wdata[3]),
    .spine_out_dma_wr_valid (thru_dma_wr_valid[3]),
    .spine_out_dma_wr_pair  (thru_dma_wr_pair[3]),
    .spine_out_dma_wr_addr  (thru_dma_wr_addr[3]),
    .spine_out_dma_wr_data  (thru_dma_wr_data[3]),
    .spine_out_dma_rd_valid (thru_dma_rd_valid[3]),
    .spine_out_dma_rd_pair  (thru_dma_rd_pair[3]),
    .spine_out_dma_rd_addr  (thru_dma_rd_addr[3]),
    .rsp_rdata              (group_rsp_rdata[3*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH]),
    .dma_rdata              (group_dma_rdata[3*2*DATA_WIDTH +: 2*DATA_WIDTH]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[3*4 +: 4]),
    .scan_out               (group_scan_out[3*4 +: 4])
  );

  spm_group u_group4 (
    .clk_core               (clk_core),
    .rst_core_n             (rst_group_n[4]),
    .group_id               (3'd4),
    .req_valid              (thru_req_valid[3]),
    .req_write              (thru_req_write[3]),
    .req_bank               (thru_req_bank[3]),
    .req_addr               (thru_req_addr[3]),
    .req_wdata              (thru_req_wdata[3]),
    .dma_wr_valid           (thru_dma_wr_valid[3]),
    .dma_wr_pair            (thru_dma_wr_pair[3]),
    .dma_wr_addr            (thru_dma_wr_addr[3]),
    .dma_wr_data            (thru_dma_wr_data[3]),
    .dma_rd_valid           (thru_dma_rd_valid[3]),
    .dma_rd_pair            (thru_dma_rd_pair[3]),
    .dma_rd_addr            (thru_dma_rd_addr[3]),
    .spine_out_req_valid    (thru_req_valid[4]),
    .spine_out_req_write    (thru_req_write[4]),
    .spine_out_req_bank     (thru_req_bank[4]),
    .spine_out_req_addr     (thru_req_addr[4]),
    .spine_out_req_wdata    (thru_req_wdata[4]),
    .spine_out_dma_wr_valid (thru_dma_wr_valid[4]),
    .spine_out_dma_wr_pair  (thru_dma_wr_pair[4]),
    .spine_out_dma_wr_addr  (thru_dma_wr_addr[4]),
    .spine_out_dma_wr_data  (thru_dma_wr_data[4]),
    .spine_out_dma_rd_valid (thru_dma_rd_valid[4]),
    .spine_out_dma_rd_pair  (thru_dma_rd_pair[4]),
    .spine_out_dma_rd_addr  (thru_dma_rd_addr[4]),
    .rsp_rdata              (group_rsp_rdata[4*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH]),
    .dma_rdata              (group_dma_rdata[4*2*DATA_WIDTH +: 2*DATA_WIDTH]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[4*4 +: 4]),
    .scan_out               (group_scan_out[4*4 +: 4])
  );

  spm_group u_group5 (
    .clk_core               (clk_core),
    .rst_core_n             (rst_group_n[5]),
    .group_id               (3'd5),
    .req_valid              (thru_req_valid[4]),
    .req_write              (thru_req_write[4]),
    .req_bank               (thru_req_bank[4]),
    .req_addr               (thru_req_addr[4]),
    .req_wdata              (thru_req_wdata[4]),
    .dma_wr_valid           (thru_dma_wr_valid[4]),
    .dma_wr_pair            (thru_dma_wr_pair[4]),
    .dma_wr_addr            (thru_dma_wr_addr[4]),
    .dma_wr_data            (thru_dma_wr_data[4]),
    .dma_rd_valid           (thru_dma_rd_valid[4]),
    .dma_rd_pair            (thru_dma_rd_pair[4]),
    .dma_rd_addr            (thru_dma_rd_addr[4]),
    .spine_out_req_valid    (thru_req_valid[5]),
    .spine_out_req_write    (thru_req_write[5]),
    .spine_out_req_bank     (thru_req_bank[5]),
    .spine_out_req_addr     (thru_req_addr[5]),
    .spine_out_req_wdata    (thru_req_wdata[5]),
    .spine_out_dma_wr_valid (thru_dma_wr_valid[5]),
    .spine_out_dma_wr_pair  (thru_dma_wr_pair[5]),
    .spine_out_dma_wr_addr  (thru_dma_wr_addr[5]),
    .spine_out_dma_wr_data  (thru_dma_wr_data[5]),
    .spine_out_dma_rd_valid (thru_dma_rd_valid[5]),
    .spine_out_dma_rd_pair  (thru_dma_rd_pair[5]),
    .spine_out_dma_rd_addr  (thru_dma_rd_addr[5]),
    .rsp_rdata              (group_rsp_rdata[5*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH]),
    .dma_rdata              (group_dma_rdata[5*2*DATA_WIDTH +: 2*DATA_WIDTH]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[5*4 +: 4]),
    .scan_out               (group_scan_out[5*4 +: 4])
  );

  spm_group u_group6 (
    .clk_core               (clk_core),
    .rst_core_n             (rst_group_n[6]),
    .group_id               (3'd6),
    .req_valid              (thru_req_valid[2]),
    .req_write              (thru_req_write[2]),
    .req_bank               (thru_req_bank[2]),
    .req_addr               (thru_req_addr[2]),
    .req_wdata              (thru_req_wdata[2]),
    .dma_wr_valid           (thru_dma_wr_valid[2]),
    .dma_wr_pair            (thru_dma_wr_pair[2]),
    .dma_wr_addr            (thru_dma_wr_addr[2]),
    .dma_wr_data            (thru_dma_wr_data[2]),
    .dma_rd_valid           (thru_dma_rd_valid[2]),
    .dma_rd_pair            (thru_dma_rd_pair[2]),
    .dma_rd_addr            (thru_dma_rd_addr[2]),
    .spine_out_req_valid    (thru_req_valid[6]),
    .spine_out_req_write    (thru_req_write[6]),
    .spine_out_req_bank     (thru_req_bank[6]),
    .spine_out_req_addr     (thru_req_addr[6]),
    .spine_out_req_wdata    (thru_req_wdata[6]),
    .spine_out_dma_wr_valid (thru_dma_wr_valid[6]),
    .spine_out_dma_wr_pair  (thru_dma_wr_pair[6]),
    .spine_out_dma_wr_addr  (thru_dma_wr_addr[6]),
    .spine_out_dma_wr_data  (thru_dma_wr_data[6]),
    .spine_out_dma_rd_valid (thru_dma_rd_valid[6]),
    .spine_out_dma_rd_pair  (thru_dma_rd_pair[6]),
    .spine_out_dma_rd_addr  (thru_dma_rd_addr[6]),
    .rsp_rdata              (group_rsp_rdata[6*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH]),
    .dma_rdata              (group_dma_rdata[6*2*DATA_WIDTH +: 2*DATA_WIDTH]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[6*4 +: 4]),
    .scan_out               (group_scan_out[6*4 +: 4])
  );

  spm_group u_group7 (
    .clk_core               (clk_core),
    .rst_core_n             (rst_group_n[7]),
    .group_id               (3'd7),
    .req_valid              (thru_req_valid[6]),
    .req_write              (thru_req_write[6]),
    .req_bank               (thru_req_bank[6]),
    .req_addr               (thru_req_addr[6]),
    .req_wdata              (thru_req_wdata[6]),
    .dma_wr_valid           (thru_dma_wr_valid[6]),
    .dma_wr_pair            (thru_dma_wr_pair[6]),
    .dma_wr_addr            (thru_dma_wr_addr[6]),
    .dma_wr_data            (thru_dma_wr_data[6]),
    .dma_rd_valid           (thru_dma_rd_valid[6]),
    .dma_rd_pair            (thru_dma_rd_pair[6]),
    .dma_rd_addr            (thru_dma_rd_addr[6]),
    .spine_out_req_valid    (thru_req_valid[7]),
    .spine_out_req_write    (thru_req_write[7]),
    .spine_out_req_bank     (thru_req_bank[7]),
    .spine_out_req_addr     (thru_req_addr[7]),
    .spine_out_req_wdata    (thru_req_wdata[7]),
    .spine_out_dma_wr_valid (thru_dma_wr_valid[7]),
    .spine_out_dma_wr_pair  (thru_dma_wr_pair[7]),
    .spine_out_dma_wr_addr  (thru_dma_wr_addr[7]),
    .spine_out_dma_wr_data  (thru_dma_wr_data[7]),
    .spine_out_dma_rd_valid (thru_dma_rd_valid[7]),
    .spine_out_dma_rd_pair  (thru_dma_rd_pair[7]),
    .spine_out_dma_rd_addr  (thru_dma_rd_addr[7]),
    .rsp_rdata              (group_rsp_rdata[7*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH]),
    .dma_rdata              (group_dma_rdata[7*2*DATA_WIDTH +: 2*DATA_WIDTH]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[7*4 +: 4]),
    .scan_out               (group_scan_out[7*4 +: 4])
  );

  // COLUMN MERGE
  // The return lanes are merged beside the groups on their way to the hub:
  // G6 and G7 above the top logic row, then G2 and G1, so a single bundle of
  // 1,152 nets climbs over G0 and a single bundle crosses from the east column.
  glen_column_merge #(
    .GROUP_COUNT (2)
  ) u_merge_north (
    .group_rsp_rdata (group_rsp_rdata[6*PORTS*DATA_WIDTH +: 2*PORTS*DATA_WIDTH]),
    .group_dma_rdata (group_dma_rdata[6*2*DATA_WIDTH +: 2*2*DATA_WIDTH]),
    .rsp_rdata       (north_rsp_rdata),
    .dma_rdata       (north_dma_rdata)
  );

  glen_column_merge #(
    .GROUP_COUNT (3)
  ) u_merge_west (
    .group_rsp_rdata ({north_rsp_rdata, group_rsp_rdata[1*PORTS*DATA_WIDTH +: 2*PORTS*DATA_WIDTH]}),
    .group_dma_rdata ({north_dma_rdata, group_dma_rdata[1*2*DATA_WIDTH +: 2*2*DATA_WIDTH]}),
    .rsp_rdata       (column_rsp_rdata[1*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH]),
    .dma_rdata       (column_dma_rdata[1*2*DATA_WIDTH +: 2*DATA_WIDTH])
  );

  glen_column_merge #(
    .GROUP_COUNT (3)
  ) u_merge_east (
    .group_rsp_rdata (group_rsp_rdata[3*PORTS*DATA_WIDTH +: 3*PORTS*DATA_WIDTH]),
    .group_dma_rdata (group_dma_rdata[3*2*DATA_WIDTH +: 3*2*DATA_WIDTH]),
    .rsp_rdata       (column_rsp_rdata[2*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH]),
    .dma_rdata       (column_dma_rdata[2*2*DATA_WIDTH +: 2*DATA_WIDTH])
  );

  // G0's pins face the hub, so its lanes go there directly.
  assign column_rsp_rdata[0*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH] = group_rsp_rdata[0*PORTS*DATA_WIDTH +: PORTS*DATA_WIDTH];
  assign column_dma_rdata[0*2*DATA_WIDTH +: 2*DATA_WIDTH] = group_dma_rdata[0*2*DATA_WIDTH +: 2*DATA_WIDTH];

  // The scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
