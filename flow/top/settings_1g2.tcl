# Top settings of the 1.2 GHz grade, where they differ from the base's

# power grid
# About 9% more power at 833 ps would take the M7 straps over the bank that
# every slice accesses to about 1.06% against the top's 1.0%. M7 is already
# at its widest strap, and the SoC fixes the M8 feed pitch, so the straps
# are denser: 12.5% more conductance for about 0.94%.
set m7_pitch 3.2

# scan
# The st stages stand in the channels, so a chain takes the strip and then
# each slice pitch (416 rows of 0.27 um) in turn.
set scan_region 112.32

# clock tree
# The bc buses and the slice resets launch from a leaf beside the strip's,
# about 115 ps ahead of the strip's registers (354 against 470 ps at SS, run
# G4). On the 3.2 um grid the bus to slice 7 takes about 540 ps, which does
# not fit after a launch at the strip's arrival (run G1).
set bus_launch_patterns {u_gcfg.bc_* u_slot_crossing.bc_slot* u_reset_tree.slice_reset_d2*}

# placement
# SLVT repeaters on the buses. The bc bus to slice 7 takes about 570 ps on
# the 3.2 um grid, and passed by 6 ps with LVT repeaters of 56 to 70 ps a
# stage on sign-off's parasitics (run G3).
set bus_repeater BUFx8_ASAP7_75t_SL

# routing
# With a 5 ps margin on the layout tool's parasitics, hold at FF read 4.1 ps
# on sign-off's (run G3), under the 5 ps floor of the flat check.
set hold_margin 8

# The router ended two M6 wires 69 nm from slice 0's east edge, inside the
# 72 nm that M6 keeps from the slice's abstract (run G9). A 0.1 um M6
# blockage along the slices' east and west edges keeps them clear.
set slice_edge_keepout 0.1
