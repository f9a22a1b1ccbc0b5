# Sargasso-XCH 150 MHz speed grade: sign-off limits, from the specification
#
# The grade runs the core clock at 150 MHz and both forwarded port clocks at
# 112.5 MHz, so the core clock stays four times each port's event rate and
# every cycle ratio of the 133.3 MHz design holds. The control clock, scan
# shift and every other limit are those of the 133.3 MHz design. The bench
# runs at the clock periods of the design description; its figures are per
# cycle and hold for both grades.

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
# Static drop is linear in current: 2% at 1.25 times the peak power is 1.6%
# at the peak power. The workload's activity is taken at the bench's clocks,
# 133.3 MHz, and the grade's peak is at most 150 / 133.3 = 1.125 times that,
# so the bar at the bench's peak is 2% / (1.25 x 1.125) = 1.42%.
[limits]
ir_drop_pct = 1.42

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
period_ns      = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["porta_clk", "portb_clk"]
modes          = ["func"]
period_ns      = 8.889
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

# Ports, functional mode: the front-end's output timing does not scale with
# its clock, so the input window of the 133.3 MHz design holds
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

# The grade keeps the die and core outline of the 133.3 MHz design (square
# core for 53% utilization at its RTL freeze, 2,692 um die), and its
# standard-cell area grows by at most 3% over that design's 953,601 um2.
[[goal]]
figure = "die_area_um2"
max    = 7246900

[[goal]]
figure = "cell_area_um2"
max    = 982200
