# CLOCKS
# The timing views of the partition take the clock alone. A driver, load, derate or uncertainty here would be counted
# into every arc and then again by the top, which applies its own to the partition's pins.
create_clock -name clk -period 1000 [get_ports clk]
