# qau_top in scan shift

# Hold scan_en high, because in shift every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high, because the tester keeps it up for the whole scan test
# and drives the resets straight past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# both clocks from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name tmg_clk -period 10000 [get_ports tmg_clk]
set_clock_uncertainty -setup 25 [get_clocks tmg_clk]
set_clock_uncertainty -hold 8 [get_clocks tmg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# tester budgets, 30% of the period; bit 36 and tmg_slot belong to tmg_clk
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set tmg_arrival [at_mean_arrival tmg_clk]

set core_inputs [get_ports {fb*_valid fb*_data[*] gcfg_valid gcfg_write gcfg_addr[*] gcfg_wdata[*] scan_en test_mode}]
lappend core_inputs {*}[get_ports {scan_in[*]} -filter {name != scan_in[36]}]
set_input_delay {*}$core_arrival -max 3000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs

set core_outputs [get_ports {al*_valid al*_data[*] gcfg_rvalid gcfg_rdata[*]}]
lappend core_outputs {*}[get_ports {scan_out[*]} -filter {name != scan_out[36]}]
set_output_delay {*}$core_arrival -max 3000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

set_input_delay {*}$tmg_arrival -max 3000 [get_ports {tmg_slot scan_in[36]}]
set_input_delay {*}$tmg_arrival -min 0 [get_ports {tmg_slot scan_in[36]}]
set_output_delay {*}$tmg_arrival -max 3000 [get_ports {scan_out[36]}]
set_output_delay {*}$tmg_arrival -min 0 [get_ports {scan_out[36]}]

source [file join [file dirname [info script]] qau_top_crossings.sdc]
source [file join [file dirname [info script]] qau_top_slices.sdc]
