# ============================================================================
# func.sdc: functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: test clock selects and scan shift off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Port A and port B: forwarded clocks and source-synchronous data
# ----------------------------------------------------------------------------

create_clock -name porta_clk -period 10.0 [get_ports porta_clk]
create_clock -name portb_clk -period 10.0 [get_ports portb_clk]
set_clock_uncertainty -setup 0.300 [get_clocks {porta_clk portb_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {porta_clk portb_clk}]

set porta_inputs [get_ports {porta_frame porta_data[*]}]
set portb_inputs [get_ports {portb_frame portb_data[*]}]
set_input_delay -clock porta_clk -max 4.5 $porta_inputs
set_input_delay -clock porta_clk -min 1.0 $porta_inputs
set_input_delay -clock portb_clk -max 4.5 $portb_inputs
set_input_delay -clock portb_clk -min 1.0 $portb_inputs

# ----------------------------------------------------------------------------
# Control interface
# ----------------------------------------------------------------------------

create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.300 [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.050 [get_clocks spi_sclk]

set_input_delay  -clock spi_sclk -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay  -clock spi_sclk -min 40.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 40.0 [get_ports spi_miso]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# ----------------------------------------------------------------------------
# Status pins
# ----------------------------------------------------------------------------

# The status pins are level-only indicators that the host polls with no clock,
# so they are bounded by a maximum delay from their registers instead of an
# output delay, and have no hold requirement.
set_max_delay 15.0 -to [get_ports {status[*]}]
# Level-only status pins have no hold requirement at the board.
set_false_path -hold -to [get_ports {status[*]}]
