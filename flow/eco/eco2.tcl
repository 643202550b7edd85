# ECO 2: sticky delay-budget violation flag, read out on bit 0 of QOS_RSP
source flow/eco/eco.tcl
set egress u_weight_path.u_egress

# Existing signals, found from the E and G registers. The flops hold their
# value and give it inverted on QN.
set late_n [pin_net [find_inst $egress.st_late\$_SDFF_PP0_] QN]
set response_n [pin_net [find_inst $egress.g_response\$_DFF_P_] QN]
set valid_n [pin_net [find_inst $egress.g_valid\$_SDFF_PP0_] QN]

# e_response takes al_next && g_response, which is flag_read, from a NOR2 of
# !g_response and !al_next, and !al_next is an OR2 of rst and !g_valid.
# Timing repair may have put buffers or inverter pairs between them.
set flag_read [logic_source [pin_net [find_inst $egress.e_response\$_SDFF_PP0_] D]]
set read_gate [[net_driver $flag_read] getInst]
set read_inputs [input_nets $read_gate]
set read_sources [input_sources $read_gate]
set response_at [lsearch -exact $read_sources [logic_source $response_n]]
if {![string match NOR2* [[$read_gate getMaster] getName]] || $response_at < 0} {
  error "eco: flag_read is not the NOR2 of !g_response and !al_next"
}
set idle [lindex [lreplace $read_inputs $response_at $response_at] 0]
set idle_gate [[net_driver [logic_source $idle]] getInst]
set idle_inputs [input_nets $idle_gate]
set idle_sources [input_sources $idle_gate]
set valid_at [lsearch -exact $idle_sources [logic_source $valid_n]]
if {![string match OR2* [[$idle_gate getMaster] getName]] || $valid_at < 0} {
  error "eco: !al_next is not the OR2 of rst and !g_valid"
}
set reset [lindex [lreplace $idle_inputs $valid_at $valid_at] 0]
puts "eco: flag_read [$flag_read getName], !al_next [$idle getName], rst [$reset getName]"

global_route -start_incremental

# violation_flag <= !rst && (st_late || (violation_flag && !flag_read))
set flag_n [new_net $egress.violation_flag_n]
set flag_kept_n [new_net $egress.flag_kept_n]
set flag_next [new_net $egress.flag_next]
new_cell $egress.flag_kept OR2x2_ASAP7_75t_L [list A $flag_n B $flag_read Y $flag_kept_n]
set flag_set [new_cell $egress.flag_set AOI21x1_ASAP7_75t_L [list A1 $late_n A2 $flag_kept_n B $reset Y $flag_next]]
set flag [new_cell $egress.violation_flag\$_SDFF_PP0_ SDFHx1_ASAP7_75t_L [list D $flag_next QN $flag_n]]

# e_flag <= flag_read && violation_flag, on the gated E clock
set e_flag_next [new_net $egress.e_flag_next]
set e_flag_n [new_net $egress.e_flag_n]
set e_flag_out [new_net $egress.e_flag]
new_cell $egress.flag_read_gate NOR3x1_ASAP7_75t_L [list A $flag_n B $response_n C $idle Y $e_flag_next]
set e_flag [new_cell $egress.e_flag\$_DFF_P_ SDFHx1_ASAP7_75t_L [list D $e_flag_next QN $e_flag_n]]
new_cell $egress.e_flag_inverter INVx2_ASAP7_75t_L [list A $e_flag_n Y $e_flag_out]

# al_data[0] leaves the tie-low cell that it shares with the other constant
# bits, and its port buffer takes e_flag.
set port_buffer_pin [net_driver [[$::eco_block findBTerm {al_data[0]}] getNet]]
set port_buffer [$port_buffer_pin getInst]
set tie_net [pin_net $port_buffer A]
connect_pin $port_buffer A $e_flag_out
puts "eco: al_data\[0\] buffer [$port_buffer getName] leaves [$tie_net getName], [expr {[llength [$tie_net getITerms]] - 1}] loads left on it"

# places, clock leaves and scan
seed_places

# The QN of st_late also drives the st_late port, whose path to the top's
# counters has little to spare. flag_set stands beside the register, so that
# the port sees one more pin and no long wire.
set late_register [find_inst $egress.st_late\$_SDFF_PP0_]
$flag_set setLocation {*}[$late_register getLocation]
lassign [inst_center $flag] x y
set flag_leaf [nearest_leaf [list $egress.g_valid\$_SDFF_PP0_ $egress.al_valid\$_SDFF_PP0_ $egress.st_valid\$_SDFF_PP0_] $x $y]
lassign [inst_center $e_flag] x y
set e_registers {}
foreach inst [$::eco_block getInsts] {
  if {$inst in $::eco_cells} {
    continue
  }
  if {[string match "$egress.e_*" [$inst getName]] || [string match "$egress.st_*" [$inst getName]]} {
    if {[$inst findITerm CLK] ne "NULL" && [clock_gate_of [pin_net $inst CLK]] eq "$egress.u_e_gate.u_icg"} {
      lappend e_registers [$inst getName]
    }
  }
}
set e_flag_leaf [nearest_leaf $e_registers $x $y]
connect_pin $flag CLK $flag_leaf
connect_pin $e_flag CLK $e_flag_leaf
puts "eco: violation_flag on [$flag_leaf getName], e_flag on [$e_flag_leaf getName]"
join_scan_chain $flag $flag_leaf
join_scan_chain $e_flag $e_flag_leaf

legalize_new_cells
check_placement

# incremental routing
route_changes $reports/eco2_drc.rpt

write_db $::env(LEVEL_DIR)/route.odb
write_def $::env(LEVEL_DIR)/route.def

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners extracted
report_changed_paths $reports/eco2_paths.txt
