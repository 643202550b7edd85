# Layout steps that need laypnr's own commands. The flow's stage scripts call
# these procedures by the step's name, and another layout tool would give its
# own file of the same procedures (LAYOUT_HOOKS in tools/tools.mk).

# RC rules for estimates and extraction
proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Keep the given nets to a range of layers, such as M6-M7
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Worst paths as a table, down to the given slack
proc write_worst_paths {file slack_max} {
  report_failing_paths -format tsv -slack_max $slack_max -file $file
}

# Trial global route of a placement, with its congestion report
proc report_congestion {file} {
  check_routability -report_file $file
}

# Opens, unrouted nets and broken wires of a routed design, as a count
proc count_wiring_faults {} {
  check_wiring
}

# Setup, hold and limit repair on extracted parasitics, with detailed routing
# and extraction again after each round
proc repair_on_extracted_routes {route_options rules_file hold_margin {setup_margin 0}} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -route_args $route_options -extract_args [list -ext_model_file $rules_file]
}

# Parasitics of the written DEF from the extractor that sign-off uses, which
# puts the coupling of a straight wire at its far end where laypnr's own
# extraction spreads it along the wire (EXTRACTION in tools/tools.mk)
proc write_reference_spef {def_file spef_file rules_file} {
  set log $spef_file.log
  file delete -force $spef_file
  exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file EXTRACT_RULES=$rules_file \
    $::env(EXTRACTION) -no_splash -no_init -threads 1 -exit flow/common/extract.tcl > $log 2>@1
  if {![file exists $spef_file]} {
    error "write_reference_spef: no $spef_file, see $log"
  }
}
