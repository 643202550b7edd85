# core_clk trunk of the top and reports on it

# A buffer of the trunk at x y (um) on the nearest row, driven by the given
# net, with an output net named after it, which is returned. It is fixed
# there, so legalizing moves the cells around it and not the trunk.
proc add_trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net

  set target [expr {round($y * $dbu)}]
  set row ""
  foreach candidate [$block getRows] {
    set distance [expr {abs([[$candidate getBBox] yMin] - $target)}]
    if {$row eq "" || $distance < $nearest} {
      set row $candidate
      set nearest $distance
    }
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set west [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set west [expr {[$box xMin] + ($west - [$box xMin]) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $west [$box yMin]
  $inst setPlacementStatus FIRM
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $net
  return $net
}

# The branch to slices first to last. A node stands below the clock pin of
# the slice just north of its branch's middle, so it is as far from both
# halves. A leaf stands in the channel under its slice, half a pitch west of
# the pin for an even slice and half a pitch east for an odd one. The nodes
# stand one cell west of the even leaves, whose places some of them share,
# which lengthens every branch from a pair node to its leaves alike.
proc add_trunk_branch {first last input_net} {
  if {$first == $last} {
    set x [expr {$::trunk_x + ($first % 2) * $::pitch}]
    set net [add_trunk_buffer core_clk_leaf_$first $x [expr {[clock_pin_y $first] - $::drop}] $input_net]
    [dict get $::clock_pins $first] connect $net
    return $net
  }
  set middle [expr {($first + $last + 1) / 2}]
  set y [expr {[clock_pin_y $middle] - $::drop}]
  set net [add_trunk_buffer core_clk_trunk_${first}_$last [expr {$::trunk_x - $::node_offset}] $y $input_net]
  add_trunk_branch $first [expr {$middle - 1}] $net
  add_trunk_branch $middle $last $net
  return $net
}

proc clock_pin_y {index} {
  set box [[dict get $::clock_pins $index] getBBox]
  expr {[$box yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The slice's own insertion delay (max_clock_tree_path or min_) from its
# timing view at the given slew of its clock pin, rising edge
proc slice_insertion_delay {view type slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "timing_type : $type;" $text]
  if {$start < 0} {
    error "clock: no $type in $view"
  }
  regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]*)"} $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

# The strip's registers against the slices' registers: late arrivals at the
# slow corner and early ones at the fast corner, each slice's being its clock
# pin's arrival plus its own insertion delay. Registers in the slices and
# the strip must share one arrival, so a slice further off than 5% of the
# period stops the flow.
proc report_clock_balance {label} {
  set period [get_property [get_clocks core_clk] period]
  set strip_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[get_property $pin is_register_clock] && [llength $clocks] == 1
        && [get_name [lindex $clocks 0]] eq "core_clk"
        && ![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend strip_pins $pin
    }
  }
  set worst 0
  foreach {corner libraries side type} {slow LIB_FILES max max_clock_tree_path fast FAST_LIB_FILES min min_clock_tree_path} {
    set view [lsearch -inline -glob $::env($libraries) *$::slice_macro*.lib]
    set sum 0
    foreach pin $strip_pins {
      set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
    }
    set strip [expr {$sum / [llength $strip_pins]}]
    set line "$label $corner strip [format %.1f $strip] slices"
    dict for {index iterm} $::clock_pins {
      set cell [sta::db_inst_to_sta [$iterm getInst]]
      set pin [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_${side}_rise]
      set arrival [expr {[get_property $pin arrival_${side}_rise] + [slice_insertion_delay $view $type $slew]}]
      append line " [format %+.1f [expr {$arrival - $strip}]]"
      set worst [expr {max($worst, abs($arrival - $strip))}]
    }
    puts $line
  }
  if {$worst > 0.05 * $period} {
    error "clock: a slice's registers are [format %.1f $worst] ps off the strip's"
  }
}

# Routed wire of each trunk net, in um
proc report_trunk_wire {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net [lsort -dictionary [lmap net [$block getNets] {$net getName}]] {
    if {![string match core_clk_trunk_* $net] && ![string match core_clk_leaf_* $net]} {
      continue
    }
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} {
      puts "trunk wire $net [format %.1f [expr {[$wire getLength] / double($dbu)}]]"
    }
  }
}
