// PORT REQUESTS
typedef struct {
  bit          write;
  int          bank;
  int          addr;
  logic [63:0] wdata;
  int          gap;                      // idle cycles before the request is offered
} port_request_t;

typedef enum int {EXPECT_DATA, EXPECT_ZERO, EXPECT_EITHER, EXPECT_ANY} expect_kind_t;

typedef struct {
  expect_kind_t kind;
  logic [63:0]  data;
  int           bank;
  int           addr;
  longint       accept_cycle;
  longint       due_cycle;               // sampling edge of the response, 0 when only the order is known
  int unsigned  version;
  bit           learn;
  bit           denied;
  bit           old_owned;               // ownership before a change in progress
  int           change;
  bit           late_reported;
} port_expect_t;

typedef struct {
  bit          valid;
  bit          write;
  int          bank;
  int          addr;
  logic [63:0] wdata;
  bit          owned;
  longint      accept_cycle;
} port_slot_t;

port_request_t port_script [PORTS][$];
port_request_t port_offer [PORTS];
bit            port_offering [PORTS];
int            port_idle_left [PORTS];
bit            port_hold_in_reset [PORTS];
bit            port_through_reset [PORTS];     // keep offering new requests while the core is in reset
port_expect_t  port_expect [PORTS][$];
longint        port_accepts [PORTS];
longint        port_last_accept [PORTS];
longint        port_accepts_total = 0;

// RANDOM TRAFFIC
bit            traffic_on [PORTS];
int            traffic_read_pct = 50;
int            traffic_idle_pct = 0;
int            traffic_banks [$];
bit            traffic_rotate = 1'b0;
int            traffic_step [PORTS];
int            traffic_span = 32;        // words of each port in a bank, at addr[3:0] = port
bit            traffic_shared = 1'b0;    // any word, for the exact model only

// CYCLE MODEL OF THE PORT REGISTERS AND BANK ARBITERS
bit            exact_model = 1'b1;
bit            model_ready_valid = 1'b0;
port_slot_t    input_slot [PORTS];
port_slot_t    skid_slot [PORTS];
int            rr_pointer [BANKS];
bit            pointer_known [BANKS];
longint        port_grant_cycle [PORTS][$];   // edges at which granted writes left, for tests

// SHADOW OF THE BANKS
logic [63:0]   shadow [BANKS][WORDS];
bit            shadow_known [BANKS][WORDS];
int unsigned   shadow_version [BANKS][WORDS];
int            shadow_flux [BANKS][WORDS];    // memory-to-bank descriptors in flight
bit            shadow_contested [BANKS][WORDS];
int            dma_bank_busy [BANKS];

// OWNERSHIP AND DENIAL
logic [15:0]   owner_mask [BANKS];
logic [15:0]   owner_next [BANKS];
bit            owner_changing [BANKS];
int            owner_change [BANKS];
longint        switch_old_last [BANKS];
longint        switch_new_first [BANKS];
logic [15:0]   denied_sure = '0;
logic [15:0]   denied_maybe = '0;
int            denied_pending [PORTS];
longint        denied_write_due [PORTS][$];
longint        denied_unsure_due [PORTS][$];   // writes accepted while their ownership changed
longint        denied_last_accept [PORTS];

// CHECK COUNTS
longint        reads_compared = 0;
longint        reads_zero = 0;

// LATENCY STATISTICS
bit            latency_window = 1'b0;
int            latency_max = 0;
longint        latency_reads = 0;

// CAPTURED READS
typedef struct {
  int          port;
  int          bank;
  int          addr;
  longint      accept_cycle;
  logic [63:0] data;
} capture_t;

bit            capture_on = 1'b0;
capture_t      captured [$];

// RESPONSE LOG
bit            response_log_on = 1'b0;
int            response_log_bank = 0;
longint        response_log_cycle [$];
int            response_log_port [$];

// OWNERSHIP MODEL
function automatic void owner_lookup(int p, int b, output bit owned, output bit ambiguous);
  owned = owner_mask[b][p];
  ambiguous = owner_changing[b] && (owner_mask[b][p] != owner_next[b][p]);
endfunction

function automatic void owner_begin(int b, logic [15:0] value);
  owner_changing[b] = 1'b1;
  owner_next[b] = value;
  owner_change[b]++;
  switch_old_last[b] = -1;
  switch_new_first[b] = 64'h7fff_ffff_ffff_ffff;
endfunction

function automatic void owner_commit(int b);
  owner_mask[b] = owner_next[b];
  owner_changing[b] = 1'b0;
endfunction

function automatic void owner_cancel(int b);
  owner_changing[b] = 1'b0;
endfunction

// A change caught by an AHB reset is settled by reading the register back.
function automatic void owner_resolve(int b, logic [15:0] value);
  if (owner_changing[b]) begin
    if (value != owner_mask[b] && value != owner_next[b])
      fail($sformatf("OWNER_%0d reads %h, neither the old %h nor the new %h", b, value, owner_mask[b], owner_next[b]));
    owner_mask[b] = value;
    owner_changing[b] = 1'b0;
  end else if (value != owner_mask[b]) begin
    fail($sformatf("OWNER_%0d reads %h, expected %h", b, value, owner_mask[b]));
  end
endfunction

// DENIAL MODEL
function automatic void denial_accepted(int p, bit write);
  denied_maybe[p] = 1'b1;
  denied_last_accept[p] = cycle;
  if (write)
    denied_write_due[p].push_back(cycle + 4);
  else
    denied_pending[p]++;
endfunction

task automatic denied_tick();
  for (int p = 0; p < PORTS; p++)
    while (denied_write_due[p].size() > 0 && denied_write_due[p][0] <= cycle) begin
      void'(denied_write_due[p].pop_front());
      denied_sure[p] = 1'b1;
    end
  for (int p = 0; p < PORTS; p++)
    while (denied_unsure_due[p].size() > 0 && denied_unsure_due[p][0] <= cycle) begin
      void'(denied_unsure_due[p].pop_front());
      denied_pending[p]--;
    end
endtask

function automatic void denied_check(logic [31:0] value, logic [15:0] sure_at_start);
  if (value[31:16] != '0)
    fail($sformatf("DENIED reads %h, bits 31:16 must be zero", value));
  if ((value[15:0] & sure_at_start) != sure_at_start)
    fail($sformatf("DENIED reads %h, but ports %h were denied before the read", value, sure_at_start));
  if ((value[15:0] & ~(denied_sure | denied_maybe)) != '0)
    fail($sformatf("DENIED reads %h, ports %h made no denied request", value, value[15:0] & ~(denied_sure | denied_maybe)));
  denied_sure |= value[15:0];
  for (int p = 0; p < PORTS; p++)
    if (!value[p] && denied_pending[p] == 0 && denied_write_due[p].size() == 0)
      denied_maybe[p] = 1'b0;
endfunction

function automatic void denied_cleared(logic [15:0] clear, longint start_cycle);
  for (int p = 0; p < PORTS; p++)
    if (clear[p]) begin
      denied_sure[p] = 1'b0;
      denied_maybe[p] = denied_last_accept[p] >= start_cycle || denied_pending[p] > 0 || denied_write_due[p].size() > 0;
    end
endfunction

// SHADOW ACCESS
function automatic void shadow_write(int b, int a, logic [63:0] data);
  shadow[b][a] = data;
  shadow_known[b][a] = 1'b1;
  shadow_version[b][a]++;
  if (shadow_flux[b][a] > 0)
    shadow_contested[b][a] = 1'b1;
endfunction

function automatic void shadow_forget(int b, int a);
  shadow_known[b][a] = 1'b0;
  shadow_version[b][a]++;
endfunction

function automatic void shadow_forget_all();
  for (int b = 0; b < BANKS; b++)
    for (int a = 0; a < WORDS; a++) begin
      shadow_known[b][a] = 1'b0;
      shadow_version[b][a]++;
      shadow_flux[b][a] = 0;
      shadow_contested[b][a] = 1'b0;
    end
endfunction

// Expected response of a read that reaches its bank now.
function automatic port_expect_t read_expect(int p, int b, int a, longint accept_cycle);
  port_expect_t e;
  e = '{kind: EXPECT_ANY, default: 0};
  e.bank = b;
  e.addr = a;
  e.accept_cycle = accept_cycle;
  e.version = shadow_version[b][a];
  if (shadow_flux[b][a] > 0 || !shadow_known[b][a]) begin
    e.kind = EXPECT_ANY;
    e.learn = shadow_flux[b][a] == 0;
  end else begin
    e.kind = EXPECT_DATA;
    e.data = shadow[b][a];
  end
  return e;
endfunction

function automatic port_expect_t denied_expect(int b, int a, longint accept_cycle);
  port_expect_t e;
  e = '{kind: EXPECT_ZERO, default: 0};
  e.bank = b;
  e.addr = a;
  e.accept_cycle = accept_cycle;
  e.denied = 1'b1;
  return e;
endfunction

// EXACT MODEL STEP
// Follows the input and skid registers and the round robin of every bank as the
// interface fixes them. Banks that DMA may use are left to the loose checks.
task automatic model_step(logic [15:0] ready_now);
  bit     leaves [PORTS];
  int     winner;

  for (int p = 0; p < PORTS; p++) begin
    leaves[p] = 1'b0;
    if (model_ready_valid && ready_now[p] != !skid_slot[p].valid)
      fail($sformatf("port %0d acc_req_ready is %b, the flow control gives %b", p, ready_now[p], !skid_slot[p].valid));
  end

  // arbitration of the cycle that ends at this edge
  for (int b = 0; b < BANKS; b++) begin
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      if (input_slot[p].valid && input_slot[p].owned && input_slot[p].bank == b)
        count++;
    if (count == 0)
      continue;
    if (dma_bank_busy[b] > 0)
      fail($sformatf("bench: port request on bank %0d while DMA uses it, in the exact model", b));
    if (!pointer_known[b] && count > 1)
      fail($sformatf("bench: bank %0d has %0d requesters and an unknown pointer", b, count));
    winner = -1;
    for (int k = 0; k < PORTS + 1 && winner < 0; k++) begin
      int candidate = (rr_pointer[b] + k) % (PORTS + 1);
      if (candidate < PORTS && input_slot[candidate].valid && input_slot[candidate].owned && input_slot[candidate].bank == b)
        winner = candidate;
    end
    rr_pointer[b] = (winner + 1) % (PORTS + 1);
    pointer_known[b] = 1'b1;
    leaves[winner] = 1'b1;
    if (input_slot[winner].write) begin
      shadow_write(b, input_slot[winner].addr, input_slot[winner].wdata);
      port_grant_cycle[winner].push_back(cycle);
    end else begin
      port_expect_t e;
      e = read_expect(winner, b, input_slot[winner].addr, input_slot[winner].accept_cycle);
      e.due_cycle = cycle + LATENCY;
      port_expect[winner].push_back(e);
    end
  end

  // denied requests leave without arbitration
  for (int p = 0; p < PORTS; p++)
    if (input_slot[p].valid && !input_slot[p].owned) begin
      leaves[p] = 1'b1;
      if (!input_slot[p].write) begin
        port_expect_t e;
        e = denied_expect(input_slot[p].bank, input_slot[p].addr, input_slot[p].accept_cycle);
        e.due_cycle = cycle + LATENCY;
        port_expect[p].push_back(e);
      end
    end

  // register moves and acceptance
  for (int p = 0; p < PORTS; p++) begin
    if (leaves[p]) begin
      input_slot[p] = skid_slot[p];
      skid_slot[p].valid = 1'b0;
    end
    if (port_offering[p] && ready_now[p]) begin
      port_slot_t slot;
      bit owned;
      bit ambiguous;
      owner_lookup(p, port_offer[p].bank, owned, ambiguous);
      if (ambiguous)
        fail($sformatf("bench: port %0d request to bank %0d while its ownership changes, in the exact model", p, port_offer[p].bank));
      slot.valid = 1'b1;
      slot.write = port_offer[p].write;
      slot.bank = port_offer[p].bank;
      slot.addr = port_offer[p].addr;
      slot.wdata = port_offer[p].wdata;
      slot.owned = owned;
      slot.accept_cycle = cycle;
      if (!owned)
        denial_accepted(p, slot.write);
      port_offering[p] = 1'b0;
      port_accepts[p]++;
      port_accepts_total++;
      port_last_accept[p] = cycle;
      if (!input_slot[p].valid)
        input_slot[p] = slot;
      else if (!skid_slot[p].valid)
        skid_slot[p] = slot;
      else
        fail($sformatf("port %0d took a request with its input and skid registers full", p));
    end
  end
  model_ready_valid = 1'b1;
endtask

// LOOSE STEP
// Only the order of each port is known. Tests keep to their own words or drain first.
task automatic loose_step(logic [15:0] ready_now);
  for (int p = 0; p < PORTS; p++) begin
    if (!(port_offering[p] && ready_now[p]))
      continue;
    begin
      port_request_t r = port_offer[p];
      bit owned;
      bit ambiguous;
      owner_lookup(p, r.bank, owned, ambiguous);
      port_offering[p] = 1'b0;
      port_accepts[p]++;
      port_accepts_total++;
      port_last_accept[p] = cycle;
      if (ambiguous) begin
        denied_maybe[p] = 1'b1;
        denied_last_accept[p] = cycle;
        if (r.write) begin
          shadow_forget(r.bank, r.addr);
          denied_pending[p]++;
          denied_unsure_due[p].push_back(cycle + 4);
        end else begin
          port_expect_t e = read_expect(p, r.bank, r.addr, cycle);
          e.kind = e.kind == EXPECT_DATA ? EXPECT_EITHER : EXPECT_ANY;
          e.learn = 1'b0;
          e.old_owned = owner_mask[r.bank][p];
          e.change = owner_change[r.bank];
          port_expect[p].push_back(e);
        end
      end else if (!owned) begin
        denial_accepted(p, r.write);
        if (!r.write)
          port_expect[p].push_back(denied_expect(r.bank, r.addr, cycle));
      end else if (r.write) begin
        shadow_write(r.bank, r.addr, r.wdata);
      end else begin
        port_expect[p].push_back(read_expect(p, r.bank, r.addr, cycle));
      end
    end
  end
endtask

function automatic void set_exact_model(bit on);
  for (int p = 0; p < PORTS; p++)
    if (input_slot[p].valid || skid_slot[p].valid || port_offering[p])
      fail("bench: model switched with port requests in flight");
  if (on && !exact_model) begin
    for (int b = 0; b < BANKS; b++)
      pointer_known[b] = 1'b0;
    model_ready_valid = 1'b0;
  end
  exact_model = on;
endfunction

// RESPONSES
task automatic port_responses(logic [15:0] rsp_now);
  for (int p = 0; p < PORTS; p++) begin
    logic [63:0]  data = acc_rsp_rdata[p*64 +: 64];
    port_expect_t e;
    int           latency;
    bit           have = port_expect[p].size() > 0;

    if (have && port_expect[p][0].due_cycle != 0 && port_expect[p][0].due_cycle < cycle && !port_expect[p][0].late_reported) begin
      fail($sformatf("port %0d read of bank %0d word %0d accepted at cycle %0d did not return at cycle %0d",
                     p, port_expect[p][0].bank, port_expect[p][0].addr, port_expect[p][0].accept_cycle, port_expect[p][0].due_cycle));
      port_expect[p][0].late_reported = 1'b1;
    end
    if (!rsp_now[p]) begin
      if (data != '0)
        fail($sformatf("port %0d acc_rsp_rdata is %h while acc_rsp_valid is low", p, data));
      continue;
    end
    if (!have) begin
      fail($sformatf("port %0d returned %h with no read outstanding", p, data));
      continue;
    end
    e = port_expect[p].pop_front();
    latency = int'(cycle - e.accept_cycle) - 1;
    if (e.due_cycle != 0 && e.due_cycle != cycle && !e.late_reported)
      fail($sformatf("port %0d read accepted at cycle %0d returned at cycle %0d, the model gives %0d", p, e.accept_cycle, cycle, e.due_cycle));
    if (e.due_cycle == 0 && latency < LATENCY)
      fail($sformatf("port %0d read returned after %0d cycles, less than the return latency", p, latency));
    if (e.due_cycle == 0 && latency > LATENCY + 120)
      fail($sformatf("port %0d read took %0d cycles", p, latency));
    if (latency_window && e.accept_cycle > 0) begin
      latency_reads++;
      if (latency > latency_max)
        latency_max = latency;
    end
    if (capture_on) begin
      capture_t c;
      c.port = p;
      c.bank = e.bank;
      c.addr = e.addr;
      c.accept_cycle = e.accept_cycle;
      c.data = data;
      captured.push_back(c);
    end
    if (response_log_on && e.bank == response_log_bank) begin
      response_log_cycle.push_back(cycle);
      response_log_port.push_back(p);
    end
    if (e.denied) begin
      if (denied_pending[p] > 0)
        denied_pending[p]--;
      denied_sure[p] = 1'b1;
    end
    case (e.kind)
      EXPECT_DATA: begin
        reads_compared++;
        if (data !== e.data)
          fail($sformatf("port %0d read of bank %0d word %0d returned %h, expected %h", p, e.bank, e.addr, data, e.data));
      end
      EXPECT_ZERO: begin
        reads_zero++;
        if (data !== '0)
          fail($sformatf("port %0d denied read of bank %0d word %0d returned %h, expected zero", p, e.bank, e.addr, data));
      end
      EXPECT_EITHER: begin
        bit served = data == e.data;
        if (data !== '0 && !served)
          fail($sformatf("port %0d read of bank %0d word %0d during an ownership change returned %h, expected %h or zero", p, e.bank, e.addr, data, e.data));
        else if (e.data != '0 && e.change == owner_change[e.bank]) begin
          if (served == e.old_owned) begin
            if (e.accept_cycle > switch_old_last[e.bank])
              switch_old_last[e.bank] = e.accept_cycle;
          end else if (e.accept_cycle < switch_new_first[e.bank]) begin
            switch_new_first[e.bank] = e.accept_cycle;
          end
          if (switch_old_last[e.bank] >= switch_new_first[e.bank])
            fail($sformatf("bank %0d: a request accepted at cycle %0d saw the old mask after one at cycle %0d saw the new",
                           e.bank, switch_old_last[e.bank], switch_new_first[e.bank]));
          if (!served) begin
            denied_sure[p] = 1'b1;
          end
        end
      end
      default:
        if (e.learn && shadow_version[e.bank][e.addr] == e.version) begin
          shadow[e.bank][e.addr] = data;
          shadow_known[e.bank][e.addr] = 1'b1;
        end
    endcase
  end
endtask

// PORT SAMPLING
task automatic port_sample();
  logic [15:0] ready_now = acc_req_ready;
  if (!core_judged()) begin
    for (int p = 0; p < PORTS; p++)
      if (port_offering[p] && ready_now[p] && !port_hold_in_reset[p])
        port_offering[p] = 1'b0;
    return;
  end
  if (reset_active) begin
    for (int p = 0; p < PORTS; p++)
      if (port_offering[p] && ready_now[p])
        fail($sformatf("port %0d took a request while the core is in reset", p));
    return;
  end
  port_responses(acc_rsp_valid);
  if (exact_model)
    model_step(ready_now);
  else
    loose_step(ready_now);
endtask

// PORT DRIVING
function automatic port_request_t traffic_next(int p);
  port_request_t r;
  int n = traffic_banks.size();
  r.bank = traffic_rotate ? traffic_banks[(p + traffic_step[p]) % n] : traffic_banks[$urandom_range(n - 1)];
  traffic_step[p]++;
  if (traffic_shared)
    r.addr = $urandom_range(WORDS - 1);
  else
    r.addr = ($urandom_range(traffic_span - 1) << 4) | p;
  r.write = $urandom_range(99) >= traffic_read_pct;
  r.wdata = {$urandom, $urandom};
  r.gap = 0;
  return r;
endfunction

task automatic port_drive();
  logic [15:0]   valid = '0;
  logic [15:0]   write = acc_req_write;
  logic [79:0]   bank = acc_req_bank;
  logic [143:0]  addr = acc_req_addr;
  logic [1023:0] wdata = acc_req_wdata;

  for (int p = 0; p < PORTS; p++) begin
    if (!port_offering[p] && (!reset_active || port_hold_in_reset[p] || port_through_reset[p])) begin
      if (port_idle_left[p] > 0) begin
        port_idle_left[p]--;
      end else if (port_script[p].size() > 0) begin
        port_request_t r = port_script[p].pop_front();
        if (r.gap > 0) begin
          port_idle_left[p] = r.gap - 1;
          r.gap = 0;
          port_script[p].push_front(r);
        end else begin
          port_offer[p] = r;
          port_offering[p] = 1'b1;
        end
      end else if (traffic_on[p] && $urandom_range(99) >= traffic_idle_pct) begin
        port_offer[p] = traffic_next(p);
        port_offering[p] = 1'b1;
      end
    end
    if (port_offering[p]) begin
      valid[p] = 1'b1;
      write[p] = port_offer[p].write;
      bank[p*5 +: 5] = port_offer[p].bank[4:0];
      addr[p*9 +: 9] = port_offer[p].addr[8:0];
      wdata[p*64 +: 64] = port_offer[p].wdata;
    end
  end
  acc_req_valid <= valid;
  acc_req_write <= write;
  acc_req_bank <= bank;
  acc_req_addr <= addr;
  acc_req_wdata <= wdata;
endtask

// PORT RESET
function automatic void ports_reset();
  for (int p = 0; p < PORTS; p++) begin
    port_expect[p].delete();
    input_slot[p].valid = 1'b0;
    skid_slot[p].valid = 1'b0;
    port_grant_cycle[p].delete();
    if (!port_hold_in_reset[p])
      port_offering[p] = 1'b0;
    denied_pending[p] = 0;
    denied_write_due[p].delete();
    denied_unsure_due[p].delete();
    denied_last_accept[p] = -1;
  end
  for (int b = 0; b < BANKS; b++) begin
    rr_pointer[b] = 0;
    pointer_known[b] = 1'b1;
    owner_mask[b] = '0;
    owner_next[b] = '0;
    owner_changing[b] = 1'b0;
    dma_bank_busy[b] = 0;
  end
  model_ready_valid = 1'b0;
  denied_sure = '0;
  denied_maybe = '0;
  shadow_forget_all();
endfunction

// PORT HELPERS FOR TESTS
function automatic port_request_t request(bit write, int bank, int addr, logic [63:0] wdata = '0, int gap = 0);
  port_request_t r;
  r.write = write;
  r.bank = bank;
  r.addr = addr;
  r.wdata = wdata;
  r.gap = gap;
  return r;
endfunction

function automatic bit ports_idle();
  for (int p = 0; p < PORTS; p++)
    if (port_script[p].size() > 0 || port_offering[p] || port_expect[p].size() > 0 || traffic_on[p] ||
        input_slot[p].valid || skid_slot[p].valid)
      return 1'b0;
  return 1'b1;
endfunction

function automatic void traffic_start(logic [15:0] ports, int banks [$], int read_pct, int idle_pct, bit rotate);
  traffic_banks = banks;
  traffic_read_pct = read_pct;
  traffic_idle_pct = idle_pct;
  traffic_rotate = rotate;
  for (int p = 0; p < PORTS; p++) begin
    traffic_step[p] = 0;
    traffic_on[p] = ports[p];
  end
endfunction

function automatic void traffic_stop();
  for (int p = 0; p < PORTS; p++)
    traffic_on[p] = 1'b0;
endfunction
