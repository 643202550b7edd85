# qau_top asynchronous inputs and clock crossings, in every mode

# core_rst_n and tmg_rst_n assert asynchronously at the reset synchronizers.
# Bound them to one core_clk period, so that a tmg reset masks the core side
# well before its delayed clear can move the slot toggle.
set resets [get_ports {core_rst_n tmg_rst_n}]
set_max_delay 909 -ignore_clock_latency -from $resets
# Hold has no meaning for a pin that no clock launches.
set_false_path -hold -from $resets

# The slot toggle enters the two-flop synchronizer on core_clk. Bound it to one
# core_clk period, the same as the mask, so that the two cannot drift apart.
set toggle_capture [get_pins {u_slot_crossing.u_toggle_sync.first_stage*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks tmg_clk] -to $toggle_capture
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks tmg_clk] -to $toggle_capture

# The tmg reset enters its own synchronizer on core_clk to mask the edge
# detector. Bound it like the toggle.
set mask_capture [get_pins {u_slot_crossing.u_reset_mask_sync.first_stage*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks tmg_clk] -to $mask_capture
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks tmg_clk] -to $mask_capture
