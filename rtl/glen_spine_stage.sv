// Register stage on every request and DMA lane of one column's bank groups.
module glen_spine_stage
  import glen_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,     // synchronous, from the top's reset tree
  input  logic                        scan_en,

  // FROM THE HUB
  input  logic [PORTS-1:0]            in_req_valid,
  input  logic [PORTS-1:0]            in_req_write,
  input  logic [PORTS*BANK_WIDTH-1:0] in_req_bank,
  input  logic [PORTS*ADDR_WIDTH-1:0] in_req_addr,
  input  logic [PORTS*DATA_WIDTH-1:0] in_req_wdata,
  input  logic [1:0]                  in_dma_wr_valid,
  input  logic [2*PAIR_WIDTH-1:0]     in_dma_wr_pair,
  input  logic [2*ADDR_WIDTH-1:0]     in_dma_wr_addr,
  input  logic [2*DATA_WIDTH-1:0]     in_dma_wr_data,
  input  logic [1:0]                  in_dma_rd_valid,
  input  logic [2*PAIR_WIDTH-1:0]     in_dma_rd_pair,
  input  logic [2*ADDR_WIDTH-1:0]     in_dma_rd_addr,

  // TO THE BANK GROUPS
  output logic [PORTS-1:0]            req_valid,
  output logic [PORTS-1:0]            req_write,
  output logic [PORTS*BANK_WIDTH-1:0] req_bank,
  output logic [PORTS*ADDR_WIDTH-1:0] req_addr,
  output logic [PORTS*DATA_WIDTH-1:0] req_wdata,
  output logic [1:0]                  dma_wr_valid,
  output logic [2*PAIR_WIDTH-1:0]     dma_wr_pair,
  output logic [2*ADDR_WIDTH-1:0]     dma_wr_addr,
  output logic [2*DATA_WIDTH-1:0]     dma_wr_data,
  output logic [1:0]                  dma_rd_valid,
  output logic [2*PAIR_WIDTH-1:0]     dma_rd_pair,
  output logic [2*ADDR_WIDTH-1:0]     dma_rd_addr
);

  logic rst_n;

  // RESET
  // The reset is registered here as in the groups, so a request held in this
  // stage is cleared on the same edge as the hub and the lane registers.
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // VALID FLAGS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_valid <= '0;
      dma_wr_valid <= '0;
      dma_rd_valid <= '0;
    end else begin
      req_valid <= in_req_valid;
      dma_wr_valid <= in_dma_wr_valid;
      dma_rd_valid <= in_dma_rd_valid;
    end
  end

  // REQUEST LANES
  // The groups read a lane's fields only with its valid, so a lane's data
  // flops load only when it carries a request.
  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    logic                  lane_clk;
    logic                  write_q;
    logic [BANK_WIDTH-1:0] bank_q;
    logic [ADDR_WIDTH-1:0] addr_q;
    logic [DATA_WIDTH-1:0] wdata_q;

    glen_clock_gate u_lane_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (in_req_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      write_q <= in_req_write[p];
      bank_q <= in_req_bank[p*BANK_WIDTH +: BANK_WIDTH];
      addr_q <= in_req_addr[p*ADDR_WIDTH +: ADDR_WIDTH];
      wdata_q <= in_req_wdata[p*DATA_WIDTH +: DATA_WIDTH];
    end

    assign req_write[p] = write_q;
    assign req_bank[p*BANK_WIDTH +: BANK_WIDTH] = bank_q;
    assign req_addr[p*ADDR_WIDTH +: ADDR_WIDTH] = addr_q;
    assign req_wdata[p*DATA_WIDTH +: DATA_WIDTH] = wdata_q;
  end

  // DMA HALVES
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic                  write_clk;
    logic                  read_clk;
    logic [PAIR_WIDTH-1:0] write_pair_q;
    logic [ADDR_WIDTH-1:0] write_addr_q;
    logic [DATA_WIDTH-1:0] write_data_q;
    logic [PAIR_WIDTH-1:0] read_pair_q;
    logic [ADDR_WIDTH-1:0] read_addr_q;

    glen_clock_gate u_write_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (in_dma_wr_valid[h]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_pair_q <= in_dma_wr_pair[h*PAIR_WIDTH +: PAIR_WIDTH];
      write_addr_q <= in_dma_wr_addr[h*ADDR_WIDTH +: ADDR_WIDTH];
      write_data_q <= in_dma_wr_data[h*DATA_WIDTH +: DATA_WIDTH];
    end

    assign dma_wr_pair[h*PAIR_WIDTH +: PAIR_WIDTH] = write_pair_q;
    assign dma_wr_addr[h*ADDR_WIDTH +: ADDR_WIDTH] = write_addr_q;
    assign dma_wr_data[h*DATA_WIDTH +: DATA_WIDTH] = write_data_q;

    glen_clock_gate u_read_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (in_dma_rd_valid[h]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_pair_q <= in_dma_rd_pair[h*PAIR_WIDTH +: PAIR_WIDTH];
      read_addr_q <= in_dma_rd_addr[h*ADDR_WIDTH +: ADDR_WIDTH];
    end

    assign dma_rd_pair[h*PAIR_WIDTH +: PAIR_WIDTH] = read_pair_q;
    assign dma_rd_addr[h*ADDR_WIDTH +: ADDR_WIDTH] = read_addr_q;
  end

endmodule
