# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# CASE ANALYSIS
# March C- runs at core speed from functional mode, with the scan muxes, the reset bypass and the TAP reset on
# their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORTS
source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
set_input_delay {*}$clk_arrival -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]
# Each scan_in port reaches only the scan input of one register (a scan flop's SI, or the scan mux in front of an
# asynchronous flop), which scan_en selects, and this mode holds scan_en at 0, so the paths from these ports carry
# nothing that a register samples; shift.sdc times them at the shift period. scripts/check_floorplan.tcl checks that
# fanout on the final database (scan/in_selects at the top).
set_false_path -from [get_ports {scan_in[*]}]

# CLK RESET
# rst_n is asynchronous and reaches only the first stage of its two-flop synchronizer, whose output gates the stream
# handshakes and loads the internal reset registers. The path keeps a bound of one clk period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PARTITION SCAN INPUTS
# The partitions' timing views keep the arcs of their scan_in pins in every mode, but a partition's scan_in reaches
# only the SI pins of scan flops whose SE follows its scan_en pin, which the top drives from the scan_en port that this
# mode holds at 0; paths through those pins are therefore not functional here. scripts/check_floorplan.tcl checks both
# halves of that on the final databases (scan/in_selects in the partition, scan/partition_enables at the top).
set_false_path -through [get_pins {u_core*/scan_in[*]}]

# PARTITION SCAN OUTPUTS
# A partition's scan_out reaches only the lockup latch ahead of the next partition's scan_in or the scan_en gate of a
# scan_out port, so with scan_en at 0 the hop into the latch carries nothing that a flop samples before the next shift,
# which shift.sdc times. scripts/check_floorplan.tcl checks that fanout on the final database (scan/partition_outputs).
set_false_path -through [get_pins {u_core*/scan_out[*]}]

# CROSSINGS
source [file join [file dirname [info script]] jtag_crossings.sdc]
