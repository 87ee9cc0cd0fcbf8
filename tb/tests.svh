// COMMON STEPS
bit     stream_on = 1'b0;
int     stream_count [2];

// Gate-level runs fill uninitialised bench variables too, so every one is set here.
function automatic void bench_init();
  for (int p = 0; p < PORTS; p++) begin
    port_offering[p] = 1'b0;
    port_idle_left[p] = 0;
    port_hold_in_reset[p] = 1'b0;
    port_through_reset[p] = 1'b0;
    port_accepts[p] = 0;
    port_last_accept[p] = -1;
    traffic_on[p] = 1'b0;
    traffic_step[p] = 0;
  end
  for (int b = 0; b < BANKS; b++) begin
    owner_change[b] = 0;
    switch_old_last[b] = -1;
    switch_new_first[b] = 64'h7fff_ffff_ffff_ffff;
    for (int a = 0; a < WORDS; a++) begin
      shadow[b][a] = '0;
      shadow_version[b][a] = 0;
    end
  end
  for (int t = 0; t < 256; t++) begin
    desc_active[t] = 1'b0;
    desc_seen[t] = 1'b0;
    desc_finished[t] = 1'b0;
    desc_issued[t] = 0;
    desc_open[t] = 0;
    desc_accept_cycle[t] = -1;
    desc_visible_cycle[t] = -1;
  end
  stream_count[0] = 0;
  stream_count[1] = 0;
  desc_offer = descriptor(1'b0, 0, '0, 0, 0, '0, 0, 0);
endfunction

function automatic void reset_models();
  core_fall_time = $realtime;
  note("core reset");
  ports_reset();
  dma_reset();
endfunction

task automatic wait_cycles(int count);
  repeat (count) @(posedge clk_core);
endtask

task automatic wait_hclk(int count);
  repeat (count) @(posedge hclk);
endtask

// Loose mode cannot see writes still waiting in the port registers, so it drains
// for the longest round-robin wait of a full skid.
task automatic wait_ports_idle();
  while (!ports_idle())
    @(posedge clk_core);
  if (!exact_model)
    wait_cycles(2 * (PORTS + 1) + LATENCY);
endtask

task automatic wait_dma_idle();
  while (!dma_idle())
    @(posedge clk_core);
endtask

task automatic wait_core_up();
  while (!core_up)
    @(posedge clk_core);
  wait_hclk(5);
endtask

task automatic start_up();
  reset_models();
  rst_core_n = 1'b0;
  ahb_reset_request = 1'b1;
  wait_cycles(12);
  #(period_ns * 0.41);
  rst_core_n = 1'b1;
  @(posedge hclk);
  ahb_reset_request = 1'b0;
  wait_core_up();
endtask

// The pin is asynchronous, so it moves between clock edges.
task automatic core_reset(int low_cycles);
  #(period_ns * 0.37);
  rst_core_n = 1'b0;
  wait_cycles(low_cycles);
  #(period_ns * 0.29);
  rst_core_n = 1'b1;
endtask

function automatic void submit(descriptor_t d);
  desc_finished[d.tag] = 1'b0;
  desc_script.push_back(d);
endfunction

task automatic wait_descriptor(int tag);
  while (!desc_finished[tag])
    @(posedge clk_core);
endtask

// Frames are drawn at random so that every bit of a stored frame takes both values.
function automatic void map_range(logic [27:0] vpn, int pages);
  for (int i = 0; i < pages; i++) begin
    logic [27:0] frame;
    do
      frame = 28'($urandom);
    while (frame == '0 || page_owner.exists(frame));
    map_page(vpn + 28'(i), frame);
  end
endfunction

// Writes random data into beats of the banks, then lets every port read once so
// that the writes are certain to have landed before any descriptor reads them.
task automatic preload_beats(int first_beat, int beats);
  for (int i = 0; i < beats; i++) begin
    int even, odd, word;
    beat_banks(first_beat + i, even, odd, word);
    port_script[(2 * i) % PORTS].push_back(request(1'b1, even, word, {$urandom, $urandom}));
    port_script[(2 * i + 1) % PORTS].push_back(request(1'b1, odd, word, {$urandom, $urandom}));
  end
  for (int p = 0; p < PORTS; p++)
    port_script[p].push_back(request(1'b0, 0, p));
  wait_ports_idle();
endtask

task automatic verify_beats(int first_beat, int beats, int step = 1);
  int n = 0;
  for (int i = 0; i < beats; i += step) begin
    int even, odd, word;
    beat_banks(first_beat + i, even, odd, word);
    port_script[n % PORTS].push_back(request(1'b0, even, word));
    port_script[(n + 1) % PORTS].push_back(request(1'b0, odd, word));
    n += 2;
  end
  wait_ports_idle();
endtask

// CAPTURED READS
function automatic void capture_start();
  captured.delete();
  capture_on = 1'b1;
endfunction

// The last captured read of a word by one port.
function automatic bit captured_word(int port, int bank, int addr, output logic [63:0] data);
  data = '0;
  for (int i = captured.size() - 1; i >= 0; i--)
    if (captured[i].port == port && captured[i].bank == bank && captured[i].addr == addr) begin
      data = captured[i].data;
      return 1'b1;
    end
  return 1'b0;
endfunction

task automatic expect_word(int port, int bank, int addr, logic [63:0] expected, string what);
  logic [63:0] data;
  if (!captured_word(port, bank, addr, data))
    fail($sformatf("bench: no read of bank %0d word %0d captured for %s", bank, addr, what));
  else if (data !== expected)
    fail($sformatf("%s: bank %0d word %0d read %h, expected %h", what, bank, addr, data, expected));
endtask

// Reads words into the capture, one port, in order.
task automatic read_back(int port, int bank, int first, int count);
  capture_start();
  for (int w = first; w < first + count; w++)
    port_script[port].push_back(request(1'b0, bank, w));
  wait_ports_idle();
  capture_on = 1'b0;
endtask

// A one-beat descriptor that leaves the page in the TLB.
task automatic warm_page(logic [27:0] vpn, int tag, int scratch_beat);
  submit(descriptor(1'b0, tag, {vpn, 12'hff0}, 1, 1, 24'h0, scratch_beat, 0));
  wait_dma_idle();
endtask

// Banks in group-major order, so neighbours in the list sit in different groups.
function automatic void group_interleaved(ref int banks [$]);
  banks.delete();
  for (int i = 0; i < BANKS; i++)
    banks.push_back(4 * (i % 8) + i / 8);
endfunction

function automatic int stream_outstanding(bit dir);
  int count = 0;
  foreach (desc_order[k])
    if (desc_info[desc_order[k]].dir == dir)
      count++;
  foreach (desc_script[k])
    if (desc_script[k].dir == dir)
      count++;
  if (desc_offering && desc_offer.dir == dir)
    count++;
  return count;
endfunction

// Back-to-back descriptors of 512 beats over two pages, at most two in flight per
// direction. Memory to bank rotates over three bank pairs so that no two in flight
// write the same words.
task automatic dma_stream(bit dir, int pairs [$], logic [27:0] vpn_base, int source_pair);
  int k = 0;
  while (stream_on) begin
    if (stream_outstanding(dir) < 2) begin
      int variant = k % 3;
      logic [39:0] vaddr = {vpn_base + 28'(2 * variant), 12'h000};
      if (!dir)
        submit(descriptor(1'b0, k % 64, vaddr, 256, 2, 24'h1000, pairs[variant] * 512, 256));
      else
        submit(descriptor(1'b1, 64 + k % 64, vaddr, 256, 2, 24'h1000, source_pair * 512, 256));
      k++;
      stream_count[dir] = k;
    end
    @(posedge clk_core);
  end
endtask

task automatic finish_checks();
  $display("%s: %0d port requests, %0d reads compared, %0d denied reads, %0d descriptors, %0d AXI bursts, %0d W beats compared, %0d MMU requests, %0d AHB transfers",
           test_name, port_accepts_total, reads_compared, reads_zero, desc_completions, axi_read_bursts + axi_write_bursts,
           beats_compared, mmu_requests_total, ahb_transfers);
  if (!ports_idle())
    fail("port requests still outstanding at the end of the test");
  if (!dma_idle())
    fail($sformatf("%0d descriptors still outstanding at the end of the test", desc_order.size()));
  if (read_bursts.size() > 0 || write_bursts.size() > 0 || response_bursts.size() > 0 || early_beats.size() > 0)
    fail("AXI transfers still open at the end of the test");
  if (mmu_pending.size() > 0)
    fail("MMU requests still open at the end of the test");
  if (!ahb_idle())
    fail("AHB transfers still queued at the end of the test");
endtask

// WORKLOAD
// Ports use the even bank pair of every group, one bank each in every cycle, and DMA
// uses the odd pairs. Memory to bank writes pairs 1, 3 and 5 and bank to memory reads
// pair 15. The figures are counted over a window that opens once both streams run
// from the TLB: port_gbps from the port acceptances, dma_write_gbps from AXI R beats
// (memory to bank) and dma_read_gbps from AXI W beats (bank to memory).
task automatic test_workload();
  int     port_banks [$];
  int     write_pairs [$] = '{1, 3, 5};
  longint window_cycles = 4000;
  longint start_cycle;
  longint start_accepts;
  longint start_reads;
  longint start_writes;
  real    span_ns;
  real    port_gbps;
  real    dma_write_gbps;
  real    dma_read_gbps;

  cycle_limit = cycle + 9000 + window_cycles;
  set_owners(0, 31, 16'hffff);
  for (int k = 0; k < 8; k++) begin
    port_banks.push_back(4 * k);
    port_banks.push_back(4 * k + 1);
  end
  preload_beats(15 * 512, 512);

  map_range(28'h0010000, 6);
  map_range(28'h0020000, 6);
  mmu_latency_min = 4;
  mmu_latency_max = 20;
  stream_on = 1'b1;
  fork
    dma_stream(1'b0, write_pairs, 28'h0010000, 0);
    dma_stream(1'b1, write_pairs, 28'h0020000, 15);
  join_none
  traffic_start(16'hffff, port_banks, 50, 0, 1'b1);

  wait_cycles(1500);
  start_cycle = cycle;
  start_accepts = port_accepts_total;
  start_reads = axi_read_beats;
  start_writes = axi_write_beats;
  latency_window = 1'b1;
  wait_cycles(int'(window_cycles));
  span_ns = real'(cycle - start_cycle) * period_ns;
  port_gbps = real'(port_accepts_total - start_accepts) * 8.0 / span_ns;
  dma_write_gbps = real'(axi_read_beats - start_reads) * 16.0 / span_ns;
  dma_read_gbps = real'(axi_write_beats - start_writes) * 16.0 / span_ns;
  latency_window = 1'b0;

  traffic_stop();
  stream_on = 1'b0;
  wait_ports_idle();
  wait_dma_idle();
  $display("FIGURE port_gbps %0.2f", port_gbps);
  $display("FIGURE dma_read_gbps %0.2f", dma_read_gbps);
  $display("FIGURE dma_write_gbps %0.2f", dma_write_gbps);
  $display("FIGURE read_latency_cycles %0d", latency_max);
  $display("workload: %0d descriptors each way, %0d reads timed over %0d cycles",
           stream_count[0], latency_reads, cycle - start_cycle);
  if (latency_reads == 0)
    fail("no read was timed in the workload window");

  set_exact_model(1'b0);
  foreach (write_pairs[i])
    verify_beats(write_pairs[i] * 512, 512, 3);
endtask

// SPINE FEED-THROUGH
// The last group of each column sees the spine only through the groups below it.
// Every port owns ten words of one bank there: a base word and the nine words one
// address bit away from it. The bases are at least three bits apart, so no two
// ports share a word.
localparam int WALK_WORDS = 10;                 // a base and its nine neighbours
localparam int WALK_PATTERNS = 130;
localparam int WALK_ROUNDS = WALK_PATTERNS / WALK_WORDS;
localparam logic [27:0] WALK_PAGES = 28'h0071000;

function automatic void walk_bases(ref int bases [$]);
  bases.delete();
  for (int w = 0; w < WORDS && bases.size() < PORTS; w++) begin
    bit apart = 1'b1;
    foreach (bases[i])
      if ($countones(w ^ bases[i]) < 3)
        apart = 1'b0;
    if (apart)
      bases.push_back(w);
  end
endfunction

function automatic int walk_word(int base, int k);
  return k == 0 ? base : base ^ (1 << (k - 1));
endfunction

// walking ones, walking zeros and both checkerboards, 130 values
function automatic logic [63:0] walk_pattern(int n);
  if (n < 64)
    return 64'b1 << n;
  if (n < 128)
    return ~(64'b1 << (n - 64));
  return n == 128 ? 64'h5555_5555_5555_5555 : 64'haaaa_aaaa_aaaa_aaaa;
endfunction

// Each port starts at its own place in the list, and the second bank half a list
// further on, so ports and banks seldom carry one value in the same round.
function automatic logic [63:0] walk_value(int round, int p, int k, int side);
  return walk_pattern((WALK_WORDS * round + k + 8 * p + 65 * side) % WALK_PATTERNS);
endfunction

// Over its thirteen rounds every port writes each of the 130 values once into
// each bank, ten distinct ones a round, and the next port reads all ten back
// after the round. A lane that drops or exchanges a bit on the way up therefore
// shows through a lane that does not. DMA then reads both bank pairs to memory,
// because a fault common to all lanes moves a port's reads and writes alike.
task automatic spine_walk(int west_bank, int east_bank);
  int bases [$];
  int banks [2] = '{west_bank, east_bank};

  walk_bases(bases);
  if (bases.size() != PORTS)
    fail($sformatf("bench: %0d walk bases found", bases.size()));
  set_owner(west_bank, 16'hffff);
  set_owner(east_bank, 16'hffff);

  for (int round = 0; round < WALK_ROUNDS; round++) begin
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < WALK_WORDS; k++)
        foreach (banks[side])
          port_script[p].push_back(request(1'b1, banks[side], walk_word(bases[p], k), walk_value(round, p, k, side)));
    wait_ports_idle();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < WALK_WORDS; k++)
        foreach (banks[side])
          port_script[(p + 1) % PORTS].push_back(request(1'b0, banks[side], walk_word(bases[p], k)));
    wait_ports_idle();
  end

  // A beat that DMA never wrote reads as the memory's own pattern and fails here.
  set_exact_model(1'b0);
  map_range(WALK_PAGES, 4);
  foreach (banks[side])
    submit(descriptor(1'b1, 3 + side, {WALK_PAGES + 28'(2 * side), 12'h000}, 256, 2, 24'h1000, (banks[side] / 2) * 512, 256));
  wait_dma_idle();
  foreach (banks[side])
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < WALK_WORDS; k++) begin
        int           word = walk_word(bases[p], k);
        logic [27:0]  frame = page_ppn[WALK_PAGES + 28'(2 * side + word / 256)];
        logic [127:0] beat = memory_read({frame, 8'(word % 256)});
        logic [63:0]  data = banks[side] % 2 ? beat[127:64] : beat[63:0];
        logic [63:0]  expected = walk_value(WALK_ROUNDS - 1, p, k, side);
        if (data !== expected)
          fail($sformatf("DMA read bank %0d word %0d as %h, port %0d wrote %h", banks[side], word, data, p, expected));
      end
endtask

// CONFLICTS AND FAIRNESS
task automatic check_round_robin(bit dma_slot);
  int gaps = 0;
  for (int i = PORTS; i + PORTS < response_log_port.size(); i++) begin
    int  previous = response_log_port[i - 1];
    longint delta = response_log_cycle[i] - response_log_cycle[i - 1];
    if (response_log_port[i] != (previous + 1) % PORTS)
      fail($sformatf("bank %0d served port %0d after port %0d", response_log_bank, response_log_port[i], previous));
    if (delta == 2 && dma_slot && previous == PORTS - 1)
      gaps++;
    else if (delta != 1)
      fail($sformatf("bank %0d idle for %0d cycles after port %0d while every port waits", response_log_bank, delta - 1, previous));
  end
  if (response_log_port.size() < 4 * PORTS)
    fail("too few responses logged for the round-robin check");
  if (dma_slot && gaps == 0)
    fail("DMA never took its round-robin slot on the saturated bank");
  response_log_on = 1'b0;
  response_log_cycle.delete();
  response_log_port.delete();
endtask

// ONE WORD FROM SEVERAL PORTS
// Bank 10 has had no request since reset, so its pointer is at port 0 and every
// grant order below follows from the round robin alone.
task automatic one_word_races();
  int          bank = 10;
  int          word = 5;
  logic [63:0] value [PORTS];
  logic [63:0] later = {$urandom, $urandom};
  logic [63:0] newer = {$urandom, $urandom};
  logic [63:0] own = {$urandom, $urandom};

  // ports 0 to 15 in that order, then port 0's read after all of them
  capture_start();
  for (int p = 0; p < PORTS; p++) begin
    value[p] = {$urandom, $urandom};
    port_script[p].push_back(request(1'b1, bank, word, value[p]));
  end
  port_script[0].push_back(request(1'b0, bank, word));
  wait_ports_idle();
  expect_word(0, bank, word, value[PORTS - 1], "sixteen writes of one word in one cycle");

  // pointer at 1: port 2 reads before port 6 writes
  capture_start();
  port_script[2].push_back(request(1'b0, bank, word));
  port_script[6].push_back(request(1'b1, bank, word, later));
  wait_ports_idle();
  expect_word(2, bank, word, value[PORTS - 1], "a read granted before a write of the same cycle");

  // pointer at 7: port 9 writes before port 4 reads
  capture_start();
  port_script[4].push_back(request(1'b0, bank, word));
  port_script[9].push_back(request(1'b1, bank, word, newer));
  wait_ports_idle();
  expect_word(4, bank, word, newer, "a read granted after a write of the same cycle");

  // one port, write and then read in the next cycle
  capture_start();
  port_script[11].push_back(request(1'b1, bank, word, own));
  port_script[11].push_back(request(1'b0, bank, word));
  wait_ports_idle();
  expect_word(11, bank, word, own, "a read in the cycle after the same port's write");
  capture_on = 1'b0;
endtask

task automatic test_conflicts();
  int banks [$];
  cycle_limit = cycle + 20000;
  set_owners(0, 31, 16'hffff);

  note("one word of bank 10 from several ports in one cycle");
  one_word_races();

  note("every port reads one bank, one grant a cycle in port order");
  for (int p = 0; p < PORTS; p++)
    for (int i = 0; i < 4; i++)
      port_script[p].push_back(request(1'b1, 9, (i << 4) | p, {$urandom, $urandom}));
  wait_ports_idle();
  response_log_on = 1'b1;
  response_log_bank = 9;
  for (int p = 0; p < PORTS; p++)
    for (int i = 0; i < 24; i++)
      port_script[p].push_back(request(1'b0, 9, ((i % 4) << 4) | p));
  wait_ports_idle();
  check_round_robin(1'b0);

  note("words of group 0 written by one port and read by another");
  for (int p = 0; p < PORTS; p++)
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        port_script[p].push_back(request(1'b1, b, (i << 7) | (p << 3) | ((p + b + i) % 8), {$urandom, $urandom}));
  for (int p = 0; p < PORTS; p++)
    port_script[p].push_back(request(1'b0, 4, p));
  wait_ports_idle();
  for (int p = 0; p < PORTS; p++)
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        port_script[(p + 5) % PORTS].push_back(request(1'b0, b, (i << 7) | (p << 3) | ((p + b + i) % 8)));
  wait_ports_idle();

  note("shared words on two banks, races ordered by the model");
  traffic_shared = 1'b1;
  traffic_start(16'hffff, '{12, 13}, 50, 30, 1'b0);
  wait_cycles(500);
  traffic_stop();
  wait_ports_idle();
  traffic_shared = 1'b0;

  note("two teams on two banks with idle cycles");
  traffic_start(16'h00ff, '{20}, 40, 50, 1'b0);
  for (int i = 0; i < 300; i++) begin
    for (int p = 8; p < PORTS; p++)
      if (port_script[p].size() < 2)
        port_script[p].push_back(request($urandom_range(1), 21, ($urandom_range(3) << 4) | p, {$urandom, $urandom}, $urandom_range(2)));
    @(posedge clk_core);
  end
  traffic_stop();
  wait_ports_idle();

  note("back-to-back reads across groups, every one without contention");
  group_interleaved(banks);
  traffic_span = 2;
  traffic_start(16'hffff, banks, 60, 0, 1'b1);
  wait_cycles(400);
  traffic_stop();
  wait_ports_idle();
  traffic_span = 32;

  note("all data and word address bits of bank 29 in G7 and bank 22 in G5");
  spine_walk(29, 22);

  note("DMA against saturated ports on bank 8 takes the slot after port 15");
  set_exact_model(1'b0);
  map_range(28'h0070000, 2);
  preload_beats(4 * 512, 64);
  for (int p = 0; p < PORTS; p++)
    for (int i = 0; i < 4; i++)
      port_script[p].push_back(request(1'b1, 8, ((i + 8) << 4) | p, {$urandom, $urandom}));
  wait_ports_idle();
  response_log_on = 1'b1;
  response_log_bank = 8;
  for (int p = 0; p < PORTS; p++)
    for (int i = 0; i < 40; i++)
      port_script[p].push_back(request(1'b0, 8, (((i % 4) + 8) << 4) | p));
  wait_cycles(20);
  submit(descriptor(1'b0, 1, {28'h0070000, 12'h000}, 48, 1, 24'h0, 4 * 512 + 256, 0));
  submit(descriptor(1'b1, 2, {28'h0070001, 12'h000}, 32, 1, 24'h0, 4 * 512, 0));
  wait_ports_idle();
  wait_dma_idle();
  check_round_robin(1'b1);
  verify_beats(4 * 512 + 256, 48);
endtask

// OWNERSHIP AND DENIAL
task automatic test_ownership();
  int          banks [$];
  logic [15:0] masks [BANKS];
  logic [31:0] data;
  int          held = 0;
  cycle_limit = cycle + 16000;
  set_owners(0, 31, 16'hffff);
  group_interleaved(banks);

  note("every port writes its words everywhere");
  for (int i = 0; i < 2 * BANKS; i++)
    for (int p = 0; p < PORTS; p++)
      port_script[p].push_back(request(1'b1, banks[(p + i) % BANKS], ((i / BANKS) << 4) | p, {$urandom, $urandom}));
  wait_ports_idle();

  note("random masks, traffic on every bank");
  for (int b = 0; b < BANKS; b++) begin
    case ($urandom_range(3))
      0: masks[b] = '0;
      1: masks[b] = 16'hffff;
      default: masks[b] = 16'($urandom);
    endcase
    set_owner(b, masks[b]);
  end
  traffic_span = 2;
  traffic_start(16'hffff, banks, 50, 30, 1'b0);
  wait_cycles(700);
  traffic_stop();
  wait_ports_idle();
  check_denied();
  data = 32'(16'($urandom));
  reg_write(REG_DENIED, data | 32'hffff_0000);
  check_denied();
  reg_write(REG_DENIED, 32'h0);
  check_denied();
  reg_write(REG_DENIED, 32'hffff);
  check_denied();

  note("all banks back to every port, and reads show which writes were dropped");
  set_owners(0, 31, 16'hffff);
  for (int i = 0; i < 2 * BANKS; i++)
    for (int p = 0; p < PORTS; p++)
      port_script[p].push_back(request(1'b0, banks[(p + i) % BANKS], ((i / BANKS) << 4) | p));
  wait_ports_idle();

  note("writes held in the input and skid registers while their owner is removed");
  for (int trial = 0; trial < 8; trial++) begin
    longint accepts = port_accepts[0];
    longint done_cycle;
    port_grant_cycle[0].delete();
    for (int p = 1; p < PORTS; p++)
      for (int i = 0; i < 60; i++)
        port_script[p].push_back(request(1'b0, 6, p));
    port_script[0].push_back(request(1'b0, 6, 16 * trial, '0, 4 + trial));
    port_script[0].push_back(request(1'b1, 6, 16 * trial + 32, {$urandom, $urandom}));
    port_script[0].push_back(request(1'b1, 6, 16 * trial + 160, {$urandom, $urandom}));
    while (port_accepts[0] < accepts + 3)
      @(posedge clk_core);
    set_owner(6, 16'hfffe);
    done_cycle = cycle;
    port_script[0].push_back(request(1'b1, 6, 16 * trial + 288, {$urandom, $urandom}));
    port_script[0].push_back(request(1'b0, 6, 16 * trial + 32));
    wait_ports_idle();
    if (port_grant_cycle[0].size() != 2)
      fail($sformatf("port 0 had %0d writes granted in the trial, expected 2", port_grant_cycle[0].size()));
    else if (port_grant_cycle[0][1] > done_cycle)
      held++;
    set_owner(6, 16'hffff);
    port_script[0].push_back(request(1'b0, 6, 16 * trial + 32));
    port_script[0].push_back(request(1'b0, 6, 16 * trial + 160));
    port_script[0].push_back(request(1'b0, 6, 16 * trial + 288));
    wait_ports_idle();
  end
  $display("ownership: %0d of 8 trials removed the owner while its write still waited", held);
  if (held == 0)
    fail("no trial caught a write waiting in the port registers across the ownership change");
  check_denied();
  reg_write(REG_DENIED, 32'hffff);

  note("ownership flips under continuous traffic, each request sees one mask or the other");
  set_exact_model(1'b0);
  for (int p = 0; p < 4; p++)
    for (int i = 0; i < 4; i++)
      port_script[p].push_back(request(1'b1, 7, (i << 4) | p, {$urandom | 32'h1, $urandom}));
  wait_ports_idle();
  traffic_start(16'h000f, '{7}, 100, 0, 1'b0);
  traffic_span = 4;
  for (int i = 0; i < 6; i++) begin
    set_owner(7, i % 2 == 0 ? 16'h0000 : 16'h000f);
    wait_cycles(20);
    set_owner(7, 16'h0005);
    wait_cycles(20);
  end
  set_owner(7, 16'h000f);
  traffic_stop();
  wait_ports_idle();
  check_denied();
  traffic_span = 32;
endtask

// DMA AND PORTS ON ONE WORD
int meet_port_last = 0;
int meet_dma_last = 0;

function automatic bit one_of(logic [63:0] data, logic [63:0] first, logic [63:0] second);
  return data === first || data === second;
endfunction

// Port 0 writes the even bank and port 1 reads the odd bank, one word a cycle,
// from the first R beat of a memory-to-bank descriptor on the same words, then
// port 0 writes the even bank again under a bank-to-memory descriptor.
task automatic meet_port_dma(int skew);
  int          pair = 6;
  int          first = 64;
  int          beats = 64;
  int          even = 2 * pair;
  int          odd = 2 * pair + 1;
  logic [27:0] source = 28'h00e0000;
  logic [27:0] target = 28'h00e0001;
  logic [63:0] old_odd [64];
  logic [63:0] dma_even [64];
  logic [63:0] dma_odd [64];
  logic [63:0] port_even [64];
  logic [63:0] bank_even [64];
  logic [63:0] data;
  int          old_reads = 0;
  int          new_reads = 0;
  int          old_halves = 0;
  int          new_halves = 0;

  preload_beats(pair * 512 + first, beats);
  for (int k = 0; k < beats; k++) begin
    logic [127:0] beat = memory_read({page_ppn[source], 8'(k)});
    old_odd[k] = shadow[odd][first + k];
    dma_even[k] = beat[63:0];
    dma_odd[k] = beat[127:64];
    port_even[k] = {$urandom, $urandom};
  end

  // port against memory to bank
  submit(descriptor(1'b0, 162, {source, 12'h000}, beats, 1, 24'h0, pair * 512 + first, 0));
  capture_start();
  for (int k = 0; k < beats; k++) begin
    port_script[0].push_back(request(1'b1, even, first + k, port_even[k], k == 0 ? skew : 0));
    port_script[1].push_back(request(1'b0, odd, first + k, '0, k == 0 ? skew : 0));
  end
  wait_ports_idle();
  wait_dma_idle();
  capture_on = 1'b0;
  for (int k = 0; k < beats; k++) begin
    void'(captured_word(1, odd, first + k, data));
    if (!one_of(data, old_odd[k], dma_odd[k]))
      fail($sformatf("bank %0d word %0d read %h while DMA wrote it, neither the old %h nor the new %h",
                     odd, first + k, data, old_odd[k], dma_odd[k]));
    else if (data === dma_odd[k])
      new_reads++;
    else
      old_reads++;
  end
  read_back(2, even, first, beats);
  for (int k = 0; k < beats; k++) begin
    void'(captured_word(2, even, first + k, data));
    bank_even[k] = data;
    if (!one_of(data, port_even[k], dma_even[k]))
      fail($sformatf("bank %0d word %0d written by a port and by DMA holds %h, neither %h nor %h",
                     even, first + k, data, port_even[k], dma_even[k]));
    else if (data === port_even[k])
      meet_port_last++;
    else
      meet_dma_last++;
  end

  // port against bank to memory
  for (int k = 0; k < beats; k++)
    port_even[k] = {$urandom, $urandom};
  w_compare_on = 1'b0;
  submit(descriptor(1'b1, 163, {target, 12'h000}, beats, 1, 24'h0, pair * 512 + first, 0));
  for (int k = 0; k < beats; k++)
    port_script[0].push_back(request(1'b1, even, first + k, port_even[k], k == 0 ? skew : 0));
  wait_ports_idle();
  wait_dma_idle();
  w_compare_on = 1'b1;
  for (int k = 0; k < beats; k++) begin
    logic [127:0] beat = memory_read({page_ppn[target], 8'(k)});
    if (!one_of(beat[63:0], bank_even[k], port_even[k]))
      fail($sformatf("W beat %0d carries %h for bank %0d word %0d, neither the old %h nor the port's %h",
                     k, beat[63:0], even, first + k, bank_even[k], port_even[k]));
    else if (beat[63:0] === port_even[k])
      new_halves++;
    else
      old_halves++;
    if (beat[127:64] !== dma_odd[k])
      fail($sformatf("W beat %0d carries %h for bank %0d word %0d, which holds %h", k, beat[127:64], odd, first + k, dma_odd[k]));
  end
  $display("dma: port and DMA on one word, port %0d cycles behind: reads during the DMA write %0d old and %0d new, W halves %0d old and %0d new",
           skew, old_reads, new_reads, old_halves, new_halves);
endtask

// Both lanes on the same 256 beats of one bank pair, the read descriptor
// submitted once the write one has taken delay R beats. While both run, each
// lane must get about every other grant, so each keeps near half the beat rate.
task automatic meet_dma_lanes(int delay);
  int           pair = 7;
  int           beats = 256;
  logic [27:0]  source = 28'h00e0010;
  logic [27:0]  target = 28'h00e0011;
  logic [127:0] old_beat [256];
  logic [127:0] new_beat [256];
  longint       reads_start = axi_read_beats;
  longint       writes_start = axi_write_beats;
  longint       reads_last;
  longint       writes_last;
  int           window = 0;
  int           window_reads = 0;
  int           window_writes = 0;
  int           old_halves = 0;
  int           new_halves = 0;

  preload_beats(pair * 512, beats);
  for (int k = 0; k < beats; k++) begin
    old_beat[k] = {shadow[2 * pair + 1][k], shadow[2 * pair][k]};
    new_beat[k] = memory_read({page_ppn[source], 8'(k)});
  end
  w_compare_on = 1'b0;
  reads_start = axi_read_beats;
  writes_start = axi_write_beats;
  reads_last = reads_start;
  writes_last = writes_start;
  submit(descriptor(1'b0, 164, {source, 12'h000}, beats, 1, 24'h0, pair * 512, 0));
  while (axi_read_beats < reads_start + delay)
    @(posedge clk_core);
  submit(descriptor(1'b1, 165, {target, 12'h000}, beats, 1, 24'h0, pair * 512, 0));
  while (!dma_idle()) begin
    longint reads = axi_read_beats - reads_start;
    longint writes = axi_write_beats - writes_start;
    if (reads >= 16 && writes >= 16 && reads < beats - 16 && writes < beats - 16) begin
      window++;
      window_reads += int'(axi_read_beats - reads_last);
      window_writes += int'(axi_write_beats - writes_last);
    end
    reads_last = axi_read_beats;
    writes_last = axi_write_beats;
    @(posedge clk_core);
  end
  w_compare_on = 1'b1;
  $display("dma: both lanes on pair %0d, the read %0d beats behind, for %0d cycles: %0d R beats and %0d W beats",
           pair, delay, window, window_reads, window_writes);
  if (window < 64)
    fail($sformatf("bench: the two directions ran together for only %0d cycles", window));
  else if (window_reads * 5 < window * 2 || window_writes * 5 < window * 2)
    fail($sformatf("DMA lanes on one bank pair moved %0d and %0d beats in %0d cycles, each must keep near half",
                   window_reads, window_writes, window));
  for (int k = 0; k < beats; k++) begin
    logic [127:0] beat = memory_read({page_ppn[target], 8'(k)});
    for (int h = 0; h < 2; h++) begin
      if (!one_of(beat[h*64 +: 64], old_beat[k][h*64 +: 64], new_beat[k][h*64 +: 64]))
        fail($sformatf("W beat %0d half %0d carries %h, neither the old %h nor the new %h", k, h, beat[h*64 +: 64],
                       old_beat[k][h*64 +: 64], new_beat[k][h*64 +: 64]));
      else if (beat[h*64 +: 64] === new_beat[k][h*64 +: 64])
        new_halves++;
      else
        old_halves++;
    end
  end
  $display("dma: W halves read while the write lane wrote them, %0d old and %0d new", old_halves, new_halves);
  verify_beats(pair * 512, beats, 5);
endtask

// Two memory-to-bank descriptors on the same 64 beats.
task automatic meet_dma_writes();
  int           pair = 5;
  int           first = 300;
  int           beats = 64;
  logic [27:0]  first_source = 28'h00e0020;
  logic [27:0]  second_source = 28'h00e0021;
  logic [63:0]  data;
  int           firsts = 0;
  int           seconds = 0;

  submit(descriptor(1'b0, 166, {first_source, 12'h000}, beats, 1, 24'h0, pair * 512 + first, 0));
  submit(descriptor(1'b0, 167, {second_source, 12'h000}, beats, 1, 24'h0, pair * 512 + first, 0));
  wait_dma_idle();
  for (int h = 0; h < 2; h++) begin
    read_back(h, 2 * pair + h, first, beats);
    for (int k = 0; k < beats; k++) begin
      logic [127:0] one = memory_read({page_ppn[first_source], 8'(k)});
      logic [127:0] other = memory_read({page_ppn[second_source], 8'(k)});
      void'(captured_word(h, 2 * pair + h, first + k, data));
      if (!one_of(data, one[h*64 +: 64], other[h*64 +: 64]))
        fail($sformatf("bank %0d word %0d written by two descriptors holds %h, neither %h nor %h",
                       2 * pair + h, first + k, data, one[h*64 +: 64], other[h*64 +: 64]));
      else if (data === one[h*64 +: 64])
        firsts++;
      else
        seconds++;
    end
  end
  $display("dma: two descriptors on one word, %0d words hold the first one's data and %0d the second's", firsts, seconds);
endtask

// Two ports read the last beat's words of a memory-to-bank descriptor in every
// cycle. Every read taken at or after the edge that first shows its completion
// returns the new data.
task automatic read_across_completion();
  int           pair = 4;
  int           beats = 64;
  logic [27:0]  source = 28'h00e0030;
  logic [127:0] last = memory_read({page_ppn[source], 8'(beats - 1)});
  logic [127:0] before_last = memory_read({page_ppn[source], 8'(beats - 2)});
  int           after = 0;
  int           at_edge = 0;

  capture_start();
  for (int i = 0; i < 150; i++) begin
    port_script[2].push_back(request(1'b0, 2 * pair + 1, beats - 1));
    port_script[3].push_back(request(1'b0, 2 * pair + 1, beats - 2));
  end
  wait_cycles(10);
  submit(descriptor(1'b0, 168, {source, 12'h000}, beats, 1, 24'h0, pair * 512, 0));
  wait_descriptor(168);
  wait_cycles(20);
  port_script[2].delete();
  port_script[3].delete();
  wait_ports_idle();
  capture_on = 1'b0;
  foreach (captured[i])
    if (captured[i].accept_cycle >= desc_visible_cycle[168]) begin
      logic [63:0] expected = captured[i].addr == beats - 1 ? last[127:64] : before_last[127:64];
      after++;
      if (captured[i].accept_cycle == desc_visible_cycle[168])
        at_edge++;
      if (captured[i].data !== expected)
        fail($sformatf("port %0d read taken %0d edges after the completion showed returned %h, expected %h",
                       captured[i].port, captured[i].accept_cycle - desc_visible_cycle[168], captured[i].data, expected));
    end
  $display("dma: %0d reads taken once the completion showed, %0d of them at its first edge", after, at_edge);
  if (after == 0)
    fail("bench: no read was taken after the completion");
endtask

// DMA
int          meet_lags [6] = '{0, 6, 7, 8, 9, 15};
logic [27:0] meet_pages [7] = '{28'h00e0000, 28'h00e0001, 28'h00e0010, 28'h00e0011, 28'h00e0020, 28'h00e0021, 28'h00e0030};

task automatic test_dma();
  logic [27:0] set_pages [5];
  cycle_limit = cycle + 50000;
  set_exact_model(1'b0);
  set_owners(0, 31, 16'hffff);
  axi_random = 1'b1;
  mmu_latency_min = 1;
  mmu_latency_max = 40;
  mmu_ready_pct = 70;
  desc_done_pct = 60;

  note("four pages fill TLB set 2 and the most recent survives a fifth");
  for (int i = 0; i < 5; i++) begin
    set_pages[i] = 28'h0080002 + 28'(4 * i);
    map_page(set_pages[i], 28'h00a0000 + 28'(i));
  end
  for (int i = 0; i < 4; i++) begin
    submit(descriptor(1'b0, 10 + i, {set_pages[i], 12'h000}, 8, 1, 24'h0, 100 + 16 * i, 0));
    wait_dma_idle();
  end
  submit(descriptor(1'b0, 14, {set_pages[3], 12'h100}, 8, 1, 24'h0, 200, 0));
  submit(descriptor(1'b0, 15, {set_pages[0], 12'h100}, 8, 1, 24'h0, 216, 0));
  wait_dma_idle();
  for (int i = 0; i < 4; i++)
    if (mmu_request_count(set_pages[i]) != 1)
      fail($sformatf("page %h of a full TLB set was requested %0d times", set_pages[i], mmu_request_count(set_pages[i])));
  submit(descriptor(1'b0, 16, {set_pages[4], 12'h000}, 8, 1, 24'h0, 232, 0));
  wait_dma_idle();
  submit(descriptor(1'b0, 17, {set_pages[0], 12'h200}, 8, 1, 24'h0, 248, 0));
  wait_dma_idle();
  if (mmu_request_count(set_pages[0]) != 1)
    fail("the most recently used way of a set was replaced");
  verify_beats(100, 156);

  note("strided rows that cross pages, and SPM beats that wrap");
  map_range(28'h0030000, 10);
  preload_beats(8 * 512, 512);
  submit(descriptor(1'b0, 20, {28'h0030000, 12'h0f0}, 150, 5, 24'h7f0, 1000, 160));
  submit(descriptor(1'b0, 21, {28'h0030003, 12'h400}, 100, 2, 24'h1c0, 8100, 100));
  submit(descriptor(1'b1, 22, {28'h0030005, 12'hc40}, 64, 4, 24'h0440, 8 * 512, 64));
  submit(descriptor(1'b1, 23, {28'h0030007, 12'h800}, 300, 1, 24'h0, 8 * 512 + 200, 0));
  wait_dma_idle();
  verify_beats(1000, 800, 2);
  verify_beats(8100, 200, 3);

  note("one page for sixteen rows, and two descriptors missing on one page");
  map_range(28'h0031000, 2);
  submit(descriptor(1'b0, 30, {28'h0031000, 12'h000}, 16, 16, 24'h100, 2 * 512, 16));
  submit(descriptor(1'b0, 31, {28'h0031001, 12'h000}, 32, 1, 24'h0, 2 * 512 + 300, 0));
  submit(descriptor(1'b0, 32, {28'h0031001, 12'h800}, 32, 1, 24'h0, 2 * 512 + 400, 0));
  wait_dma_idle();
  if (mmu_request_count(28'h0031000) != 1 || mmu_request_count(28'h0031001) != 1)
    fail($sformatf("pages missed by several rows or descriptors were requested %0d and %0d times",
                   mmu_request_count(28'h0031000), mmu_request_count(28'h0031001)));
  verify_beats(2 * 512, 512, 2);

  note("a miss waits while later descriptors hit");
  map_page(28'h0032000, 28'h0092000);
  map_page(28'h0033000, 28'h0093000);
  submit(descriptor(1'b0, 40, {28'h0032000, 12'h000}, 16, 1, 24'h0, 3 * 512, 0));
  wait_dma_idle();
  mmu_hold_vpn[28'h0033000] = 1'b1;
  submit(descriptor(1'b0, 41, {28'h0033000, 12'h000}, 64, 1, 24'h0, 3 * 512 + 64, 0));
  submit(descriptor(1'b0, 42, {28'h0032000, 12'h400}, 64, 1, 24'h0, 3 * 512 + 128, 0));
  submit(descriptor(1'b1, 43, {28'h0032000, 12'h800}, 64, 1, 24'h0, 8 * 512, 0));
  wait_descriptor(42);
  wait_descriptor(43);
  if (desc_finished[41])
    fail("the descriptor waiting on a miss completed before its translation arrived");
  if (mmu_request_count(28'h0033000) != 1)
    fail("the missing page was not requested exactly once");
  mmu_hold_vpn.delete();
  wait_dma_idle();
  verify_beats(3 * 512 + 64, 128);

  note("MMU faults, alone and in the middle of a descriptor");
  map_page(28'h0034000, 28'h0094000);
  unmap_page(28'h0034001);
  map_page(28'h0034002, 28'h0094002);
  submit(descriptor(1'b0, 50, {28'h0034000, 12'h000}, 128, 3, 24'h1000, 5 * 512, 128));
  submit(descriptor(1'b1, 51, {28'h0035000, 12'h000}, 16, 1, 24'h0, 8 * 512, 0));
  submit(descriptor(1'b0, 52, {28'h0034002, 12'h000}, 16, 1, 24'h0, 5 * 512 + 400, 0));
  submit(descriptor(1'b0, 53, {28'h0035001, 12'h000}, 16, 1, 24'h0, 5 * 512 + 420, 0));
  submit(descriptor(1'b1, 54, {28'h0035001, 12'h100}, 16, 1, 24'h0, 8 * 512, 0));
  wait_dma_idle();
  if (mmu_request_count(28'h0035001) != 1)
    fail("a faulting page with two waiting descriptors was not requested exactly once");

  note("virtual addresses that wrap at 2 to the 40th, and the longest stride");
  map_page(28'hfffffff, 28'h00c0000);
  map_page(28'h0000000, 28'h00c0001);
  map_page(28'h0036100, 28'h00c0002);
  map_page(28'h0037100, 28'h00c0003);
  submit(descriptor(1'b0, 55, {28'hfffffff, 12'hf80}, 24, 2, 24'h000800, 5 * 512 + 440, 24));
  submit(descriptor(1'b0, 56, {28'h0036100, 12'h040}, 8, 2, 24'hfffff0, 5 * 512 + 490, 8));
  wait_dma_idle();
  verify_beats(5 * 512 + 440, 66);

  note("SLVERR and DECERR from the slave");
  map_page(28'h0036000, 28'h0096000);
  map_page(28'h0037000, 28'h0097000);
  map_page(28'h0036001, 28'h0098000);
  map_page(28'h0037001, 28'h0099000);
  error_page[28'h0096000] = 2'b10;
  error_page[28'h0097000] = 2'b11;
  error_page[28'h0098000] = 2'b11;
  error_page[28'h0099000] = 2'b10;
  submit(descriptor(1'b0, 60, {28'h0036000, 12'h000}, 40, 2, 24'h200, 6 * 512, 40));
  submit(descriptor(1'b1, 61, {28'h0037000, 12'h000}, 40, 1, 24'h0, 8 * 512, 0));
  submit(descriptor(1'b0, 62, {28'h0036001, 12'h000}, 24, 1, 24'h0, 6 * 512 + 100, 0));
  submit(descriptor(1'b1, 63, {28'h0037001, 12'h000}, 24, 1, 24'h0, 8 * 512 + 100, 0));
  wait_dma_idle();
  error_page.delete();
  verify_beats(6 * 512, 124);

  note("malformed descriptors end at once without any request");
  begin
    descriptor_t d;
    d = descriptor(1'b0, 70, {28'h0038000, 12'h000}, 16, 0, 24'h0, 0, 0);
    submit(d);
    d = descriptor(1'b0, 71, {28'h0038001, 12'h000}, 0, 4, 24'h0, 0, 0);
    submit(d);
    d = descriptor(1'b1, 72, {28'h0038002, 12'h000}, 16, 1, 24'h0, 0, 0);
    d.reserved_high = 3'b010;
    submit(d);
    d = descriptor(1'b0, 73, {28'h0038003, 12'h000}, 16, 1, 24'h0, 0, 0);
    d.reserved_low = 2'b01;
    submit(d);
    d = descriptor(1'b0, 74, {28'h0038004, 12'h008}, 16, 1, 24'h0, 0, 0);
    submit(d);
    d = descriptor(1'b1, 75, {28'h0038005, 12'h000}, 16, 2, 24'h104, 0, 0);
    submit(d);
    wait_dma_idle();
  end

  note("many at once in both directions");
  map_range(28'h0039000, 32);
  preload_beats(10 * 512, 512);
  for (int i = 0; i < 12; i++) begin
    bit          dir = i % 3 == 2;
    logic [39:0] vaddr = {28'h0039000 + 28'(2 * i), 4'($urandom_range(15)), 8'h00};
    int          rows = $urandom_range(1, 4);
    int          row_beats = $urandom_range(1, 40);
    int          offset = dir ? 10 * 512 + $urandom_range(300) : 11 * 512 + 192 * (i - i / 3);
    submit(descriptor(dir, 80 + i, vaddr, row_beats, rows, 24'h100 + 24'($urandom_range(15)) * 16, offset, 48));
  end
  desc_done_hold = 1'b1;
  wait_cycles(400);
  desc_done_hold = 1'b0;
  wait_dma_idle();
  verify_beats(11 * 512, 1536, 2);

  note("both DMA lanes on every bank pair at once, on banks no port owns");
  for (int pair = 0; pair < 16; pair++)
    preload_beats(pair * 512 + 256, 32);
  map_range(28'h003a000, 32);
  set_owners(0, 31, 16'h0000);
  for (int pair = 0; pair < 16; pair++) begin
    submit(descriptor(1'b0, 100 + pair, {28'h003a000 + 28'(pair), 12'h000}, 32, 1, 24'h0, pair * 512, 0));
    submit(descriptor(1'b1, 120 + pair, {28'h003a010 + 28'(pair), 12'h000}, 32, 1, 24'h0, pair * 512 + 256, 0));
  end
  wait_dma_idle();
  set_owners(0, 31, 16'hffff);
  for (int pair = 0; pair < 16; pair++)
    verify_beats(pair * 512, 32, 3);

  note("many long descriptors under heavy AXI back-pressure");
  preload_beats(12 * 512, 2048);
  axi_ready_pct = 25;
  axi_valid_pct = 50;
  desc_done_pct = 30;
  map_range(28'h00b0000, 128);
  for (int i = 0; i < 16; i++) begin
    bit          dir = i % 2;
    int          rows = $urandom_range(1, 6);
    int          row_beats = $urandom_range(20, 120);
    logic [39:0] vaddr = {28'h00b0000 + 28'(8 * i), 4'($urandom_range(15)), 8'h00};
    logic [23:0] stride = 24'h800 + 24'($urandom_range(15)) * 16;
    int          offset = dir ? 12 * 512 + $urandom_range(1200) : 768 * (i / 2);
    submit(descriptor(dir, 140 + i, vaddr, row_beats, rows, stride, offset, row_beats));
  end
  wait_dma_idle();
  verify_beats(0, 6144, 5);
  axi_random = 1'b0;
  axi_ready_pct = 70;
  axi_valid_pct = 75;
  desc_done_pct = 100;

  note("requests that meet on one word, with every page already in the TLB");
  map_range(28'h00e0000, 2);
  map_range(28'h00e0010, 2);
  map_range(28'h00e0020, 2);
  map_range(28'h00e0030, 1);
  mmu_latency_min = 1;
  mmu_latency_max = 4;
  foreach (meet_pages[i])
    warm_page(meet_pages[i], 160, 15 * 512 + 500);
  foreach (meet_lags[i])
    meet_port_dma(meet_lags[i]);
  $display("dma: port and DMA writes of one word, %0d ended with the port's data and %0d with DMA's", meet_port_last, meet_dma_last);
  if (meet_port_last == 0 || meet_dma_last == 0)
    fail("bench: the port and DMA writes never met on a word in both orders");
  meet_dma_lanes(0);
  meet_dma_lanes(3);
  meet_dma_writes();
  read_across_completion();
endtask

// FLUSH
task automatic test_flush();
  logic [31:0] status;
  cycle_limit = cycle + 16000;
  set_exact_model(1'b0);
  set_owners(0, 31, 16'hffff);
  mmu_latency_min = 2;
  mmu_latency_max = 6;

  note("flush with nothing in flight");
  flush_tlb();
  wait_flush_idle(3);

  note("a translation requested before the flush is discarded and asked again");
  map_page(28'h0040000, 28'h0060000);
  mmu_hold_vpn[28'h0040000] = 1'b1;
  submit(descriptor(1'b0, 1, {28'h0040000, 12'h000}, 64, 1, 24'h0, 2 * 512, 0));
  while (mmu_request_count(28'h0040000) == 0)
    @(posedge clk_core);
  map_page(28'h0040000, 28'h0061000);
  flush_tlb();
  mmu_hold_vpn.delete();
  wait_dma_idle();
  if (mmu_request_count(28'h0040000) != 2)
    fail($sformatf("page asked %0d times around a flush, expected twice", mmu_request_count(28'h0040000)));
  verify_beats(2 * 512, 64);

  note("the same with a fault answered to the request made before the flush");
  map_page(28'h0041000, 28'h0062000);
  mmu_fault_once[28'h0041000] = 1'b1;
  mmu_hold_vpn[28'h0041000] = 1'b1;
  submit(descriptor(1'b0, 2, {28'h0041000, 12'h000}, 32, 1, 24'h0, 2 * 512 + 100, 0));
  while (mmu_request_count(28'h0041000) == 0)
    @(posedge clk_core);
  flush_tlb();
  mmu_hold_vpn.delete();
  wait_dma_idle();
  if (mmu_request_count(28'h0041000) != 2)
    fail("a fault answered to a request from before the flush was not discarded");
  verify_beats(2 * 512 + 100, 32);

  note("flush busy holds while a write burst waits for its response");
  map_page(28'h0042000, 28'h0063000);
  preload_beats(4 * 512, 64);
  axi_hold_b = 1'b1;
  begin
    longint writes = axi_write_beats;
    submit(descriptor(1'b1, 3, {28'h0042000, 12'h000}, 64, 1, 24'h0, 4 * 512, 0));
    while (axi_write_beats < writes + 64)
      @(posedge clk_core);
  end
  flush_tlb();
  for (int i = 0; i < 3; i++) begin
    read_status(status);
    if (!status[1])
      fail("flush busy reads 0 while a burst translated before the flush waits for its response");
  end
  axi_hold_b = 1'b0;
  wait_flush_idle(6);
  wait_dma_idle();

  note("and while a translated read burst waits for its address to be taken");
  map_page(28'h0043000, 28'h0064000);
  axi_hold_ar = 1'b1;
  submit(descriptor(1'b0, 4, {28'h0043000, 12'h000}, 32, 1, 24'h0, 2 * 512 + 200, 0));
  while (!axi_arvalid)
    @(posedge clk_core);
  flush_tlb();
  read_status(status);
  if (!status[1])
    fail("flush busy reads 0 while a translated burst waits for its address");
  wait_cycles(40);
  read_status(status);
  if (!status[1])
    fail("flush busy reads 0 while a translated burst waits for its address");
  axi_hold_ar = 1'b0;
  wait_flush_idle(6);
  wait_dma_idle();
  verify_beats(2 * 512 + 200, 32);

  note("flush busy stays 0 while a translated piece waits to issue, and a flush marks that piece");
  map_page(28'h0047000, 28'h0065000);
  axi_hold_ar = 1'b1;
  axi_hold_r = 1'b1;
  begin
    longint taken = axi_read_bursts;
    submit(descriptor(1'b0, 12, {28'h0047000, 12'h000}, 32, 3, 24'h400, 5 * 512, 32));
    while (!axi_arvalid)
      @(posedge clk_core);
    // The first two rows' bursts fill the address skid and the mover's two places in
    // flight, so the third row's piece, a TLB hit, waits to issue.
    wait_cycles(40);
    for (int i = 0; i < 3; i++) begin
      read_status(status);
      if (status[1])
        fail("flush busy reads 1 with no flush, while a translated piece waits to issue");
    end
    if (axi_read_bursts != taken || !axi_arvalid)
      fail("bench: a row's address was taken before the flush");
    flush_tlb();
    axi_hold_ar = 1'b0;
    while (axi_read_bursts < taken + 2)
      @(posedge clk_core);
    // The first burst ends, and the third row's piece issues after the flush.
    axi_r_budget = 1;
    while (axi_read_bursts < taken + 3)
      @(posedge clk_core);
    axi_r_budget = 1;
    while (read_bursts.size() > 1)
      @(posedge clk_core);
    wait_cycles(12);
    read_status(status);
    if (!status[1])
      fail("flush busy reads 0 while the burst of a piece that waited to issue at the flush is open");
  end
  axi_hold_r = 1'b0;
  wait_flush_idle(6);
  wait_dma_idle();
  verify_beats(5 * 512, 96);

  note("a second flush while busy also waits for bursts translated after the first");
  map_range(28'h0044000, 2);
  axi_hold_r = 1'b1;
  submit(descriptor(1'b0, 5, {28'h0044000, 12'h000}, 32, 1, 24'h0, 2 * 512 + 300, 0));
  while (read_bursts.size() == 0)
    @(posedge clk_core);
  flush_tlb();
  submit(descriptor(1'b0, 6, {28'h0044001, 12'h000}, 32, 1, 24'h0, 2 * 512 + 350, 0));
  while (read_bursts.size() < 2)
    @(posedge clk_core);
  flush_tlb();
  read_status(status);
  if (!status[1])
    fail("flush busy reads 0 after a second flush with two bursts held");
  axi_hold_r = 1'b0;
  wait_flush_idle(6);
  wait_dma_idle();
  verify_beats(2 * 512 + 300, 82);

  note("flush busy until the last of several held bursts has ended");
  map_range(28'h0045000, 8);
  axi_random = 1'b1;
  for (int dir = 0; dir < 2; dir++) begin
    int     held;
    longint start = cycle;
    if (dir == 0)
      axi_hold_r = 1'b1;
    else
      axi_hold_b = 1'b1;
    for (int i = 0; i < 2; i++)
      submit(descriptor(dir, 8 + 2 * dir + i, {28'h0045000 + 28'(4 * i), 12'h800}, 64, 2, 24'h1000, 4 * 512 + 128 * i, 64));
    while ((dir == 0 ? read_bursts.size() : response_bursts.size()) < 4 && cycle < start + 600)
      @(posedge clk_core);
    held = dir == 0 ? read_bursts.size() : response_bursts.size();
    if (held < 2)
      fail($sformatf("only %0d bursts held before the flush", held));
    flush_tlb();
    for (int k = 0; k < held; k++) begin
      read_status(status);
      if (!status[1])
        fail($sformatf("flush busy reads 0 with %0d bursts from before the flush still open", held - k));
      if (dir == 0)
        axi_r_budget = 1;
      else
        axi_b_budget = 1;
      while ((dir == 0 ? read_bursts.size() : response_bursts.size()) > held - k - 1)
        @(posedge clk_core);
      wait_cycles(12);
    end
    axi_hold_r = 1'b0;
    axi_hold_b = 1'b0;
    wait_flush_idle(6);
    wait_dma_idle();
  end
  axi_random = 1'b0;
  verify_beats(4 * 512, 256, 2);

  note("flushes while descriptors miss, translate and move");
  map_range(28'h0046000, 16);
  preload_beats(6 * 512, 256);
  mmu_latency_min = 1;
  mmu_latency_max = 30;
  for (int i = 0; i < 12; i++) begin
    bit dir = i % 3 == 1;
    submit(descriptor(dir, 20 + i, {28'h0046000 + 28'(i), 12'h000 + 12'(i) * 12'h40}, 24 + 4 * i, 2, 24'h800,
                      dir ? 6 * 512 + 16 * i : 7 * 512 + 160 * i, 70));
  end
  for (int i = 0; i < 10; i++) begin
    wait_cycles($urandom_range(3, 25));
    flush_tlb();
  end
  wait_dma_idle();
  wait_flush_idle(6);
  verify_beats(7 * 512, 12 * 160, 2);

  note("the flush empties the TLB");
  begin
    int earlier = mmu_request_count(28'h0044000);
    submit(descriptor(1'b1, 7, {28'h0044000, 12'h400}, 16, 1, 24'h0, 4 * 512, 0));
    wait_dma_idle();
    if (mmu_request_count(28'h0044000) != earlier + 1)
      fail("a page used before a flush was not requested again after it");
  end
endtask

// EIGHT MISSES AND A HIT
task automatic test_deadlock();
  cycle_limit = cycle + 20000;
  set_exact_model(1'b0);
  set_owners(0, 31, 16'hffff);
  map_page(28'h0050000, 28'h0070000);
  map_range(28'h0051000, 8);
  mmu_latency_min = 2;
  mmu_latency_max = 4;
  submit(descriptor(1'b0, 100, {28'h0050000, 12'h000}, 16, 1, 24'h0, 0, 0));
  wait_dma_idle();
  preload_beats(6 * 512, 256);

  for (int round = 0; round < 2; round++) begin
    if (round > 0) begin
      mmu_latency_min = 2;
      mmu_latency_max = 4;
      submit(descriptor(1'b0, 100, {28'h0050000, 12'h800}, 16, 1, 24'h0, 0, 0));
      wait_dma_idle();
    end
    mmu_latency_min = 150;
    mmu_latency_max = 400;
    mmu_hold_all = round == 1;
    for (int i = 0; i < 8; i++) begin
      bit dir = i % 2;
      int offset = dir ? 6 * 512 + 32 * i : 512 + 64 * i;
      submit(descriptor(dir, 101 + i, {28'h0051000 + 28'(i), 12'h000 + 12'(round) * 12'h400}, 32, 1, 24'h0, offset, 0));
    end
    submit(descriptor(1'b0, 110, {28'h0050000, 12'h400 + 12'(round) * 12'h200}, 32, 1, 24'h0, 2 * 512 + 64 * round, 0));
    if (round == 1) begin
      for (int i = 0; i < 4; i++)
        submit(descriptor(1'b0, 111 + i, {28'h0050000, 12'h800 + 12'(i) * 12'h100}, 8, 1, 24'h0, 3 * 512 + 8 * i, 0));
      wait_cycles(600);
      $display("deadlock: %0d descriptors taken while the MMU held every answer", desc_order.size());
      if (desc_order.size() < 5)
        fail("fewer than five descriptors taken while the first eight wait for the MMU");
      mmu_hold_all = 1'b0;
    end
    wait_dma_idle();
    verify_beats(512, 512, 4);
    verify_beats(2 * 512 + 64 * round, 32);
    // the second round starts again from a TLB without the eight pages
    flush_tlb();
    wait_flush_idle(4);
  end
  for (int i = 0; i < 8; i++)
    if (mmu_request_count(28'h0051000 + 28'(i)) != 2)
      fail($sformatf("page %h requested %0d times in two rounds", 28'h0051000 + 28'(i), mmu_request_count(28'h0051000 + 28'(i))));
endtask

// DOUBLE BUFFERING IN ONE BANK PAIR
task automatic test_double_buffer();
  cycle_limit = cycle + 20000;
  set_exact_model(1'b0);
  set_owners(0, 1, 16'h003f);
  map_range(28'h0060000, 8);
  map_range(28'h0068000, 8);
  done_readers_on = 1'b1;
  done_reader_ports = '{2, 3, 4, 5};
  done_reader_beats = 2;

  note("ports 0 and 1 swap banks 0 and 1 every cycle on the lower words");
  for (int i = 0; i < 2600; i++) begin
    bit write = $urandom_range(1);
    port_script[0].push_back(request(write, i % 2, (($urandom_range(15)) << 4) | 0, {$urandom, $urandom}));
    port_script[1].push_back(request(write, (i + 1) % 2, (($urandom_range(15)) << 4) | 1, {$urandom, $urandom}));
  end

  submit(descriptor(1'b0, 0, {28'h0060000, 12'h000}, 128, 1, 24'h0, 256, 0));
  wait_descriptor(0);
  for (int k = 1; k < 6; k++) begin
    submit(descriptor(1'b0, k, {28'h0060000 + 28'(k), 12'h000}, 128, 1, 24'h0, 256 + 128 * (k % 2), 0));
    submit(descriptor(1'b1, 16 + k, {28'h0068000 + 28'(k), 12'h000}, 128, 1, 24'h0, 256 + 128 * ((k - 1) % 2), 0));
    wait_descriptor(k);
    wait_descriptor(16 + k);
  end
  done_readers_on = 1'b0;
  wait_ports_idle();
  set_owners(0, 1, 16'hffff);
  verify_beats(256, 256);
endtask

// CORE RESET ALONE
int reset_written = 0;
int reset_lost = 0;

// Six ports write a fresh word of their own bank in every cycle while
// rst_core_n falls, lead cycles after the stream starts. Edges count from the
// first one that samples the pin low, as edge 1. A write taken at edge 2 or
// earlier must land, one taken later must not, and every word keeps what it
// held before.
task automatic reset_edge_writes(int lead, int low_cycles);
  int          first_bank = 24;
  int          first_word = 256;
  int          users = 6;
  int          span = 16;
  logic [63:0] old_value [6][16];
  logic [63:0] new_value [6][16];
  int          taken_edge [6][16];
  int          count = 0;
  int          low_count = -1;

  set_owners(first_bank, first_bank + users - 1, 16'hffff);
  for (int p = 0; p < users; p++)
    for (int k = 0; k < span; k++) begin
      old_value[p][k] = {$urandom, $urandom};
      new_value[p][k] = {$urandom, $urandom};
      taken_edge[p][k] = 1000;
      port_script[p].push_back(request(1'b1, first_bank + p, first_word + k, old_value[p][k]));
    end
  wait_ports_idle();

  // stream, reset and a monitor of the pins
  for (int p = 0; p < users; p++) begin
    port_through_reset[p] = 1'b1;
    for (int k = 0; k < span; k++)
      port_script[p].push_back(request(1'b1, first_bank + p, first_word + k, new_value[p][k]));
  end
  fork
    begin
      wait_cycles(lead);
      core_reset(low_cycles);
    end
    while (low_count < 0 || count < low_count + 8) begin
      @(posedge clk_core);
      if (!rst_core_n && low_count < 0)
        low_count = count;
      for (int p = 0; p < users; p++)
        if (acc_req_valid[p] && acc_req_ready[p]) begin
          int k = int'(acc_req_addr[p*9 +: 9]) - first_word;
          if (k >= 0 && k < span)
            taken_edge[p][k] = low_count < 0 ? 0 : count - low_count + 1;
        end
      count++;
    end
  join
  for (int p = 0; p < users; p++) begin
    port_script[p].delete();
    port_offering[p] = 1'b0;
    port_through_reset[p] = 1'b0;
  end
  wait_core_up();

  // read back
  set_owners(first_bank, first_bank + users - 1, 16'hffff);
  for (int p = 0; p < users; p++) begin
    read_back(p, first_bank + p, first_word, span);
    for (int k = 0; k < span; k++) begin
      bit landed = taken_edge[p][k] <= 2;
      if (taken_edge[p][k] >= 1 && taken_edge[p][k] <= 2)
        reset_written++;
      else if (taken_edge[p][k] >= 3 && taken_edge[p][k] < 1000)
        reset_lost++;
      expect_word(p, first_bank + p, first_word + k, landed ? new_value[p][k] : old_value[p][k],
                  $sformatf("port %0d write taken at edge %0d of a core reset", p, taken_edge[p][k]));
    end
  end
endtask

task automatic test_core_reset();
  int port_banks [$];
  int tlb_requests;
  cycle_limit = cycle + 16000;
  set_exact_model(1'b0);
  set_owners(0, 31, 16'hffff);
  map_range(28'h0010000, 6);
  map_range(28'h0020000, 6);
  for (int b = 0; b < 16; b++)
    port_banks.push_back(b);
  preload_beats(15 * 512, 512);

  for (int round = 0; round < 2; round++) begin
    note("reset in mid-traffic of the ports and of DMA both ways");
    stream_on = 1'b1;
    fork
      dma_stream(1'b0, '{9, 10, 11}, 28'h0010000, 0);
      dma_stream(1'b1, '{9, 10, 11}, 28'h0020000, 15);
    join_none
    traffic_start(16'hffff, port_banks, 50, 10, 1'b0);
    wait_cycles(300 + 77 * round);
    stream_on = 1'b0;
    traffic_stop();
    fork
      core_reset(round == 0 ? 6 : 4);
    join_none
    while (!reset_active)
      @(posedge clk_core);

    note("offered from inside the reset, taken in the first cycle that ready is high");
    if (mmu_request_count(28'h0010000) == 0)
      fail("bench: page 0010000 was never translated before the reset");
    tlb_requests = mmu_request_count(28'h0010000);
    desc_script.delete();
    exact_model = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      port_hold_in_reset[p] = 1'b1;
      port_script[p].push_back(request(p % 2, p, 16 + p, {$urandom, $urandom}));
    end
    desc_hold_in_reset = 1'b1;
    submit(descriptor(1'b0, 200, {28'h0010000, 12'h000}, 64, 1, 24'h0, 12 * 512, 0));
    while (!core_up)
      @(posedge clk_core);
    @(posedge clk_core);
    for (int p = 0; p < PORTS; p++) begin
      if (port_last_accept[p] != core_up_cycle)
        fail($sformatf("port %0d request was not taken in the first cycle of ready", p));
      port_hold_in_reset[p] = 1'b0;
    end
    if (desc_accept_cycle[200] != core_up_cycle)
      fail("the descriptor was not taken in the first cycle of desc_ready");
    desc_hold_in_reset = 1'b0;
    wait_hclk(5);
    wait_ports_idle();
    check_denied();
    check_owners();
    set_owners(0, 31, 16'hffff);

    note("normal service afterwards");
    traffic_start(16'hffff, port_banks, 50, 0, 1'b1);
    wait_cycles(200);
    traffic_stop();
    wait_ports_idle();
    reg_write(REG_DENIED, 32'hffff);
    set_exact_model(1'b0);
    wait_dma_idle();
    if (mmu_request_count(28'h0010000) != tlb_requests + 1)
      fail($sformatf("page 0010000 requested %0d times after the core reset, expected once since the reset empties the TLB",
                     mmu_request_count(28'h0010000) - tlb_requests));
    verify_beats(12 * 512, 64);
  end

  note("port writes around the reset edges, and the words written before it");
  reset_edge_writes(5, 6);
  reset_edge_writes(2, 4);
  reset_edge_writes(7, 5);
  if (reset_written == 0 || reset_lost == 0)
    fail($sformatf("bench: %0d writes taken at edges 1 and 2, %0d at edge 3 or later", reset_written, reset_lost));
  $display("core_reset: %0d writes taken at edges 1 and 2 landed, %0d taken at edge 3 or later were lost", reset_written, reset_lost);
endtask

// READIES INTO A CORE RESET
// Edges count from the first one that samples rst_core_n low, as edge 1. The
// logic behind every ready is in reset from edge 4, so nothing may be taken from
// there until the readies rise at edge 6 after the pin is first sampled high.
// Transfers at edges 1 to 3 may be lost and are not judged.
localparam int READY_EDGES = 32;

int ready_taken_port [PORTS][READY_EDGES];
int ready_taken_desc [READY_EDGES];
int ready_taken_r [READY_EDGES];
int ready_taken_b [READY_EDGES];
int ready_offered [4];                 // port requests, descriptors, R beats, B responses at edges 4 and 5
int ready_rises = 0;
int ready_filler_next = 0;
int ready_real_next = 0;
bit ready_feed_on = 1'b0;

function automatic bit tag_busy(int tag);
  if (desc_active[tag] || (desc_offering && desc_offer.tag == tag))
    return 1'b1;
  foreach (desc_script[k])
    if (desc_script[k].tag == tag)
      return 1'b1;
  return 1'b0;
endfunction

function automatic int free_tag(int first, int count, ref int next);
  for (int k = 0; k < count; k++) begin
    int tag = first + (next + k) % count;
    if (!tag_busy(tag)) begin
      next = (next + k + 1) % count;
      return tag;
    end
  end
  return -1;
endfunction

// Keeps desc_valid high in every cycle. Between the real descriptors it offers
// malformed ones (no rows), which take a slot but no mover and complete at once,
// so desc_ready is not held low by a full queue.
task automatic feed_descriptors();
  while (ready_feed_on) begin
    while (desc_script.size() < 2) begin
      int tag = free_tag(64, 192, ready_filler_next);
      if (tag < 0)
        break;
      submit(descriptor(1'($urandom_range(1)), tag, '0, 1, 0, '0, 0, 0));
    end
    @(posedge clk_core);
  end
endtask

// Two descriptors each way, every one two bursts of 16 beats across a page boundary.
// Memory to bank writes pairs 8 and 9 at the given offset, bank to memory reads
// pairs 12 and 13.
function automatic void submit_real(int offset, ref int tags [$]);
  tags.delete();
  for (int k = 0; k < 2; k++) begin
    int tag = free_tag(0, 64, ready_real_next);
    submit(descriptor(1'b0, tag, {28'h0030000 + 28'(2 * k), 12'hf00}, 32, 1, 24'h0, (8 + k) * 512 + offset, 0));
    tags.push_back(tag);
    tag = free_tag(0, 64, ready_real_next);
    submit(descriptor(1'b1, tag, {28'h0040000 + 28'(2 * k), 12'hf00}, 32, 1, 24'h0, (12 + k) * 512 + offset, 0));
    tags.push_back(tag);
  end
endfunction

function automatic int read_backlog();
  int beats = 0;
  foreach (read_bursts[i])
    beats += read_bursts[i].beats - read_bursts[i].done;
  return beats;
endfunction

function automatic string edge_counts(int counts [READY_EDGES]);
  string text = "";
  for (int e = 0; e < READY_EDGES; e++)
    if (counts[e] > 0)
      text = {text, text == "" ? "" : ", ", $sformatf("%0d at edge %0d", counts[e], e)};
  return text;
endfunction

function automatic int edge_total(int counts [READY_EDGES]);
  int total = 0;
  foreach (counts[e])
    total += counts[e];
  return total;
endfunction

// Samples the pins from the first edge that sees rst_core_n low to edge 7 after the
// release, the first at which the readies may be high again.
task automatic watch_ready_reset(int index, int low_cycles);
  int edge_count = 0;
  int after = 0;
  int taken = 0;
  bit early = 1'b0;
  while (after < 7) begin
    @(posedge clk_core);
    if (edge_count == 0 && rst_core_n)
      continue;
    edge_count++;
    if (rst_core_n || after > 0)
      after++;
    if (edge_count == 4 || edge_count == 5) begin
      ready_offered[0] += $countones(acc_req_valid);
      ready_offered[1] += int'(desc_valid);
      ready_offered[2] += int'(axi_rvalid);
      ready_offered[3] += int'(axi_bvalid);
    end

    // taken from edge 4 until the readies rise
    if (edge_count >= 4 && after < 7) begin
      int e = edge_count < READY_EDGES ? edge_count : READY_EDGES - 1;
      for (int p = 0; p < PORTS; p++)
        if (acc_req_valid[p] && acc_req_ready[p]) begin
          ready_taken_port[p][e]++;
          taken++;
        end
      if (desc_valid && desc_ready) begin
        ready_taken_desc[e]++;
        taken++;
      end
      if (axi_rvalid && axi_rready) begin
        ready_taken_r[e]++;
        taken++;
      end
      if (axi_bvalid && axi_bready) begin
        ready_taken_b[e]++;
        taken++;
      end
    end

    // the rise, and the first offers served at it
    if (after >= 1 && after <= 6 && !early && (acc_req_ready != '0 || desc_ready || axi_rready || axi_bready)) begin
      fail($sformatf("core reset %0d: a ready is high at edge %0d after the release, before edge 7: acc_req_ready %h desc_ready %b axi_rready %b axi_bready %b",
                     index, after, acc_req_ready, desc_ready, axi_rready, axi_bready));
      early = 1'b1;
    end
    if (after == 7) begin
      if (acc_req_ready != '1 || !desc_ready || !axi_rready || !axi_bready)
        fail($sformatf("core reset %0d: the readies did not rise at edge 6 after the release: acc_req_ready %h desc_ready %b axi_rready %b axi_bready %b",
                       index, acc_req_ready, desc_ready, axi_rready, axi_bready));
      else if (acc_req_valid != '1 || !desc_valid)
        fail($sformatf("bench: core reset %0d: acc_req_valid %h desc_valid %b when the readies rose", index, acc_req_valid, desc_valid));
      else if (!early)
        ready_rises++;
    end
  end
  if (taken > 0)
    $display("core reset %0d, low for %0d cycles: %0d transfers taken from edge 4 before the readies rose", index, low_cycles, taken);
endtask

// Owners set, every port on a bank of its own in every cycle and four real
// descriptors run to their end, so each phase shows that the core serves again.
task automatic ready_service(int offset, ref int banks [$]);
  int     tags [$];
  longint accepts [PORTS];
  longint compared = reads_compared;
  longint start = cycle;

  set_owners(0, 15, 16'hffff);
  for (int p = 0; p < PORTS; p++) begin
    accepts[p] = port_accepts[p];
    port_through_reset[p] = 1'b1;
  end
  desc_hold_in_reset = 1'b1;
  ready_feed_on = 1'b1;
  fork
    feed_descriptors();
  join_none
  traffic_start(16'hffff, banks, 50, 0, 1'b1);
  submit_real(offset, tags);
  foreach (tags[k])
    wait_finished(tags[k], 600, "real descriptor after a core reset");
  while (cycle < start + 64)
    @(posedge clk_core);
  for (int p = 0; p < PORTS; p++)
    if (port_accepts[p] - accepts[p] < 48)
      fail($sformatf("port %0d took %0d requests in 64 cycles of free traffic", p, port_accepts[p] - accepts[p]));
  if (reads_compared == compared)
    fail("no port read compared in a phase of free traffic");
endtask

task automatic ready_drain();
  traffic_stop();
  ready_feed_on = 1'b0;
  for (int p = 0; p < PORTS; p++)
    port_through_reset[p] = 1'b0;
  desc_hold_in_reset = 1'b0;
  axi_hold_r = 1'b0;
  axi_hold_b = 1'b0;
  wait_ports_idle();
  wait_dma_idle();
endtask

task automatic test_reset_ready();
  int banks [$];
  int tags [$];
  int resets = 14;
  int old_span = traffic_span;
  cycle_limit = cycle + 16000;
  for (int e = 0; e < READY_EDGES; e++) begin
    for (int p = 0; p < PORTS; p++)
      ready_taken_port[p][e] = 0;
    ready_taken_desc[e] = 0;
    ready_taken_r[e] = 0;
    ready_taken_b[e] = 0;
  end
  foreach (ready_offered[k])
    ready_offered[k] = 0;
  set_exact_model(1'b1);
  axi_random = 1'b0;
  axi_reset_offer_edge = 3;
  traffic_span = 4;
  map_range(28'h0030000, 4);
  map_range(28'h0040000, 4);
  for (int b = 0; b < 16; b++)
    banks.push_back(b);

  for (int i = 0; i < resets; i++) begin
    int  low_cycles = 6 + i % 7;
    real fall = 0.05 + 0.9 * real'((5 * i) % resets) / real'(resets - 1);
    real rise = 0.05 + 0.9 * real'((3 * i + 4) % resets) / real'(resets - 1);
    ready_service(64 * (i % 8), banks);

    note("R and B held with bursts outstanding");
    axi_hold_r = 1'b1;
    axi_r_budget = 0;
    axi_hold_b = 1'b1;
    axi_b_budget = 0;
    submit_real(64 * (i % 8) + 32, tags);
    begin
      longint start = cycle;
      while ((read_backlog() < 2 || response_bursts.size() < 2) && cycle < start + 400)
        @(posedge clk_core);
      if (read_backlog() < 2 || response_bursts.size() < 2)
        fail($sformatf("bench: %0d R beats and %0d B responses held before core reset %0d", read_backlog(), response_bursts.size(), i));
    end

    note($sformatf("core reset %0d, low for %0d cycles", i, low_cycles));
    fork
      watch_ready_reset(i, low_cycles);
      begin
        @(posedge clk_core);
        #(period_ns * fall);
        rst_core_n = 1'b0;
        wait_cycles(low_cycles);
        #(period_ns * rise);
        rst_core_n = 1'b1;
      end
    join
    while (!core_up)
      @(posedge clk_core);

    // AHB transfers are served again from 8 hclk cycles after core_ready rises.
    wait_hclk(9);
    ready_drain();
  end

  note("service after the last reset, and the last memory-to-bank data read back");
  ready_service(64 * (resets % 8), banks);
  ready_drain();
  set_exact_model(1'b0);
  set_owners(16, 19, 16'hffff);
  verify_beats(8 * 512 + 64 * (resets % 8), 32);
  verify_beats(9 * 512 + 64 * (resets % 8), 32);
  axi_reset_offer_edge = 0;
  traffic_span = old_span;

  $display("reset_ready: %0d core resets, low for 6 to 12 cycles; offered at edges 4 and 5: %0d port requests, %0d descriptors, %0d R beats, %0d B responses; readies rose at edge 6 after the release in %0d of them",
           resets, ready_offered[0], ready_offered[1], ready_offered[2], ready_offered[3], ready_rises);
  if (ready_offered[0] == 0 || ready_offered[1] == 0 || ready_offered[2] == 0 || ready_offered[3] == 0)
    fail("bench: a kind of transfer was never offered at edges 4 and 5");
  for (int p = 0; p < PORTS; p++)
    if (edge_total(ready_taken_port[p]) > 0)
      fail($sformatf("port %0d took %0d requests from edge 4 of a core reset before the readies rose: %s",
                     p, edge_total(ready_taken_port[p]), edge_counts(ready_taken_port[p])));
  if (edge_total(ready_taken_desc) > 0)
    fail($sformatf("desc_ready took %0d descriptors from edge 4 of a core reset before the readies rose: %s",
                   edge_total(ready_taken_desc), edge_counts(ready_taken_desc)));
  if (edge_total(ready_taken_r) > 0)
    fail($sformatf("axi_rready took %0d R beats from edge 4 of a core reset before the readies rose: %s",
                   edge_total(ready_taken_r), edge_counts(ready_taken_r)));
  if (edge_total(ready_taken_b) > 0)
    fail($sformatf("axi_bready took %0d B responses from edge 4 of a core reset before the readies rose: %s",
                   edge_total(ready_taken_b), edge_counts(ready_taken_b)));
endtask

// AHB RESET ALONE
task automatic test_ahb_reset();
  int          port_banks [$];
  ahb_status_t status;
  logic [31:0] data;
  cycle_limit = cycle + 20000;
  set_owners(0, 15, 16'hffff);
  for (int b = 0; b < 16; b++)
    port_banks.push_back(b);

  ahb_foreign_pct = 20;

  note("a page in the TLB that the AHB resets must keep");
  map_range(28'h0090000, 2);
  submit(descriptor(1'b0, 1, {28'h0090000, 12'h000}, 16, 1, 24'h0, 14 * 512, 0));
  wait_dma_idle();

  note("a denial that the AHB reset must keep");
  port_script[3].push_back(request(1'b0, 25, 3));
  wait_ports_idle();
  traffic_start(16'hffff, port_banks, 50, 20, 1'b0);

  for (int k = 0; k < 12; k++) begin
    int          bank = 20 + k % 4;
    int          other = 24 + k % 4;
    logic [15:0] value = 16'($urandom);
    logic [15:0] other_value = 16'($urandom);
    int          id;
    int          follow;
    id = ahb_submit(1'b1, 12'(bank * 4), {16'h0, value});
    wait_hclk(1 + k);
    ahb_reset_request = 1'b1;
    wait_hclk(2 + k % 2);
    follow = ahb_submit(1'b1, 12'(other * 4), {16'h0, other_value});
    ahb_reset_request = 1'b0;
    ahb_wait(follow, status, data);
    if (status != AHB_OKAY)
      fail($sformatf("AHB write in the first cycle after ahb_hresetn rose ended %s", status.name()));
    reg_read(12'(other * 4), data);
    reg_read(12'(bank * 4), data);
  end
  check_owners();
  check_denied();
  submit(descriptor(1'b0, 2, {28'h0090000, 12'h400}, 16, 1, 24'h0, 14 * 512 + 16, 0));
  wait_dma_idle();
  if (mmu_request_count(28'h0090000) != 1)
    fail($sformatf("page 0090000 requested %0d times across AHB resets, the TLB must keep it", mmu_request_count(28'h0090000)));

  note("flush busy through an AHB reset while a burst from before the flush waits");
  axi_hold_b = 1'b1;
  axi_b_budget = 0;
  submit(descriptor(1'b1, 3, {28'h0090001, 12'h000}, 16, 1, 24'h0, 14 * 512, 0));
  while (response_bursts.size() == 0)
    @(posedge clk_core);
  flush_tlb();
  ahb_reset_request = 1'b1;
  wait_hclk(3);
  ahb_reset_request = 1'b0;
  read_status(data);
  if (!data[1])
    fail("flush busy reads 0 after an AHB reset, with the marked burst still waiting for its response");
  axi_hold_b = 1'b0;
  wait_flush_idle(6);
  wait_dma_idle();

  note("a DENIED clear and a flush caught by the AHB reset");
  begin
    int id = ahb_submit(1'b1, REG_DENIED, 32'h0000_0008);
    wait_hclk(3);
    ahb_reset_request = 1'b1;
    wait_hclk(2);
    ahb_reset_request = 1'b0;
    check_denied();
    id = ahb_submit(1'b1, REG_FLUSH, 32'h1);
    wait_hclk(2);
    ahb_reset_request = 1'b1;
    wait_hclk(2);
    ahb_reset_request = 1'b0;
    wait_flush_idle(4);
  end
  traffic_stop();
  wait_ports_idle();

  note("core reset while an ownership write is under way");
  for (int k = 0; k < 6; k++) begin
    int id;
    id = ahb_submit(1'b1, 12'((8 + k) * 4), 32'h0000_5a5a ^ k);
    wait_cycles(k * 3);
    fork
      core_reset(80);
    join_none
    ahb_wait(id, status, data);
    if (status == AHB_ABORTED || status == AHB_PENDING)
      fail("AHB write caught by a core reset did not end");
    wait_cycles(RESET_QUIET_EDGE);
    wait_hclk(4);
    reg_write(12'((16 + k) * 4), 32'h0000_ffff, AHB_ERROR);
    reg_read(REG_STATUS, data, AHB_ERROR);
    wait_core_up();
    check_owners();
    reg_write(12'((8 + k) * 4), 32'h0000_0f0f);
    reg_read(12'((8 + k) * 4), data);
  end

  note("core resets of a few cycles at many points of one write and the next");
  for (int k = 0; k < 16; k++) begin
    realtime t0 = $realtime;
    int      first = 16 + k % 8;
    int      second = 16 + (k + 3) % 8;
    int      id = ahb_submit(1'b1, 12'(first * 4), $urandom);
    wait_cycles(1 + 2 * k);
    fork
      core_reset(4 + k % 3);
    join_none
    ahb_wait(id, status, data);
    id = ahb_submit(1'b1, 12'(second * 4), $urandom);
    ahb_wait(id, status, data);
    while (core_fall_time < t0)
      @(posedge clk_core);
    wait_core_up();
    reg_read(12'(first * 4), data);
    reg_read(12'(second * 4), data);
  end

  note("AHB traffic straight through short core resets");
  ahb_pipelined = 1'b1;
  for (int round = 0; round < 4; round++) begin
    int ids [$];
    for (int i = 0; i < 24; i++) begin
      int bank = (5 * i + round) % 20;
      ids.push_back(ahb_submit(1'b1, 12'(bank * 4), $urandom));
      ids.push_back(ahb_submit(1'b0, 12'(bank * 4), '0));
    end
    wait_cycles(20 + 23 * round);
    fork
      core_reset(4 + 3 * round);
    join_none
    foreach (ids[i])
      ahb_wait(ids[i], status, data);
    wait_core_up();
    check_owners();
    reg_write(12'h010, 32'h0000_1357);
    reg_read(12'h010, data);
  end
  ahb_pipelined = 1'b0;
endtask

// REGISTERS
task automatic test_registers();
  logic [31:0] data;
  ahb_status_t status;
  int          ids [$];
  logic [11:0] unmapped [6] = '{12'h08c, 12'h090, 12'h0fc, 12'h100, 12'h7fc, 12'hffc};
  logic [2:0]  sizes [3] = '{3'b000, 3'b001, 3'b011};
  cycle_limit = cycle + 20000;

  note("reset values and unmapped addresses");
  check_owners();
  check_denied();
  reg_read(REG_FLUSH, data);
  read_status(data);
  if (data[1])
    fail("flush busy set after reset");
  foreach (unmapped[i])
    reg_read(unmapped[i], data);

  note("owners with the upper half written, and byte address bits ignored");
  for (int b = 0; b < BANKS; b++)
    reg_write(12'(b * 4), $urandom | 32'hffff_0000 & $urandom);
  check_owners();
  reg_write(12'h013, 32'h0000_1234);
  reg_read(12'h012, data);
  reg_write(12'h08c, $urandom);
  reg_write(12'hffc, $urandom);
  reg_write(REG_STATUS, $urandom);
  check_owners();
  reg_write(REG_FLUSH, $urandom);
  reg_read(REG_FLUSH, data);
  wait_flush_idle(3);

  note("denial bits, write one to clear");
  set_owner(30, 16'h0000);
  for (int p = 0; p < PORTS; p++)
    port_script[p].push_back(request(p % 2, 30, p, {$urandom, $urandom}));
  wait_ports_idle();
  check_denied();
  reg_write(REG_DENIED, 32'hffff_00f0);
  check_denied();
  reg_write(REG_DENIED, 32'h0);
  check_denied();
  reg_write(REG_DENIED, 32'hffff);
  check_denied();

  note("sizes other than a word");
  foreach (sizes[i]) begin
    logic [2:0] size = sizes[i];
    reg_access(1'b1, 12'h008, 32'h0000_abcd, status, data, size);
    if (status != AHB_ERROR)
      fail($sformatf("write of size %b ended %s", size, status.name()));
    reg_access(1'b0, 12'h008, '0, status, data, size);
    if (status != AHB_ERROR)
      fail($sformatf("read of size %b ended %s", size, status.name()));
    reg_access(1'b1, REG_DENIED, 32'h0000_ffff, status, data, size);
    if (status != AHB_ERROR)
      fail($sformatf("DENIED write of size %b ended %s", size, status.name()));
  end
  port_script[7].push_back(request(1'b0, 30, 7));
  wait_ports_idle();
  check_owners();
  check_denied();

  note("pipelined transfers with idle cycles selected");
  ahb_pipelined = 1'b1;
  ahb_idle_select = 1'b1;
  ahb_foreign_pct = 30;
  for (int i = 0; i < 8; i++) begin
    ids.push_back(ahb_submit(1'b1, 12'((9 + i) * 4), $urandom));
    ids.push_back(ahb_submit(1'b0, 12'((9 + i) * 4), '0));
  end
  ids.push_back(ahb_submit(1'b1, 12'h020, 32'h1, 3'b000));
  ids.push_back(ahb_submit(1'b0, REG_STATUS, '0));
  foreach (ids[i]) begin
    ahb_wait(ids[i], status, data);
    if (status != (i == 16 ? AHB_ERROR : AHB_OKAY))
      fail($sformatf("pipelined transfer %0d ended %s", i, status.name()));
  end
  ahb_pipelined = 1'b0;
  ahb_idle_select = 1'b0;

  note("IDLE and BUSY with the slave selected take nothing, a lone SEQ is served");
  ids.delete();
  ids.push_back(ahb_submit(1'b1, 12'h000, 32'h0000_ffff, 3'b010, 2'b00));
  ids.push_back(ahb_submit(1'b1, REG_DENIED, 32'h0000_ffff, 3'b010, 2'b01));
  ids.push_back(ahb_submit(1'b1, REG_FLUSH, 32'h1, 3'b010, 2'b00));
  ids.push_back(ahb_submit(1'b0, REG_STATUS, '0));
  ids.push_back(ahb_submit(1'b0, 12'h010, '0, 3'b010, 2'b11));
  foreach (ids[i]) begin
    ahb_wait(ids[i], status, data);
    if (status != AHB_OKAY)
      fail($sformatf("transfer %0d ended %s", i, status.name()));
  end
  check_owners();
  ahb_foreign_pct = 0;

  note("ports follow the table as written");
  set_owners(0, 31, 16'h0000);
  set_owner(3, 16'h00f0);
  set_owner(4, 16'h0f00);
  for (int p = 0; p < PORTS; p++)
    for (int i = 0; i < 4; i++)
      port_script[p].push_back(request(i % 2 == 0, 3 + i / 2, 16 * (i / 2) + p, {$urandom, $urandom}));
  wait_ports_idle();
  check_denied();

  note("every transfer ends ERROR while the core is in reset");
  fork
    core_reset(80);
  join_none
  wait_cycles(RESET_QUIET_EDGE);
  wait_hclk(4);
  reg_read(REG_STATUS, data, AHB_ERROR);
  reg_write(12'h00c, 32'h0000_ffff, AHB_ERROR);
  reg_read(REG_DENIED, data, AHB_ERROR);
  reg_write(REG_FLUSH, 32'h1, AHB_ERROR);
  wait_core_up();
  check_owners();
  check_denied();
  read_status(data);
endtask

// REGISTER CROSSING UNDER RESETS
// Trial d pulls ahb_hresetn low for one hclk edge, d edges after the raise edge
// of a write, and starts the next write at the first edge with ahb_hresetn high.
task automatic ahb_reset_after_raise(int d, int shift, int first, int second);
  ahb_status_t status;
  logic [31:0] data;
  logic [15:0] old_value = owner_mask[first];
  logic [15:0] value;
  logic [15:0] follow_value;
  int          id;
  int          follow;

  do
    value = 16'($urandom);
  while (value == old_value);
  do
    follow_value = 16'($urandom);
  while (follow_value == owner_mask[second]);

  // an idle crossing puts the raise edge at A0 + 1
  wait_hclk(12 + shift);
  #0.1;
  id = ahb_submit(1'b1, 12'(first * 4), {16'h0, value});
  @(posedge hclk);
  #0.1;
  if (!(ahb_addr_busy && ahb_addr_item.id == id))
    fail("bench: the write did not start its address phase at the next hclk edge");

  // ahb_hresetn is sampled low first at the edge d + 2 after the address edge
  repeat (d)
    @(posedge hclk);
  #0.1;
  ahb_reset_request = 1'b1;
  @(posedge hclk);
  #0.1;
  follow = ahb_submit(1'b1, 12'(second * 4), {16'h0, follow_value});
  ahb_reset_request = 1'b0;

  ahb_wait(follow, status, data);
  if (status != AHB_OKAY)
    fail($sformatf("write at the first edge after a one-edge AHB reset ended %s", status.name()));
  else if (ahb_waits[follow] < 4 || ahb_waits[follow] > 8)
    fail($sformatf("first write after an AHB reset took %0d wait states", ahb_waits[follow]));
  if (ahb_status[id] == AHB_ERROR || (d < 3 && ahb_status[id] != AHB_ABORTED))
    fail($sformatf("write met by an AHB reset %0d edges after its raise edge ended %s", d, ahb_status[id].name()));

  reg_read(12'(second * 4), data);
  if (data[15:0] != follow_value)
    fail($sformatf("OWNER_%0d reads %h after the write of %h that followed an AHB reset", second, data[15:0], follow_value));
  reg_read(12'(first * 4), data);
  if (d == 0 && data[15:0] != old_value)
    fail($sformatf("OWNER_%0d reads %h, a write whose raise edge met ahb_hresetn low took effect", first, data[15:0]));
  if (d > 0 && data[15:0] != value)
    fail($sformatf("OWNER_%0d reads %h, a write raised %0d edges before ahb_hresetn fell was not done whole",
                   first, data[15:0], d));
endtask

task automatic test_crossing();
  ahb_status_t status;
  logic [31:0] data;
  cycle_limit = cycle + 30000;
  set_exact_model(1'b0);

  // Whether the acknowledge reaches hclk one edge before the next write can be
  // raised depends on the phase of the two clocks. Each hclk of delay moves that
  // phase by 624 ps, so the trials at d = 1 step through it.
  note("one-edge AHB resets at every point of a write handshake");
  for (int k = 0; k < 40; k++)
    ahb_reset_after_raise(k < 16 ? k % 8 : 1, k % 6, k % 8, 8 + (k + 3) % 8);

  note("the same on reads, then on back-to-back transfers");
  for (int k = 0; k < 8; k++) begin
    int id = ahb_submit(1'b0, 12'(4 * k), '0);
    int follow;
    wait_hclk(2 + k % 4);
    ahb_reset_request = 1'b1;
    @(posedge hclk);
    #0.1;
    follow = ahb_submit(1'b0, 12'(4 * (8 + k)), '0);
    ahb_reset_request = 1'b0;
    ahb_wait(follow, status, data);
    if (status != AHB_OKAY || ahb_waits[follow] > 8)
      fail($sformatf("read after an AHB reset ended %s after %0d wait states", status.name(), ahb_waits[follow]));
  end
  ahb_pipelined = 1'b1;
  for (int k = 0; k < 8; k++) begin
    int ids [$];
    for (int i = 0; i < 4; i++)
      ids.push_back(ahb_submit(1'b1, 12'(4 * (16 + (k + i) % 8)), $urandom));
    wait_hclk(3 + 2 * k);
    ahb_reset_request = 1'b1;
    @(posedge hclk);
    #0.1;
    ahb_reset_request = 1'b0;
    foreach (ids[i])
      ahb_wait(ids[i], status, data);
    check_owners();
  end
  ahb_pipelined = 1'b0;

  note("core resets that overlap AHB resets");
  for (int k = 0; k < 8; k++) begin
    realtime t0 = $realtime;
    int      id = ahb_submit(1'b1, 12'(4 * (24 + k)), $urandom);
    wait_hclk(1 + k % 3);
    fork
      core_reset(4 + k);
    join_none
    wait_cycles(k);
    ahb_reset_request = 1'b1;
    wait_hclk(1 + k % 2);
    ahb_reset_request = 1'b0;
    while (core_fall_time < t0)
      @(posedge clk_core);
    wait_core_up();
    wait_hclk(4);
    check_owners();
    reg_write(12'(4 * (24 + k)), 32'h0000_00ff << k);
    reg_read(12'(4 * (24 + k)), data);
  end

  note("transfers straight after core_ready rises");
  for (int k = 0; k < 10; k++) begin
    realtime t0 = $realtime;
    int      ids [$];
    fork
      core_reset(4 + k % 4);
    join_none
    while (core_fall_time < t0)
      @(posedge clk_core);
    while (!core_up)
      @(posedge clk_core);
    repeat (k % 5)
      @(posedge hclk);
    ahb_pipelined = k % 2;
    for (int i = 0; i < 6; i++) begin
      ids.push_back(ahb_submit(1'b1, 12'(4 * ((3 * k + i) % 32)), $urandom));
      ids.push_back(ahb_submit(1'b0, 12'(4 * ((3 * k + i) % 32)), '0));
    end
    ids.push_back(ahb_submit(1'b0, REG_STATUS, '0));
    foreach (ids[i])
      ahb_wait(ids[i], status, data);
    ahb_pipelined = 1'b0;
    wait_hclk(4);
    check_owners();
    check_denied();
  end

  // The clear edge sits somewhere inside the AHB write, so the sweep can only
  // hope to hit the same cycle and checks what either order allows.
  note("denials swept across a DENIED clear");
  wait_core_up();
  set_owner(31, 16'h0000);
  for (int k = 0; k < 24; k++) begin
    int id;
    port_script[2].push_back(request(1'b0, 31, k));
    wait_ports_idle();
    id = ahb_submit(1'b1, REG_DENIED, 32'h0000_0004);
    port_script[2].push_back(request(k % 2, 31, k, {$urandom, $urandom}, k));
    wait_ports_idle();
    while (ahb_status[id] == AHB_PENDING)
      @(posedge hclk);
    check_denied();
  end
endtask

// DESCRIPTOR DISPATCH, FLUSH AND FAULT CASES
task automatic wait_finished(int tag, int limit, string what);
  longint start = cycle;
  while (!desc_finished[tag] && cycle < start + limit)
    @(posedge clk_core);
  if (!desc_finished[tag])
    fail($sformatf("descriptor %0d (%s) not complete after %0d cycles", tag, what, limit));
endtask

task automatic wait_held_bursts(int count, bit write, int limit, string what);
  longint start = cycle;
  while ((write ? response_bursts.size() : read_bursts.size()) < count && cycle < start + limit)
    @(posedge clk_core);
  if ((write ? response_bursts.size() : read_bursts.size()) < count)
    fail($sformatf("bench: only %0d bursts held for %s", write ? response_bursts.size() : read_bursts.size(), what));
endtask

task automatic wait_mmu_requests(logic [27:0] vpn, int count, int limit);
  longint start = cycle;
  while (mmu_request_count(vpn) < count && cycle < start + limit)
    @(posedge clk_core);
  if (mmu_request_count(vpn) < count)
    fail($sformatf("page %h requested %0d times, expected %0d by now", vpn, mmu_request_count(vpn), count));
endtask

function automatic bit mmu_outstanding(logic [27:0] vpn);
  foreach (mmu_pending[i])
    if (mmu_pending[i].vpn == vpn)
      return 1'b1;
  return 1'b0;
endfunction

task automatic wait_mmu_answered(logic [27:0] vpn);
  while (mmu_outstanding(vpn))
    @(posedge clk_core);
  wait_cycles(20);
endtask

task automatic test_dispatch();
  logic [31:0] status;
  cycle_limit = cycle + 80000;
  set_exact_model(1'b0);
  set_owners(0, 31, 16'hffff);
  mmu_latency_min = 2;
  mmu_latency_max = 8;
  map_range(28'h00d0000, 4);
  preload_beats(8 * 512, 256);

  note("two writers held on their responses, then a read resumes beside two more writers");
  for (int trial = 0; trial < 3; trial++) begin
    logic [27:0] shared = 28'h00d0010 + 28'(trial);
    int          order [3];
    int          reader = 170 + 10 * trial;
    case (trial)
      0: order = '{0, 1, 2};
      1: order = '{2, 0, 1};
      default: order = '{0, 2, 1};
    endcase
    map_range(shared, 1);
    axi_hold_b = 1'b1;
    axi_b_budget = 0;
    submit(descriptor(1'b1, 171 + 10 * trial, {28'h00d0000, 12'h000}, 8, 4, 24'h100, 8 * 512, 8));
    submit(descriptor(1'b1, 172 + 10 * trial, {28'h00d0001, 12'h000}, 8, 4, 24'h100, 8 * 512 + 32, 8));
    wait_held_bursts(4, 1'b1, 3000, "the first two writers");
    mmu_hold_vpn[shared] = 1'b1;
    foreach (order[i])
      case (order[i])
        0: submit(descriptor(1'b1, 173 + 10 * trial, {shared, 12'h000}, 8, 4, 24'h100, 8 * 512 + 64, 8));
        1: submit(descriptor(1'b1, 174 + 10 * trial, {shared, 12'h400}, 8, 4, 24'h100, 8 * 512 + 96, 8));
        default: submit(descriptor(1'b0, reader, {shared, 12'h800}, 16, 1, 24'h0, (9 + trial) * 512, 0));
      endcase
    wait_mmu_requests(shared, 1, 2000);
    while (desc_script.size() > 0 || desc_offering)
      @(posedge clk_core);
    wait_cycles(40);
    mmu_hold_vpn.delete(shared);
    wait_finished(reader, 3000, "a read beside four waiting writers");
    axi_hold_b = 1'b0;
    wait_dma_idle();
    verify_beats((9 + trial) * 512, 16);
  end

  note("a flush between the MMU answer and the next burst of its waiter");
  begin
    logic [27:0] page = 28'h00d0020;
    map_range(page, 1);
    mmu_hold_vpn[page] = 1'b1;
    submit(descriptor(1'b0, 200, {page, 12'h000}, 32, 1, 24'h0, 12 * 512, 0));
    wait_mmu_requests(page, 1, 2000);
    axi_hold_b = 1'b1;
    axi_b_budget = 0;
    for (int i = 0; i < 4; i++)
      submit(descriptor(1'b1, 201 + i, {28'h00d0000 + 28'(i), 12'h800}, 8, 4, 24'h100, 8 * 512 + 32 * i, 8));
    wait_held_bursts(8, 1'b1, 3000, "four writers");
    map_range(page, 1);
    mmu_hold_vpn.delete(page);
    wait_mmu_answered(page);
    if (desc_issued[200] != 0)
      fail("bench: the waiter found a free mover, so the flush did not fall before its burst");
    flush_tlb();
    axi_hold_b = 1'b0;
    wait_finished(200, 3000, "the waiter after the flush");
    if (mmu_request_count(page) != 2)
      fail($sformatf("page answered before a flush was requested %0d times, expected twice", mmu_request_count(page)));
    wait_dma_idle();
    wait_flush_idle(6);
    verify_beats(12 * 512, 32);
  end

  note("a flush while an MMU request is out and a write burst is in flight");
  begin
    logic [27:0] page = 28'h00d0030;
    map_range(page, 1);
    axi_hold_b = 1'b1;
    axi_b_budget = 0;
    submit(descriptor(1'b1, 210, {28'h00d0000, 12'h000}, 16, 1, 24'h0, 8 * 512, 0));
    wait_held_bursts(1, 1'b1, 2000, "the write before the flush");
    mmu_hold_vpn[page] = 1'b1;
    submit(descriptor(1'b0, 211, {page, 12'h000}, 16, 1, 24'h0, 13 * 512, 0));
    wait_mmu_requests(page, 1, 2000);
    flush_tlb();
    read_status(status);
    if (!status[1])
      fail("flush busy reads 0 while a write burst from before the flush waits for its response");
    mmu_hold_vpn.delete(page);
    wait_mmu_requests(page, 2, 2000);
    if (mmu_request_ids[page].size() >= 2 && mmu_request_ids[page][1] != mmu_request_ids[page][0])
      fail($sformatf("stale entry %0d asked again under id %0d", mmu_request_ids[page][0], mmu_request_ids[page][1]));
    read_status(status);
    if (!status[1])
      fail("flush busy fell before the marked write burst ended");
    axi_hold_b = 1'b0;
    wait_dma_idle();
    wait_flush_idle(6);
    verify_beats(13 * 512, 16);
  end

  note("two flushes over one burst, and flush busy falls when it ends");
  axi_hold_b = 1'b1;
  axi_b_budget = 0;
  submit(descriptor(1'b1, 215, {28'h00d0001, 12'h800}, 16, 1, 24'h0, 8 * 512 + 16, 0));
  wait_held_bursts(1, 1'b1, 2000, "the burst under two flushes");
  flush_tlb();
  flush_tlb();
  read_status(status);
  if (!status[1])
    fail("flush busy reads 0 after two flushes over a burst in flight");
  axi_hold_b = 1'b0;
  while (response_bursts.size() > 0)
    @(posedge clk_core);
  wait_cycles(3);
  read_status(status);
  if (status[1])
    fail("flush busy still set after the only marked burst ended");
  wait_dma_idle();

  note("rows that run from a mapped page into a faulting one");
  for (int dir = 0; dir < 2; dir++) begin
    logic [27:0] mapped = 28'h00d0040 + 28'(2 * dir);
    int          tag = 220 + dir;
    map_range(mapped, 1);
    unmap_page(mapped + 28'h1);
    if (dir == 0)
      axi_hold_r = 1'b1;
    else
      axi_hold_b = 1'b1;
    axi_r_budget = 0;
    axi_b_budget = 0;
    submit(descriptor(dir, tag, {mapped, 12'he00}, 64, 1, 24'h0, dir ? 8 * 512 : 14 * 512, 0));
    wait_mmu_requests(mapped + 28'h1, 1, 2000);
    wait_mmu_answered(mapped + 28'h1);
    if (desc_issued[tag] != 1)
      fail($sformatf("bench: %0d bursts of the faulting row issued, expected the first alone", desc_issued[tag]));
    if (desc_seen[tag])
      fail("a descriptor completed while its burst before the fault was in flight");
    axi_hold_r = 1'b0;
    axi_hold_b = 1'b0;
    wait_finished(tag, 2000, "a row into a faulting page");
  end
  wait_dma_idle();

  note("two writers with one AW held while the other is taken");
  map_range(28'h00d0050, 9);
  for (int k = 0; k < 6; k++) begin
    axi_aw_stall = 2 + 3 * k;
    submit(descriptor(1'b1, 230 + 2 * k, {28'h00d0050 + 28'(k % 4), 12'hc00}, 48, 2, 24'h1000, 8 * 512, 48));
    submit(descriptor(1'b1, 231 + 2 * k, {28'h00d0054 + 28'(k % 4), 12'h400}, 40, 2, 24'h1000, 8 * 512 + 120, 40));
    wait_finished(230 + 2 * k, 4000, "a writer under AW stalls");
    wait_finished(231 + 2 * k, 4000, "a writer under AW stalls");
  end
  axi_aw_stall = 0;
  wait_dma_idle();

  note("a column walk with a 16 KB stride, every page in one TLB set");
  begin
    logic [27:0] base = 28'h00d1000;
    for (int k = 0; k < 8; k++)
      map_range(base + 28'(4 * k), 1);
    mmu_latency_min = 60;
    mmu_latency_max = 150;
    for (int d = 0; d < 4; d++)
      submit(descriptor(1'b0, 240 + d, {base, 12'(d * 256)}, 4, 8, 24'h4000, (9 + d) * 512, 4));
    for (int d = 0; d < 2; d++)
      submit(descriptor(1'b1, 244 + d, {base, 12'h800 + 12'(d * 256)}, 4, 8, 24'h4000, 8 * 512 + 128 + 32 * d, 4));
    for (int d = 0; d < 6; d++)
      wait_finished(240 + d, 20000, "a column walk");
    wait_dma_idle();
    for (int k = 0; k < 8; k++)
      if (mmu_request_count(base + 28'(4 * k)) > 6)
        fail($sformatf("page %h of the column walk requested %0d times by six descriptors", base + 28'(4 * k),
                       mmu_request_count(base + 28'(4 * k))));
    mmu_latency_min = 2;
    mmu_latency_max = 8;
    for (int d = 0; d < 4; d++)
      verify_beats((9 + d) * 512, 32);
  end

  note("a read and a write descriptor on one bank pair while a port writes the even bank");
  preload_beats(256, 64);
  map_range(28'h00d0060, 2);
  for (int trial = 0; trial < 2; trial++) begin
    for (int i = 0; i < 300; i++)
      port_script[trial].push_back(request(1'b1, 0, 400 + i % 100, {$urandom, $urandom}, 1));
    r_stall_max = 0;
    wait_cycles(10);
    submit(descriptor(1'b0, 250 + 2 * trial, {28'h00d0060 + 28'(trial), 12'h000}, 128, 1, 24'h0, 0, 0));
    submit(descriptor(1'b1, 251 + 2 * trial, {28'h00d0061 - 28'(trial), 12'h800}, 64, 1, 24'h0, 256, 0));
    wait_finished(250 + 2 * trial, 3000, "memory to bank beside a port");
    wait_finished(251 + 2 * trial, 3000, "bank to memory beside a port");
    if (r_stall_max > 64)
      fail($sformatf("AXI R held %0d cycles by a bank pair shared with a port", r_stall_max));
    wait_ports_idle();
    wait_dma_idle();
    verify_beats(0, 128);
  end
endtask
