module clock_rule (input hclk, input clk_core);
  reg       hclk_previous = 1'b0;
  reg       core_previous = 1'b0;
  reg       core_seen = 1'b1;
  reg [2:0] hclk_level = 3'd0;
  reg [2:0] core_level = 3'd0;
  wire      hclk_rise = hclk && !hclk_previous;
  wire      core_rise = clk_core && !core_previous;

  always @($global_clock) begin
    hclk_previous <= hclk;
    core_previous <= clk_core;
    if (hclk_rise)
      core_seen <= 1'b0;
    else if (core_rise)
      core_seen <= 1'b1;
    if (hclk != hclk_previous)
      hclk_level <= 3'd0;
    else if (hclk_level != 3'd7)
      hclk_level <= hclk_level + 3'd1;
    if (clk_core != core_previous)
      core_level <= 3'd0;
    else if (core_level != 3'd7)
      core_level <= core_level + 3'd1;
  end

  // LEVELS
  // Both clocks are free, apart from holding no level longer than six steps.
  always @* assume (hclk_level < 3'd6);
  always @* assume (core_level < 3'd6);

  // CLOCK ORDER
  // A clk_core rising edge lies strictly between two hclk rising edges. The
  // negative control defines NO_CLOCK_ORDER to show that the proof needs it.
`ifndef NO_CLOCK_ORDER
  always @* if (hclk_rise) assume (core_seen);
`endif
endmodule
