# Top floorplan: outline, slices, pins, channels, taps and scan flip-flops
source flow/common/read.tcl
read_verilog $::env(LEVEL_DIR)/synth.v
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/top/settings.tcl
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
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set slice_west [expr {$core_west + $port_column_sites * $site_width}]

# slices, 0 in the south to 7 in the north, stacked over the strip between
# the port columns
set slice_names {}
foreach cell [get_cells -filter "ref_name == $slice_macro"] {
  set name [get_full_name $cell]
  if {![regexp {g_slice\[([0-9]+)\]} $name -> index]} {
    error "floorplan: slice $name has no index"
  }
  lappend slice_names [list $index $name]
}
set slice_names [lmap entry [lsort -integer -index 0 $slice_names] {lindex $entry 1}]
if {[llength $slice_names] != $slices} {
  error "floorplan: [llength $slice_names] slices, $slices expected"
}

set slice_south {}
set slice_north {}
foreach name $slice_names {
  set index [llength $slice_south]
  set rows [expr {$strip_rows + $index * ($slice_rows + $channel_rows)}]
  set y [expr {$core_south + $rows * $row_height}]
  place_macro -macro_name $name -location [list $slice_west $y] -orientation R0
  set inst [$block findInst $name]
  lassign [$inst getLocation] placed_x placed_y
  if {$placed_x != round($slice_west * $dbu) || $placed_y != round($y * $dbu)} {
    error "floorplan: $name moved to [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] off its rows"
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend slice_south [expr {[$box yMin] / double($dbu)}]
  lappend slice_north [expr {[$box yMax] / double($dbu)}]
}
set strip_north [lindex $slice_south 0]

# record and slice scan pins
# Every top port that meets a slice pin on the slice's west or east edge is
# put at the die edge on that pin's track.
foreach name $slice_names {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] == [$box xMin]} {
      set x $die_west
    } elseif {[$pin_box xMax] == [$box xMax]} {
      set x $die_east
    } else {
      continue
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $side_pin_layer -location [list $x $y] -force_to_die_boundary
    }
  }
}

# The clock enters in the middle of the channel between slices 3 and 4.
set clock_y [expr {([lindex $slice_north $clock_channel] + [lindex $slice_south [expr {$clock_channel + 1}]]) / 2}]
place_pin -pin_name $clock_pin -layer $side_pin_layer -location [list $die_west $clock_y] -force_to_die_boundary

# timing, configuration and strip scan pins at the strip
set strip_scan_in {}
set strip_scan_out {}
for {set bit $scan_core_first} {$bit < $scan_tmg_first + $scan_tmg_chains} {incr bit} {
  lappend strip_scan_in "scan_in\[$bit\]"
  lappend strip_scan_out "scan_out\[$bit\]"
}
set strip_region "$core_south-[expr {$strip_north - $macro_halo}]"
set_io_pin_constraint -pin_names [concat $strip_west_pins $strip_scan_in] -region left:$strip_region
set_io_pin_constraint -pin_names [concat $strip_east_pins $strip_scan_out] -region right:$strip_region
place_pins -hor_layers $side_pin_layer -ver_layers M5

# Channels keep no strip logic in global placement. The soft blockages leave
# them to the repeaters and the clock tree.
for {set index 0} {$index < $slices - 1} {incr index} {
  create_blockage -soft -region [list $core_west [lindex $slice_north $index] $core_east [lindex $slice_south [expr {$index + 1}]]]
}

# Rows within the halo of a slice are cut, so no cell sits against its edge.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

swap_scan_flops scan_en $scan_exclude

report_design_area
write_db $::env(LEVEL_DIR)/floorplan.odb
write_def $::env(LEVEL_DIR)/floorplan.def
