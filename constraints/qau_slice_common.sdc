# qau_slice functional timing, common to sign-off and the flow

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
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

# Budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# feedback records, west edge
set feedback [get_ports {fb_valid fb_data[*]}]
set_input_delay {*}$core_arrival -max 400 $feedback
set_input_delay {*}$core_arrival -min 0 $feedback

# allocation records, east edge
set allocation [get_ports {al_valid al_data[*]}]
set_output_delay {*}$core_arrival -max 450 $allocation
set_output_delay {*}$core_arrival -min 0 $allocation

# The bc and st buses and the reset run between the top's south strip and the
# slice over up to 900 um of M7 with repeaters in the channels, about 420 ps at
# SS. A strip register's clock to output (or setup, for st) of about 55 ps and
# the 5% derate on both bring the outside share to 500 ps, 55% of the period.
set broadcast [get_ports {bc_valid bc_index[*] bc_data[*] bc_slot core_rst}]
set_input_delay {*}$core_arrival -max 500 $broadcast
set_input_delay {*}$core_arrival -min 0 $broadcast

set statistics [get_ports {st_valid st_class[*] st_bytes[*] st_late}]
set_output_delay {*}$core_arrival -max 500 $statistics
set_output_delay {*}$core_arrival -min 0 $statistics

# scan, with the edges of the record ports and the enable from the south
set_input_delay {*}$core_arrival -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$core_arrival -max 500 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
