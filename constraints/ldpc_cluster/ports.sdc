# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at typical only, so they take 10% in place of 5%.
foreach macro {fakeram7_256x256 fakeram7_2048x39 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set tck_arrival [at_mean_arrival tck]

# INGRESS STREAM
set ingress [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_arrival -max 400 $ingress
set_input_delay {*}$clk_arrival -min 0 $ingress
set_output_delay {*}$clk_arrival -max 400 [get_ports s_axis_tready]
set_output_delay {*}$clk_arrival -min 0 [get_ports s_axis_tready]

# EGRESS STREAM
set egress [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_arrival -max 500 $egress
set_output_delay {*}$clk_arrival -min 0 $egress
set_input_delay {*}$clk_arrival -max 500 [get_ports m_axis_tready]
set_input_delay {*}$clk_arrival -min 0 [get_ports m_axis_tready]

# JTAG
# The TAP samples tdi and tms on the rising edge of tck and changes tdo on the falling edge, which leaves tdo half a period.
set_input_delay {*}$tck_arrival -max 4000 [get_ports {tdi tms}]
set_input_delay {*}$tck_arrival -min 0 [get_ports {tdi tms}]
set_output_delay {*}$tck_arrival -max 4000 [get_ports tdo]
set_output_delay {*}$tck_arrival -min 0 [get_ports tdo]

# TEST CONTROLS
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_arrival -max 400 $test_controls
set_input_delay {*}$clk_arrival -min 0 $test_controls
