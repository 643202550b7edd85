# ECO 1: the averaged rate rounds its decay half up, as a borrow into bit 0
source flow/eco/eco.tcl
set update u_core.u_update

# loop slack before the change
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set avg_registers {}
for {set bit 0} {$bit < 35} {incr bit} {
  lappend avg_registers [get_pins "$update.state_u\\\[$bit\\\]\$_DFF_P_/D"]
}
report_checks -path_delay max -to $avg_registers -fields {slew capacitance} > $reports/eco1_loop_before.txt
report_corners before

# the update loop alone, from state_u back to its avg bits, at the slow corner
set loop_starts [get_cells "$update.state_u*"]
proc report_loop {label file} {
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -from $::loop_starts -to $::avg_registers \
      -fields {slew capacitance}
  }
  set report [open $file w]
  puts $report $text
  close $report
  regexp {(-?[0-9.]+)\s+slack} $text -> slack
  puts "eco: update loop $label, slow setup $slack"
}
report_loop before $reports/eco1_update_loop_before.txt

# Nets of the avg update, by the function they carry. The synthesized
# subtraction has no carry-in net, so the script simulates the cone and
# names the nets and the two pins through which bit 0 reaches bit 1.
set netlist $::env(LEVEL_DIR)/eco1_from.v
write_verilog -remove_cells {FILLER* TAPCELL*} $netlist
puts [exec python3 flow/eco/match_nets.py --netlist $netlist --lib {*}$::env(LIB_FILES) \
  --cache $::env(LEVEL_DIR)/liberty.json --out $::env(LEVEL_DIR)/eco1_nets.tcl]
source $::env(LEVEL_DIR)/eco1_nets.tcl
proc signal {name} {
  return [find_net $::eco1_net($name)]
}

global_route -start_incremental

# round_up = slot_step & avg[shift_o - 1]. An odd shift takes the shifter's
# own bit 0 after its stages by 8, 4 and 2. An even one needs bit -1 of
# those stages, which is built here from the first stage's outputs.
set by4_low [new_net $update.round_by4_low]
new_cell $update.round_by4 AO32x1_ASAP7_75t_L [list A1 [signal shift_2_n] A2 [signal shift_3] \
  A3 [signal avg_7] B1 [signal shift_2] B2 [signal by8_3] Y $by4_low]
set by8_odd [new_net $update.round_by8_odd]
new_cell $update.round_by8 AO22x1_ASAP7_75t_L [list A1 [signal shift_3] A2 [signal avg_9] \
  B1 [signal shift_3_n] B2 [signal avg_1] Y $by8_odd]
set by2_low [new_net $update.round_by2_low]
new_cell $update.round_by2 AO332x1_ASAP7_75t_L [list A1 [signal shift_1] A2 [signal shift_2] \
  A3 [signal by8_5] B1 [signal shift_1] B2 [signal shift_2_n] B3 $by8_odd \
  C1 [signal shift_1_n] C2 $by4_low Y $by2_low]
set round_up [new_net $update.round_up]
new_cell $update.round_up_gate AO22x1_ASAP7_75t_L [list A1 [signal step_odd] A2 [signal by2_0] \
  B1 [signal step_even] B2 $by2_low Y $round_up]

# Bit 0 is rebuilt as avg[0] + ack[0] - decay[0] - round_up. avg[0] & ack[0]
# goes to bit 1 as its carry, and the rest is a full subtractor whose
# difference is the sum bit and whose borrow goes to bit 1. Only the borrow
# waits for the decay and the rounding, as it waited for the decay before.
set sum_0 [signal sum_0]
set rounded_sum [new_net $update.rounded_sum_0]
foreach iterm [$sum_0 getITerms] {
  if {[$iterm isInputSignal]} {
    connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $rounded_sum
  }
}
new_cell $update.round_sum_0 XOR2x2_ASAP7_75t_L [list A $sum_0 B $round_up Y $rounded_sum]

set carry [new_net $update.rounded_carry_0]
new_cell $update.round_carry_0 AND2x2_ASAP7_75t_L [list A [signal avg_0] B [signal ack_0] Y $carry]
lassign $::eco1_pin(carry_0) inst pin
connect_pin [find_inst $inst] $pin $carry

# The borrow is the majority of !(avg[0] ^ ack[0]), decay[0] and round_up,
# written so that the late decay enters at the last gate:
# !((!decay[0] & !(same & round_up)) | !(same | round_up)).
set both [new_net $update.round_both_n]
new_cell $update.round_both NAND2x1_ASAP7_75t_L [list A [signal avg_ack_0_n] B $round_up Y $both]
set neither [new_net $update.round_neither_out]
new_cell $update.round_neither NOR2x1_ASAP7_75t_L [list A [signal avg_ack_0_n] B $round_up Y $neither]
set borrow [new_net $update.rounded_borrow_0]
new_cell $update.round_borrow_0 AOI21x1_ASAP7_75t_L [list A1 [signal decay_0_n] A2 $both \
  B $neither Y $borrow]
lassign $::eco1_pin(borrow_0) inst pin
connect_pin [find_inst $inst] $pin $borrow

# places
seed_places
legalize_new_cells
check_placement

# incremental routing
route_changes $reports/eco1_drc.rpt

# loop slack after the change, and repair by flavour where the rounding
# took more than the loop's spare time
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners routed
report_checks -path_delay max -to $avg_registers -fields {slew capacitance} > $reports/eco1_loop_routed.txt
set loop_margin 10
speed_up_paths $avg_registers $loop_margin
puts "eco: [llength $::eco_swapped] cells to a faster flavour: $::eco_swapped"
report_corners extracted
report_checks -path_delay max -to $avg_registers -fields {slew capacitance} > $reports/eco1_loop_after.txt
report_loop after $reports/eco1_update_loop_after.txt
report_changed_paths $reports/eco1_paths.txt

write_db $::env(LEVEL_DIR)/route.odb
write_def $::env(LEVEL_DIR)/route.def
