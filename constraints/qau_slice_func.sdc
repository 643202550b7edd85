# qau_slice in functional mode

# Hold scan_en low, because in operation every scan flop takes its functional
# input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] qau_slice_common.sdc]
