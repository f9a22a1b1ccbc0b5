# ============================================================================
# capture.sdc: scan capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture mode: every domain runs from the core clock pad through its test
# select, as in shift.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: scan flops take their functional inputs for one pulse.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the chip reset inactive through the capture pulse.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

# All four domains share this clock in capture, so the paths between them,
# which are crossings in functional mode, are timed here as single-clock
# paths through trees that are not balanced against each other.
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.050 [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# Tester timing, as in shift
# ----------------------------------------------------------------------------

set tester_inputs [get_ports {porta_frame porta_data[*] portb_frame portb_data[*] porta_clk portb_clk spi_sclk spi_cs_n spi_mosi}]
set_input_delay  -clock clk_scan -max 12.0 $tester_inputs
set_input_delay  -clock clk_scan -min 2.0  $tester_inputs
set tester_outputs [all_outputs]
set_output_delay -clock clk_scan -max 28.0 $tester_outputs
set_output_delay -clock clk_scan -min 0.0  $tester_outputs

source [file join [file dirname [info script]] common.sdc]
