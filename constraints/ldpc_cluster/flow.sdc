# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
# tck takes the shift period, the shorter of the modes' (20 ns elsewhere), so the flow repairs for it. tdo changes on
# the falling edge and leaves half a period to its 4 ns output budget: on the top's sixth build, made with tck at 20 ns
# here, the final report of shift missed setup on tdo by 12.4 ps at SS, a path that the repair stages did not see.
create_clock -name tck -period 10000 [get_ports tck]

# PORTS
# scan_en and test_mode stay free here, so placement and the tree repair the shift paths for hold as well.
source [file join [file dirname [info script]] ports.sdc]

# SLEW AT THE PARTITIONS' PINS
# The partition's timing view gives its pins no slew limit, so the repair left the top's nets into them alone: on the
# third build 634 partition pins saw over 320 ps (up to 1.79 ns), and flat timing missed setup by 156.6 ps through one
# of them. The design-wide limit is the cells' own.
set_max_transition 320 [current_design]

# TEST CONTROLS
# scan_en and test_mode change only between shift and capture, while clk runs at the 10 ns shift period, and every
# sign-off mode holds them. Their paths keep a bound of half the shift period here in place of a 1 GHz cycle.
set_max_delay 5000 -from [get_ports {scan_en test_mode}]

# SCAN PORTS
set_input_delay {*}$clk_arrival -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]}]
# Each scan_in port feeds the scan input of one register alone (scripts/check_floorplan.tcl follows every chain), which
# scan_en selects only in shift, at the 10 ns period. These paths keep half that period, as the test controls do, so
# that the repair stages do not buffer them for a 1 GHz bound.
set_max_delay 5000 -from [get_ports {scan_in[*]}] -to [get_clocks clk]
set_output_delay {*}$clk_arrival -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]

# CLK RESET
# rst_n is timed as a synchronous input here. That is tighter than the functional bound on its synchronizer and
# covers the bypass that capture uses.
set_input_delay {*}$clk_arrival -max 400 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]

# PARTITION SCAN INPUTS
# A partition's scan_in reaches only scan flops' SI pins, selected by scan_en (see func.sdc), and its scan_out reaches
# only the next partition's scan_in or the gate of a scan_out port, so paths through those pins are functional only in
# shift, at its 10 ns period. They keep half that period here, as the test controls do.
set_max_delay 5000 -through [get_pins {u_core*/scan_in[*]}]
set_max_delay 5000 -through [get_pins {u_core*/scan_out[*]}]

# CROSSINGS
source [file join [file dirname [info script]] jtag_crossings.sdc]

# SCAN INPUTS TO THE TAP
# Chain 0 enters the TAP's tdo register through its scan input, which is functional in shift alone, with tck on clk's
# waveform at the 10 ns period (shift.sdc). The clk-to-tck bound above counts the port's clock reference in its input
# delay, so the path keeps half the shift period here, as the test controls do.
set_max_delay 5000 -from [get_ports {scan_in[*]}] -to [get_clocks tck]
