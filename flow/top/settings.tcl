# Top sizes and margins by stage, in microns

# floorplan
# The core is as wide as a slice (3,800 sites) with a column of 40 sites
# (2.16 um) on each side for the port buffers, and holds the south strip,
# eight slices and seven channels between them: 128 + 8 x 384 + 7 x 32 =
# 3,424 rows. The margin and the columns keep every slice on the M4 and M5
# tracks and on the rows, because both grids repeat every 2.16 um.
set core_rows 3424
set port_column_sites 40
set core_sites [expr {3800 + 2 * $port_column_sites}]
set core_margin 2.16
set slice_macro qau_slice
set slices 8
set slice_rows 384

# Strip of 128 rows (34.56 um) for the strip logic, about 3,700 um2 with
# its scan flip-flops, which is 54% of its rows outside the slices' halo.
set strip_rows 128

# Channels of 32 rows (8.64 um) take the clock tree and the repeaters of the
# bc and st buses.
set channel_rows 32
set macro_halo 1.0

# pins
# The record and slice scan pins sit on the M4 track of the slice pin that
# they feed, so each is a straight wire across the margin.
set side_pin_layer M4
set clock_pin core_clk
set clock_channel 3
set strip_west_pins {tmg_clk core_rst_n tmg_rst_n tmg_slot gcfg_valid gcfg_write gcfg_addr[*] gcfg_wdata[*] scan_en test_mode}
set strip_east_pins {gcfg_rvalid gcfg_rdata[*]}

# taps
# The rows of a port column are 1.16 um wide beside the slices' halo, room
# for an endcap at each end and three port buffers between.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_row_min_width 1.0

# power grid
# M1 and M2 rails and M5 and M6 straps as in the slice, in the strip and the
# channels. M7 straps run over the whole die and cross every M6 strap of
# the slices.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.096
# Every slice draws its current from the M7 straps, fed every 30 um from the
# SoC's M8. At a 10.8 um pitch the straps over a bank that is accessed in
# every cycle in all slices dropped 1.7 to 2.5%, against the top's 1.0%.
set m7_pitch 3.6
# pdngen puts V6 cuts 34 nm apart, and the rule deck wants 45.
set m7_cut_pitch 0.078

# port buffers
# Every port that switches gets a buffer of its own. Those of the record and
# slice scan ports stand in the port columns on the port's track.
set port_buffer BUFx2_ASAP7_75t_L

# placement
set signal_layers M2-M7
set place_density 0.62
# The bc and st buses and the slice resets run on M6 and M7, with a
# repeater in each channel. A BUFx8 drives the 112 um to the next channel
# and a slice pin of 7 fF in about 40 ps at SS, a BUFx4 in about 65.
set bus_layers M6-M7
set bus_repeater BUFx8_ASAP7_75t_L
# A bus with more strip loads than this gives them a branch of their own.
set bus_strip_loads 16
# Register stages on the st buses, where the RTL has them, stand about
# halfway along the bus, but no further north than channel 1. The stages are
# clocked by the strip's tree, and its branches to channel 3 made the whole
# strip 40 ps later than the slices' registers (run G2).
set st_stage_pattern *u_st_stage.*
set st_stage_last_channel 1

# scan
# Four chains on core_clk from scan_in[32] and one on tmg_clk at scan_in[36].
# Synchronizer stages stay plain flip-flops.
set scan_core_chains 4
set scan_core_first 32
set scan_tmg_chains 1
set scan_tmg_first 36
set scan_chains [expr {$scan_core_chains + $scan_tmg_chains}]
set scan_column 10.0
set scan_exclude {*.u_*sync*.*}
# Every scan flop stands in the strip, so a chain's band is one region.
set scan_region 0

# clock tree
# The core_clk trunk is a binary tree along the die, from a root in the
# clock channel through a north and a south branch to four pair buffers and
# then one leaf buffer under each slice's clock pin, with a ninth leaf for
# the strip's own tree. Its cells stand in the channels only, so the leaves
# are set half a slice pitch west and east of the clock pins, and the trunk
# runs in a column just west of the even leaves. Every root to pin path then
# has 4.5 pitches of wire, plus a cell width and the drop from the channel's
# middle to the pin.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_layers M6-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew 20
set clock_layers M4-M7
# registers that launch the buses into the slices from a leaf of their own
set bus_launch_patterns {}

# routing
# The repair on routes times with the layout tool's own extraction, which
# spreads a wire's coupling along it. Sign-off's puts the coupling at the far
# end, and reads the st buses from the slices to the strip up to 44 ps
# slower, so setup is repaired to 50 ps (derived in the specification).
set layer_adjustment 0.25
set hold_margin 5
set setup_margin 50
# width of an M6 blockage along each slice's east and west edges while the
# nets are routed, in um; 0 for none
set slice_edge_keepout 0

# a grade's own settings, where they differ from these
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
