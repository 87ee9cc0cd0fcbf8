`timescale 1ns/1ps

module spm_group_feed_tb;

  localparam int PHASE_CYCLES = 600;

  // CLOCK, RESET AND TEST
  real           period_ns = 0.938;
  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  logic [2:0]    group_id = '0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [3:0]    scan_in = '0;
  logic [3:0]    scan_out;

  // SPINE INPUTS
  logic [15:0]   req_valid = '0;
  logic [15:0]   req_write = '0;
  logic [79:0]   req_bank = '0;
  logic [143:0]  req_addr = '0;
  logic [1023:0] req_wdata = '0;
  logic [1:0]    dma_wr_valid = '0;
  logic [7:0]    dma_wr_pair = '0;
  logic [17:0]   dma_wr_addr = '0;
  logic [127:0]  dma_wr_data = '0;
  logic [1:0]    dma_rd_valid = '0;
  logic [7:0]    dma_rd_pair = '0;
  logic [17:0]   dma_rd_addr = '0;

  // SPINE OUTPUTS
  logic [15:0]   spine_out_req_valid;
  logic [15:0]   spine_out_req_write;
  logic [79:0]   spine_out_req_bank;
  logic [143:0]  spine_out_req_addr;
  logic [1023:0] spine_out_req_wdata;
  logic [1:0]    spine_out_dma_wr_valid;
  logic [7:0]    spine_out_dma_wr_pair;
  logic [17:0]   spine_out_dma_wr_addr;
  logic [127:0]  spine_out_dma_wr_data;
  logic [1:0]    spine_out_dma_rd_valid;
  logic [7:0]    spine_out_dma_rd_pair;
  logic [17:0]   spine_out_dma_rd_addr;

  // RETURN
  logic [1023:0] rsp_rdata;
  logic [127:0]  dma_rdata;

  spm_group dut (.*);

  // BENCH STATE
  int unsigned seed = 1;
  longint      cycle = 0;
  longint      samples = 0;
  longint      bits_compared = 0;
  int          mismatches = 0;
  string       phase = "reset";

  function automatic logic [1023:0] random_bits();
    logic [1023:0] value;
    for (int i = 0; i < 32; i++)
      value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic void compare(string field, logic [1023:0] out, logic [1023:0] in, int width);
    for (int i = 0; i < width; i++) begin
      bits_compared++;
      if (out[i] !== in[i]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("BENCH FAIL %s[%0d] is %b, its input is %b, cycle %0d (%s)", field, i, out[i], in[i], cycle, phase);
      end
    end
  endfunction

  // CLOCK
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // STIMULUS
  // Every spine input takes a new random value at each rising edge. The mode
  // pins follow the phase, and in the last phase they change at random too.
  always @(posedge clk_core) begin
    cycle++;
    req_valid <= 16'(random_bits());
    req_write <= 16'(random_bits());
    req_bank <= 80'(random_bits());
    req_addr <= 144'(random_bits());
    req_wdata <= random_bits();
    dma_wr_valid <= 2'(random_bits());
    dma_wr_pair <= 8'(random_bits());
    dma_wr_addr <= 18'(random_bits());
    dma_wr_data <= 128'(random_bits());
    dma_rd_valid <= 2'(random_bits());
    dma_rd_pair <= 8'(random_bits());
    dma_rd_addr <= 18'(random_bits());
    scan_in <= 4'($urandom);
    if (phase == "mixed") begin
      rst_core_n <= 1'($urandom);
      scan_en <= 1'($urandom);
      test_mode <= 1'($urandom);
      group_id <= 3'($urandom);
    end
  end

  // CHECK
  // Compared at the falling edge, half a cycle after the inputs moved, so a
  // registered or late bit reads the old value and fails.
  always @(negedge clk_core) begin
    samples++;
    compare("spine_out_req_valid", 1024'(spine_out_req_valid), 1024'(req_valid), 16);
    compare("spine_out_req_write", 1024'(spine_out_req_write), 1024'(req_write), 16);
    compare("spine_out_req_bank", 1024'(spine_out_req_bank), 1024'(req_bank), 80);
    compare("spine_out_req_addr", 1024'(spine_out_req_addr), 1024'(req_addr), 144);
    compare("spine_out_req_wdata", spine_out_req_wdata, req_wdata, 1024);
    compare("spine_out_dma_wr_valid", 1024'(spine_out_dma_wr_valid), 1024'(dma_wr_valid), 2);
    compare("spine_out_dma_wr_pair", 1024'(spine_out_dma_wr_pair), 1024'(dma_wr_pair), 8);
    compare("spine_out_dma_wr_addr", 1024'(spine_out_dma_wr_addr), 1024'(dma_wr_addr), 18);
    compare("spine_out_dma_wr_data", 1024'(spine_out_dma_wr_data), 1024'(dma_wr_data), 128);
    compare("spine_out_dma_rd_valid", 1024'(spine_out_dma_rd_valid), 1024'(dma_rd_valid), 2);
    compare("spine_out_dma_rd_pair", 1024'(spine_out_dma_rd_pair), 1024'(dma_rd_pair), 8);
    compare("spine_out_dma_rd_addr", 1024'(spine_out_dma_rd_addr), 1024'(dma_rd_addr), 18);
  end

  // WATCHDOG
  initial begin
    #(period_ns * (6 * PHASE_CYCLES));
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // PHASES
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    group_id = 3'($urandom);

    phase = "reset";
    repeat (PHASE_CYCLES) @(posedge clk_core);

    phase = "functional";
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    repeat (PHASE_CYCLES) @(posedge clk_core);

    phase = "scan shift";
    #(period_ns * 0.3);
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (PHASE_CYCLES) @(posedge clk_core);

    phase = "mixed";
    repeat (PHASE_CYCLES) @(posedge clk_core);

    @(negedge clk_core);
    #(period_ns * 0.1);
    $display("%0d cycles, %0d spine bits compared, %0d mismatched", samples, bits_compared, mismatches);
    if (mismatches == 0 && samples >= 4 * PHASE_CYCLES && bits_compared == 1464 * samples)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatched bits of %0d)", mismatches, bits_compared);
    $finish;
  end

endmodule
