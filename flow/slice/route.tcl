# Slice routing up to M6, filler cells and supply connections
set corners {slow fast}
set ::clock_tree_built 1
set previous_stage cts
source flow/common/open.tcl
source flow/slice/settings.tcl
source flow/common/report.tcl
set_wire_rc -clock -layer M5
set reports $::env(LEVEL_DIR)/reports

# global route
set clock_layers M4-M6
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corners global_route

# repair on global routes
# Hold is padded to 5 ps here. The inputs are padded 32 ps more, against an
# earlier input delay that holds for hold repair alone. The top times its fb
# and scan_in ports from the mean arrival at its strip, with 5% derates on
# both clock paths and no common path to credit, which takes up to 18 ps of
# hold from these inputs. With both corners loaded, as here, the fast corner
# also reads inputs about 3 ps better than sign-off does, and sign-off's
# extraction reads the top's clock to a slice up to 6 ps later than the
# repair of the top does.
set hold_margin 5
set input_hold_margin 32
global_route -start_incremental
repair_design
repair_timing -setup
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_arrival -min -$input_hold_margin $inputs
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(SDC)
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired

# The kit's LEF states no antenna rules and has no diode cell, so the check
# stays to catch a LEF that gains them.
check_antennas -report_file $reports/route_antennas.rpt

# The macros' M4 pins are 24 nm wide and stand 48 nm from their own M4
# supply pins. Where an M5 track crosses a pin column, the router drops vias
# into the pins, and their M4 enclosure breaks the wide-metal spacing to the
# supply pins. A V4 blockage over each pin column moves the vias out into the
# channel, and it is removed once the nets are routed.
set block [ord::get_db_block]
set via_layer [[$block getTech] findLayer V4]
set pin_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set west {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    if {$west eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
    }
    set west [expr {min($west, [$box xMin])}]
    set south [expr {min($south, [$box yMin])}]
    set east [expr {max($east, [$box xMax])}]
    set north [expr {max($north, [$box yMax])}]
  }
  lappend pin_columns [odb::dbObstruction_create $block $via_layer $west $south $east $north]
}

# detailed route
# M1 is left to the cells' own pins: a router wire on it widens a pin's M1
# beyond its V0, which the deck's V0.M1.AUX.3 flags.
set top_layer M6
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt]
detailed_route {*}$route_options

# hold on extracted wires
# The routes move input hold by up to 15 ps from its figure on global routes,
# so the inputs get their pad again here, without the margin on the rest,
# and with the pin column blockages still in place for the wires that change.
set_input_delay {*}$core_arrival -min -$input_hold_margin $inputs
repair_on_extracted_routes $route_options $::env(PLATFORM_DIR)/rcx_patterns.rules 0
read_sdc $::env(SDC)
foreach blockage $pin_columns {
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
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
  > $reports/route_hold_paths.txt
write_worst_paths $reports/route_worst.tsv 50
