# Slice abstract (VIEW lef) or timing view at one corner (VIEW ss, tt or ff),
# from the stage VIEW_STAGE
set view $::env(VIEW)
set corners [dict get {lef slow ss slow tt typical ff fast} $view]
source flow/common/read.tcl
read_db $::env(LEVEL_DIR)/$::env(VIEW_STAGE).odb
set views $::env(LEVEL_DIR)/views

# The slice routes M1 to M6, all of which the top sees as blocked over it.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
} else {
  set placed_only [expr {$::env(VIEW_STAGE) in {floorplan pdn place}}]
  set ::clock_tree_built [expr {!$placed_only}]
  read_sdc flow/slice/views.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The final stage's views read its SPEF, which sign-off's extractor wrote,
  # so that the top times the slice's ports as sign-off times the slice.
  if {$placed_only} {
    estimate_parasitics -placement
  } elseif {$::env(VIEW_STAGE) eq "final"} {
    read_spef $::env(LEVEL_DIR)/final.spef
  } else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  write_timing_model -library_name $::env(LEVEL)_$view -cell_name $::env(LEVEL) \
    $views/$::env(LEVEL)_$view.lib
}
