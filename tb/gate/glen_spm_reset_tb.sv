// Four-state reset of the top netlist with its groups, from unknown flops and memories.
`timescale 1ns/1ps
module glen_spm_reset_tb;

  localparam int RESET_EDGES = 12;
  localparam int IDLE_EDGES = 40;

  reg           clk_core = 0;
  reg           rst_core_n = 0;
  reg           hclk = 0;
  reg           ahb_hresetn = 0;
  reg  [15:0]   acc_req_valid = 0;
  wire [15:0]   acc_req_ready;
  reg  [15:0]   acc_req_write = 'x;
  reg  [79:0]   acc_req_bank = 'x;
  reg  [143:0]  acc_req_addr = 'x;
  reg  [1023:0] acc_req_wdata = 'x;
  wire [15:0]   acc_rsp_valid;
  wire [1023:0] acc_rsp_rdata;
  reg           desc_valid = 0;
  wire          desc_ready;
  reg  [127:0]  desc_data = 'x;
  wire          desc_done_valid;
  reg           desc_done_ready = 1;
  wire [7:0]    desc_done_tag;
  wire          desc_done_error;
  wire          mmu_req_valid;
  reg           mmu_req_ready = 1;
  wire [1:0]    mmu_req_id;
  wire [27:0]   mmu_req_vpn;
  reg           mmu_rsp_valid = 0;
  reg  [1:0]    mmu_rsp_id = 'x;
  reg  [27:0]   mmu_rsp_ppn = 'x;
  reg           mmu_rsp_fault = 'x;
  wire          axi_awvalid;
  reg           axi_awready = 1;
  wire [1:0]    axi_awid;
  wire [39:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [1:0]    axi_awburst;
  wire          axi_wvalid;
  reg           axi_wready = 1;
  wire [127:0]  axi_wdata;
  wire [15:0]   axi_wstrb;
  wire          axi_wlast;
  reg           axi_bvalid = 0;
  wire          axi_bready;
  reg  [1:0]    axi_bid = 'x;
  reg  [1:0]    axi_bresp = 'x;
  wire          axi_arvalid;
  reg           axi_arready = 1;
  wire [1:0]    axi_arid;
  wire [39:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  reg           axi_rvalid = 0;
  wire          axi_rready;
  reg  [1:0]    axi_rid = 'x;
  reg  [127:0]  axi_rdata = 'x;
  reg  [1:0]    axi_rresp = 'x;
  reg           axi_rlast = 'x;
  reg           ahb_hsel = 0;
  reg  [11:0]   ahb_haddr = 'x;
  reg  [1:0]    ahb_htrans = 0;
  reg           ahb_hwrite = 'x;
  reg  [2:0]    ahb_hsize = 'x;
  reg  [31:0]   ahb_hwdata = 'x;
  reg           ahb_hready = 1;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  reg           scan_en = 0;
  reg           test_mode = 0;
  reg  [36:0]   scan_in = 'x;
  wire [36:0]   scan_out;

  glen_spm dut (.*);

  always #0.469 clk_core = ~clk_core;
  always #1.25 hclk = ~hclk;

  int errors = 0;
  int checks = 0;

  task automatic expect_bits(input string name, input [1023:0] value, input [1023:0] wanted, input int width,
                             input int edge_count);
    for (int i = 0; i < width; i++)
      if (value[i] !== wanted[i]) begin
        errors++;
        if (errors <= 20)
          $display("clk_core edge %0d: %0s[%0d] is %b, expected %b", edge_count, name, i, value[i], wanted[i]);
      end
  endtask

  task automatic expect_known(input string name, input [1023:0] value, input int width, input int edge_count);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        errors++;
        if (errors <= 20)
          $display("clk_core edge %0d: %0s[%0d] is %b", edge_count, name, i, value[i]);
      end
  endtask

  task automatic expect_driven(input string name, input [1023:0] value, input int width, input int edge_count);
    for (int i = 0; i < width; i++)
      if (value[i] === 1'bz) begin
        errors++;
        if (errors <= 20)
          $display("clk_core edge %0d: %0s[%0d] floats", edge_count, name, i);
      end
  endtask

  // CORE DOMAIN
  // Edges count from the first edge that samples rst_core_n low, and again from the first that
  // samples it high. Valids and readies are low from edge 5 of reset, the response data zero from
  // edge 7, and the readies toward the ports, descriptors and AXI data rise at edge 6 after it.
  // The address and data outputs of the AXI, MMU and completion channels may hold any value while
  // their valid is low, but none may float.
  int core_edge = 0;
  bit released = 0;

  always @(posedge clk_core) begin
    #0.05;
    core_edge++;
    checks++;
    if (!released && core_edge >= 5) begin
      expect_bits("acc_req_ready", acc_req_ready, 0, 16, core_edge);
      expect_bits("desc_ready", desc_ready, 0, 1, core_edge);
      expect_bits("axi_rready", axi_rready, 0, 1, core_edge);
      expect_bits("axi_bready", axi_bready, 0, 1, core_edge);
    end
    if (released && core_edge >= 6) begin
      expect_bits("acc_req_ready", acc_req_ready, 16'hffff, 16, core_edge);
      expect_bits("desc_ready", desc_ready, 1, 1, core_edge);
      expect_bits("axi_rready", axi_rready, 1, 1, core_edge);
      expect_bits("axi_bready", axi_bready, 1, 1, core_edge);
    end
    if (released || core_edge >= 5) begin
      expect_known("acc_req_ready", acc_req_ready, 16, core_edge);
      expect_known("desc_ready", desc_ready, 1, core_edge);
      expect_known("axi_rready", axi_rready, 1, core_edge);
      expect_known("axi_bready", axi_bready, 1, core_edge);
      expect_bits("acc_rsp_valid", acc_rsp_valid, 0, 16, core_edge);
      expect_bits("desc_done_valid", desc_done_valid, 0, 1, core_edge);
      expect_bits("mmu_req_valid", mmu_req_valid, 0, 1, core_edge);
      expect_bits("axi_awvalid", axi_awvalid, 0, 1, core_edge);
      expect_bits("axi_wvalid", axi_wvalid, 0, 1, core_edge);
      expect_bits("axi_arvalid", axi_arvalid, 0, 1, core_edge);
      expect_bits("axi_awsize", axi_awsize, 3'b100, 3, core_edge);
      expect_bits("axi_arsize", axi_arsize, 3'b100, 3, core_edge);
      expect_bits("axi_awburst", axi_awburst, 2'b01, 2, core_edge);
      expect_bits("axi_arburst", axi_arburst, 2'b01, 2, core_edge);
      expect_bits("axi_wstrb", axi_wstrb, 16'hffff, 16, core_edge);
      if (released || core_edge >= 7)
        expect_bits("acc_rsp_rdata", acc_rsp_rdata, 0, 1024, core_edge);
      expect_driven("scan_out", scan_out, 37, core_edge);
      expect_driven("desc_done_tag", desc_done_tag, 8, core_edge);
      expect_driven("desc_done_error", desc_done_error, 1, core_edge);
      expect_driven("mmu_req_id", mmu_req_id, 2, core_edge);
      expect_driven("mmu_req_vpn", mmu_req_vpn, 28, core_edge);
      expect_driven("axi_awid", axi_awid, 2, core_edge);
      expect_driven("axi_awaddr", axi_awaddr, 40, core_edge);
      expect_driven("axi_awlen", axi_awlen, 8, core_edge);
      expect_driven("axi_wdata", axi_wdata, 128, core_edge);
      expect_driven("axi_wlast", axi_wlast, 1, core_edge);
      expect_driven("axi_arid", axi_arid, 2, core_edge);
      expect_driven("axi_araddr", axi_araddr, 40, core_edge);
      expect_driven("axi_arlen", axi_arlen, 8, core_edge);
    end
  end

  // AHB DOMAIN
  // While ahb_hresetn is low the slave shows HREADYOUT high and OKAY. After it, with no transfer,
  // it stays so. Read data bits 31:16 are always zero.
  int bus_edge = 0;

  always @(posedge hclk) begin
    #0.05;
    bus_edge++;
    checks++;
    if (bus_edge >= 2) begin
      expect_bits("ahb_hreadyout", ahb_hreadyout, 1, 1, core_edge);
      expect_bits("ahb_hresp", ahb_hresp, 0, 1, core_edge);
      expect_bits("ahb_hrdata[31:16]", ahb_hrdata[31:16], 0, 16, core_edge);
    end
  end

  initial begin
    repeat (4) @(posedge hclk);
    #0.1 ahb_hresetn = 1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
    core_edge = 0;
    released = 1;
    repeat (IDLE_EDGES) @(posedge clk_core);
    #0.1;
    $display("%0d clock edges checked, %0d unknown or wrong output bits", checks, errors);
    if (errors)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
