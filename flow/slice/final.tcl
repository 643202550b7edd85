# Slice hand-off: database, DEF, netlist, parasitics and constraints
set corners {slow fast}
set ::clock_tree_built 1
set previous_stage route
source flow/common/open.tcl
source flow/common/report.tcl
set reports $::env(LEVEL_DIR)/reports

check_placement
set faults [count_wiring_faults]
if {$faults > 0} {
  error "final: $faults wiring faults"
}
set floating [count_unconnected_supplies]
if {$floating > 0} {
  error "final: $floating supply pins of cells on no net"
}

# Sign-off and the extraction read these.
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(LEVEL_DIR)/final.v

# Parasitics from sign-off's extractor. It puts the coupling of a straight
# wire at the wire's far end, and the layout tool's own extraction spreads it
# along the wire, which read the top's long st buses up to 44 ps faster.
write_reference_spef $::env(LEVEL_DIR)/final.def $::env(LEVEL_DIR)/final.spef \
  $::env(PLATFORM_DIR)/rcx_patterns.rules
read_spef $::env(LEVEL_DIR)/final.spef
write_sdc $::env(LEVEL_DIR)/final.sdc

report_design_area
report_corners final
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
  > $reports/final_hold_paths.txt
report_cell_usage -verbose > $reports/final_cells.txt
