# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# CASE ANALYSIS
# Shift holds every scan mux on its scan input and every clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORTS
source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
set_input_delay {*}$clk_arrival -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]
