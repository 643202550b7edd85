# qau_slice as the flow times and repairs it

# scan_en stays free here. Held at 1, it would stop every edge at the clock
# gates, and the gated registers would get no hold repair for shift.
source [file join [file dirname [info script]] qau_slice_common.sdc]
