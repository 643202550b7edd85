# Top routing up to M7, filler cells and supply connections
set corners {slow fast}
set ::clock_tree_built 1
set previous_stage cts
source flow/common/open.tcl
source flow/top/settings.tcl
source flow/common/report.tcl
source flow/top/clock.tcl
set reports $::env(LEVEL_DIR)/reports
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# slice clock pins, for the balance reports
set block [ord::get_db_block]
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_macro} {
    regexp {g_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    dict set clock_pins $index [$inst findITerm $clock_pin]
  }
}
set clock_pins [lsort -integer -stride 2 -index 0 $clock_pins]

# The slice's abstract blocks M1 to M6 over the whole slice, and M6 keeps
# 72 nm from a shape that wide. Where slice_edge_keepout is set, an M6
# blockage of that width along each slice's east and west edges keeps the
# router's wire ends away from the edge until the nets are routed, and is
# removed then.
set edge_blockages {}
if {$slice_edge_keepout > 0} {
  set edge_layer [[$block getTech] findLayer M6]
  set keepout [expr {round($slice_edge_keepout * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_macro} {
      continue
    }
    set box [$inst getBBox]
    lappend edge_blockages [odb::dbObstruction_create $block $edge_layer \
      [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
    lappend edge_blockages [odb::dbObstruction_create $block $edge_layer \
      [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
  }
}

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corners global_route
report_clock_balance global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired
report_clock_balance repaired

# The kit's LEF states no antenna rules and has no diode cell, so the check
# stays to catch a LEF that gains them.
check_antennas -report_file $reports/route_antennas.rpt

# detailed route
# M1 is left to the cells' own pins, as in the slice.
set top_layer M7
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt]
detailed_route {*}$route_options

# repair on extracted wires
# Extraction reads some paths at the strip's ports up to 7 ps slower than the
# global routes did, so the last misses are repaired on the routed database,
# which is routed and extracted again.
repair_on_extracted_routes $route_options $::env(PLATFORM_DIR)/rcx_patterns.rules 0 $setup_margin
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}

set report [open $reports/route_drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
# Router violations are left to the flow gate, which lets those through
# that signoff/pending lists. An open or unrouted net stops the flow.
puts "route: $markers router violations left"
set faults [count_wiring_faults]
if {$faults > 0} {
  error "route: $faults wiring faults left"
}

# Plain fillers only: decap cells put in after routing can break spacing to
# the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $::env(LEVEL_DIR)/route.odb
write_def $::env(LEVEL_DIR)/route.def

# extracted timing
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners extracted
report_clock_balance extracted
report_trunk_wire
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
  > $reports/route_hold_paths.txt
write_worst_paths $reports/route_worst.tsv 50
