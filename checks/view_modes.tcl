# Scan ports of the top's timing view, timed at its boundary in one mode

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL $::mode: $text"
}

proc finish {} {
  if {$::failures} {
    puts "VIEW MODES FAIL"
    exit 1
  }
  puts "VIEW MODES PASS"
  exit 0
}

# inputs
if {$mode ni {func shift}} {
  fail "unknown mode, func or shift expected"
}
foreach input {VIEW_LIB VIEW_SDC VIEW_WRAPPER} {
  if {![info exists ::env($input)]} {
    fail "$input is not set"
  }
}
if {$failures} finish
foreach input {VIEW_LIB VIEW_SDC} {
  if {![file readable $::env($input)]} {
    fail "$input: cannot read $::env($input)"
  }
}
if {$failures} finish

# core_clk period of the constraints that go with the view
set sdc_file [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^\s*create_clock\s+-name\s+core_clk\s+-period\s+([0-9.]+)} $sdc_text -> core_period]} {
  fail "no core_clk period in $::env(VIEW_SDC)"
  finish
}

if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
  fail "cannot read $::env(VIEW_LIB): $message"
  finish
}
set cell [get_lib_cells -quiet */qau_top]
if {[llength $cell] != 1} {
  fail "no cell qau_top in $::env(VIEW_LIB)"
  finish
}

# Wrapper with one qau_top, each of its pins on a port of the same name
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  set name [get_name $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend widths $bus $bit
    dict set directions $bus $direction
  } else {
    dict set widths $name {}
    dict set directions $name $direction
  }
}
foreach name {core_clk tmg_clk scan_en test_mode scan_in scan_out} {
  if {![dict exists $widths $name]} {
    fail "the view has no pin $name"
  }
}
if {$failures} finish

set wrapper $::env(VIEW_WRAPPER)
set out [open $wrapper w]
puts $out "module view_wrapper ([join [dict keys $widths] {, }]);"
dict for {name bits} $widths {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $out "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] { string cat "    ." $name ( $name ) }]
puts $out "  qau_top u_top (\n[join $connections ,\n]\n  );"
puts $out "endmodule"
close $out

if {[catch {read_verilog $wrapper; link_design view_wrapper} message]} {
  fail "cannot link $wrapper: $message"
  finish
}

# clocks
set ns [sta::time_sta_ui 1e-9]
if {$mode eq "func"} {
  set held 0
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name tmg_clk -period [expr {4.069 * $ns}] [get_ports tmg_clk]
  set input_budget [expr {0.360 * $ns}]
  set output_budget [expr {0.410 * $ns}]
} else {
  set held 1
  create_clock -name core_clk -period [expr {10 * $ns}] [get_ports core_clk]
  create_clock -name tmg_clk -period [expr {10 * $ns}] [get_ports tmg_clk]
  set input_budget [expr {3 * $ns}]
  set output_budget [expr {3 * $ns}]
}
set_propagated_clock [all_clocks]
puts [format "clocks in %s: core_clk %g, tmg_clk %g" $mode [get_property [get_clocks core_clk] period] [get_property [get_clocks tmg_clk] period]]

# A pin without an arc in the view was held when the view was written, so
# the view holds one mode's arcs and holding the pin here changes nothing.
set held_pins [get_ports {scan_en test_mode}]
foreach port $held_pins {
  set name [get_full_name $port]
  set arcs 0
  foreach edge [get_timing_edges -to [get_pins u_top/$name]] {
    if {[string match u_top/* [get_full_name [get_property $edge from_pin]]]} {
      incr arcs
    }
  }
  if {$arcs == 0} {
    fail "$name has no arc in the view, so the view was written with it held"
  }
}
set_case_analysis $held $held_pins

# Port budgets. tmg_slot and the tmg_clk chain's ports go with tmg_clk.
set tmg_ports [get_ports {tmg_slot scan_in[36] scan_out[36]}]
foreach port [concat [all_inputs] [all_outputs]] {
  if {$port in [concat [get_ports {core_clk tmg_clk}] $held_pins]} continue
  set clock core_clk
  if {$port in $tmg_ports} {
    set clock tmg_clk
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock -max $input_budget $port
    set_input_delay -clock $clock -min 0 $port
  } else {
    set_output_delay -clock $clock -max $output_budget $port
    set_output_delay -clock $clock -min 0 $port
  }
}

# A scan port is constrained when a setup and a hold path run through it.
set scan_ports [get_ports {scan_in[*] scan_out[*]}]
set timed 0
foreach port $scan_ports {
  set name [get_full_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set missing {}
  foreach {delay check} {max setup min hold} {
    if {[llength [find_timing_paths $side $port -path_delay $delay]] == 0} {
      lappend missing $check
    }
  }
  if {[llength $missing]} {
    puts "unconstrained $name in $mode: no [join $missing { or }] path"
    incr ::failures
  } else {
    incr timed
  }
}
puts "scan ports timed in $mode: $timed of [llength $scan_ports]"

finish
