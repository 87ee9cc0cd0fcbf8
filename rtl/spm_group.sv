// Bank group: lane registers, four banks and the return select.
module spm_group
  import glen_pkg::*;
#(
  parameter int BANKS = GROUP_BANKS
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic [2:0]    group_id,
  input  logic [15:0]   req_valid,
  input  logic [15:0]   req_write,
  input  logic [79:0]   req_bank,
  input  logic [143:0]  req_addr,
  input  logic [1023:0] req_wdata,
  input  logic [1:0]    dma_wr_valid,
  input  logic [7:0]    dma_wr_pair,
  input  logic [17:0]   dma_wr_addr,
  input  logic [127:0]  dma_wr_data,
  input  logic [1:0]    dma_rd_valid,
  input  logic [7:0]    dma_rd_pair,
  input  logic [17:0]   dma_rd_addr,
  output logic [15:0]   spine_out_req_valid,
  output logic [15:0]   spine_out_req_write,
  output logic [79:0]   spine_out_req_bank,
  output logic [143:0]  spine_out_req_addr,
  output logic [1023:0] spine_out_req_wdata,
  output logic [1:0]    spine_out_dma_wr_valid,
  output logic [7:0]    spine_out_dma_wr_pair,
  output logic [17:0]   spine_out_dma_wr_addr,
  output logic [127:0]  spine_out_dma_wr_data,
  output logic [1:0]    spine_out_dma_rd_valid,
  output logic [7:0]    spine_out_dma_rd_pair,
  output logic [17:0]   spine_out_dma_rd_addr,
  output logic [1023:0] rsp_rdata,
  output logic [127:0]  dma_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out
);

  logic                        rst_n;
  logic [GROUP_WIDTH-1:0]      group_id_q;
  logic [BANKS*PORTS-1:0]      lane_req;
  logic [BANKS*PORTS-1:0]      lane_req_q;      // bank j of this group at [j*PORTS +: PORTS]
  logic [BANKS-1:0]            dma_wr_req;
  logic [BANKS-1:0]            dma_wr_req_q;
  logic [BANKS-1:0]            dma_rd_req;
  logic [BANKS-1:0]            dma_rd_req_q;
  logic [PORTS-1:0]            lane_write;
  logic [PORTS*ADDR_WIDTH-1:0] lane_addr;
  logic [PORTS*DATA_WIDTH-1:0] lane_wdata;
  logic [2*ADDR_WIDTH-1:0]     dma_wr_addr_q;
  logic [2*DATA_WIDTH-1:0]     dma_wr_data_q;
  logic [2*ADDR_WIDTH-1:0]     dma_rd_addr_q;
  logic [BANKS*PORTS-1:0]      lane_read_q;
  logic [BANKS-1:0]            dma_read_q;
  logic [BANKS*DATA_WIDTH-1:0] bank_rdata;

  // RESET AND GROUP NUMBER
  // Both are registered on entry, so neither reaches the bank decode or the
  // arbiters straight from a port. The top delays its own reset by the same
  // stage.
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
    group_id_q <= group_id;
  end

  // SPINE FEED-THROUGH
  // The spine passes on to the group above with no register, so the whole
  // column sees a request in the same cycle.
  assign spine_out_req_valid = req_valid;
  assign spine_out_req_write = req_write;
  assign spine_out_req_bank = req_bank;
  assign spine_out_req_addr = req_addr;
  assign spine_out_req_wdata = req_wdata;
  assign spine_out_dma_wr_valid = dma_wr_valid;
  assign spine_out_dma_wr_pair = dma_wr_pair;
  assign spine_out_dma_wr_addr = dma_wr_addr;
  assign spine_out_dma_wr_data = dma_wr_data;
  assign spine_out_dma_rd_valid = dma_rd_valid;
  assign spine_out_dma_rd_pair = dma_rd_pair;
  assign spine_out_dma_rd_addr = dma_rd_addr;

  // BANK DECODE
  // The requests are decoded per bank ahead of the lane registers, so the
  // arbiters start from a flop. Bank j of group k is bank 4k+j, so its pair
  // is 2k+j/2 and it takes DMA half j%2.
  for (genvar j = 0; j < BANKS; j++) begin : g_decode
    localparam int HALF = j % 2;
    localparam logic [LOCAL_WIDTH-1:0] LOCAL = LOCAL_WIDTH'(j);

    for (genvar p = 0; p < PORTS; p++) begin : g_lane
      assign lane_req[j*PORTS+p] = req_valid[p] & (req_bank[p*BANK_WIDTH +: BANK_WIDTH] == {group_id_q, LOCAL});
    end

    assign dma_wr_req[j] = dma_wr_valid[HALF] & (dma_wr_pair[HALF*PAIR_WIDTH +: PAIR_WIDTH] == {group_id_q, LOCAL[1]});
    assign dma_rd_req[j] = dma_rd_valid[HALF] & (dma_rd_pair[HALF*PAIR_WIDTH +: PAIR_WIDTH] == {group_id_q, LOCAL[1]});
  end

  // LANE REGISTERS AT E1
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_req_q <= '0;
      dma_wr_req_q <= '0;
      dma_rd_req_q <= '0;
    end else begin
      lane_req_q <= lane_req;
      dma_wr_req_q <= dma_wr_req;
      dma_rd_req_q <= dma_rd_req;
    end
  end

  always_ff @(posedge clk_core) begin
    lane_write <= req_write;
    lane_addr <= req_addr;
    lane_wdata <= req_wdata;
    dma_wr_addr_q <= dma_wr_addr;
    dma_wr_data_q <= dma_wr_data;
    dma_rd_addr_q <= dma_rd_addr;
  end

  // BANKS
  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    localparam int HALF = j % 2;

    spm_bank u_bank (
      .clk_core    (clk_core),
      .rst_n       (rst_n),
      .lane_req    (lane_req_q[j*PORTS +: PORTS]),
      .lane_write  (lane_write),
      .lane_addr   (lane_addr),
      .lane_wdata  (lane_wdata),
      .dma_wr_req  (dma_wr_req_q[j]),
      .dma_wr_addr (dma_wr_addr_q[HALF*ADDR_WIDTH +: ADDR_WIDTH]),
      .dma_wr_data (dma_wr_data_q[HALF*DATA_WIDTH +: DATA_WIDTH]),
      .dma_rd_req  (dma_rd_req_q[j]),
      .dma_rd_addr (dma_rd_addr_q[HALF*ADDR_WIDTH +: ADDR_WIDTH]),
      .lane_read_q (lane_read_q[j*PORTS +: PORTS]),
      .dma_read_q  (dma_read_q[j]),
      .rdata       (bank_rdata[j*DATA_WIDTH +: DATA_WIDTH])
    );
  end

  // RETURN SELECT AT E3
  spm_return_select #(
    .BANKS (BANKS)
  ) u_return (
    .clk_core    (clk_core),
    .lane_read_q (lane_read_q),
    .dma_read_q  (dma_read_q),
    .bank_rdata  (bank_rdata),
    .rsp_rdata   (rsp_rdata),
    .dma_rdata   (dma_rdata)
  );

  // The scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
