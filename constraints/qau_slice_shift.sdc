# qau_slice in scan shift

# Hold scan_en high, because in shift every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# core_clk from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take twice the derate at
# every corner.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# tester budgets, 30% of the period on every port
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_arrival -max 3000 $inputs
set_input_delay {*}$core_arrival -min 0 $inputs
set_output_delay {*}$core_arrival -max 3000 [all_outputs]
set_output_delay {*}$core_arrival -min 0 [all_outputs]
