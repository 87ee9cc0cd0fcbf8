# Glen-SPM bank group, placed eight times, from the specification.
kind = "block"
kit = "asap7"
cells = 30000                       # twice the group's own 15,000 from trial synthesis (first estimated 22,000)

[limits]
ir_drop_pct = 0.75                  # the bank group's share of 3% per rail; the top has 2.25

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# MACROS
[[goal]]
figure = "macro_area_um2"
min = 5617.0                        # eight 256x64 macros of 16.72 x 42.0 um

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 17000.0                       # the 46% outline at RTL freeze (227.7 x 73.7 um), with the return chain's ORs
