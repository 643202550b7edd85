# Slice clock tree, then timing repair at the slow and fast corners
set corners {slow fast}
set previous_stage place
source flow/common/open.tcl
source flow/slice/settings.tcl
source flow/common/report.tcl
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

set clock_layers M4-M6
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every input gets a buffer of its own ahead of its logic, as sign-off asks
# of each port that switches. Placement left some ports on gates directly.
buffer_ports -inputs -buffer_cell $port_buffer

# clock tree
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's mean of all layers. The macro clock pins hang on the same tree
# as the flops, each behind its own clock gate, and are balanced with them.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew 20
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew $clock_skew

# Port budgets count from the mean arrival at the registers, which the tree
# has just set.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency
report_corners tree

# repair
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
report_corners repaired
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
  > $reports/cts_hold_paths.txt
write_worst_paths $reports/cts_worst.tsv 100

write_db $::env(LEVEL_DIR)/cts.odb
write_def $::env(LEVEL_DIR)/cts.def
