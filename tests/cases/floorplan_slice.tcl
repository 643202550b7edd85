# settings of the small slice case
set macro_halo 1.0
set qos_macro test_store
set bank_macro test_bank
set signal_layers M2-M6
set scan_chains 4
set scan_exclude {}
