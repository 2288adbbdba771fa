# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# CASE ANALYSIS
# Decoding runs with the scan muxes and clock-gate test enables on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORTS
source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
set_input_delay {*}$clk_arrival -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]
