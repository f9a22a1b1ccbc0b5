# Sargasso-XCH sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# About 31,000 cells are planned; this is a ceiling at twice that.
cells = 62000

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# Limits
# Static drop is linear in current, so 2% at 1.25 times the peak power is
# 1.6% at the peak power that the workload gives.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# The chip is handed over filled.
[decks]
density = true

# Clocks, functional mode
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["porta_clk", "portb_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["spi_sclk"]
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.3]

# Clocks, scan shift through the core clock pad
[[timing.clock]]
name           = ["clk_core", "clk_scan"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.225]

# Ports, functional mode
[[timing.port]]
name     = ["porta_frame", "porta_data*", "portb_frame", "portb_data*"]
modes    = ["func"]
input_ns = [1.0, 4.5]
against  = "pin"

[[timing.port]]
name     = ["spi_cs_n", "spi_mosi"]
modes    = ["func"]
input_ns = [40.0, 40.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func"]
output_ns = [40.0, 40.0]
load_ff   = 5000

# Ports, scan shift: outputs valid 12 ns after the clock, inputs held 2 ns
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [2.0, 12.0]
output_ns = [0.0, 28.0]
load_ff   = 5000

# Board load on every output pad
[[timing.port]]
name    = "*"
load_ff = 5000

# Throughput at full rate on both ports, from the workload's sustained window
[[goal]]
figure = "bench_events_per_kcycle"
min    = 499.0

[[goal]]
figure = "bench_lost_events"
max    = 0

# Outline fixed at the RTL freeze of the four-pair design: square core for
# 53% utilization, 2,692 um die
[[goal]]
figure = "die_area_um2"
max    = 7246900
