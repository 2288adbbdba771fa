# CLOCKS
# The tester drives tck with the waveform of clk in shift, so the lockup-latch hop between the TAP segment and the
# clk segments is timed as a synchronous path.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name tck -period 10000 -waveform {0 5000} [get_ports tck]

# CASE ANALYSIS
# Shift holds every scan mux on its scan input, every clock gate open and the TAP out of reset.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORTS
source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
set_input_delay {*}$clk_arrival -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]

# CLK RESET
set_input_delay {*}$clk_arrival -max 400 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
