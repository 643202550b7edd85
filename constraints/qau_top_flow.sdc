# qau_top as the flow times and repairs it

# scan_en and test_mode stay free here. Held at 1, scan_en would stop every
# edge at the clock gates, and the gated registers would get no hold repair for
# shift.
source [file join [file dirname [info script]] qau_top_common.sdc]

# scan_en and test_mode change only in shift and test, where both clocks run at
# 10 ns and sign-off times them in the shift mode (in func they are held at 0).
# At 909 ps the wire to slice 7 alone would miss, so the flow bounds their paths
# to both clocks by the shift budget instead: 10 ns less the 30% port budget.
set test_pins [get_ports {scan_en test_mode}]
set_max_delay 7000 -ignore_clock_latency -from $test_pins -to [get_clocks {core_clk tmg_clk}]
# Hold against tmg_clk has no meaning for a pin timed to core_clk.
set_false_path -hold -from $test_pins -to [get_clocks tmg_clk]
