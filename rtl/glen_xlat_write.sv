// AXI write bursts of the movers, fed by bank reads through the W buffer.
module glen_xlat_write
  import glen_pkg::BEAT_WIDTH, glen_pkg::RETURN_LATENCY;
#(
  parameter int TRACK = 2                  // bursts in flight per mover, a power of two from 2
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  core_ready,
  input  logic                  ready_enable,
  input  logic                  scan_en,
  input  logic                  flush_req,

  // MOVERS
  input  logic [3:0]            issue_req,
  input  logic [159:0]          issue_addr,     // mover m at [m*40 +: 40]
  input  logic [31:0]           issue_len,
  input  logic [51:0]           issue_spm,
  input  logic [11:0]           issue_slot,
  input  logic [3:0]            issue_old,
  output logic [3:0]            issue_grant,
  output logic [3:0]            room,

  // SLOT EVENTS
  output logic                  start_valid,
  output logic [2:0]            start_slot,
  output logic                  end_valid,
  output logic [2:0]            end_slot,
  output logic                  error_valid,
  output logic [2:0]            error_slot,
  output logic                  old_pending,

  // AXI WRITE
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [1:0]            axi_awid,
  output logic [39:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [127:0]          axi_wdata,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [1:0]            axi_bid,
  input  logic [1:0]            axi_bresp,

  // DMA READ LANE
  output logic                  dmar_valid,
  input  logic                  dmar_ready,
  output logic [BEAT_WIDTH-1:0] dmar_beat,
  input  logic [1:0]            dmar_rvalid,
  input  logic [127:0]          dmar_rdata
);

  localparam int TRACK_BITS = $clog2(TRACK);

  // The W buffer covers the credit loop of RETURN_LATENCY + 4 cycles: the
  // lane register, the hub's acceptance, the return latency, the buffer write
  // and the W register, whose load returns the credit.
  localparam int DEPTH = RETURN_LATENCY + 4;
  localparam int INDEX = $clog2(DEPTH);
  localparam int FILL = $clog2(DEPTH + 1);

  // bursts of each mover from AW until B
  logic [2:0]       burst_slot [4][TRACK];
  logic [TRACK-1:0] burst_live [4];
  logic [TRACK-1:0] burst_old [4];       // translated before the last flush
  logic [TRACK_BITS:0] push_pointer [4];
  logic [TRACK_BITS:0] pop_pointer [4];

  // bursts in AW order whose bank reads are not all issued
  logic [12:0]      order_spm [4];
  logic [7:0]       order_len [4];
  logic [1:0]       order_write;
  logic [1:0]       order_read;
  logic [2:0]       order_count;

  logic [3:0]       grant;
  logic             address_free;
  logic             address_load;
  logic [1:0]       grant_mover;

  logic [7:0]       read_count;          // beats of the head burst already issued
  logic [12:0]      read_next;
  logic [12:0]      read_beat;
  logic             read_last;
  logic             read_issue;
  logic [FILL-1:0]  credit;

  // W buffer
  logic [63:0]      buffer_low [DEPTH];
  logic [63:0]      buffer_high [DEPTH];
  logic [DEPTH-1:0] buffer_last;
  logic [INDEX-1:0] reserve_index;
  logic [INDEX-1:0] write_index [2];
  logic [INDEX-1:0] read_index;
  logic [FILL-1:0]  fill [2];
  logic             data_free;
  logic             data_load;

  // B input register
  logic             answer_valid;
  logic [1:0]       answer_id;
  logic [1:0]       answer_resp;
  logic             answer_take;

  function automatic logic [INDEX-1:0] next_index(input logic [INDEX-1:0] index);
    return index == INDEX'(DEPTH - 1) ? '0 : index + INDEX'(1);
  endfunction

  // ADDRESS ISSUE
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      room[m] = push_pointer[m] - pop_pointer[m] != (TRACK_BITS+1)'(TRACK);
    end
  end

  glen_xlat_arbiter #(.N(4)) u_arbiter (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .request  (issue_req & room),
    .advance  (address_load),
    .grant    (grant)
  );

  assign address_load = address_free && core_ready && order_count != 3'd4 && |(issue_req & room);
  assign issue_grant = grant & {4{address_load}};

  always_comb begin
    grant_mover = '0;
    for (int m = 0; m < 4; m++) begin
      if (grant[m]) begin
        grant_mover = grant_mover | 2'(m);
      end
    end
  end

  glen_xlat_skid #(.WIDTH(50)) u_address (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (address_load),
    .in_ready  (address_free),
    .in_data   ({grant_mover, issue_addr[grant_mover*40 +: 40], issue_len[grant_mover*8 +: 8]}),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  ({axi_awid, axi_awaddr, axi_awlen})
  );

  assign start_valid = address_load;
  assign start_slot = issue_slot[grant_mover*3 +: 3];

  // BURST TRACKING
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        push_pointer[m] <= '0;
        pop_pointer[m] <= '0;
        burst_live[m] <= '0;
        burst_old[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (flush_req) begin
          burst_old[m] <= '1;
        end
        if (address_load && grant_mover == 2'(m)) begin
          push_pointer[m] <= push_pointer[m] + 1'b1;
          burst_live[m][push_pointer[m][TRACK_BITS-1:0]] <= 1'b1;
          burst_old[m][push_pointer[m][TRACK_BITS-1:0]] <= issue_old[m] || flush_req;
        end
        if (answer_take && answer_id == 2'(m)) begin
          pop_pointer[m] <= pop_pointer[m] + 1'b1;
          burst_live[m][pop_pointer[m][TRACK_BITS-1:0]] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int m = 0; m < 4; m++) begin
      if (address_load && grant_mover == 2'(m)) begin
        burst_slot[m][push_pointer[m][TRACK_BITS-1:0]] <= issue_slot[m*3 +: 3];
      end
    end
  end

  always_comb begin
    old_pending = 1'b0;
    for (int m = 0; m < 4; m++) begin
      old_pending = old_pending | |(burst_old[m] & burst_live[m]);
    end
  end

  // AW ORDER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + {1'b0, address_load};
      order_read <= order_read + {1'b0, read_issue && read_last};
      order_count <= order_count + {2'd0, address_load} - {2'd0, read_issue && read_last};
    end
  end

  always_ff @(posedge clk_core) begin
    if (address_load) begin
      order_spm[order_write] <= issue_spm[grant_mover*13 +: 13];
      order_len[order_write] <= issue_len[grant_mover*8 +: 8];
    end
  end

  // BANK READ ISSUE
  // A read is issued only against a free W buffer entry (credit), so the
  // returning data never needs a ready.
  assign read_beat = read_count == 8'd0 ? order_spm[order_read] : read_next;
  assign read_last = read_count == order_len[order_read];
  assign read_issue = core_ready && (!dmar_valid || dmar_ready) && order_count != 3'd0 && credit != '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dmar_valid <= 1'b0;
      dmar_beat <= '0;
      read_count <= '0;
      reserve_index <= '0;
    end else if (read_issue) begin
      dmar_valid <= 1'b1;
      dmar_beat <= read_beat;
      read_count <= read_last ? 8'd0 : read_count + 8'd1;
      reserve_index <= next_index(reserve_index);
    end else if (dmar_ready) begin
      dmar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_issue) begin
      read_next <= read_beat + 13'd1;
      buffer_last[reserve_index] <= read_last;
    end
  end

  // W BUFFER
  // Each half returns in issue order on its own, so each has its own write
  // index. A W beat leaves once both halves are in.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_index[0] <= '0;
      write_index[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (dmar_rvalid[h]) begin
          write_index[h] <= next_index(write_index[h]);
        end
      end
    end
  end

  // Each entry half loads once in DEPTH cycles at most, so it sits behind its
  // own clock gate rather than a hold multiplexer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       low_clk;
    logic       high_clk;
    logic [63:0] low;
    logic [63:0] high;

    glen_clock_gate u_low_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (dmar_rvalid[0] && write_index[0] == INDEX'(i)),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    glen_clock_gate u_high_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (dmar_rvalid[1] && write_index[1] == INDEX'(i)),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= dmar_rdata[63:0];
    end

    always_ff @(posedge high_clk) begin
      high <= dmar_rdata[127:64];
    end

    assign buffer_low[i] = low;
    assign buffer_high[i] = high;
  end

  assign data_free = !axi_wvalid || axi_wready;
  assign data_load = data_free && fill[0] != '0 && fill[1] != '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_index <= '0;
      fill[0] <= '0;
      fill[1] <= '0;
      credit <= FILL'(DEPTH);
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        fill[h] <= fill[h] + FILL'(dmar_rvalid[h]) - FILL'(data_load);
      end
      credit <= credit - FILL'(read_issue) + FILL'(data_load);
      if (data_load) begin
        read_index <= next_index(read_index);
        axi_wvalid <= 1'b1;
        axi_wlast <= buffer_last[read_index];
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (data_load) begin
      axi_wdata <= {buffer_high[read_index], buffer_low[read_index]};
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      answer_valid <= 1'b0;
      answer_id <= '0;
      answer_resp <= '0;
    end else begin
      axi_bready <= ready_enable;
      answer_valid <= axi_bvalid && axi_bready;
      if (axi_bvalid && axi_bready) begin
        answer_id <= axi_bid;
        answer_resp <= axi_bresp;
      end
    end
  end

  assign answer_take = answer_valid;
  assign end_valid = answer_take;
  assign end_slot = burst_slot[answer_id][pop_pointer[answer_id][TRACK_BITS-1:0]];
  assign error_valid = answer_take && (answer_resp == 2'b10 || answer_resp == 2'b11);
  assign error_slot = end_slot;

endmodule
