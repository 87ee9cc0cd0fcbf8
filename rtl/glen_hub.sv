// Hub: port registers, replica arbiters, ownership, DMA issue and return merge.
module glen_hub
  import glen_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                core_ready,
  input  logic                                ready_enable,
  input  logic                                scan_en,

  // ACCELERATOR PORTS
  input  logic [PORTS-1:0]                    acc_req_valid,
  output logic [PORTS-1:0]                    acc_req_ready,
  input  logic [PORTS-1:0]                    acc_req_write,
  input  logic [PORTS*BANK_WIDTH-1:0]         acc_req_bank,
  input  logic [PORTS*ADDR_WIDTH-1:0]         acc_req_addr,
  input  logic [PORTS*DATA_WIDTH-1:0]         acc_req_wdata,
  output logic [PORTS-1:0]                    acc_rsp_valid,
  output logic [PORTS*DATA_WIDTH-1:0]         acc_rsp_rdata,

  // REGISTER BLOCK
  input  logic                                owner_wr_valid,
  input  logic [BANK_WIDTH-1:0]               owner_wr_bank,
  input  logic [PORTS-1:0]                    owner_wr_mask,
  output logic [BANKS_TOTAL*PORTS-1:0]        owner_mask,
  output logic [PORTS-1:0]                    denied,
  input  logic [PORTS-1:0]                    denied_clear,

  // TRANSLATION UNIT
  input  logic                                dmaw_valid,
  output logic                                dmaw_ready,
  input  logic [BEAT_WIDTH-1:0]               dmaw_beat,
  input  logic [2*DATA_WIDTH-1:0]             dmaw_data,
  input  logic [DMA_TAG_WIDTH-1:0]            dmaw_tag,
  output logic                                dmaw_retire_valid,
  output logic [DMA_TAG_WIDTH-1:0]            dmaw_retire_tag,
  input  logic                                dmar_valid,
  output logic                                dmar_ready,
  input  logic [BEAT_WIDTH-1:0]               dmar_beat,
  output logic [1:0]                          dmar_rvalid,
  output logic [2*DATA_WIDTH-1:0]             dmar_rdata,

  // SPINE TO THE GROUPS
  output logic [PORTS-1:0]                    req_valid,
  output logic [PORTS-1:0]                    req_write,
  output logic [PORTS*BANK_WIDTH-1:0]         req_bank,
  output logic [PORTS*ADDR_WIDTH-1:0]         req_addr,
  output logic [PORTS*DATA_WIDTH-1:0]         req_wdata,
  output logic [1:0]                          dma_wr_valid,
  output logic [2*PAIR_WIDTH-1:0]             dma_wr_pair,
  output logic [2*ADDR_WIDTH-1:0]             dma_wr_addr,
  output logic [2*DATA_WIDTH-1:0]             dma_wr_data,
  output logic [1:0]                          dma_rd_valid,
  output logic [2*PAIR_WIDTH-1:0]             dma_rd_pair,
  output logic [2*ADDR_WIDTH-1:0]             dma_rd_addr,
  input  logic [COLUMNS*PORTS*DATA_WIDTH-1:0] column_rsp_rdata,
  input  logic [COLUMNS*2*DATA_WIDTH-1:0]     column_dma_rdata
);

  localparam int WRITE_WIDTH = DMA_TAG_WIDTH + DATA_WIDTH + BEAT_WIDTH;

  logic [PORTS-1:0]         lane_granted;
  logic [PORTS-1:0]         read_retire;
  logic [1:0]               dma_wr_granted;
  logic [1:0]               dma_rd_granted;
  logic [2*WRITE_WIDTH-1:0] write_in;
  logic [2*WRITE_WIDTH-1:0] write_issue;
  logic [2*DMA_TAG_WIDTH-1:0] write_tag;
  logic [2*BEAT_WIDTH-1:0]  read_issue;

  // OWNERSHIP TABLE
  glen_owner_table u_owner (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .owner_wr_valid (owner_wr_valid),
    .owner_wr_bank  (owner_wr_bank),
    .owner_wr_mask  (owner_wr_mask),
    .owner_mask     (owner_mask)
  );

  // PORT REGISTERS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [BANKS_TOTAL-1:0] owner_row;

    for (genvar b = 0; b < BANKS_TOTAL; b++) begin : g_bank
      assign owner_row[b] = owner_mask[b*PORTS+p];
    end

    glen_port_regs u_port (
      .clk_core      (clk_core),
      .rst_n         (rst_n),
      .enable        (ready_enable),
      .scan_en       (scan_en),
      .acc_req_valid (acc_req_valid[p]),
      .acc_req_ready (acc_req_ready[p]),
      .acc_req_write (acc_req_write[p]),
      .acc_req_bank  (acc_req_bank[p*BANK_WIDTH +: BANK_WIDTH]),
      .acc_req_addr  (acc_req_addr[p*ADDR_WIDTH +: ADDR_WIDTH]),
      .acc_req_wdata (acc_req_wdata[p*DATA_WIDTH +: DATA_WIDTH]),
      .owner_row     (owner_row),
      .granted       (lane_granted[p]),
      .denied_clear  (denied_clear[p]),
      .lane_valid    (req_valid[p]),
      .lane_write    (req_write[p]),
      .lane_bank     (req_bank[p*BANK_WIDTH +: BANK_WIDTH]),
      .lane_addr     (req_addr[p*ADDR_WIDTH +: ADDR_WIDTH]),
      .lane_wdata    (req_wdata[p*DATA_WIDTH +: DATA_WIDTH]),
      .read_retire   (read_retire[p]),
      .denied        (denied[p])
    );
  end

  // DMA WRITE LANE
  // Bytes 7:0 of a beat go to the even bank of the pair, 15:8 to the odd bank.
  for (genvar h = 0; h < 2; h++) begin : g_write_half
    assign write_in[h*WRITE_WIDTH +: WRITE_WIDTH] = {dmaw_tag, dmaw_data[h*DATA_WIDTH +: DATA_WIDTH], dmaw_beat};
    assign dma_wr_pair[h*PAIR_WIDTH +: PAIR_WIDTH] = write_issue[h*WRITE_WIDTH+ADDR_WIDTH +: PAIR_WIDTH];
    assign dma_wr_addr[h*ADDR_WIDTH +: ADDR_WIDTH] = write_issue[h*WRITE_WIDTH +: ADDR_WIDTH];
    assign dma_wr_data[h*DATA_WIDTH +: DATA_WIDTH] = write_issue[h*WRITE_WIDTH+BEAT_WIDTH +: DATA_WIDTH];
    assign write_tag[h*DMA_TAG_WIDTH +: DMA_TAG_WIDTH] = write_issue[h*WRITE_WIDTH+BEAT_WIDTH+DATA_WIDTH +: DMA_TAG_WIDTH];
  end

  glen_dma_issue #(
    .WIDTH (WRITE_WIDTH)
  ) u_dma_write (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .enable        (core_ready),
    .scan_en       (scan_en),
    .in_valid      (dmaw_valid),
    .in_ready      (dmaw_ready),
    .in_payload    (write_in),
    .granted       (dma_wr_granted),
    .issue_valid   (dma_wr_valid),
    .issue_payload (write_issue)
  );

  glen_dma_retire u_retire (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .granted      (dma_wr_granted),
    .issue_tag    (write_tag),
    .retire_valid (dmaw_retire_valid),
    .retire_tag   (dmaw_retire_tag)
  );

  // DMA READ LANE
  for (genvar h = 0; h < 2; h++) begin : g_read_half
    assign dma_rd_pair[h*PAIR_WIDTH +: PAIR_WIDTH] = read_issue[h*BEAT_WIDTH+ADDR_WIDTH +: PAIR_WIDTH];
    assign dma_rd_addr[h*ADDR_WIDTH +: ADDR_WIDTH] = read_issue[h*BEAT_WIDTH +: ADDR_WIDTH];
  end

  glen_dma_issue #(
    .WIDTH (BEAT_WIDTH)
  ) u_dma_read (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .enable        (core_ready),
    .scan_en       (scan_en),
    .in_valid      (dmar_valid),
    .in_ready      (dmar_ready),
    .in_payload    ({2{dmar_beat}}),
    .granted       (dma_rd_granted),
    .issue_valid   (dma_rd_valid),
    .issue_payload (read_issue)
  );

  // REPLICA ARBITERS
  glen_replica u_replica (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .lane_valid     (req_valid),
    .lane_bank      (req_bank),
    .dma_wr_valid   (dma_wr_valid),
    .dma_wr_pair    (dma_wr_pair),
    .dma_rd_valid   (dma_rd_valid),
    .dma_rd_pair    (dma_rd_pair),
    .lane_granted   (lane_granted),
    .dma_wr_granted (dma_wr_granted),
    .dma_rd_granted (dma_rd_granted)
  );

  // RETURN MERGE
  glen_return_merge u_return (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .read_retire      (read_retire),
    .dma_rd_granted   (dma_rd_granted),
    .column_rsp_rdata (column_rsp_rdata),
    .column_dma_rdata (column_dma_rdata),
    .acc_rsp_valid    (acc_rsp_valid),
    .acc_rsp_rdata    (acc_rsp_rdata),
    .dmar_rvalid      (dmar_rvalid),
    .dmar_rdata       (dmar_rdata)
  );

endmodule
