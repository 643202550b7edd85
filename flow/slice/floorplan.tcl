# Slice floorplan: outline, macros, pins, taps and scan flip-flops
source flow/common/read.tcl
read_verilog $::env(LEVEL_DIR)/synth.v
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/slice/settings.tcl
source flow/scan.tcl

# outline
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# QoS store, two pairs facing each other across their pin channels
set qos [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $qos_macro"] {get_full_name $cell}]]
if {[llength $qos] != 4} {
  error "floorplan: [llength $qos] QoS macros, 4 expected"
}
set qos_master [[ord::get_db] findMaster $qos_macro]
set qos_width [expr {[$qos_master getWidth] / double($dbu)}]
set qos_height [expr {[$qos_master getHeight] / double($dbu)}]
set qos_south [expr {$core_south + ($core_north - $core_south - $qos_height) / 2}]
set qos_north [expr {$qos_south + $qos_height}]
set x $core_west
foreach {west east} $qos {
  place_macro -macro_name $west -location [list $x $qos_south] -orientation MY
  set x [expr {$x + $qos_width}]
  create_blockage -soft -region [list $x [expr {$qos_south - $channel_mouth}] [expr {$x + $qos_channel}] $qos_south]
  create_blockage -soft -region [list $x $qos_north [expr {$x + $qos_channel}] [expr {$qos_north + $channel_mouth}]]
  set x [expr {$x + $qos_channel}]
  place_macro -macro_name $east -location [list $x $qos_south] -orientation R0
  set x [expr {$x + $qos_width}]
}

# State banks, the two macros of a bank facing each other across their pin
# channel. The north row is in MY and R0, and the south row is mirrored so
# that the read data pins at the low end of the pin edge face the band between
# the rows. place_macro moves a macro up onto the M4 tracks, so the north row
# is first rounded down to the track step to stay inside the core.
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $bank_macro"] {get_full_name $cell}]]
if {[llength $banks] != 16} {
  error "floorplan: [llength $banks] bank macros, 16 expected"
}
set bank_master [[ord::get_db] findMaster $bank_macro]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_west [expr {$x + $bank_band_gap}]
set pairs_per_row [expr {[llength $banks] / 4}]
set north_row [expr {floor(($core_north - $bank_height) / $macro_y_step) * $macro_y_step}]
set pair 0
foreach {west east} $banks {
  set x [expr {$bank_west + ($pair % $pairs_per_row) * (2 * $bank_width + $bank_channel)}]
  set channel_west [expr {$x + $bank_width}]
  set channel_east [expr {$channel_west + $bank_channel}]
  if {$pair < $pairs_per_row} {
    place_macro -macro_name $west -location [list $x $north_row] -orientation MY
    place_macro -macro_name $east -location [list $channel_east $north_row] -orientation R0
    create_blockage -soft -region [list $channel_west [expr {$north_row - $channel_mouth}] $channel_east $north_row]
  } else {
    place_macro -macro_name $west -location [list $x $core_south] -orientation R180
    place_macro -macro_name $east -location [list $channel_east $core_south] -orientation MX
    set mouth [expr {$core_south + $bank_height}]
    create_blockage -soft -region [list $channel_west $mouth $channel_east [expr {$mouth + $channel_mouth}]]
  }
  incr pair
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins, the clock in the middle of the south edge
set die [$block getDieArea]
place_pin -pin_name $clock_pin -layer $south_pin_layer \
  -location [list [expr {($core_west + $core_east) / 2}] [expr {[$die yMin] / double($dbu)}]] \
  -force_to_die_boundary
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layer \
  -exclude left:[expr {$qos_south - $macro_halo}]-[expr {$qos_north + $macro_halo}]

# Row pieces under 14 um beside a macro get no tap, so the pin channels keep
# no rows at all and carry wires only.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

swap_scan_flops scan_en $scan_exclude

report_design_area
write_db $::env(LEVEL_DIR)/floorplan.odb
write_def $::env(LEVEL_DIR)/floorplan.def
