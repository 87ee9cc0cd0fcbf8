// Four-entry descriptor queue, written straight from the descriptor port.
module glen_xlat_queue (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ready_enable,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         head_valid,
  output logic         head_bad,         // malformed, completes with error and moves nothing
  output logic         head_dir,
  output logic [7:0]   head_tag,
  output logic [35:0]  head_vaddr,       // beat address, byte address bits 39:4
  output logic [11:0]  head_row_beats,
  output logic [11:0]  head_rows,
  output logic [19:0]  head_stride,      // in beats
  output logic [12:0]  head_bank_stride,
  output logic [12:0]  head_bank_offset,
  input  logic         pop
);

  localparam int WIDTH = 116;

  logic             push;
  logic             bad;
  logic [WIDTH-1:0] packed_in;
  logic [WIDTH-1:0] entry [4];
  logic [113:0]     head;              // flags aside
  logic [1:0]       second;             // flags of the entry behind the head
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [3:0]       entry_clk;

  // INTAKE
  // A descriptor with a zero count, a nonzero reserved field or an address or
  // stride that is not beat aligned is kept, marked, and completed with error.
  assign push = desc_valid & desc_ready;
  assign bad = |desc_data[126:124] | |desc_data[79:76] | ~|desc_data[75:64] | ~|desc_data[63:52]
             | |desc_data[31:26];
  assign packed_in = {bad, desc_data[127], desc_data[123:116], desc_data[115:80], desc_data[75:64],
                      desc_data[63:52], desc_data[51:32], desc_data[25:13], desc_data[12:0]};

  // ENTRIES
  for (genvar i = 0; i < 4; i++) begin : g_entry
    glen_clock_gate u_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (push && write_index == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= packed_in;
    end

    assign entry[i] = stored;
  end

  // POINTERS AND READY
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      desc_ready <= 1'b0;
    end else begin
      write_index <= write_index + {1'b0, push};
      read_index <= read_index + {1'b0, pop};
      count <= count_next;
      desc_ready <= ready_enable && count_next != 3'd4;
    end
  end

  // HEAD FLAGS
  // Validity, direction and the malformed mark of the head are kept in their
  // own flops because they steer the whole dispatch decision.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_bad <= 1'b0;
      head_dir <= 1'b0;
    end else begin
      head_valid <= count_next != 3'd0;
      if (pop && count > 3'd1) begin
        head_bad <= second[1];
        head_dir <= second[0];
      end else if (push && (count == 3'd0 || (pop && count == 3'd1))) begin
        head_bad <= bad;
        head_dir <= desc_data[127];
      end
    end
  end

  // HEAD
  assign head = entry[read_index][113:0];
  assign second = entry[read_index + 2'd1][115:114];
  assign head_tag = head[113:106];
  assign head_vaddr = head[105:70];
  assign head_row_beats = head[69:58];
  assign head_rows = head[57:46];
  assign head_stride = head[45:26];
  assign head_bank_stride = head[25:13];
  assign head_bank_offset = head[12:0];

endmodule
