// Scan flush of the top netlist with its groups, then both resets and a short check through the ports.
`timescale 1ns/1ps
module glen_spm_scan_tb;

  reg           clk_core = 0;
  reg           rst_core_n = 1;
  reg           hclk = 0;
  reg           ahb_hresetn = 1;
  reg  [15:0]   acc_req_valid = 0;
  wire [15:0]   acc_req_ready;
  reg  [15:0]   acc_req_write;
  reg  [79:0]   acc_req_bank;
  reg  [143:0]  acc_req_addr;
  reg  [1023:0] acc_req_wdata;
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
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  reg           scan_en = 0;
  reg           test_mode = 0;
  reg  [36:0]   scan_in = 0;
  wire [36:0]   scan_out;

  glen_spm dut (.*);

  assign ahb_hready = ahb_hreadyout;

  // SHIFT
  // Both clocks shift together at 10 ns.
  task automatic shift_clock();
    #4;
    clk_core = 1;
    hclk = 1;
    #5;
    clk_core = 0;
    hclk = 0;
    #1;
  endtask

  `include "scan_shift.svh"

  // FUNCTIONAL CLOCKS
  reg running = 0;

  always #0.469 if (running) clk_core = ~clk_core;
  always #1.25 if (running) hclk = ~hclk;

  int errors = 0;

  // AHB-LITE
  task automatic ahb(input bit write, input [11:0] addr, input [31:0] wdata, output [31:0] rdata,
                     output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_haddr = 'x;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    ahb_hwdata = write ? wdata : 'x;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 12) begin
        $display("SCAN FAIL AHB transfer to %h takes over 12 wait states", addr);
        errors++;
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp !== 1'b0;
    @(negedge hclk);
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(input [11:0] addr, input [31:0] data);
    reg [31:0] ignored;
    bit error;
    ahb(1, addr, data, ignored, error);
    if (error) begin
      $display("SCAN FAIL AHB write of %h to %h ended with ERROR", data, addr);
      errors++;
    end
  endtask

  task automatic ahb_check(input [11:0] addr, input [31:0] expected);
    reg [31:0] data;
    bit error;
    ahb(0, addr, 0, data, error);
    if (error || data !== expected) begin
      $display("SCAN FAIL AHB read of %h gave %h%s, expected %h", addr, data, error ? " with ERROR" : "", expected);
      errors++;
    end
  endtask

  // PORTS
  // Each port's reads are answered in order, so the expected words queue per port.
  reg [63:0] expected [0:15][0:15];
  int        sent [0:15];
  int        answered [0:15];

  task automatic request(input int p, input bit write, input int bank, input int addr, input [63:0] data,
                         input [63:0] answer);
    int waited;
    @(negedge clk_core);
    acc_req_valid[p] = 1;
    acc_req_write[p] = write;
    acc_req_bank[p*5 +: 5] = bank;
    acc_req_addr[p*9 +: 9] = addr;
    acc_req_wdata[p*64 +: 64] = write ? data : 'x;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (acc_req_ready[p] !== 1'b1 && waited < 40);
    if (waited >= 40) begin
      $display("SCAN FAIL port %0d not ready", p);
      errors++;
    end
    if (!write) begin
      expected[p][sent[p] % 16] = answer;
      sent[p]++;
    end
    @(negedge clk_core);
    acc_req_valid[p] = 0;
    acc_req_write[p] = 'x;
    acc_req_bank[p*5 +: 5] = 'x;
    acc_req_addr[p*9 +: 9] = 'x;
    acc_req_wdata[p*64 +: 64] = 'x;
  endtask

  reg checking = 0;

  always @(posedge clk_core)
    if (checking)
      for (int p = 0; p < 16; p++) begin
        if (acc_rsp_valid[p] === 1'b1) begin
          if (answered[p] >= sent[p]) begin
            $display("SCAN FAIL port %0d answers a read it never made", p);
            errors++;
          end else if (acc_rsp_rdata[p*64 +: 64] !== expected[p][answered[p] % 16]) begin
            $display("SCAN FAIL port %0d read %h, expected %h", p, acc_rsp_rdata[p*64 +: 64],
                     expected[p][answered[p] % 16]);
            errors++;
          end
          answered[p]++;
        end else if (acc_rsp_valid[p] !== 1'b0 || acc_req_ready[p] !== 1'b1) begin
          $display("SCAN FAIL port %0d has valid %b, ready %b at %0t", p, acc_rsp_valid[p], acc_req_ready[p], $time);
          errors++;
        end
      end

  // TEST
  int failures;
  int waited;

  initial begin
    acc_req_write = 'x;
    acc_req_bank = 'x;
    acc_req_addr = 'x;
    acc_req_wdata = 'x;
    for (int p = 0; p < 16; p++) begin
      sent[p] = 0;
      answered[p] = 0;
    end
    scan_en = 1;
    test_mode = 1;
    shift_chains(failures);

    // Both resets after shift
    scan_en = 0;
    test_mode = 0;
    rst_core_n = 0;
    ahb_hresetn = 0;
    running = 1;
    repeat (8) @(posedge clk_core);
    @(posedge hclk);
    #0.1 ahb_hresetn = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    waited = 0;
    while (acc_req_ready !== 16'hffff && waited < 40) begin
      @(posedge clk_core);
      waited++;
    end
    if (acc_req_ready !== 16'hffff) begin
      $display("SCAN FAIL ports not ready %0d cycles after reset: %b", waited, acc_req_ready);
      errors++;
    end
    checking = 1;
    repeat (10) @(posedge hclk);

    // Ownership: port 3 owns bank 5 and port 12 owns bank 30
    ahb_write(12'h000 + 4 * 5, 32'h0000_0008);
    ahb_write(12'h000 + 4 * 30, 32'h0000_1000);
    ahb_check(12'h000 + 4 * 5, 32'h0000_0008);
    ahb_check(12'h000 + 4 * 30, 32'h0000_1000);

    // Writes and reads by the owners, and a read by port 7 that is denied
    request(3, 1, 5, 9'h017, 64'h0303_5555_0017_a5a5, 0);
    request(12, 1, 30, 9'h101, 64'h1212_3030_0101_5a5a, 0);
    request(3, 0, 5, 9'h017, 0, 64'h0303_5555_0017_a5a5);
    request(12, 0, 30, 9'h101, 0, 64'h1212_3030_0101_5a5a);
    request(7, 0, 5, 9'h017, 0, 64'h0);
    request(3, 1, 5, 9'h118, 64'hfeed_0000_0118_0003, 0);
    request(3, 0, 5, 9'h118, 0, 64'hfeed_0000_0118_0003);
    repeat (12) @(posedge clk_core);
    ahb_check(12'h080, 32'h0000_0080);

    checking = 0;
    for (int p = 0; p < 16; p++)
      if (answered[p] != sent[p]) begin
        $display("SCAN FAIL port %0d answered %0d of %0d reads", p, answered[p], sent[p]);
        errors++;
      end

    if (failures || errors)
      $display("SCAN FAIL %0d chains wrong, %0d functional errors", failures, errors);
    else
      $display("functional check after reset: 4 register transfers, 7 port requests");
    if (failures || errors)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
