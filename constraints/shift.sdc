# ============================================================================
# shift.sdc: scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every domain runs from the core clock pad through its test select.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the chip reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.050 [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# Tester timing: inputs held 2 ns, outputs valid 12 ns after the clock
# ----------------------------------------------------------------------------

set tester_inputs [get_ports {porta_frame porta_data[*] portb_frame portb_data[*] porta_clk portb_clk spi_sclk spi_cs_n spi_mosi}]
set_input_delay  -clock clk_scan -max 12.0 $tester_inputs
set_input_delay  -clock clk_scan -min 2.0  $tester_inputs
set tester_outputs [all_outputs]
set_output_delay -clock clk_scan -max 28.0 $tester_outputs
set_output_delay -clock clk_scan -min 0.0  $tester_outputs

source [file join [file dirname [info script]] common.sdc]
