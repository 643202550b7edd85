# Top clock trees: the core_clk trunk to the slices and the strip, the trees
# inside the strip, then timing repair at the slow and fast corners
set corners {slow fast}
set previous_stage place
source flow/common/open.tcl
source flow/top/settings.tcl
source flow/common/report.tcl
source flow/top/clock.tcl
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice clock pins, slice 0 in the south
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_macro} {
    regexp {g_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    dict set clock_pins $index [$inst findITerm $clock_pin]
  }
}
set clock_pins [lsort -integer -stride 2 -index 0 $clock_pins]

# trunk geometry
# The clock pins lie one slice pitch apart on one column. A channel's cells
# stand on its middle row, half a channel below the pin of the slice north
# of it.
set pitch [expr {[clock_pin_y 1] - [clock_pin_y 0]}]
set pin_box [[dict get $clock_pins 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_x [expr {$pin_x - $pitch / 2}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set drop [expr {$channel_rows * $row_height / 2}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set node_offset [expr {[[[ord::get_db] findMaster $trunk_buffer] getWidth] / double($dbu) + 2 * $site_width}]
puts "clock: slice pitch $pitch um, trunk at x $trunk_x um, pins at x $pin_x um"

# The port keeps only the root. The slices' pins move to their leaves, and
# the strip's registers and clock gates to the strip leaf.
set port_net [[$block findBTerm $clock_pin] getNet]
set strip_loads {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne $slice_macro} {
    lappend strip_loads $iterm
  }
  $iterm disconnect
}
set trunk_cells {}
set trunk_nets {}
add_trunk_branch 0 [expr {[dict size $clock_pins] - 1}] $port_net

# The strip leaf hangs on the pair node of slices 0 and 1, as far from it as
# slice 0's leaf and north-east of that leaf, so the two do not overlap.
set offset [expr {$drop / 2}]
set pair_net [[[$block findInst core_clk_leaf_0] findITerm A] getNet]
set strip_net [add_trunk_buffer core_clk_leaf_strip [expr {$trunk_x + $offset}] \
  [expr {[clock_pin_y 0] - $drop + $offset}] $pair_net]

# Registers that launch the buses into the slices, and the st stages in the
# channels, hang on leaves of their own beside the strip leaf, on the same
# node. The bus registers are then clocked ahead of the strip's tree, and the
# bus has that much more of the cycle. The stages' branches up the channels
# then stay out of the strip's own tree, which they would make later. A grade
# lists the bus registers in bus_launch_patterns.
set own_leaves [list launch $bus_launch_patterns stage [list $st_stage_pattern]]
set leaf_nets {}
set leaf_offset $node_offset
foreach {leaf patterns} $own_leaves {
  set loads {}
  foreach iterm $strip_loads {
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lappend loads $iterm
        break
      }
    }
  }
  puts "clock: [llength $loads] registers on the $leaf leaf"
  if {[llength $loads] == 0} {
    continue
  }
  set net [add_trunk_buffer core_clk_leaf_$leaf [expr {$trunk_x + $offset + $leaf_offset}] \
    [expr {[clock_pin_y 0] - $drop + $offset}] $pair_net]
  foreach iterm $loads {
    $iterm connect $net
  }
  lappend leaf_nets $net
  set leaf_offset [expr {$leaf_offset + $node_offset}]
}
foreach iterm $strip_loads {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $strip_net
  }
}
detailed_placement

# The trunk stays as built: the tree builder would buffer its nets anew and
# repair would size its cells apart. Its nets run on M6 and M7, over the
# slices, at twice the width and spacing.
create_ndr -name clock_trunk -width "$trunk_layers *2" -spacing "$trunk_layers *2"
foreach inst $trunk_cells {
  set_dont_touch [sta::db_inst_to_sta $inst]
}
set tree_nets [concat [list $strip_net] $leaf_nets]
foreach net [concat [list $port_net] $trunk_nets] {
  if {$net in $tree_nets} {
    continue
  }
  set_dont_touch [sta::db_net_to_sta $net]
  route_nets_on_layers $trunk_layers [sta::db_net_to_sta $net]
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees inside the strip
# The slices are sinks of the tree builder with the insertion delay that
# their timing view gives, so the strip's branch is built as late as the
# slices' registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew

# Port budgets count from the mean arrival at the strip's registers, which
# the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_balance tree
report_corners tree

# repair
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
report_clock_balance repaired
report_corners repaired
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
  > $reports/cts_hold_paths.txt
write_worst_paths $reports/cts_worst.tsv 100

write_db $::env(LEVEL_DIR)/cts.odb
write_def $::env(LEVEL_DIR)/cts.def
