# Gate-level netlist of a placed level for the scan shift simulation
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
