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
# Speed grade
# ----------------------------------------------------------------------------

# Both grades read these files. The core and port clock periods come from
# the environment: 7.5 and 10.0 ns in the 133.3 MHz grade, 6.667 and
# 8.889 ns in the 150 MHz grade. A missing value stops the read.
set core_period $::env(CORE_PERIOD_NS)
set port_period $::env(PORT_PERIOD_NS)

# The front-end's output window does not scale with its clock.
set port_input_max 4.5
set port_input_min 1.0

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Port A and port B: forwarded clocks and source-synchronous data
# ----------------------------------------------------------------------------

create_clock -name porta_clk -period $port_period [get_ports porta_clk]
create_clock -name portb_clk -period $port_period [get_ports portb_clk]
set_clock_uncertainty -setup 0.300 [get_clocks {porta_clk portb_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {porta_clk portb_clk}]

set porta_inputs [get_ports {porta_frame porta_data[*]}]
set portb_inputs [get_ports {portb_frame portb_data[*]}]
set_input_delay -clock porta_clk -max $port_input_max $porta_inputs
set_input_delay -clock porta_clk -min $port_input_min $porta_inputs
set_input_delay -clock portb_clk -max $port_input_max $portb_inputs
set_input_delay -clock portb_clk -min $port_input_min $portb_inputs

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

# ----------------------------------------------------------------------------
# Scan data across clock domains
# ----------------------------------------------------------------------------

# Where a scan chain passes from one clock domain to the next, the element
# before a flop's scan-data pin (a lockup latch, a falling-edge flop or the
# chain's scan-in pad) is clocked by another clock than the flop, and the
# two clocks are asynchronous in this mode. With scan_en held at 0 no flop
# selects its scan-data pin, so such a path never carries data here, and it
# is not timed as if the clocks were related. Like every crossing it keeps a
# bound on its data path alone and has no hold check. The bound is one core
# period, the shortest period of this mode, so that the path stays as short
# as the other crossings. A pad counts by the clock of the registers that
# capture it in functional use, and its bound adds the port input delay.
# Shift and capture time these paths fully. No scan flop exists before
# layout, so synthesis finds none of these pins.
proc scan_data_driver {pin} {
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            set port [get_ports -quiet -of_objects $net]
            return [list pad $port $port]
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_IOPad* $master]} {
            set pad [get_pins -of_objects $cell -filter "lib_pin_name == pad"]
            return [list pad $driver [get_ports -quiet -of_objects [get_nets -of_objects $pad]]]
        }
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]
                && ![string match sg13g2_dlygate* $master]} {
            return [list cell $cell $cell]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

proc register_clocks {cell} {
    set clocks {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {CLK GATE_N}} {
            lappend clocks {*}[get_property $pin clocks]
        }
    }
    return [lsort -unique $clocks]
}

# Clocks of the registers that a pad's core pin reaches at a data pin
# through buffers and inverters
proc port_clocks {port} {
    set clocks {}
    set queue [list $port]
    while {[llength $queue]} {
        set net [get_nets -quiet -of_objects [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]
                    || [string match sg13g2_dlygate* $master]} {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_property $load lib_pin_name] eq "D"} {
                lappend clocks {*}[register_clocks $cell]
            }
        }
    }
    return [lsort -unique $clocks]
}

foreach scan_data [get_pins -quiet -hierarchical */SCD] {
    set flop_clocks [register_clocks [get_cells -of_objects $scan_data]]
    lassign [scan_data_driver $scan_data] kind driver from
    if {[llength $from] == 0} {
        continue
    }
    if {$kind eq "pad"} {
        set driver_clocks [port_clocks $driver]
        set bound [expr {$core_period + $port_input_max}]
    } else {
        set driver_clocks [register_clocks $driver]
        set bound $core_period
    }
    if {[llength $driver_clocks] == 0 || $driver_clocks eq $flop_clocks} {
        continue
    }
    # Scan data across domains: bound on the data path in this mode
    set_max_delay $bound -ignore_clock_latency -from $from -to $scan_data
    # Scan data across domains: no hold check in this mode
    set_false_path -hold -from $from -to $scan_data
}
