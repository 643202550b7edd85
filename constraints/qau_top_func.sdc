# qau_top in functional mode

# Hold scan_en low, because in operation every scan flop takes its functional
# input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode low, because in operation both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] qau_top_common.sdc]
