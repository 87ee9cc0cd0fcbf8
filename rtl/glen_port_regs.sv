// Two-entry request queue of one accelerator port.
module glen_port_regs
  import glen_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   scan_en,
  input  logic                   acc_req_valid,
  output logic                   acc_req_ready,
  input  logic                   acc_req_write,
  input  logic [BANK_WIDTH-1:0]  acc_req_bank,
  input  logic [ADDR_WIDTH-1:0]  acc_req_addr,
  input  logic [DATA_WIDTH-1:0]  acc_req_wdata,
  input  logic [BANKS_TOTAL-1:0] owner_row,      // this port's bit of every bank mask
  input  logic                   granted,
  input  logic                   denied_clear,
  output logic                   lane_valid,
  output logic                   lane_write,
  output logic [BANK_WIDTH-1:0]  lane_bank,
  output logic [ADDR_WIDTH-1:0]  lane_addr,
  output logic [DATA_WIDTH-1:0]  lane_wdata,
  output logic                   read_retire,
  output logic                   denied
);

  logic                  accept;
  logic                  owned;
  logic [1:0]            slot_valid;
  logic [1:0]            slot_valid_next;
  logic                  write_pointer;
  logic                  head_pointer;
  logic                  head_valid;
  logic                  head_owned;
  logic                  head_deny;      // not owned, retires this cycle
  logic                  head_retire;
  logic [1:0]            slot_owned;
  logic [1:0]            slot_write;
  logic [BANK_WIDTH-1:0] slot_bank [2];
  logic [ADDR_WIDTH-1:0] slot_addr [2];
  logic [DATA_WIDTH-1:0] slot_wdata [2];

  // ACCEPTANCE
  // Ownership is looked up once, from the pins, and travels with the request.
  assign accept = acc_req_valid & acc_req_ready;
  assign owned = owner_row[acc_req_bank];

  // HEAD OF THE QUEUE
  assign head_valid = slot_valid[head_pointer];
  assign head_owned = slot_owned[head_pointer];
  assign head_deny = head_valid & ~head_owned;
  assign lane_valid = head_valid & head_owned;
  assign lane_write = slot_write[head_pointer];
  assign lane_bank = slot_bank[head_pointer];
  assign lane_addr = slot_addr[head_pointer];
  assign lane_wdata = slot_wdata[head_pointer];

  assign head_retire = head_deny | (lane_valid & granted);

  // QUEUE CONTROL
  // The grant reaches only the valid flags, the head pointer and ready.
  // These belong beside the replica, and the slot data can stay by the pins.
  always_comb begin
    slot_valid_next = slot_valid;
    if (head_retire) begin
      slot_valid_next[head_pointer] = 1'b0;
    end
    if (accept) begin
      slot_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_pointer <= 1'b0;
      head_pointer <= 1'b0;
      acc_req_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_pointer <= write_pointer ^ accept;
      head_pointer <= head_pointer ^ head_retire;
      acc_req_ready <= enable & ~&slot_valid_next;
    end
  end

  // SLOTS
  // While ready is high the slot under the write pointer is free, and it copies
  // the pins at every edge. Its valid flag alone says whether the copy holds a
  // request. The gate's enable thus comes from registers only, because valid
  // arrives after the port's input delay, later than a clock gate can take it.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                  slot_clk;
    logic                  owned_q;
    logic                  write_q;
    logic [BANK_WIDTH-1:0] bank_q;
    logic [ADDR_WIDTH-1:0] addr_q;
    logic [DATA_WIDTH-1:0] wdata_q;

    glen_clock_gate u_slot_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (acc_req_ready & (write_pointer == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      owned_q <= owned;
      write_q <= acc_req_write;
      bank_q <= acc_req_bank;
      addr_q <= acc_req_addr;
      wdata_q <= acc_req_wdata;
    end

    assign slot_owned[s] = owned_q;
    assign slot_write[s] = write_q;
    assign slot_bank[s] = bank_q;
    assign slot_addr[s] = addr_q;
    assign slot_wdata[s] = wdata_q;
  end

  // RETIREMENT
  assign read_retire = head_retire & ~lane_write;

  // DENIAL BIT
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      denied <= 1'b0;
    end else if (head_deny) begin
      denied <= 1'b1;
    end else if (denied_clear) begin
      denied <= 1'b0;
    end
  end

endmodule
