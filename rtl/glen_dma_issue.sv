// DMA issue lane whose two beat halves are arbitrated apart.
module glen_dma_issue #(
  parameter int WIDTH = 13
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               scan_en,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [2*WIDTH-1:0] in_payload,      // half h at [h*WIDTH +: WIDTH]
  input  logic [1:0]         granted,
  output logic [1:0]         issue_valid,
  output logic [2*WIDTH-1:0] issue_payload
);

  logic               accept;
  logic               skid_valid;
  logic [2*WIDTH-1:0] skid_payload;
  logic               source_valid;
  logic [2*WIDTH-1:0] source_payload;
  logic [1:0]         half_full;            // both slots of the half hold a beat
  logic               push;
  logic               write_pointer;        // shared, as every push enters both halves
  logic               skid_valid_next;
  logic               skid_clk;

  // SOURCE OF THE NEXT BEAT
  assign accept = in_valid & in_ready;
  assign source_valid = skid_valid | accept;
  assign source_payload = skid_valid ? skid_payload : in_payload;

  // A beat enters both halves together and only when neither is full. A half
  // that wins therefore runs at most one beat ahead of the other.
  assign push = source_valid & ~|half_full;
  assign skid_valid_next = source_valid & ~push;

  // SKID REGISTER AND WRITE POINTER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready <= enable & ~skid_valid_next;
      write_pointer <= write_pointer ^ push;
    end
  end

  glen_clock_gate u_skid_gate (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_payload <= in_payload;
  end

  // HALVES
  // Each half is a two-slot queue. The grant moves only the valid flags and
  // the head pointer, and the slots load on a push alone.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [1:0]       slot_valid;
    logic             head_pointer;
    logic             retire;
    logic [WIDTH-1:0] slot_word [2];

    assign issue_valid[h] = slot_valid[head_pointer];
    assign issue_payload[h*WIDTH +: WIDTH] = slot_word[head_pointer];
    assign half_full[h] = &slot_valid;
    assign retire = issue_valid[h] & granted[h];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        slot_valid <= '0;
        head_pointer <= 1'b0;
      end else begin
        for (int s = 0; s < 2; s++) begin
          if (push && write_pointer == 1'(s)) begin
            slot_valid[s] <= 1'b1;
          end else if (retire && head_pointer == 1'(s)) begin
            slot_valid[s] <= 1'b0;
          end
        end
        head_pointer <= head_pointer ^ retire;
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic             slot_clk;
      logic [WIDTH-1:0] word;

      glen_clock_gate u_slot_gate (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .enable    (push & (write_pointer == 1'(s))),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= source_payload[h*WIDTH +: WIDTH];
      end

      assign slot_word[s] = word;
    end
  end

endmodule
