# Slice sizes and margins by stage, in microns

# floorplan
# Core of 376 rows by 3,760 sites (203.0 x 101.5 um), 2:1. Cells and macros
# took 11,560 um2 at the first global placement, 56% of it.
set core_rows 376
set core_sites 3760
set core_margin 1.08
set macro_halo 1.0
set macro_y_step 0.048

# QoS store, two facing pairs at the west edge
set qos_macro fakeram_256x128
set qos_channel 6.4

# state banks, four facing pairs along each long edge
set bank_macro fakeregfile_128x64
set bank_band_gap 2.0
set bank_channel 7.0

# Soft blockages keep logic out of the mouths of the pin channels, for the
# wires that leave them and the hold buffers to come.
set channel_mouth 3.0

# pins
set side_pin_layer M4
set south_pin_layer M5
set west_pins {fb_valid fb_data[*] scan_in[*]}
set east_pins {al_valid al_data[*] scan_out[*]}
set south_pins {core_rst scan_en bc_valid bc_index[*] bc_data[*] bc_slot st_valid st_class[*] st_bytes[*] st_late}
set clock_pin core_clk
# buffer on each port that switches
set port_buffer BUFx2_ASAP7_75t_L

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_row_min_width 14

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4

# placement
set signal_layers M2-M6
set place_density 0.62

# Tie cells have no timing arcs or load limits. Sixteen loads is a quarter of
# an SRAM's 64 mask pins, 2.3 um of its pin edge.
set tie_cells TIE*
set tie_fanout 16
set tie_span 5.0

# scan
set scan_chains 4
set scan_column 10.0
set scan_exclude {}
