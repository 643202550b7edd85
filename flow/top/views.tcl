# Top abstract (VIEW lef) or timing view at one corner (VIEW ss, tt or ff),
# from the final stage, with the slices' views of the same corner
set view $::env(VIEW)
set corners [dict get {lef slow ss slow tt typical ff fast} $view]
source flow/common/read.tcl
read_db $::env(LEVEL_DIR)/final.odb
set views $::env(VIEWS_DIR)

# The top routes M1 to M7, all of which the SoC sees as blocked over it.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
} else {
  set ::clock_tree_built 1

  # The model would count the driving cell of the constraints into every
  # arc, so set_driving_cell does nothing while they are read. scan_en and
  # test_mode stay free in these constraints, so that the view holds the arcs
  # of both modes.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_sdc $::env(SDC)
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell

  # parasitics of the final stage, from sign-off's extractor
  read_spef $::env(LEVEL_DIR)/final.spef
  write_timing_model -library_name $::env(LEVEL)_$view -cell_name $::env(LEVEL) \
    $views/$::env(LEVEL)_$view.lib
}
