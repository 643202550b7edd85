# Top placement: bus repeaters, port buffers, timing-driven global placement
# of the strip, scan chains, repair and legal places
set previous_stage pdn
source flow/common/open.tcl
source flow/top/settings.tcl
source flow/scan.tcl
file mkdir $::env(LEVEL_DIR)/reports

set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Estimates follow the extraction rules, so that the long bus wires on M7 are
# not priced at the average of all layers.
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# bc and st buses
# Every net into or out of a slice's south edge runs north to south on M7
# over the slices, with one repeater in each channel that it crosses, at the
# column of the slice pins. A bus into the slices (bc, resets, scan_en) is cut
# from the north down, a bus out of a slice (st) from the strip up.
set repeater_master [[ord::get_db] findMaster $bus_repeater]
set slice_boxes {}
set south_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_macro} {
    continue
  }
  regexp {g_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  set box [$inst getBBox]
  dict set slice_boxes $index [list [$box yMin] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq $clock_pin} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] == [$box yMin]} {
      dict lappend south_pins [$net getName] [list $index $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }
}

proc channel_y {boxes channel} {
  expr {([lindex [dict get $boxes $channel] 1] + [lindex [dict get $boxes [expr {$channel + 1}]] 0]) / 2}
}

# A buffer at x y takes over the given loads of a net. Its output net is
# named after it, though not the same, since a netlist cannot give a net and
# an instance one name.
proc add_buffer {block master net loads x y} {
  set name "bus_repeater_[incr ::repeater_count]"
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_output]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm Y] connect $output
  [$inst findITerm A] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus FIRM
  return $inst
}

# A repeater in a channel, whose input the caller connects next
proc add_repeater {block master net loads x y} {
  set inst [add_buffer $block $master $net $loads $x $y]
  lappend ::repeaters $inst
  lappend ::bus_nets [[$inst findITerm Y] getNet]
  return [$inst findITerm A]
}

# The register stage that a bus's loads are, or the stage and the one gate in
# front of it (a synchronous reset)
proc find_stage {loads} {
  if {[llength $loads] != 1} {
    return {"" ""}
  }
  set inst [[lindex $loads 0] getInst]
  if {[string match $::st_stage_pattern [$inst getName]]} {
    return [list $inst ""]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set next {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 1 && [string match $::st_stage_pattern [[lindex $next 0] getName]]} {
      return [list [lindex $next 0] $inst]
    }
  }
  return {"" ""}
}

# The inverter that is the only load of a net, or ""
proc single_inverter {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match INV* [[[lindex $loads 0] getMaster] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

set repeater_count 0
set repeaters {}
set bus_nets {}
set stages {}
dict for {net_name pins} $south_pins {
  set net [$block findNet $net_name]
  lappend bus_nets $net
  set x [lindex $pins 0 2]
  set source ""
  set north 0
  foreach pin $pins {
    lassign $pin index iterm
    if {[$iterm isOutputSignal]} {
      set source $index
    }
    set north [expr {max($north, $index)}]
  }
  if {$source eq ""} {
    set next {}
    for {set channel [expr {$north - 1}]} {$channel >= 0} {incr channel -1} {
      set loads $next
      foreach pin $pins {
        if {[lindex $pin 0] == $channel + 1} {
          lappend loads [lindex $pin 1]
        }
      }
      set next [list [add_repeater $block $repeater_master $net $loads $x [channel_y $slice_boxes $channel]]]
    }

    # A bus that also feeds many strip cells (scan_en) hands them to a buffer
    # of their own at the port, so that their tree does not stand in front
    # of the repeaters.
    set strip_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $slice_macro
          && [[$iterm getInst] getPlacementStatus] ne "FIRM"} {
        lappend strip_loads $iterm
      }
    }
    set bterms [$net getBTerms]
    if {[llength $strip_loads] > $bus_strip_loads && [llength $bterms] == 1} {
      lassign [[lindex $bterms 0] getFirstPinLocation] status port_x port_y
      lappend repeaters [add_buffer $block $repeater_master $net $strip_loads $port_x $port_y]
    }
  } else {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }

    # A bus with a register stage has the stage in a channel between its
    # slice and the strip, in place of that channel's repeater. Its output is
    # repeated down to the strip like a bus of its own.
    set stage_channel -1
    lassign [find_stage $loads] stage gate
    if {$stage ne ""} {
      if {$source > 0} {
        set stage_channel [expr {min(($source - 1) / 2, $st_stage_last_channel)}]
        set stage_y [channel_y $slice_boxes $stage_channel]
        set width [[$stage getMaster] getWidth]

        # The flop has only QN, and synthesis puts an inverter behind it.
        # That inverter stands beside the flop, and the bus starts at its
        # output, or the placer may leave it anywhere between.
        set stage_net [[$stage findITerm QN] getNet]
        set after [single_inverter $stage_net]
        if {$after ne ""} {
          $after setLocation [expr {$x + $width / 2}] $stage_y
          $after setPlacementStatus FIRM
          lappend stages $after
          set stage_net [[$after findITerm Y] getNet]
        }
        lappend bus_nets $stage_net
        set stage_loads {}
        foreach iterm [$stage_net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend stage_loads $iterm
          }
        }
        for {set channel 0} {$channel < $stage_channel} {incr channel} {
          set stage_loads [list [add_repeater $block $repeater_master $stage_net $stage_loads $x \
            [channel_y $slice_boxes $channel]]]
        }
        $stage setLocation [expr {$x - $width / 2}] $stage_y
        $stage setPlacementStatus FIRM
        lappend stages $stage
        if {$gate ne ""} {
          $gate setLocation [expr {$x - $width / 2 - [[$gate getMaster] getWidth]}] $stage_y
          $gate setPlacementStatus FIRM
          lappend stages $gate
        }
      }
    }
    for {set channel [expr {$stage_channel + 1}]} {$channel < $source} {incr channel} {
      set loads [list [add_repeater $block $repeater_master $net $loads $x [channel_y $slice_boxes $channel]]]
    }
  }
}
puts "place: [dict size $south_pins] nets at the slices' south edges, [llength $repeaters] repeaters and [llength $stages] register stages in the channels"

# port buffers
# Every port that switches gets a buffer of its own, as sign-off asks. Each
# stands on its port's track in the port column, between the die edge and
# the slice, or at the edge of the strip, and holds that place through global
# placement. A bus that starts at a port (scan_en) then starts at its buffer.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_middle [expr {round(($port_column_sites * $site_width - $macro_halo * $dbu) / 2)}]
set port_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {$x <= [$core xMin]} {
    set x [expr {[$core xMin] + $column_middle}]
  } else {
    set x [expr {[$core xMax] - $column_middle}]
  }
  set cell [insert_buffer -buffer_cell $port_buffer -net [sta::db_net_to_sta $net] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_net]
  set inst [sta::sta_to_db_inst $cell]
  $inst setPlacementStatus FIRM
  lappend port_buffers $inst
  set bus [lsearch -exact $bus_nets $net]
  if {$bus >= 0} {
    lset bus_nets $bus [[$inst findITerm Y] getNet]
  }
}
puts "place: [llength $port_buffers] port buffers"

set bus_nets [lmap net $bus_nets {sta::db_net_to_sta $net}]
route_nets_on_layers $bus_layers $bus_nets

# The repeaters stay in their columns through global placement, and timed
# placement would buffer the bus nets anew, so both are held until it ends.
set_dont_touch $bus_nets

# The area at the first placement sizes the strip.
global_placement -timing_driven -density $place_density
report_design_area

# Chains follow the first placement, then the placement takes in their nets.
# A chain may join a stage's output, which is a bus net.
unset_dont_touch $bus_nets
stitch_scan_chains scan_in scan_out $scan_core_chains $scan_column $scan_core_first core_clk $scan_region
stitch_scan_chains scan_in scan_out $scan_tmg_chains $scan_column $scan_tmg_first tmg_clk $scan_region
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  error "place: [llength $loose] scan flip-flops in no chain, such as [lrange $loose 0 2]"
}
set_dont_touch $bus_nets
global_placement -timing_driven -incremental -density $place_density

# Repair may buffer the bus nets from here on, but keeps the repeaters' and
# port buffers' size, which it would trade down for area.
unset_dont_touch $bus_nets
foreach inst [concat $repeaters $port_buffers] {
  $inst setPlacementStatus PLACED
  set_dont_touch [sta::db_inst_to_sta $inst]
}
foreach inst $stages {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $::env(LEVEL_DIR)/reports/place_paths.txt
write_worst_paths $::env(LEVEL_DIR)/reports/place_worst.tsv 100
report_congestion $::env(LEVEL_DIR)/reports/place_congestion.rpt

write_db $::env(LEVEL_DIR)/place.odb
write_def $::env(LEVEL_DIR)/place.def
