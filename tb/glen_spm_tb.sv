`timescale 1ns/1ps

module glen_spm_tb;

  localparam int PORTS = 16;
  localparam int BANKS = 32;
  localparam int WORDS = 512;
  localparam int SPM_BEATS = 8192;
  localparam int LATENCY = glen_pkg::RETURN_LATENCY;
  localparam int RESET_QUIET_EDGE = 10;    // quiet from the eighth edge after the first low one, seen one edge later
  localparam int READY_RISE_EDGES = 17;

  // CLOCKS AND RESETS
  real  period_ns = 0.938;
  real  hclk_phase_ns;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  // ACCELERATOR PORTS
  logic [15:0]   acc_req_valid = '0;
  logic [15:0]   acc_req_ready;
  logic [15:0]   acc_req_write = '0;
  logic [79:0]   acc_req_bank = '0;
  logic [143:0]  acc_req_addr = '0;
  logic [1023:0] acc_req_wdata = '0;
  logic [15:0]   acc_rsp_valid;
  logic [1023:0] acc_rsp_rdata;

  // DESCRIPTORS
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [127:0]  desc_data = '0;
  logic          desc_done_valid;
  logic          desc_done_ready = 1'b0;
  logic [7:0]    desc_done_tag;
  logic          desc_done_error;

  // MMU
  logic          mmu_req_valid;
  logic          mmu_req_ready = 1'b0;
  logic [1:0]    mmu_req_id;
  logic [27:0]   mmu_req_vpn;
  logic          mmu_rsp_valid = 1'b0;
  logic [1:0]    mmu_rsp_id = '0;
  logic [27:0]   mmu_rsp_ppn = '0;
  logic          mmu_rsp_fault = 1'b0;

  // AXI4
  logic          axi_awvalid;
  logic          axi_awready = 1'b0;
  logic [1:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_wvalid;
  logic          axi_wready = 1'b0;
  logic [127:0]  axi_wdata;
  logic [15:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid = 1'b0;
  logic          axi_bready;
  logic [1:0]    axi_bid = '0;
  logic [1:0]    axi_bresp = '0;
  logic          axi_arvalid;
  logic          axi_arready = 1'b0;
  logic [1:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rvalid = 1'b0;
  logic          axi_rready;
  logic [1:0]    axi_rid = '0;
  logic [127:0]  axi_rdata = '0;
  logic [1:0]    axi_rresp = '0;
  logic          axi_rlast = 1'b0;

  // AHB-LITE
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;

  // TEST
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  glen_spm dut (.*);

  // BENCH STATE
  longint      cycle = 0;
  longint      cycle_limit = 5000;
  int          errors = 0;
  string       test_name = "workload";
  int unsigned seed = 1;

  // core reset tracking, edges counted from the first edge that samples rst_core_n low
  bit          reset_active = 1'b1;
  bit          reset_released = 1'b0;
  int          reset_fall_edges = 0;
  int          reset_rise_edges = 0;
  bit          core_up = 1'b0;
  longint      core_up_cycle = 0;
  realtime     core_fall_time = 0.0;
  realtime     core_rise_time = -1.0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  bit          verbose = 1'b0;

  function automatic void note(string text);
    if (verbose)
      $display("cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  `include "ports.svh"
  `include "dma.svh"
  `include "ahb.svh"
  `include "tests.svh"

  // CLOCK GENERATION
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The phase of hclk differs from run to run. It is an even number of picoseconds,
  // so no hclk rising edge ever meets a clk_core rising edge at 469 + 938k ps and the
  // bench processes of the two clocks never race.
  initial begin
    int unsigned phase_seed = 1;
    string       name = "workload";
    void'($value$plusargs("seed=%d", phase_seed));
    void'($value$plusargs("test=%s", name));
    for (int i = 0; i < name.len(); i++)
      phase_seed += 7 * name[i];
    hclk_phase_ns = real'(2 * (57 + 109 * (phase_seed % 11))) / 1000.0;
    #(hclk_phase_ns);
    forever #1.25 hclk = ~hclk;
  end

  // CORE RESET MONITOR
  // Outputs are judged only from the quiet edge of a reset onwards, and requests of
  // the cycles before it are neither expected nor counted.
  task automatic reset_monitor();
    if (!rst_core_n && !reset_active) begin
      reset_active = 1'b1;
      reset_released = 1'b0;
      reset_fall_edges = 0;
      core_up = 1'b0;
      reset_models();
    end
    if (reset_active)
      reset_fall_edges++;
    if (reset_active && rst_core_n && !reset_released) begin
      reset_released = 1'b1;
      reset_rise_edges = 0;
    end
    if (reset_released)
      reset_rise_edges++;

    if (reset_active && reset_fall_edges >= RESET_QUIET_EDGE) begin
      if (reset_released && (acc_req_ready != '0 || desc_ready)) begin
        if (acc_req_ready != 16'hffff || !desc_ready)
          fail($sformatf("ready rose unevenly after reset: acc_req_ready %h desc_ready %b", acc_req_ready, desc_ready));
        reset_active = 1'b0;
        reset_released = 1'b0;
        core_up = 1'b1;
        core_up_cycle = cycle;
        core_rise_time = $realtime;
        note("core ready");
      end else begin
        if (acc_req_ready != '0 || desc_ready || axi_rready || axi_bready)
          fail("a ready output is high while the core is in reset");
        if (acc_rsp_valid != '0 || acc_rsp_rdata != '0)
          fail("a port response is driven while the core is in reset");
        if (desc_done_valid || mmu_req_valid || axi_arvalid || axi_awvalid || axi_wvalid)
          fail("a valid output is high while the core is in reset");
        if (reset_released && reset_rise_edges > READY_RISE_EDGES)
          fail("core ready did not rise within 16 edges of the reset release");
      end
    end
  endtask

  function automatic bit core_judged();
    return !reset_active || reset_fall_edges >= RESET_QUIET_EDGE;
  endfunction

  // CORE CLOCK TICK
  // Sampling of every interface comes before any driving, and completions are seen
  // before port acceptances so that a read accepted with desc_done_valid high expects
  // the new data.
  always @(posedge clk_core) begin
    cycle++;
    reset_monitor();
    denied_tick();
    desc_sample();
    port_sample();
    mmu_sample();
    axi_sample();
    port_drive();
    desc_drive();
    mmu_drive();
    axi_drive();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_bench();
    end
  end

  // TEST SELECTION
  // Several tests joined by commas run in turn in one simulation.
  initial begin
    string names [$];
    int    start = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    bench_init();
    start_up();
    foreach (names[n])
      case (names[n])
        "workload":      test_workload();
        "conflicts":     test_conflicts();
        "ownership":     test_ownership();
        "dma":           test_dma();
        "flush":         test_flush();
        "deadlock":      test_deadlock();
        "double_buffer": test_double_buffer();
        "core_reset":    test_core_reset();
        "reset_ready":   test_reset_ready();
        "ahb_reset":     test_ahb_reset();
        "registers":     test_registers();
        "crossing":      test_crossing();
        "dispatch":      test_dispatch();
        default:         fail($sformatf("unknown test %s", names[n]));
      endcase
    finish_checks();
    finish_bench();
  end

endmodule
