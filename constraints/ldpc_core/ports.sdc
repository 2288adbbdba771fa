# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views exist at typical only, so they take 10% in place of 5%.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# The top registers its side of every functional port next to the partition pins, so each side has half the period.
set core_inputs [get_ports -filter "direction == input" {rst_n job_* sch_* llr_* hd_* bist_*}]
set_input_delay {*}$clk_arrival -max 500 $core_inputs
set_input_delay {*}$clk_arrival -min 0 $core_inputs

set core_outputs [get_ports -filter "direction == output" {job_* hd_* bist_*}]
set_output_delay {*}$clk_arrival -max 500 $core_outputs
set_output_delay {*}$clk_arrival -min 0 $core_outputs

# TEST CONTROLS
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_arrival -max 500 $test_controls
set_input_delay {*}$clk_arrival -min 0 $test_controls
