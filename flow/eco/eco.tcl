# Steps shared by the slice ECOs on a routed database

# The previous revision's routed database, timed at both corners
set corners {slow fast}
set ::clock_tree_built 1
source flow/common/read.tcl
read_db $::env(ECO_FROM)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYOUT_HOOKS)
source flow/slice/settings.tcl
source flow/common/report.tcl
set_wire_rc -clock -layer M5
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

set ::eco_block [ord::get_db_block]
set ::eco_cells {}
set ::eco_nets {}
set ::eco_swapped {}

proc find_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

# The instance that drives a net, and the net on one of its inputs
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# The net that a signal comes from, past buffers and pairs of inverters that
# timing repair put in
proc logic_source {net} {
  while {1} {
    set driver [[net_driver $net] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $driver A]
      continue
    }
    if {[regexp {^INV} $master]} {
      set inverted [pin_net $driver A]
      set first [[net_driver $inverted] getInst]
      if {[regexp {^INV} [[$first getMaster] getName]]} {
        set net [pin_net $first A]
        continue
      }
    }
    return $net
  }
}

proc input_sources {inst} {
  return [lmap net [input_nets $inst] {logic_source $net}]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# New cells and nets, remembered for placement and routing
proc new_cell {name master connections} {
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco: no master $master"
  }
  # A cell and a net of one name make the written netlist unreadable.
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "eco: a net is named $name already"
  }
  set inst [odb::dbInst_create $::eco_block $library_cell $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::eco_cells $inst
  foreach {pin net} $connections {
    connect_pin $inst $pin $net
  }
  return $inst
}

proc new_net {name} {
  if {[$::eco_block findInst $name] ne "NULL"} {
    error "eco: a cell is named $name already"
  }
  set net [odb::dbNet_create $::eco_block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch_net $old
  }
  $iterm connect $net
  touch_net $net
}

proc touch_net {net} {
  if {[lsearch -exact $::eco_nets [$net getName]] < 0} {
    lappend ::eco_nets [$net getName]
  }
}

# Clock leaf for a new flop: of the leaf nets that already clock the given
# registers, the one whose buffer or gate stands nearest to the point.
proc nearest_leaf {registers x y} {
  set best ""
  foreach register $registers {
    set net [pin_net [find_inst $register] CLK]
    set driver [[net_driver $net] getInst]
    lassign [inst_center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The cell that a clock net comes from, behind the tree's buffers
proc clock_gate_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [[net_driver $net] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [pin_net $driver A]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan: the new flop follows a flop of its own clock leaf in that flop's
# chain. It scans in from the flop's QN, as the stitching does, and the
# chain's next stage, a scan input or the hold buffer ahead of one, moves
# over to the new flop's QN.
proc join_scan_chain {flop leaf} {
  lassign [inst_center $flop] x y
  set neighbour ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [inst_center $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$neighbour eq "" || $distance < $best_distance} {
      set neighbour $inst
      set best_distance $distance
    }
  }
  if {$neighbour eq ""} {
    error "eco: no scan flop on [$leaf getName]"
  }

  set chain_net [pin_net $neighbour QN]
  set next_stage ""
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isInputSignal] && [scan_stage $iterm]} {
      set next_stage $iterm
    }
  }
  if {$next_stage eq "" && [llength [$chain_net getBTerms]] == 0} {
    error "eco: no chain stage after [$neighbour getName]"
  }

  connect_pin $flop SE [pin_net $neighbour SE]
  connect_pin $flop SI $chain_net
  set flop_net [[$flop findITerm QN] getNet]
  if {$next_stage ne ""} {
    connect_pin [$next_stage getInst] [[$next_stage getMTerm] getName] $flop_net
  }
  puts "eco: [$flop getName] scans in after [$neighbour getName]"
  return $neighbour
}

# A scan input, or a buffer whose loads are all scan inputs or scan outputs
proc scan_stage {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {![regexp {^(BUF|HB)} $master]} {
    return 0
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if {$load ne $output && ![scan_stage $load]} {
      return 0
    }
  }
  return 1
}

# Seed places: each new cell starts at the mean of the cells on its signal
# nets, old ones fixed, new ones as they stand, for a few rounds. Nets with
# many pins (reset, scan enable, clocks) are left out.
proc seed_places {{rounds 4}} {
  foreach inst $::eco_cells {
    set anchors($inst) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend anchors($inst) [$other getInst]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend anchors($inst) $bterm
      }
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::eco_cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach anchor $anchors($inst) {
        if {[string match *dbBTerm* $anchor]} {
          set box [$anchor getBBox]
          set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[$anchor isPlaced] || [lsearch -exact $::eco_cells $anchor] >= 0} {
          set point [inst_center $anchor]
        } else {
          continue
        }
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# Legalize the new and resized cells alone. Every other placed cell is
# locked for the step and free again after it, and the fillers come out
# first and go back after routing.
proc legalize_new_cells {} {
  remove_fillers
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $::eco_cells {
    lassign [inst_center $inst] x y
    puts [format "eco: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch_net [$iterm getNet]
      }
    }
  }
}

# The macros' M4 pin columns get a V4 blockage while the router runs, as in
# the routing stage, and it comes off again afterwards.
proc block_pin_columns {} {
  set via_layer [[$::eco_block getTech] findLayer V4]
  set blockages {}
  foreach inst [$::eco_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set west ""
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
    lappend blockages [odb::dbObstruction_create $::eco_block $via_layer $west $south $east $north]
  }
  return $blockages
}

# Wires of the changed nets go, so the router draws them anew from the
# incremental global routes.
proc destroy_wires {names} {
  foreach name $names {
    set net [$::eco_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Incremental routing of the changed nets, with the router's settings of the
# routing stage, then fillers and supplies. The router can stop on a pin
# without an access point on a net that the change did not touch (DRT-1231).
# That net's wires then go as well, and the route runs again.
proc route_changes {drc_report} {
  destroy_wires $::eco_nets
  global_route -end_incremental
  set pin_columns [block_pin_columns]
  set route_options [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_options} message]} {
      break
    }
    if {$attempt == 3 || ![regexp {DRT-1231.*?net (\S+)} $message -> stuck]} {
      error $message
    }
    puts "eco: no access to a pin of $stuck, its wires go and the route runs again"
    destroy_wires [list $stuck]
  }
  foreach blockage $pin_columns {
    odb::dbObstruction_destroy $blockage
  }
  set report [open $drc_report]
  set markers [regexp -all {violation type:} [read $report]]
  close $report
  puts "eco: $markers router violations left"
  set faults [count_wiring_faults]
  if {$faults > 0} {
    error "eco: $faults wiring faults left"
  }

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  return $markers
}

# Setup and hold through the changed cells, at each corner
proc report_changed_paths {file} {
  set pins {}
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set report [open $file w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach side {max min} {
      foreach pin $pins {
        with_output_to_variable text {
          report_checks -path_delay $side -scenes $corner -through $pin -format end
        }
        puts $report "$corner $side [get_full_name $pin]"
        puts $report $text
      }
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -to [lmap inst $::eco_cells {$inst getName}] \
          -fields {slew capacitance}
      }
      puts $report $text
    }
  }
  close $report
}

# Timing repair by flavour alone: the cells of the worst path to the given
# pins go to the next faster threshold (RVT to LVT, LVT to SLVT) until its
# slack reaches the target. The flavours share one footprint and pin layout,
# so neither placement nor wires change. Registers and clock cells stay.
proc speed_up_paths {endpoints target {rounds 20}} {
  set faster {R L L SL}
  for {set round 0} {$round < $rounds} {incr round} {
    with_output_to_variable text {
      report_checks -path_delay max -to $endpoints -format full -digits 2
    }
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack] || $slack >= $target} {
      break
    }
    set swapped 0
    foreach {line name pin master flavour} [regexp -all -inline -line \
        {^.*[v^] (\S+)/(\w+) \((\w+?)_ASAP7_75t_(R|L)\)$} $text] {
      set inst [find_inst $name]
      set cell [$inst getMaster]
      if {[$cell isSequential] || [string match clk* $name] || [string match ICG* $master]} {
        continue
      }
      set new_master [[ord::get_db] findMaster ${master}_ASAP7_75t_[dict get $faster $flavour]]
      if {$new_master eq "NULL"} {
        continue
      }
      $inst swapMaster $new_master
      lappend ::eco_swapped $name
      incr swapped
    }
    puts "eco: worst slack $slack, $swapped cells to a faster flavour"
    if {$swapped == 0} {
      break
    }
  }
  return $slack
}
