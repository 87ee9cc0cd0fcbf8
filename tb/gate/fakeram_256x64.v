// Gate-level model of the 256x64 macro, read before write, without the kit model's OR on writes.
`timescale 1ns/10ps
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer i;

  // With an unknown enable, write or address the read word is unknown, and so is every word that
  // the access may have written.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= #0.01 64'bx;
    end else if (ce_in === 1'b1 && ^addr_in !== 1'bx && (we_in === 1'b0 || we_in === 1'b1)) begin
      rd_out <= #0.01 mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= #0.01 64'bx;
      if (we_in !== 1'b0 && ^addr_in === 1'bx)
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= 64'bx;
      else if (we_in !== 1'b0)
        mem[addr_in] <= 64'bx;
    end
  end

endmodule
