# qau_top functional timing, common to sign-off and the flow

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# tmg_clk, from the radio timing unit and asynchronous to core_clk
create_clock -name tmg_clk -period 4069 [get_ports tmg_clk]
set_clock_uncertainty -setup 25 [get_clocks tmg_clk]
set_clock_uncertainty -hold 8 [get_clocks tmg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the south strip's registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set tmg_arrival [at_mean_arrival tmg_clk]

# records and configuration requests, west edge
set requests [get_ports {fb*_valid fb*_data[*] gcfg_valid gcfg_write gcfg_addr[*] gcfg_wdata[*]}]
set_input_delay {*}$core_arrival -max 360 $requests
set_input_delay {*}$core_arrival -min 0 $requests

# allocation records and configuration responses, east edge
set responses [get_ports {al*_valid al*_data[*] gcfg_rvalid gcfg_rdata[*]}]
set_output_delay {*}$core_arrival -max 410 $responses
set_output_delay {*}$core_arrival -min 0 $responses

# slot strobe, west edge
set_input_delay {*}$tmg_arrival -max 360 [get_ports tmg_slot]
set_input_delay {*}$tmg_arrival -min 0 [get_ports tmg_slot]

# scan and test pins; bit 36 belongs to the tmg_clk chain
set test_inputs [get_ports {scan_en test_mode}]
lappend test_inputs {*}[get_ports {scan_in[*]} -filter {name != scan_in[36]}]
set_input_delay {*}$core_arrival -max 360 $test_inputs
set_input_delay {*}$core_arrival -min 0 $test_inputs

set test_outputs [get_ports {scan_out[*]} -filter {name != scan_out[36]}]
set_output_delay {*}$core_arrival -max 410 $test_outputs
set_output_delay {*}$core_arrival -min 0 $test_outputs

set_input_delay {*}$tmg_arrival -max 360 [get_ports {scan_in[36]}]
set_input_delay {*}$tmg_arrival -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$tmg_arrival -max 410 [get_ports {scan_out[36]}]
set_output_delay {*}$tmg_arrival -min 0 [get_ports {scan_out[36]}]

source [file join [file dirname [info script]] qau_top_crossings.sdc]
source [file join [file dirname [info script]] qau_top_slices.sdc]
