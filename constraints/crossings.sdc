# ============================================================================
# crossings.sdc: clock-domain crossings and asynchronous inputs
# ============================================================================

# Every crossing keeps a bound on its data path alone, so that a synchronizer
# input or a held word cannot be placed far from its destination, and has no
# hold check, because the receiving side samples it asynchronously. Each
# bound follows the period of the core clock, the fastest clock of the
# design, which func.sdc sets for the grade.

# ----------------------------------------------------------------------------
# Chip reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to every clock. It asserts resets at once and is
# released through a reset synchronizer in each domain. Its bound is one
# core period, the shortest period of the domains that it reaches.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Two-stage synchronizers
# ----------------------------------------------------------------------------

# Gray pointers, receiver toggles, port release levels, spi_cs_n and the SPI
# response-valid level enter their domain through the first stage of a
# synchronizer. Pointer bits must not skew by a core cycle, so the bound is
# two thirds of the core period.
set sync_bound [expr {$core_period * 2.0 / 3.0}]
set sync_inputs [get_pins -hierarchical {*sync*.stage1*/D}]
set_max_delay $sync_bound -ignore_clock_latency -to $sync_inputs
# Synchronizer inputs are sampled asynchronously and have no hold requirement.
set_false_path -hold -to $sync_inputs

# spi_cs_n also keeps its 40 ns input delay against spi_sclk for the SPI
# logic, and a maximum delay from a port counts that delay, so its bound
# into the core synchronizer is the 40 ns outside the chip plus the
# synchronizer bound inside.
set_max_delay [expr {40.0 + $sync_bound}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_pins -hierarchical {*u_sync_cs_n.stage1*/D}]

# ----------------------------------------------------------------------------
# Held words
# ----------------------------------------------------------------------------

# FIFO words are written on the port clock and read on the core clock only
# after the synchronized write pointer shows them, two core cycles later.
# The bound is one period of the reading core clock.
set fifo_words [get_cells {*u_fifo_?.storage*}]
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
# The read side takes a FIFO word only while it is held, so no hold check.
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# The SPI frame register is taken by the core after spi_cs_n rises, while
# spi_sclk is stopped. The bound is one period of the core clock that
# takes it.
set spi_frame [get_cells {*u_spi.frame*}]
set_max_delay $core_period -ignore_clock_latency -from $spi_frame -to [get_clocks clk_core]
# The core takes the frame only while it is held, so no hold check.
set_false_path -hold -from $spi_frame -to [get_clocks clk_core]

# The response word is held by the core from completion until the next
# rising edge of spi_cs_n, and loaded in the next frame after its valid
# level has passed the synchronizer, two SPI clock periods later. Its bound
# is one period of the core clock that writes it, far inside that window.
set response [get_cells {*u_regs.resp_data*}]
set_max_delay $core_period -ignore_clock_latency -from $response -to [get_clocks spi_sclk]
# The SPI side loads the response only while it is held, so no hold check.
set_false_path -hold -from $response -to [get_clocks spi_sclk]

# ----------------------------------------------------------------------------
# Port soft resets
# ----------------------------------------------------------------------------

# A soft reset of a port asserts the port's reset synchronizer at once from a
# core register. It is released by the port clock through that synchronizer.
# The bound is one period of the core clock that writes the register, which
# is shorter than the port clock's.
set soft_resets [get_cells {*u_regs.port_soft*}]
set_max_delay $core_period -ignore_clock_latency -from $soft_resets -to [get_clocks {porta_clk portb_clk}]
# The port side releases through its own synchronizer, so no hold check.
set_false_path -hold -from $soft_resets -to [get_clocks {porta_clk portb_clk}]
