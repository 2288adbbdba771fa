# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# PORTS
# scan_en and test_mode stay free here, so placement and the tree repair the shift paths for hold as well.
source [file join [file dirname [info script]] ports.sdc]

# TEST CONTROLS
# scan_en and test_mode change only between shift and capture, while clk runs at the 10 ns shift period, and every
# sign-off mode holds them. Their paths keep a bound of half the shift period here in place of a 1 GHz cycle.
set_max_delay 5000 -from [get_ports {scan_en test_mode}]

# SCAN PORTS
set_input_delay {*}$clk_arrival -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]
