# Flat timing of qau_top with every slice copy, at one mode and corner

# The placed top of a dry run, written out as a netlist with estimated
# parasitics. It stops here, and the flat session reads both files.
if {[info exists ::env(FLAT_FROM_DB)]} {
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  read_db $::env(FLAT_FROM_DB)
  write_verilog $::env(FLAT_TOP_NETLIST)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
  exit 0
}

set session $::env(FLAT_MODE)_$::env(FLAT_CORNER)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL $::session: $text"
}

# Times are kept in the libraries' unit and printed in ns.
proc figure {name value} {
  puts [format "FIGURE %s_%s_ns %.4f" $name $::session [expr {$value / [sta::time_sta_ui 1e-9]}]]
}

# inputs
foreach input {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC} {
  if {![file readable $::env($input)]} {
    fail "$input: cannot read $::env($input)"
  }
}
if {$failures} {
  puts "FLAT TIMING FAIL"
  exit 1
}
if {!$propagated} {
  puts "note: dry run on a layout without a clock tree, timed with ideal clocks"
}

# netlists, with the slices kept as modules
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier qau_top

set slices [lsort -dictionary [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne "qau_slice"} continue
  get_full_name $cell
}]]
if {[llength $slices] != $::env(FLAT_SLICES)} {
  fail "[llength $slices] slice instances linked, expected $::env(FLAT_SLICES)"
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Drivers without a load, such as unused macro outputs and unread ports,
# have no wire and need no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $annotation] \n]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set second [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
if {$first < 0 || $second < $first} {
  fail "parasitic annotation report not understood"
} else {
  set loaded {}
  foreach name [lrange $lines [expr {$first + 1}] [expr {$second - 1}]] {
    set name [string trim $name]
    if {[string first / $name] < 0} {
      set pin [get_ports -quiet $name]
    } else {
      set pin [get_pins -quiet $name]
    }
    if {[llength $pin] != 1} {
      fail "unannotated driver $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  set partial [lrange $lines [expr {$second + 1}] end]
  puts "FIGURE flat_unannotated_loaded_drivers_$session [llength $loaded]"
  puts "FIGURE flat_partly_annotated_drivers_$session [llength $partial]"
  if {$propagated && [llength $loaded] + [llength $partial] > 0} {
    fail "[llength $loaded] loaded drivers without parasitics and [llength $partial] with only part of them,\
      such as [lrange [concat $loaded $partial] 0 4]"
  }
}

# constraints
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)

# The slice's constraints derate its SRAMs twice, because their views are
# typical only. Those constraints are not read here, so set it again.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

if {$propagated} {
  set_propagated_clock [all_clocks]
}

# setup and hold
set reports $::env(FLAT_REPORTS)
foreach {side check} {max setup min hold} {
  with_output_to_variable text {report_worst_slack -$side -digits 4}
  if {![regexp {worst slack \S+ (-?[0-9.]+)\s*$} $text -> worst]} {
    fail "$check worst slack not understood: [string trim $text]"
    continue
  }
  with_output_to_variable text {report_tns -$side -digits 4}
  if {![regexp {tns \S+ (-?[0-9.]+)\s*$} $text -> total]} {
    fail "$check total negative slack not understood: [string trim $text]"
    continue
  }
  figure flat_${check}_wns $worst
  figure flat_${check}_tns $total
  if {$worst < 0} {
    fail "$check worst slack [format %.1f $worst] ps"
  } elseif {$check eq "hold" && $worst < $::env(FLAT_HOLD_FLOOR)} {
    fail "hold worst slack [format %.1f $worst] ps, under the $::env(FLAT_HOLD_FLOOR) ps kept for the blocks"
  }
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/${session}_$check.rpt
}

# Clock arrivals at every register. Ideal clocks have none to compare, so a
# dry run measures the placed clock nets as they are.
if {!$propagated} {
  puts "note: clock arrivals are those of the placed clock nets, propagated for this measure"
  set_propagated_clock [all_clocks]
}

proc level {name} {
  set top [string range $name 0 [expr {[string first / $name] - 1}]]
  if {$top in $::slices} {
    return $top
  }
  return strip
}

proc is_clock_gate {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# {register {clock early late}} for the rising-edge registers; clock gates
# are no sinks of the tree
set arrivals {}
set unmeasured {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[is_clock_gate $cell]} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      lappend unmeasured [get_full_name $pin]
      continue
    }
    dict set arrivals [get_full_name $cell] [list $name $early $late]
  }
}
if {[llength $unmeasured]} {
  fail "[llength $unmeasured] register clock pins without an arrival, such as [lrange $unmeasured 0 4]"
}
set measured [lsort -unique [lmap register [dict keys $arrivals] { level $register }]]
foreach slice $slices {
  if {$slice ni $measured} {
    fail "no register of $slice has a clock arrival"
  }
}

# Port registers: those behind the slices' fb and bc pins and ahead of their
# al and st pins, and the strip's own on the top's data ports. Scan enable,
# test mode and the resets reach nearly every register and are left out.
proc registers_after {pins} {
  lmap cell [get_fanout -from $pins -endpoints_only -only_cells] { get_full_name $cell }
}
proc registers_before {pins} {
  lmap cell [get_fanin -to $pins -startpoints_only -only_cells] { get_full_name $cell }
}

set port_registers {}
foreach slice $slices {
  foreach register [concat \
      [registers_after [get_pins "$slice/fb_* $slice/bc_*"]] \
      [registers_before [get_pins "$slice/al_* $slice/st_*"]]] {
    if {[dict exists $arrivals $register]} {
      dict set port_registers $register $slice
    }
  }
}
set control_ports [get_ports {core_clk tmg_clk core_rst_n tmg_rst_n scan_en test_mode}]
set data_inputs [lmap port [all_inputs] { if {$port in $control_ports} continue; set port }]
foreach register [concat [registers_after $data_inputs] [registers_before [all_outputs]]] {
  if {[dict exists $arrivals $register] && [level $register] eq "strip"} {
    dict set port_registers $register strip
  }
}

# Arrivals are taken midway between early and late, as for the port budgets.
set window_share $::env(FLAT_PORT_WINDOW)
set scale [sta::time_sta_ui 1e-9]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set middles {}
  set insertion 0.0
  dict for {register entry} $arrivals {
    lassign $entry owner early late
    if {$owner ne $name} continue
    dict lappend middles [level $register] [expr {($early + $late) / 2}]
    set insertion [expr {max($insertion, $late)}]
  }
  if {![dict exists $middles strip]} {
    fail "$name: no register of the strip to take the mean from"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[dict get $middles strip]] / [llength [dict get $middles strip]]}]

  puts [format "%-22s %9s %9s %9s %9s" "$name level" registers "mean ns" "min ns" "max ns"]
  set all {}
  foreach where [concat strip $slices] {
    if {![dict exists $middles $where]} continue
    set values [dict get $middles $where]
    lappend all {*}$values
    puts [format "%-22s %9d %9.4f %9.4f %9.4f" $where [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values] / $scale}] \
      [expr {[tcl::mathfunc::min {*}$values] / $scale}] [expr {[tcl::mathfunc::max {*}$values] / $scale}]]
  }
  figure clock_strip_mean_$name $mean
  figure clock_insertion_$name $insertion
  figure clock_skew_$name [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]

  set window [expr {$window_share * $period}]
  set worst 0.0
  set checked 0
  set outside {}
  dict for {register where} $port_registers {
    lassign [dict get $arrivals $register] owner early late
    if {$owner ne $name} continue
    incr checked
    set offset [expr {($early + $late) / 2 - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $window} {
      lappend outside [list $offset $register]
    }
  }
  puts "FIGURE port_registers_${name}_$session $checked"
  figure port_offset_$name $worst
  if {$checked == 0} {
    fail "$name: no port register found"
  }
  if {[llength $outside]} {
    set outside [lsort -real -decreasing -index 0 [lmap item $outside { list [expr {abs([lindex $item 0])}] {*}$item }]]
    fail [format "%s: %d port registers lie more than %.1f ps from the strip's mean arrival, worst %s at %+.1f ps" \
      $name [llength $outside] $window [lindex $outside 0 2] [lindex $outside 0 1]]
  }
}

if {$failures} {
  puts "FLAT TIMING FAIL"
} else {
  puts "FLAT TIMING PASS"
}
