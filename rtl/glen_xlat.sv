// Translation unit with its four DMA movers and the AXI4 master.
module glen_xlat
  import glen_pkg::BEAT_WIDTH, glen_pkg::DMA_TAG_WIDTH;
(
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     core_ready,
  input  logic                     ready_enable,
  input  logic                     scan_en,
  input  logic                     flush_req,
  output logic                     flush_busy,

  // DESCRIPTORS
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [127:0]             desc_data,
  output logic                     desc_done_valid,
  input  logic                     desc_done_ready,
  output logic [7:0]               desc_done_tag,
  output logic                     desc_done_error,

  // MMU
  output logic                     mmu_req_valid,
  input  logic                     mmu_req_ready,
  output logic [1:0]               mmu_req_id,
  output logic [27:0]              mmu_req_vpn,
  input  logic                     mmu_rsp_valid,
  input  logic [1:0]               mmu_rsp_id,
  input  logic [27:0]              mmu_rsp_ppn,
  input  logic                     mmu_rsp_fault,

  // AXI4 MASTER
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [1:0]               axi_awid,
  output logic [39:0]              axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic [2:0]               axi_awsize,
  output logic [1:0]               axi_awburst,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  output logic [127:0]             axi_wdata,
  output logic [15:0]              axi_wstrb,
  output logic                     axi_wlast,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [1:0]               axi_bid,
  input  logic [1:0]               axi_bresp,
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [1:0]               axi_arid,
  output logic [39:0]              axi_araddr,
  output logic [7:0]               axi_arlen,
  output logic [2:0]               axi_arsize,
  output logic [1:0]               axi_arburst,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [1:0]               axi_rid,
  input  logic [127:0]             axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // DMA WRITE LANE, MEMORY TO BANK
  output logic                     dmaw_valid,
  input  logic                     dmaw_ready,
  output logic [BEAT_WIDTH-1:0]    dmaw_beat,
  output logic [127:0]             dmaw_data,
  output logic [DMA_TAG_WIDTH-1:0] dmaw_tag,
  input  logic                     dmaw_retire_valid,
  input  logic [DMA_TAG_WIDTH-1:0] dmaw_retire_tag,

  // DMA READ LANE, BANK TO MEMORY
  output logic                     dmar_valid,
  input  logic                     dmar_ready,
  output logic [BEAT_WIDTH-1:0]    dmar_beat,
  input  logic [1:0]               dmar_rvalid,
  input  logic [127:0]             dmar_rdata
);

  // queue head
  logic         head_valid;
  logic         head_bad;
  logic         head_dir;
  logic [7:0]   head_tag;
  logic [35:0]  head_vaddr;
  logic [11:0]  head_row_beats;
  logic [11:0]  head_rows;
  logic [19:0]  head_stride;
  logic [12:0]  head_bank_stride;
  logic [12:0]  head_bank_offset;
  logic         head_pop;

  // mover load
  logic [3:0]   load;
  logic [2:0]   load_slot;
  logic         load_dir;
  logic [35:0]  load_row_vaddr;
  logic [12:0]  load_row_spm;
  logic [11:0]  load_rows_left;
  logic [11:0]  load_offset;
  logic [11:0]  load_row_beats;
  logic [19:0]  load_stride;
  logic [12:0]  load_bank_stride;
  logic         load_carry;
  logic [1:0]   load_entry;
  logic [27:0]  carry_ppn;

  // movers
  logic [3:0]   mover_idle;
  logic [3:0]   mover_dir;
  logic [3:0]   read_room;
  logic [3:0]   write_room;
  logic [11:0]  mover_slot;
  logic [3:0]   mover_finish;
  logic [35:0]  mover_row_vaddr [4];
  logic [12:0]  mover_row_spm [4];
  logic [11:0]  mover_rows_left [4];
  logic [11:0]  mover_offset [4];
  logic [3:0]   lookup_req;
  logic [111:0] lookup_vpn;
  logic [3:0]   lookup_grant;
  logic [3:0]   result_valid;
  logic         result_hit;
  logic [27:0]  result_ppn;
  logic         result_old;
  logic [3:0]   issue_req;
  logic [3:0]   issue_dir;
  logic [159:0] issue_addr;
  logic [31:0]  issue_len;
  logic [51:0]  issue_spm;
  logic [3:0]   issue_old;
  logic [3:0]   read_grant;
  logic [3:0]   write_grant;

  // misses
  logic         park_valid;
  logic [1:0]   park_mover;
  logic         park_wait;
  logic [1:0]   park_entry;
  logic         resolve_valid;
  logic [1:0]   resolve_entry;
  logic         resolve_fault;
  logic         entry_open;
  logic [3:0]   entry_claimed;

  // burst events
  logic         read_start_valid;
  logic [2:0]   read_start_slot;
  logic         read_end_valid;
  logic [2:0]   read_end_slot;
  logic         read_error_valid;
  logic [2:0]   read_error_slot;
  logic         read_old;
  logic         write_start_valid;
  logic [2:0]   write_start_slot;
  logic         write_end_valid;
  logic [2:0]   write_end_slot;
  logic         write_error_valid;
  logic [2:0]   write_error_slot;
  logic         write_old;
  logic [3:0]   mover_old;

  // FIXED AXI FIELDS
  assign axi_awsize = 3'b100;
  assign axi_arsize = 3'b100;
  assign axi_awburst = 2'b01;
  assign axi_arburst = 2'b01;
  assign axi_wstrb = '1;

  // QUEUE
  glen_xlat_queue u_queue (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ready_enable     (ready_enable),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .head_valid       (head_valid),
    .head_bad         (head_bad),
    .head_dir         (head_dir),
    .head_tag         (head_tag),
    .head_vaddr       (head_vaddr),
    .head_row_beats   (head_row_beats),
    .head_rows        (head_rows),
    .head_stride      (head_stride),
    .head_bank_stride (head_bank_stride),
    .head_bank_offset (head_bank_offset),
    .pop              (head_pop)
  );

  // SLOTS
  glen_xlat_slots u_slots (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .flush_req         (flush_req),
    .head_valid        (head_valid),
    .head_bad          (head_bad),
    .head_dir          (head_dir),
    .head_tag          (head_tag),
    .head_vaddr        (head_vaddr),
    .head_row_beats    (head_row_beats),
    .head_rows         (head_rows),
    .head_stride       (head_stride),
    .head_bank_stride  (head_bank_stride),
    .head_bank_offset  (head_bank_offset),
    .head_pop          (head_pop),
    .mover_idle        (mover_idle),
    .mover_dir         (mover_dir),
    .read_room         (read_room),
    .write_room        (write_room),
    .mover_finish      (mover_finish),
    .mover_slot        (mover_slot),
    .load              (load),
    .load_slot         (load_slot),
    .load_dir          (load_dir),
    .load_row_vaddr    (load_row_vaddr),
    .load_row_spm      (load_row_spm),
    .load_rows_left    (load_rows_left),
    .load_offset       (load_offset),
    .load_row_beats    (load_row_beats),
    .load_stride       (load_stride),
    .load_bank_stride  (load_bank_stride),
    .load_carry        (load_carry),
    .load_entry        (load_entry),
    .park_valid        (park_valid),
    .park_slot         (mover_slot[park_mover*3 +: 3]),
    .park_wait         (park_wait),
    .park_entry        (park_entry),
    .park_row_vaddr    (mover_row_vaddr[park_mover]),
    .park_row_spm      (mover_row_spm[park_mover]),
    .park_rows_left    (mover_rows_left[park_mover]),
    .park_offset       (mover_offset[park_mover]),
    .resolve_valid     (resolve_valid),
    .resolve_entry     (resolve_entry),
    .resolve_fault     (resolve_fault),
    .entry_open        (entry_open),
    .entry_claimed     (entry_claimed),
    .read_issue_valid  (read_start_valid),
    .read_issue_slot   (read_start_slot),
    .write_issue_valid (write_start_valid),
    .write_issue_slot  (write_start_slot),
    .read_end_valid    (read_end_valid),
    .read_end_slot     (read_end_slot),
    .write_end_valid   (write_end_valid),
    .write_end_slot    (write_end_slot),
    .read_error_valid  (read_error_valid),
    .read_error_slot   (read_error_slot),
    .write_error_valid (write_error_valid),
    .write_error_slot  (write_error_slot),
    .desc_done_valid   (desc_done_valid),
    .desc_done_ready   (desc_done_ready),
    .desc_done_tag     (desc_done_tag),
    .desc_done_error   (desc_done_error)
  );

  // MOVERS
  for (genvar m = 0; m < 4; m++) begin : g_mover
    glen_xlat_mover u_mover (
      .clk_core         (clk_core),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .flush_req        (flush_req),
      .load             (load[m]),
      .load_slot        (load_slot),
      .load_dir         (load_dir),
      .load_row_vaddr   (load_row_vaddr),
      .load_row_spm     (load_row_spm),
      .load_rows_left   (load_rows_left),
      .load_offset      (load_offset),
      .load_row_beats   (load_row_beats),
      .load_stride      (load_stride),
      .load_bank_stride (load_bank_stride),
      .load_carry       (load_carry),
      .load_ppn         (carry_ppn),
      .idle             (mover_idle[m]),
      .direction        (mover_dir[m]),
      .slot             (mover_slot[m*3 +: 3]),
      .row_vaddr        (mover_row_vaddr[m]),
      .row_spm          (mover_row_spm[m]),
      .rows_left        (mover_rows_left[m]),
      .offset           (mover_offset[m]),
      .lookup_req       (lookup_req[m]),
      .lookup_vpn       (lookup_vpn[m*28 +: 28]),
      .lookup_grant     (lookup_grant[m]),
      .result_valid     (result_valid[m]),
      .result_hit       (result_hit),
      .result_ppn       (result_ppn),
      .result_old       (result_old),
      .issue_req        (issue_req[m]),
      .issue_dir        (issue_dir[m]),
      .issue_addr       (issue_addr[m*40 +: 40]),
      .issue_len        (issue_len[m*8 +: 8]),
      .issue_spm        (issue_spm[m*13 +: 13]),
      .issue_old        (issue_old[m]),
      .issue_grant      (read_grant[m] | write_grant[m]),
      .finish           (mover_finish[m])
    );

    assign mover_old[m] = issue_req[m] & issue_old[m];
  end

  // TRANSLATION
  glen_xlat_translate u_translate (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .flush_req     (flush_req),
    .lookup_req    (lookup_req),
    .lookup_vpn    (lookup_vpn),
    .lookup_grant  (lookup_grant),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_ppn    (result_ppn),
    .result_old    (result_old),
    .park_valid    (park_valid),
    .park_mover    (park_mover),
    .park_wait     (park_wait),
    .park_entry    (park_entry),
    .resolve_valid (resolve_valid),
    .resolve_entry (resolve_entry),
    .resolve_fault (resolve_fault),
    .entry_claimed (entry_claimed),
    .carry_entry   (load_entry),
    .carry_ppn     (carry_ppn),
    .entry_open    (entry_open),
    .mmu_req_valid (mmu_req_valid),
    .mmu_req_ready (mmu_req_ready),
    .mmu_req_id    (mmu_req_id),
    .mmu_req_vpn   (mmu_req_vpn),
    .mmu_rsp_valid (mmu_rsp_valid),
    .mmu_rsp_id    (mmu_rsp_id),
    .mmu_rsp_ppn   (mmu_rsp_ppn),
    .mmu_rsp_fault (mmu_rsp_fault)
  );

  // READS, MEMORY TO BANK
  glen_xlat_read u_read (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .core_ready        (core_ready),
    .ready_enable      (ready_enable),
    .scan_en           (scan_en),
    .flush_req         (flush_req),
    .issue_req         (issue_req & ~issue_dir),
    .issue_addr        (issue_addr),
    .issue_len         (issue_len),
    .issue_spm         (issue_spm),
    .issue_slot        (mover_slot),
    .issue_old         (issue_old),
    .issue_grant       (read_grant),
    .room              (read_room),
    .start_valid       (read_start_valid),
    .start_slot        (read_start_slot),
    .end_valid         (read_end_valid),
    .end_slot          (read_end_slot),
    .error_valid       (read_error_valid),
    .error_slot        (read_error_slot),
    .old_pending       (read_old),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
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
    .dmaw_retire_tag   (dmaw_retire_tag)
  );

  // WRITES, BANK TO MEMORY
  glen_xlat_write u_write (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .core_ready   (core_ready),
    .ready_enable (ready_enable),
    .scan_en      (scan_en),
    .flush_req    (flush_req),
    .issue_req    (issue_req & issue_dir),
    .issue_addr   (issue_addr),
    .issue_len    (issue_len),
    .issue_spm    (issue_spm),
    .issue_slot   (mover_slot),
    .issue_old    (issue_old),
    .issue_grant  (write_grant),
    .room         (write_room),
    .start_valid  (write_start_valid),
    .start_slot   (write_start_slot),
    .end_valid    (write_end_valid),
    .end_slot     (write_end_slot),
    .error_valid  (write_error_valid),
    .error_slot   (write_error_slot),
    .old_pending  (write_old),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .dmar_valid   (dmar_valid),
    .dmar_ready   (dmar_ready),
    .dmar_beat    (dmar_beat),
    .dmar_rvalid  (dmar_rvalid),
    .dmar_rdata   (dmar_rdata)
  );

  // FLUSH
  // Busy from the flush until every burst translated before it has ended,
  // including pieces that hold a translation but have not issued yet.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
    end else begin
      flush_busy <= flush_req || read_old || write_old || |mover_old;
    end
  end

endmodule
