kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
mode = "func"
corner = "slow_1p08V_125C"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = ["clk_timer"]
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_host"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

[[timing.port]]
name = ["pin_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["irq*", "dma_*"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["host_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["clk_timer", "clk_host", "tck"]
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_8"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_max_loop_cycles"
max = 520

[[goal]]
figure = "bench_max_match_latency_cycles"
max = 5

# Outline at RTL freeze: the frozen design at 56% utilization and 1.6:1
# (2,259.36 um by 1,413.72 um). The part is priced on die area.
[[goal]]
figure = "die_area_um2"
max = 3194100
