# Slice placement: timing-driven global placement, scan chains, legal places
set previous_stage pdn
source flow/common/open.tcl
source flow/slice/settings.tcl
source flow/scan.tcl
file mkdir $::env(LEVEL_DIR)/reports

set_routing_layers -signal $signal_layers

source flow/common/ties.tcl

# The area at the first placement sizes the core.
global_placement -timing_driven -density $place_density
report_design_area

# Chains follow the first placement, then the placement takes in their nets.
stitch_scan_chains scan_in scan_out $scan_chains $scan_column
global_placement -timing_driven -incremental -density $place_density

# Every output gets a buffer of its own. al_valid and al_data[77] are one net
# in the RTL, which also feeds the egress clock gate, and without the buffers
# the timing view charges the shared net's load to al_data[77]'s arc.
buffer_ports -outputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $::env(LEVEL_DIR)/reports/place_paths.txt
write_worst_paths $::env(LEVEL_DIR)/reports/place_worst.tsv 100
report_congestion $::env(LEVEL_DIR)/reports/place_congestion.rpt

write_db $::env(LEVEL_DIR)/place.odb
write_def $::env(LEVEL_DIR)/place.def
