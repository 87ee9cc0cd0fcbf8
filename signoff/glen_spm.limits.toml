# Glen-SPM cluster top level, from the specification.
kind = "block"
kit = "asap7"
cells = 116000                      # twice the top's own 58,000 from trial synthesis of the frozen RTL (first planned 20,000)

[limits]
ir_drop_pct = 2.25                  # the top's share of 3% per rail; the bank group has 0.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS
[[timing.port]]
name = ["acc_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["axi_*", "mmu_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]              # nothing outside captures the scan outputs in the functional mode

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_port_gbps"
min = 136.0

[[goal]]
figure = "bench_dma_read_gbps"
min = 17.0

[[goal]]
figure = "bench_dma_write_gbps"
min = 17.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 7
