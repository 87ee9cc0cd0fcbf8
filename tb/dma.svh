// DESCRIPTORS
typedef struct {
  bit          dir;                      // 1 bank to memory
  int          tag;
  logic [39:0] vaddr;
  int          row_beats;
  int          rows;
  logic [23:0] stride;
  int          bank_stride;
  int          bank_offset;
  logic [2:0]  reserved_high;
  logic [1:0]  reserved_low;
  int          gap;
} descriptor_t;

typedef struct {
  logic [27:0] vpn;
  logic [11:0] offset;
  int          beats;
  int          spm_beat;
} piece_t;

descriptor_t desc_script [$];
descriptor_t desc_offer;
bit          desc_offering = 1'b0;
bit          desc_hold_in_reset = 1'b0;
int          desc_idle_left = 0;

bit          desc_active [256];
descriptor_t desc_info [256];
piece_t      desc_pieces [256][$];
int          desc_issued [256];          // pieces issued on AXI, which must follow piece order
int          desc_open [256];            // issued bursts not yet ended
int          desc_fault_piece [256];     // first piece on a faulting page
bit          desc_invalid [256];
bit          desc_expect_error [256];
bit          desc_seen [256];            // desc_done_valid observed
longint      desc_accept_cycle [256];
longint      desc_visible_cycle [256];   // edge at which desc_done_valid was first seen
bit          desc_finished [256];
int          desc_order [$];
int          desc_done_pct = 100;
bit          desc_done_hold = 1'b0;
longint      desc_completions = 0;
bit          desc_prev_waiting = 1'b0;
logic [7:0]  desc_prev_tag;
logic        desc_prev_error;

// reads issued in the cycle after a memory-to-bank completion is seen
bit          done_readers_on = 1'b0;
int          done_reader_ports [$];
int          done_reader_beats = 4;

// AXI MEMORY
typedef struct {
  logic [1:0]  id;
  logic [39:0] addr;
  int          beats;
  int          done;
  int          tag;
  int          piece;
  logic [1:0]  resp;
  longint      ready_cycle;
} burst_t;

typedef struct {
  logic [127:0] data;
  bit           last;
} write_beat_t;

logic [127:0] memory [logic [35:0]];
logic [1:0]   error_page [logic [27:0]];    // physical pages that answer SLVERR or DECERR
bit           axi_random = 1'b0;
int           axi_ready_pct = 70;
int           axi_valid_pct = 75;
bit           axi_hold_ar = 1'b0;
bit           axi_hold_r = 1'b0;
bit           axi_hold_aw = 1'b0;
bit           axi_hold_b = 1'b0;
int           axi_r_budget = 0;                 // bursts that may still end while R is held
int           axi_b_budget = 0;
int           axi_reset_offer_edge = 0;       // 0 for off, else R and B outlive a core reset until the pin rises
int           axi_aw_stall = 0;                 // every other AW waits this long, 0 for off
bit           aw_stall_turn = 1'b0;
int           aw_wait = 0;
int           r_stall_run = 0;
int           r_stall_max = 0;
burst_t       read_bursts [$];
burst_t       write_bursts [$];             // waiting for data, in address order
burst_t       response_bursts [$];          // waiting for the write response
write_beat_t  early_beats [$];
int           read_serving = -1;
int           response_serving = -1;
longint       axi_read_beats = 0;
longint       axi_write_beats = 0;
longint       axi_read_bursts = 0;
longint       axi_write_bursts = 0;
longint       beats_compared = 0;
bit           w_compare_on = 1'b1;            // off while a test checks W beats itself
bit           ar_prev_waiting = 1'b0;
bit           aw_prev_waiting = 1'b0;
bit           w_prev_waiting = 1'b0;
logic [52:0]  ar_prev_fields;
logic [52:0]  aw_prev_fields;
logic [128:0] w_prev_fields;

// MMU
typedef struct {
  logic [1:0]  id;
  logic [27:0] vpn;
  logic [27:0] ppn;
  bit          fault;
  longint      due;
} mmu_pending_t;

logic [27:0]  page_ppn [logic [27:0]];
logic [27:0]  page_owner [logic [27:0]];
mmu_pending_t mmu_pending [$];
int           mmu_latency_min = 1;
int           mmu_latency_max = 12;
int           mmu_ready_pct = 100;
bit           mmu_hold_all = 1'b0;
bit           mmu_hold_vpn [logic [27:0]];
bit           mmu_fault_once [logic [27:0]];     // answer the next request with a fault
int           mmu_requests [logic [27:0]];
logic [1:0]   mmu_request_ids [logic [27:0]][$];
longint       mmu_requests_total = 0;
bit           mmu_prev_waiting = 1'b0;
logic [29:0]  mmu_prev_fields;

// PAGES AND MEMORY CONTENT
function automatic void map_page(logic [27:0] vpn, logic [27:0] ppn);
  if (page_ppn.exists(vpn))
    page_owner.delete(page_ppn[vpn]);
  page_ppn[vpn] = ppn;
  page_owner[ppn] = vpn;
endfunction

function automatic void unmap_page(logic [27:0] vpn);
  if (page_ppn.exists(vpn)) begin
    page_owner.delete(page_ppn[vpn]);
    page_ppn.delete(vpn);
  end
endfunction

function automatic logic [127:0] memory_pattern(logic [35:0] beat);
  logic [31:0] low = beat[31:0];
  logic [31:0] high = {beat[35:32], beat[27:0]} ^ 32'h6a09e667;
  return {low * 32'h9e3779b1, high, ~low, low ^ 32'hb7e15162};
endfunction

function automatic logic [127:0] memory_read(logic [35:0] beat);
  if (memory.exists(beat))
    return memory[beat];
  return memory_pattern(beat);
endfunction

function automatic int mmu_request_count(logic [27:0] vpn);
  return mmu_requests.exists(vpn) ? mmu_requests[vpn] : 0;
endfunction

// DESCRIPTOR BOOKKEEPING
function automatic logic [127:0] descriptor_bits(descriptor_t d);
  logic [127:0] bits = '0;
  bits[127] = d.dir;
  bits[126:124] = d.reserved_high;
  bits[123:116] = d.tag[7:0];
  bits[115:76] = d.vaddr;
  bits[75:64] = d.row_beats[11:0];
  bits[63:52] = d.rows[11:0];
  bits[51:28] = d.stride;
  bits[27:26] = d.reserved_low;
  bits[25:13] = d.bank_stride[12:0];
  bits[12:0] = d.bank_offset[12:0];
  return bits;
endfunction

function automatic descriptor_t descriptor(bit dir, int tag, logic [39:0] vaddr, int row_beats, int rows,
                                           logic [23:0] stride, int bank_offset, int bank_stride);
  descriptor_t d;
  d = '{default: 0};
  d.dir = dir;
  d.tag = tag;
  d.vaddr = vaddr;
  d.row_beats = row_beats;
  d.rows = rows;
  d.stride = stride;
  d.bank_offset = bank_offset;
  d.bank_stride = bank_stride;
  return d;
endfunction

function automatic void make_pieces(int tag);
  descriptor_t d = desc_info[tag];
  desc_pieces[tag].delete();
  for (int r = 0; r < d.rows; r++) begin
    logic [39:0] row_addr = d.vaddr + 40'(r) * 40'(d.stride);
    int          spm = d.bank_offset + r * d.bank_stride;
    int          left = d.row_beats;
    int          i = 0;
    while (left > 0) begin
      logic [39:0] address = row_addr + 40'(16 * i);
      int          room = (4096 - int'(address[11:0])) / 16;
      int          count = left < room ? left : room;
      piece_t      piece;
      piece.vpn = address[39:12];
      piece.offset = address[11:0];
      piece.beats = count;
      piece.spm_beat = (spm + i) % SPM_BEATS;
      desc_pieces[tag].push_back(piece);
      left -= count;
      i += count;
    end
  end
endfunction

// Each beat of a piece covers one word of an even and an odd bank.
function automatic void beat_banks(int spm_beat, output int even, output int odd, output int word);
  int s = spm_beat % SPM_BEATS;
  even = 2 * (s >> 9);
  odd = even + 1;
  word = s & 511;
endfunction

function automatic void mark_banks(int tag, int delta);
  bit used [BANKS];
  foreach (desc_pieces[tag][i])
    for (int k = 0; k < desc_pieces[tag][i].beats; k++) begin
      int even, odd, word;
      beat_banks(desc_pieces[tag][i].spm_beat + k, even, odd, word);
      used[even] = 1'b1;
      used[odd] = 1'b1;
    end
  for (int b = 0; b < BANKS; b++)
    if (used[b]) begin
      dma_bank_busy[b] += delta;
      pointer_known[b] = 1'b0;
    end
endfunction

task automatic desc_accept(descriptor_t d);
  int tag = d.tag;
  bit slave_error = 1'b0;
  if (desc_active[tag])
    fail($sformatf("bench: tag %0d reused while outstanding", tag));
  desc_active[tag] = 1'b1;
  desc_info[tag] = d;
  desc_accept_cycle[tag] = cycle;
  desc_seen[tag] = 1'b0;
  desc_finished[tag] = 1'b0;
  desc_issued[tag] = 0;
  desc_open[tag] = 0;
  desc_invalid[tag] = d.rows == 0 || d.row_beats == 0 || d.reserved_high != '0 || d.reserved_low != '0 ||
                      d.vaddr[3:0] != '0 || d.stride[3:0] != '0;
  desc_pieces[tag].delete();
  if (!desc_invalid[tag])
    make_pieces(tag);
  desc_fault_piece[tag] = desc_pieces[tag].size();
  foreach (desc_pieces[tag][i])
    if (desc_fault_piece[tag] == desc_pieces[tag].size() && !page_ppn.exists(desc_pieces[tag][i].vpn))
      desc_fault_piece[tag] = i;
  for (int i = 0; i < desc_fault_piece[tag]; i++)
    if (error_page.exists(page_ppn[desc_pieces[tag][i].vpn]))
      slave_error = 1'b1;
  desc_expect_error[tag] = desc_invalid[tag] || desc_fault_piece[tag] < desc_pieces[tag].size() || slave_error;
  desc_order.push_back(tag);
  mark_banks(tag, 1);
  if (!d.dir)
    foreach (desc_pieces[tag][i])
      for (int k = 0; k < desc_pieces[tag][i].beats; k++) begin
        int even, odd, word;
        beat_banks(desc_pieces[tag][i].spm_beat + k, even, odd, word);
        for (int h = 0; h < 2; h++) begin
          int b = h == 0 ? even : odd;
          if (shadow_flux[b][word] > 0)
            shadow_contested[b][word] = 1'b1;
          shadow_flux[b][word]++;
          shadow_forget(b, word);
        end
      end
endtask

// The completion is first visible: every burst must have ended and the banks hold
// the data from here on.
task automatic desc_visible(int tag, bit error);
  descriptor_t d = desc_info[tag];
  bit          data_whole = desc_fault_piece[tag] == desc_pieces[tag].size();
  desc_seen[tag] = 1'b1;
  desc_visible_cycle[tag] = cycle;
  if (error != desc_expect_error[tag])
    fail($sformatf("descriptor %0d completed with error %b, expected %b", tag, error, desc_expect_error[tag]));
  if (desc_open[tag] != 0)
    fail($sformatf("descriptor %0d completed with %0d bursts still open on AXI", tag, desc_open[tag]));
  if (data_whole && desc_issued[tag] != desc_pieces[tag].size())
    fail($sformatf("descriptor %0d completed after %0d of its %0d bursts", tag, desc_issued[tag], desc_pieces[tag].size()));
  mark_banks(tag, -1);
  if (!d.dir)
    foreach (desc_pieces[tag][i]) begin
      piece_t piece = desc_pieces[tag][i];
      for (int k = 0; k < piece.beats; k++) begin
        int even, odd, word;
        logic [127:0] data = '0;
        if (data_whole)
          data = memory_read({page_ppn[piece.vpn], piece.offset[11:4]} + 36'(k));
        beat_banks(piece.spm_beat + k, even, odd, word);
        for (int h = 0; h < 2; h++) begin
          int b = h == 0 ? even : odd;
          shadow_flux[b][word]--;
          if (shadow_flux[b][word] == 0) begin
            if (data_whole && !shadow_contested[b][word]) begin
              shadow[b][word] = data[h*64 +: 64];
              shadow_known[b][word] = 1'b1;
              shadow_version[b][word]++;
            end else begin
              // a port write met the descriptor here, and either may have landed last
              shadow_forget(b, word);
            end
            shadow_contested[b][word] = 1'b0;
          end
        end
      end
    end
  if (done_readers_on && !d.dir && data_whole)
    foreach (done_reader_ports[n]) begin
      piece_t piece = desc_pieces[tag][desc_pieces[tag].size() - 1];
      int even, odd, word;
      int beat = piece.beats - 1 - (n / 2) % done_reader_beats;
      if (beat < 0)
        beat = 0;
      beat_banks(piece.spm_beat + beat, even, odd, word);
      port_script[done_reader_ports[n]].push_front(request(1'b0, n % 2 == 0 ? even : odd, word));
    end
endtask

task automatic desc_complete(int tag);
  desc_active[tag] = 1'b0;
  desc_finished[tag] = 1'b1;
  desc_completions++;
  foreach (desc_order[k])
    if (desc_order[k] == tag) begin
      desc_order.delete(k);
      break;
    end
endtask

task automatic desc_sample();
  if (!core_judged()) begin
    if (desc_offering && desc_ready && !desc_hold_in_reset)
      desc_offering = 1'b0;
    desc_prev_waiting = 1'b0;
    return;
  end
  if (reset_active) begin
    if (desc_offering && desc_ready)
      fail("a descriptor was taken while the core is in reset");
    desc_prev_waiting = 1'b0;
    return;
  end

  // completions
  if (desc_prev_waiting && (!desc_done_valid || desc_done_tag != desc_prev_tag || desc_done_error != desc_prev_error))
    fail("a completion changed before desc_done_ready took it");
  if (desc_done_valid) begin
    int tag = desc_done_tag;
    if (!desc_active[tag]) begin
      if (!desc_prev_waiting)
        fail($sformatf("completion for tag %0d, which is not outstanding", tag));
    end else begin
      if (!desc_seen[tag])
        desc_visible(tag, desc_done_error);
      if (desc_done_ready)
        desc_complete(tag);
    end
  end
  desc_prev_waiting = desc_done_valid && !desc_done_ready;
  desc_prev_tag = desc_done_tag;
  desc_prev_error = desc_done_error;

  // acceptance, at most four queued and eight in the slots
  if (desc_offering && desc_ready) begin
    desc_accept(desc_offer);
    desc_offering = 1'b0;
    if (desc_order.size() > 12)
      fail($sformatf("%0d descriptors taken and not completed, the queue and slots hold 12", desc_order.size()));
  end
endtask

task automatic desc_drive();
  if (!desc_offering && (!reset_active || desc_hold_in_reset)) begin
    if (desc_idle_left > 0) begin
      desc_idle_left--;
    end else if (desc_script.size() > 0) begin
      descriptor_t d = desc_script.pop_front();
      if (d.gap > 0) begin
        desc_idle_left = d.gap - 1;
        d.gap = 0;
        desc_script.push_front(d);
      end else begin
        desc_offer = d;
        desc_offering = 1'b1;
      end
    end
  end
  desc_valid <= desc_offering;
  desc_data <= descriptor_bits(desc_offer);
  desc_done_ready <= !reset_active && !desc_done_hold && $urandom_range(99) < desc_done_pct;
endtask

// AXI READ SIDE
function automatic bit burst_match(bit dir, logic [39:0] addr, int beats, output int tag, output int piece);
  logic [27:0] vpn;
  tag = -1;
  piece = -1;
  if (!page_owner.exists(addr[39:12]))
    return 1'b0;
  vpn = page_owner[addr[39:12]];
  foreach (desc_order[k]) begin
    int t = desc_order[k];
    int i = desc_issued[t];
    if (desc_info[t].dir != dir || desc_seen[t] || i >= desc_fault_piece[t])
      continue;
    if (desc_pieces[t][i].vpn == vpn && desc_pieces[t][i].offset == addr[11:0] && desc_pieces[t][i].beats == beats) begin
      tag = t;
      piece = i;
      return 1'b1;
    end
  end
  return 1'b0;
endfunction

function automatic void check_burst(string channel, logic [39:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
  if (size != 3'b100)
    fail($sformatf("%s size %b, expected 3'b100", channel, size));
  if (burst != 2'b01)
    fail($sformatf("%s burst %b, expected INCR", channel, burst));
  if (addr[3:0] != '0)
    fail($sformatf("%s address %h is not 16-byte aligned", channel, addr));
  if (int'(addr[11:4]) + int'(len) > 255)
    fail($sformatf("%s burst at %h of %0d beats crosses a 4 KB page", channel, addr, int'(len) + 1));
endfunction

// EXOKAY now and then, which the design must take as OKAY.
function automatic logic [1:0] burst_resp(logic [39:0] addr);
  if (error_page.exists(addr[39:12]))
    return error_page[addr[39:12]];
  return axi_random && $urandom_range(9) == 0 ? 2'b01 : 2'b00;
endfunction

task automatic axi_take_address(bit write);
  burst_t b;
  b.id = write ? axi_awid : axi_arid;
  b.addr = write ? axi_awaddr : axi_araddr;
  b.beats = int'(write ? axi_awlen : axi_arlen) + 1;
  b.done = 0;
  b.ready_cycle = 0;
  b.resp = burst_resp(b.addr);
  check_burst(write ? "AW" : "AR", b.addr, write ? axi_awlen : axi_arlen, write ? axi_awsize : axi_arsize,
              write ? axi_awburst : axi_arburst);
  if (!burst_match(write, b.addr, b.beats, b.tag, b.piece))
    fail($sformatf("%s burst id %0d at %h of %0d beats is not the next piece of any descriptor",
                   write ? "AW" : "AR", b.id, b.addr, b.beats));
  else begin
    desc_issued[b.tag]++;
    desc_open[b.tag]++;
  end
  if (write) begin
    axi_write_bursts++;
    write_bursts.push_back(b);
    while (early_beats.size() > 0 && write_bursts.size() > 0) begin
      write_beat_t w = early_beats.pop_front();
      axi_write_beat(w.data, w.last);
    end
  end else begin
    axi_read_bursts++;
    read_bursts.push_back(b);
  end
endtask


task automatic axi_write_beat(logic [127:0] data, bit last);
  burst_t b = write_bursts[0];
  int     k = b.done;
  if (b.tag >= 0 && w_compare_on) begin
    piece_t piece = desc_pieces[b.tag][b.piece];
    int even, odd, word;
    beat_banks(piece.spm_beat + k, even, odd, word);
    if (shadow_known[even][word] && shadow_flux[even][word] == 0)
      beats_compared++;
    if (shadow_known[even][word] && shadow_flux[even][word] == 0 && data[63:0] !== shadow[even][word])
      fail($sformatf("W beat %0d of burst at %h carries %h for bank %0d word %0d, which holds %h",
                     k, b.addr, data[63:0], even, word, shadow[even][word]));
    if (shadow_known[odd][word] && shadow_flux[odd][word] == 0 && data[127:64] !== shadow[odd][word])
      fail($sformatf("W beat %0d of burst at %h carries %h for bank %0d word %0d, which holds %h",
                     k, b.addr, data[127:64], odd, word, shadow[odd][word]));
  end
  memory[b.addr[39:4] + 36'(k)] = data;
  if (last != (k == b.beats - 1))
    fail($sformatf("WLAST %b on beat %0d of a %0d-beat burst at %h", last, k, b.beats, b.addr));
  axi_write_beats++;
  write_bursts[0].done++;
  if (k == b.beats - 1) begin
    b.done = b.beats;
    b.ready_cycle = cycle + (axi_random ? $urandom_range(8) : 0);
    response_bursts.push_back(b);
    void'(write_bursts.pop_front());
  end
endtask

// A beat or response taken in a core reset only moves the memory on, because the
// descriptors it belonged to are gone.
task automatic axi_taken_in_reset();
  if (axi_rvalid && axi_rready && read_serving >= 0) begin
    read_bursts[read_serving].done++;
    if (read_bursts[read_serving].done == read_bursts[read_serving].beats)
      read_bursts.delete(read_serving);
    read_serving = -1;
  end
  if (axi_bvalid && axi_bready && response_serving >= 0) begin
    response_bursts.delete(response_serving);
    response_serving = -1;
  end
endtask

task automatic axi_sample();
  if (!core_judged() || reset_active) begin
    ar_prev_waiting = 1'b0;
    aw_prev_waiting = 1'b0;
    w_prev_waiting = 1'b0;
    if (axi_reset_offer_edge > 0)
      axi_taken_in_reset();
    return;
  end

  // address channels
  if (ar_prev_waiting && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen, axi_arsize} != ar_prev_fields))
    fail("AR changed before arready took it");
  if (axi_arvalid && axi_arready)
    axi_take_address(1'b0);
  ar_prev_waiting = axi_arvalid && !axi_arready;
  ar_prev_fields = {axi_arid, axi_araddr, axi_arlen, axi_arsize};

  if (aw_prev_waiting && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize} != aw_prev_fields))
    fail("AW changed before awready took it");
  if (axi_awvalid && axi_awready) begin
    axi_take_address(1'b1);
    aw_wait = 0;
    aw_stall_turn = !aw_stall_turn;
  end else if (axi_awvalid) begin
    aw_wait++;
  end
  aw_prev_waiting = axi_awvalid && !axi_awready;
  aw_prev_fields = {axi_awid, axi_awaddr, axi_awlen, axi_awsize};

  // write data
  if (w_prev_waiting && (!axi_wvalid || {axi_wlast, axi_wdata} != w_prev_fields))
    fail("W changed before wready took it");
  if (axi_wvalid && axi_wready) begin
    if (axi_wstrb != '1)
      fail($sformatf("WSTRB %h, expected all ones", axi_wstrb));
    if (write_bursts.size() > 0)
      axi_write_beat(axi_wdata, axi_wlast);
    else begin
      write_beat_t w;
      w.data = axi_wdata;
      w.last = axi_wlast;
      early_beats.push_back(w);
      if (early_beats.size() > 256)
        fail("more than a burst of W beats ahead of its write address");
    end
  end
  w_prev_waiting = axi_wvalid && !axi_wready;
  w_prev_fields = {axi_wlast, axi_wdata};

  // read data taken
  if (axi_rvalid && !axi_rready) begin
    r_stall_run++;
    if (r_stall_run > r_stall_max)
      r_stall_max = r_stall_run;
  end else begin
    r_stall_run = 0;
  end
  if (axi_rvalid && axi_rready) begin
    burst_t b = read_bursts[read_serving];
    axi_read_beats++;
    read_bursts[read_serving].done++;
    if (b.done + 1 == b.beats) begin
      if (b.tag >= 0)
        desc_open[b.tag]--;
      read_bursts.delete(read_serving);
      if (axi_hold_r && axi_r_budget > 0)
        axi_r_budget--;
    end
    read_serving = -1;
  end

  // write response taken
  if (axi_bvalid && axi_bready) begin
    burst_t b = response_bursts[response_serving];
    if (b.tag >= 0)
      desc_open[b.tag]--;
    response_bursts.delete(response_serving);
    response_serving = -1;
    if (axi_hold_b && axi_b_budget > 0)
      axi_b_budget--;
  end
endtask

// Oldest entry of each ID, so that data and responses keep their order per ID.
function automatic int pick_by_id(ref burst_t list [$], input bit respect_ready, input bit oldest);
  int  choices [$];
  bit  id_seen [4];
  foreach (list[i]) begin
    if (id_seen[list[i].id])
      continue;
    id_seen[list[i].id] = 1'b1;
    if (!respect_ready || list[i].ready_cycle <= cycle)
      choices.push_back(i);
  end
  if (choices.size() == 0)
    return -1;
  if (oldest)
    return choices[0];
  return choices[$urandom_range(choices.size() - 1)];
endfunction

// With axi_reset_offer_edge set, the memory keeps its bursts while rst_core_n is low,
// and R beats and B responses that a test holds are let go from that edge on.
task automatic axi_drive();
  bit running = !reset_active;
  bit in_reset = reset_active && !reset_released && axi_reset_offer_edge > 0;
  bit let_go = in_reset && reset_fall_edges >= axi_reset_offer_edge;
  bit offering = running || in_reset;
  if (!offering) begin
    read_bursts.delete();
    write_bursts.delete();
    response_bursts.delete();
    early_beats.delete();
    read_serving = -1;
    response_serving = -1;
  end

  axi_arready <= running && !axi_hold_ar && (!axi_random || $urandom_range(99) < axi_ready_pct);
  if (axi_aw_stall > 0)
    axi_awready <= running && !axi_hold_aw && aw_prev_waiting && aw_wait >= (aw_stall_turn ? axi_aw_stall : 0);
  else
    axi_awready <= running && !axi_hold_aw && (!axi_random || $urandom_range(99) < axi_ready_pct);
  axi_wready <= running && (!axi_random || $urandom_range(99) < axi_ready_pct);

  // read data, interleaved across IDs when random
  if (read_serving < 0 && offering && (!axi_hold_r || axi_r_budget > 0 || let_go) && (!axi_random || $urandom_range(99) < axi_valid_pct))
    read_serving = pick_by_id(read_bursts, 1'b0, !axi_random);
  if (read_serving >= 0) begin
    burst_t b = read_bursts[read_serving];
    axi_rvalid <= 1'b1;
    axi_rid <= b.id;
    axi_rdata <= memory_read(b.addr[39:4] + 36'(b.done));
    axi_rresp <= b.resp;
    axi_rlast <= b.done == b.beats - 1;
  end else begin
    axi_rvalid <= 1'b0;
    axi_rdata <= '0;
    axi_rlast <= 1'b0;
  end

  // write responses
  if (response_serving < 0 && offering && (!axi_hold_b || axi_b_budget > 0 || let_go) && (!axi_random || $urandom_range(99) < axi_valid_pct))
    response_serving = pick_by_id(response_bursts, 1'b1, !axi_random);
  if (response_serving >= 0) begin
    axi_bvalid <= 1'b1;
    axi_bid <= response_bursts[response_serving].id;
    axi_bresp <= response_bursts[response_serving].resp;
  end else begin
    axi_bvalid <= 1'b0;
  end
endtask

// MMU RESPONDER
function automatic bit vpn_wanted(logic [27:0] vpn);
  foreach (desc_order[k]) begin
    int t = desc_order[k];
    if (desc_seen[t])
      continue;
    for (int i = desc_issued[t]; i < desc_pieces[t].size(); i++)
      if (desc_pieces[t][i].vpn == vpn)
        return 1'b1;
  end
  return 1'b0;
endfunction

task automatic mmu_sample();
  if (!core_judged() || reset_active) begin
    mmu_prev_waiting = 1'b0;
    return;
  end
  if (mmu_prev_waiting && (!mmu_req_valid || {mmu_req_id, mmu_req_vpn} != mmu_prev_fields))
    fail("MMU request changed before mmu_req_ready took it");
  if (mmu_req_valid && mmu_req_ready) begin
    mmu_pending_t m;
    foreach (mmu_pending[i]) begin
      if (mmu_pending[i].id == mmu_req_id)
        fail($sformatf("MMU request id %0d sent again before its response", mmu_req_id));
      if (mmu_pending[i].vpn == mmu_req_vpn)
        fail($sformatf("MMU request for page %h while one is outstanding", mmu_req_vpn));
    end
    if (!vpn_wanted(mmu_req_vpn))
      fail($sformatf("MMU request for page %h, which no outstanding descriptor still needs", mmu_req_vpn));
    m.id = mmu_req_id;
    m.vpn = mmu_req_vpn;
    m.fault = !page_ppn.exists(mmu_req_vpn) || mmu_fault_once.exists(mmu_req_vpn);
    mmu_fault_once.delete(mmu_req_vpn);
    m.ppn = m.fault ? 28'h0 : page_ppn[mmu_req_vpn];
    m.due = cycle + $urandom_range(mmu_latency_max, mmu_latency_min) - 1;
    mmu_pending.push_back(m);
    mmu_requests[mmu_req_vpn] = mmu_request_count(mmu_req_vpn) + 1;
    mmu_request_ids[mmu_req_vpn].push_back(mmu_req_id);
    mmu_requests_total++;
  end
  mmu_prev_waiting = mmu_req_valid && !mmu_req_ready;
  mmu_prev_fields = {mmu_req_id, mmu_req_vpn};
endtask

task automatic mmu_drive();
  int choices [$];
  if (reset_active)
    mmu_pending.delete();
  mmu_req_ready <= !reset_active && $urandom_range(99) < mmu_ready_pct;
  if (!mmu_hold_all)
    foreach (mmu_pending[i])
      if (mmu_pending[i].due <= cycle && !mmu_hold_vpn.exists(mmu_pending[i].vpn))
        choices.push_back(i);
  if (choices.size() > 0) begin
    int pick = choices[$urandom_range(choices.size() - 1)];
    mmu_rsp_valid <= 1'b1;
    mmu_rsp_id <= mmu_pending[pick].id;
    mmu_rsp_ppn <= mmu_pending[pick].ppn;
    mmu_rsp_fault <= mmu_pending[pick].fault;
    mmu_pending.delete(pick);
  end else begin
    mmu_rsp_valid <= 1'b0;
    mmu_rsp_fault <= 1'b0;
  end
endtask

// DMA RESET
function automatic void dma_reset();
  for (int t = 0; t < 256; t++) begin
    if (desc_active[t])
      desc_pieces[t].delete();
    desc_active[t] = 1'b0;
  end
  desc_order.delete();
  if (!desc_hold_in_reset)
    desc_offering = 1'b0;
  desc_prev_waiting = 1'b0;
  mmu_pending.delete();
  mmu_prev_waiting = 1'b0;
  ar_prev_waiting = 1'b0;
  aw_prev_waiting = 1'b0;
  w_prev_waiting = 1'b0;
endfunction

function automatic bit dma_idle();
  return desc_script.size() == 0 && !desc_offering && desc_order.size() == 0;
endfunction
