# Utreran-WFP, the whole chip: limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cell instances (requirements)
cells = 32000

[limits]
# 2% at 1.25 times the peak-load power is 1.6% at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks: shift mode first, since the first entry that matches binds

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["dig_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["out_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# ports: scan data in shift mode, then the functional interfaces

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["dig_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["dig_gate"]
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
load_ff = 10000

# throughput: two lanes carry a six-component, ten-sweep shot in 10,000 core cycles, with no shot dropped at 10 kHz

[[goal]]
figure = "bench_shot_cycles"
max = 10000

[[goal]]
figure = "bench_dropped_shots"
max = 0

# die outline at RTL freeze: 52% starting core utilization gives a 1,981 um core and a 2,701 um square die

[[goal]]
figure = "die_area_um2"
max = 7296000
