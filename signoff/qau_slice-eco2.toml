# ECO 2 on the routed ECO 1 slice: a sticky delay-budget violation flag, read
# in bit 0 of a QOS_RSP
include = "signoff/qau_slice_revision.toml"

[vars]
revision = "eco2"

# Bits 3:1 are spare in both output records, and bit 78 is the middle bit of
# both type codes (1 and 5). Bit 0 carries the flag from this revision on.
[[allow]]
what = "constant_output"
names = ["al_data[1]", "al_data[2]", "al_data[3]", "al_data[78]"]
reason = "spare and fixed bits of the output records, zero by the record formats"

# The two new flops join existing leaves of the tree, which adds a sink to
# each and changes nothing else of it.
[frozen]
start = "build/eco1/qau_slice/final.def"
keep = ["pins", "outline", "clock_tree", "placement"]
except = ["u_weight_path.u_egress.violation_flag$_SDFF_PP0_", "u_weight_path.u_egress.e_flag$_DFF_P_"]
reason = "violation_flag is a new sink of the core_clk leaf of g_valid, and e_flag a new sink of a leaf of the egress clock gate u_e_gate"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

[power]
workload = "test=workload"
