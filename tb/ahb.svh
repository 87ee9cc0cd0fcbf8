// AHB-LITE MASTER
typedef enum int {AHB_PENDING, AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_status_t;

localparam logic [11:0] REG_DENIED = 12'h080;
localparam logic [11:0] REG_FLUSH = 12'h084;
localparam logic [11:0] REG_STATUS = 12'h088;

typedef struct {
  int          id;
  bit          write;
  logic [11:0] addr;
  logic [2:0]  size;
  logic [1:0]  trans;
  logic [31:0] wdata;
  longint      start_cycle;
  realtime     start_time;
  logic [15:0] denied_at_start;
} ahb_item_t;

ahb_item_t   ahb_queue [$];
ahb_status_t ahb_status [int];
logic [31:0] ahb_result [int];
int          ahb_waits [int];
int          ahb_next_id = 0;
bit          ahb_reset_request = 1'b1;
bit          ahb_pipelined = 1'b0;
bit          ahb_idle_select = 1'b0;
bit          ahb_addr_busy = 1'b0;
bit          ahb_data_busy = 1'b0;
ahb_item_t   ahb_addr_item;
ahb_item_t   ahb_data_item;
bit          ahb_error_first = 1'b0;
bit          ahb_released = 1'b0;            // first edge of ahb_hresetn high, the slave still in reset
int          ahb_wait_states = 0;
int          ahb_reset_edges = 0;
longint      ahb_transfers = 0;

// Flush busy rises only at a flush edge, so once a STATUS read that began after the last
// FLUSH write has read it 0, no later read may find it 1 until another FLUSH write begins.
realtime     flush_write_time = -1.0;        // address phase of the last write to FLUSH
realtime     busy_zero_time = 0.0;           // start of the last such read that found flush busy 0

// Another slave of the fabric may hold HREADY low while our address phase waits.
bit          ahb_foreign_hold = 1'b0;
int          ahb_foreign_left = 0;
int          ahb_foreign_pct = 0;

assign ahb_hready = ahb_hreadyout && !ahb_foreign_hold;

function automatic bit is_word_write(ahb_item_t item);
  return item.write && item.size == 3'b010 && item.trans[1];
endfunction

// A transfer that starts this long after the first edge of a core reset must end
// ERROR, because core_ready falls by the eighth edge and hclk sees it three cycles later.
function automatic realtime ahb_error_after();
  return 8.0 * period_ns + 4.0 * 2.5;
endfunction

function automatic bit ahb_must_error(ahb_item_t item);
  return item.start_time >= core_fall_time + ahb_error_after() &&
         (core_rise_time < core_fall_time || item.start_time < core_rise_time - period_ns);
endfunction

function automatic bit ahb_must_serve(ahb_item_t item);
  return core_rise_time > core_fall_time && item.start_time >= core_rise_time + 8.0 * 2.5 &&
         item.size == 3'b010 && item.trans[1];
endfunction

// A transfer under way when a core reset begins leaves the register at its reset
// value. One that starts inside the reset and still ends OKAY may have been done
// after the core came back, so its register is settled by reading it back.
function automatic bit ahb_met_reset(ahb_item_t item);
  return item.start_time < core_fall_time && $realtime >= core_fall_time;
endfunction

function automatic bit ahb_inside_reset(ahb_item_t item);
  return item.start_time >= core_fall_time && (core_rise_time < core_fall_time || item.start_time < core_rise_time);
endfunction

function automatic void ahb_address_hooks(ref ahb_item_t item);
  item.start_cycle = cycle;
  item.start_time = $realtime;
  item.denied_at_start = denied_sure;
  if (item.write && item.addr[11:2] == REG_FLUSH[11:2])
    flush_write_time = item.start_time;
  if (is_word_write(item) && item.addr[11:2] < 32)
    owner_begin(int'(item.addr[6:2]), item.wdata[15:0]);
endfunction

function automatic void ahb_complete(ahb_item_t item, ahb_status_t status, logic [31:0] rdata);
  int word = int'(item.addr[11:2]);
  ahb_status[item.id] = status;
  ahb_result[item.id] = rdata;
  ahb_waits[item.id] = ahb_wait_states;
  ahb_transfers++;
  note($sformatf("AHB %s %h data %h ends %s, started at cycle %0d", item.write ? "write" : "read", item.addr,
                 item.write ? item.wdata : rdata, status.name(), item.start_cycle));
  if (status == AHB_OKAY && ahb_must_error(item))
    fail($sformatf("AHB transfer to %h started while the core was in reset and ended OKAY", item.addr));
  if (status == AHB_ERROR && ahb_must_serve(item))
    fail($sformatf("AHB transfer to %h ended ERROR with the core ready", item.addr));
  if (ahb_met_reset(item) || ahb_inside_reset(item)) begin
    if (is_word_write(item) && word < 32 && (status != AHB_OKAY || ahb_met_reset(item)))
      owner_cancel(word);
    if (!item.write && status == AHB_OKAY && word == 34 && !rdata[0])
      fail($sformatf("STATUS reads %h in an OKAY transfer", rdata));
    return;
  end
  if (is_word_write(item)) begin
    if (word < 32) begin
      if (status == AHB_OKAY)
        owner_commit(word);
      else if (status == AHB_ERROR)
        owner_cancel(word);
    end else if (word == 32) begin
      if (status == AHB_OKAY)
        denied_cleared(item.wdata[15:0], item.start_cycle);
      else if (status == AHB_ABORTED) begin
        denied_maybe |= denied_sure & item.wdata[15:0];
        denied_sure &= ~item.wdata[15:0];
      end
    end
  end
  if (!item.write && item.trans[1] && status == AHB_OKAY) begin
    if (word < 32) begin
      if (rdata[31:16] != '0)
        fail($sformatf("OWNER_%0d reads %h, bits 31:16 must be zero", word, rdata));
      owner_resolve(word, rdata[15:0]);
    end else if (word == 32) begin
      denied_check(rdata, item.denied_at_start);
    end else if (word == 34) begin
      if (!rdata[0] || rdata[10:8] != 3'(glen_pkg::GROUP_BANKS) || (rdata & ~32'h0000_0703) != '0)
        fail($sformatf("STATUS reads %h", rdata));
      if (rdata[1] && flush_write_time < busy_zero_time)
        fail("STATUS reads flush busy with no FLUSH write since it last read 0");
      if (!rdata[1] && item.start_time > flush_write_time)
        busy_zero_time = item.start_time;
    end else if (rdata != '0) begin
      fail($sformatf("register at %h reads %h, expected zero", item.addr, rdata));
    end
  end
endfunction

task automatic ahb_monitor();
  if (ahb_hresp && ahb_hreadyout && !ahb_error_first)
    fail("AHB ERROR response without its first cycle");
  if (ahb_error_first && !(ahb_hresp && ahb_hreadyout))
    fail("AHB ERROR response without its second cycle");
  if (!ahb_data_busy && (!ahb_hreadyout || ahb_hresp))
    fail("AHB wait state or ERROR with no transfer in its data phase");
  ahb_error_first = ahb_hresp && !ahb_hreadyout;
endtask

// A reset request aborts the transfer in flight, and the rest of the queue waits.
always @(posedge hclk) begin
  if (ahb_reset_request) begin
    if (!ahb_hresetn) begin
      ahb_reset_edges++;
      if (ahb_reset_edges > 1 && (!ahb_hreadyout || ahb_hresp))
        fail("ahb_hreadyout low or ERROR while ahb_hresetn is low");
    end
    if (ahb_data_busy)
      ahb_complete(ahb_data_item, AHB_ABORTED, '0);
    if (ahb_addr_busy)
      ahb_complete(ahb_addr_item, AHB_ABORTED, '0);
    ahb_addr_busy = 1'b0;
    ahb_data_busy = 1'b0;
    ahb_error_first = 1'b0;
    ahb_wait_states = 0;
    ahb_foreign_left = 0;
    ahb_foreign_hold <= 1'b0;
    ahb_hresetn <= 1'b0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  end else begin
    ahb_released = !ahb_hresetn;
    ahb_hresetn <= 1'b1;
    ahb_reset_edges = 0;
    if (!ahb_released) begin
      ahb_monitor();
      if (ahb_hready) begin
        if (ahb_data_busy)
          ahb_complete(ahb_data_item, ahb_hresp ? AHB_ERROR : AHB_OKAY, ahb_hrdata);
        ahb_data_busy = ahb_addr_busy;
        ahb_data_item = ahb_addr_item;
        ahb_addr_busy = 1'b0;
        ahb_wait_states = 0;
        if (ahb_data_busy)
          ahb_hwdata <= ahb_data_item.wdata;
      end else if (ahb_data_busy) begin
        ahb_wait_states++;
        if (ahb_wait_states == 21)
          fail("AHB transfer held for more than 20 wait states");
      end
    end
    if (ahb_foreign_left > 0) begin
      ahb_foreign_left--;
      if (ahb_foreign_left == 0)
        ahb_foreign_hold <= 1'b0;
    end
    if (ahb_released || (ahb_hready && ahb_foreign_left == 0)) begin
      if (ahb_queue.size() > 0 && (ahb_pipelined || !ahb_data_busy)) begin
        ahb_addr_item = ahb_queue.pop_front();
        ahb_addr_busy = 1'b1;
        ahb_address_hooks(ahb_addr_item);
        ahb_hsel <= 1'b1;
        ahb_haddr <= ahb_addr_item.addr;
        ahb_htrans <= ahb_addr_item.trans;
        ahb_hwrite <= ahb_addr_item.write;
        ahb_hsize <= ahb_addr_item.size;
        if (!ahb_data_busy && $urandom_range(99) < ahb_foreign_pct) begin
          ahb_foreign_left = $urandom_range(3, 1);
          ahb_foreign_hold <= 1'b1;
        end
        if (!ahb_addr_item.trans[1]) begin
          ahb_addr_busy = 1'b0;
          ahb_complete(ahb_addr_item, AHB_OKAY, '0);
        end
      end else begin
        ahb_hsel <= ahb_idle_select;
        ahb_htrans <= 2'b00;
      end
    end
  end
end

// REGISTER ACCESS TASKS
function automatic int ahb_submit(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'b010,
                                  logic [1:0] trans = 2'b10);
  ahb_item_t item;
  item = '{default: 0};
  item.id = ahb_next_id++;
  item.write = write;
  item.addr = addr;
  item.size = size;
  item.trans = trans;
  item.wdata = wdata;
  ahb_status[item.id] = AHB_PENDING;
  ahb_result[item.id] = '0;
  ahb_queue.push_back(item);
  return item.id;
endfunction

task automatic ahb_wait(int id, output ahb_status_t status, output logic [31:0] rdata);
  while (ahb_status[id] == AHB_PENDING)
    @(posedge hclk);
  status = ahb_status[id];
  rdata = ahb_result[id];
endtask

task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output ahb_status_t status,
                          output logic [31:0] rdata, input logic [2:0] size = 3'b010);
  int id = ahb_submit(write, addr, wdata, size);
  ahb_wait(id, status, rdata);
endtask

task automatic reg_write(logic [11:0] addr, logic [31:0] data, ahb_status_t expected = AHB_OKAY);
  ahb_status_t status;
  logic [31:0] rdata;
  reg_access(1'b1, addr, data, status, rdata);
  if (status != expected)
    fail($sformatf("AHB write of %h to %h ended %s, expected %s", data, addr, status.name(), expected.name()));
endtask

task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input ahb_status_t expected = AHB_OKAY);
  ahb_status_t status;
  reg_access(1'b0, addr, '0, status, data);
  if (status != expected)
    fail($sformatf("AHB read of %h ended %s, expected %s", addr, status.name(), expected.name()));
endtask

task automatic set_owner(int bank, logic [15:0] mask);
  reg_write(12'(bank * 4), {16'h0, mask});
endtask

task automatic set_owners(int first, int last, logic [15:0] mask);
  for (int b = first; b <= last; b++)
    set_owner(b, mask);
endtask

task automatic check_owners();
  logic [31:0] data;
  for (int b = 0; b < BANKS; b++)
    reg_read(12'(b * 4), data);
endtask

task automatic check_denied();
  logic [31:0] data;
  reg_read(REG_DENIED, data);
endtask

task automatic read_status(output logic [31:0] data);
  reg_read(REG_STATUS, data);
endtask

task automatic flush_tlb();
  reg_write(REG_FLUSH, $urandom);
endtask

// Polls STATUS until flush busy reads 0, at most the given number of reads.
task automatic wait_flush_idle(int reads);
  logic [31:0] data;
  for (int i = 0; i < reads; i++) begin
    read_status(data);
    if (!data[1])
      return;
  end
  fail($sformatf("flush busy still set after %0d reads of STATUS", reads));
endtask

function automatic bit ahb_idle();
  return ahb_queue.size() == 0 && !ahb_addr_busy && !ahb_data_busy;
endfunction
