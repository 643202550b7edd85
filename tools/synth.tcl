# Synthesis of one level, with its files and options from tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $::env(THREADS)

# libraries, slow corner, LVT first
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)

# sources
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# registers keep their names, polarity and count, so that sign-off and the
# equivalence check pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Logic is optimised across module borders, and each cell is still counted
# under its module. A level whose constraints name inner pins is flattened
# instead, so that its names are those of the flat layout.
if {!$::env(SYNTH_FLATTEN)} {
  set_keep_hierarchy -all -across
}
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An instantiated clock gate whose enable is constant would be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth_stages

report_results > $out/reports/synth_results.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_cell_usage > $out/reports/synth_cells.txt
report_self_check > $out/reports/synth_self_check.txt

# cells by top-level instance, the top's own cells under its name
set counts [dict create]
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^([^/.]+)[/.]} [get_full_name $cell] -> instance]} {
    set instance $top
  }
  dict incr counts $instance
}
set report [open $out/reports/synth_instances.txt w]
dict for {instance count} $counts {
  puts $report "$instance $count"
}
close $report
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
