# settings of the small top case
set macro_halo 1.0
set signal_layers M2-M7
set scan_chains 5
set scan_exclude {u_slot_crossing.*}
