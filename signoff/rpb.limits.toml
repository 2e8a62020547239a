# Lindenwood-RPB sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Ceiling of twice the 80,000-instance estimate
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.7092
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "mac_clk"
modes          = ["func"]
period_ns      = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name           = "dma_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# West ingress on core_clk; in_tready takes the link budget as an output
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# South ACK input on core_clk; ack_ready takes the link budget as an output
[[timing.port]]
name      = "ack_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# South refetch output on dma_clk; rf_ready takes the link budget as an input
[[timing.port]]
name      = "rf_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# East egress on mac_clk; eg_tready takes the link budget as an input
[[timing.port]]
name      = "eg_*"
modes     = ["func"]
input_ns  = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Store bandwidth from the bench's throughput run
[[goal]]
figure = "bench_store_writes_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_store_reads_per_kcycle"
min    = 1000

# Outline frozen with the RTL: 354.78 x 222.48 um, 63% starting utilization at 1.6 to 1
[[goal]]
figure = "die_area_um2"
max    = 78932
