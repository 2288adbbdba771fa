# TCK AND CLK
# tck and clk are asynchronous outside shift. Every path between them ends in a two-flop synchronizer, in the TAP's
# copy of the BIST result (taken only once done has passed its synchronizer), or in logic that reads the static
# TEST_CTRL bits. Each keeps a bound of one clk period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# TAP RESET
# trst_n clears the TAP asynchronously and is released while tms is high, which holds Test-Logic-Reset. Its bound of
# half a tck period lets the release reach every TAP register between two edges.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
