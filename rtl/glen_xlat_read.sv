// AXI read bursts of the movers and their beats toward the DMA write lane.
module glen_xlat_read
  import glen_pkg::BEAT_WIDTH, glen_pkg::DMA_TAG_WIDTH;
#(
  parameter int TRACK = 2                  // bursts in flight per mover, a power of two from 2
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     core_ready,
  input  logic                     ready_enable,
  input  logic                     scan_en,
  input  logic                     flush_req,

  // MOVERS
  input  logic [3:0]               issue_req,
  input  logic [159:0]             issue_addr,     // mover m at [m*40 +: 40]
  input  logic [31:0]              issue_len,
  input  logic [51:0]              issue_spm,
  input  logic [11:0]              issue_slot,
  input  logic [3:0]               issue_old,
  output logic [3:0]               issue_grant,
  output logic [3:0]               room,

  // SLOT EVENTS
  output logic                     start_valid,
  output logic [2:0]               start_slot,
  output logic                     end_valid,
  output logic [2:0]               end_slot,
  output logic                     error_valid,
  output logic [2:0]               error_slot,
  output logic                     old_pending,

  // AXI READ
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [1:0]               axi_arid,
  output logic [39:0]              axi_araddr,
  output logic [7:0]               axi_arlen,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [1:0]               axi_rid,
  input  logic [127:0]             axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // DMA WRITE LANE
  output logic                     dmaw_valid,
  input  logic                     dmaw_ready,
  output logic [BEAT_WIDTH-1:0]    dmaw_beat,
  output logic [127:0]             dmaw_data,
  output logic [DMA_TAG_WIDTH-1:0] dmaw_tag,
  input  logic                     dmaw_retire_valid,
  input  logic [DMA_TAG_WIDTH-1:0] dmaw_retire_tag
);

  localparam int TRACK_BITS = $clog2(TRACK);

  // bursts of each mover from AR until the retire of their last beat
  logic [12:0]           burst_spm [4][TRACK];
  logic [2:0]            burst_slot [4][TRACK];
  logic [TRACK-1:0]      burst_live [4];
  logic [TRACK-1:0]      burst_old [4];       // translated before the last flush
  logic [TRACK_BITS:0]   push_pointer [4];
  logic [TRACK_BITS:0]   data_pointer [4];
  logic [TRACK_BITS:0]   retire_pointer [4];
  logic [12:0]           next_beat [4];
  logic [3:0]            first_beat;

  logic [3:0]            grant;
  logic                  address_free;
  logic                  address_load;
  logic [1:0]            grant_mover;

  // R buffer, written straight from the pins
  logic [132:0]          buffer [2];
  logic                  buffer_write;
  logic                  buffer_open;
  logic                  buffer_write_index;
  logic                  buffer_read_index;
  logic [1:0]            buffer_count;
  logic [1:0]            buffer_count_next;
  logic                  buffer_pop;

  logic                  beat_valid;
  logic [1:0]            beat_id;
  logic [127:0]          beat_data;
  logic [1:0]            beat_resp;
  logic                  beat_last;
  logic [TRACK_BITS-1:0] beat_pointer;
  logic                  beat_take;
  logic [12:0]           beat_index;
  logic                  lane_free;

  // retire register
  logic                  retire_valid;
  logic [DMA_TAG_WIDTH-1:0] retire_tag;
  logic [1:0]            retire_mover;
  logic                  retire_take;

  // ADDRESS ISSUE
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      room[m] = push_pointer[m] - retire_pointer[m] != (TRACK_BITS+1)'(TRACK);
    end
  end

  glen_xlat_arbiter #(.N(4)) u_arbiter (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .request  (issue_req & room),
    .advance  (address_load),
    .grant    (grant)
  );

  assign address_load = address_free && core_ready && |(issue_req & room);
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
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  ({axi_arid, axi_araddr, axi_arlen})
  );

  assign start_valid = address_load;
  assign start_slot = issue_slot[grant_mover*3 +: 3];

  // R BUFFER
  // RREADY is registered, so it is held high only while the buffer has room
  // for a beat in the next cycle as well.
  assign buffer_write = axi_rvalid && axi_rready;
  assign buffer_count_next = buffer_count + {1'b0, buffer_write} - {1'b0, buffer_pop};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_write_index <= 1'b0;
      buffer_read_index <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_write_index <= buffer_write_index ^ buffer_write;
      buffer_read_index <= buffer_read_index ^ buffer_pop;
      axi_rready <= ready_enable && buffer_count_next != 2'd2;
    end
  end

  // The free entry under the write index copies the pins at every edge, and the
  // count alone says whether the copy holds a beat. Its enable thus comes from
  // registers only, since RVALID arrives after the port's input delay with too
  // little of the cycle left to fan out to 133 enables.
  assign buffer_open = buffer_count != 2'd2;

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic [132:0] stored;

    always_ff @(posedge clk_core) begin
      if (buffer_open && buffer_write_index == 1'(i)) begin
        stored <= {axi_rlast, axi_rresp, axi_rid, axi_rdata};
      end
    end

    assign buffer[i] = stored;
  end

  assign beat_valid = buffer_count != 2'd0;
  assign {beat_last, beat_resp, beat_id, beat_data} = buffer[buffer_read_index];

  // BEAT INDEX
  assign lane_free = !dmaw_valid || dmaw_ready;
  assign beat_pointer = data_pointer[beat_id][TRACK_BITS-1:0];
  assign beat_take = beat_valid && lane_free;
  assign buffer_pop = beat_take;
  assign beat_index = first_beat[beat_id] ? burst_spm[beat_id][beat_pointer] : next_beat[beat_id];

  assign error_valid = beat_take && (beat_resp == 2'b10 || beat_resp == 2'b11);
  assign error_slot = burst_slot[beat_id][beat_pointer];

  // BURST TRACKING
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        push_pointer[m] <= '0;
        data_pointer[m] <= '0;
        retire_pointer[m] <= '0;
        burst_old[m] <= '0;
        burst_live[m] <= '0;
      end
      first_beat <= '1;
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
        if (retire_take && retire_mover == 2'(m)) begin
          retire_pointer[m] <= retire_pointer[m] + 1'b1;
          burst_live[m][retire_pointer[m][TRACK_BITS-1:0]] <= 1'b0;
        end
        if (beat_take && beat_id == 2'(m)) begin
          first_beat[m] <= beat_last;
          next_beat[m] <= beat_index + 13'd1;
          if (beat_last) begin
            data_pointer[m] <= data_pointer[m] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int m = 0; m < 4; m++) begin
      if (address_load && grant_mover == 2'(m)) begin
        burst_spm[m][push_pointer[m][TRACK_BITS-1:0]] <= issue_spm[m*13 +: 13];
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

  // LANE REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dmaw_valid <= 1'b0;
      dmaw_beat <= '0;
      dmaw_tag <= '0;
    end else if (beat_take) begin
      dmaw_valid <= 1'b1;
      dmaw_beat <= beat_index;
      dmaw_tag <= {beat_last, beat_id};
    end else if (dmaw_ready) begin
      dmaw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_take) begin
      dmaw_data <= beat_data;
    end
  end

  // RETIRE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      retire_tag <= '0;
    end else begin
      retire_valid <= dmaw_retire_valid;
      retire_tag <= dmaw_retire_tag;
    end
  end

  assign retire_mover = retire_tag[1:0];
  assign retire_take = retire_valid && retire_tag[2];
  assign end_valid = retire_take;
  assign end_slot = burst_slot[retire_mover][retire_pointer[retire_mover][TRACK_BITS-1:0]];

endmodule
