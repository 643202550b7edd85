# ECO 1 on the routed base slice: the averaged rate rounds its decay half up
include = "signoff/qau_slice_revision.toml"

[vars]
revision = "eco1"

# Bits 3:0 are spare in both output records, and bit 78 is the middle bit of
# both type codes (1 and 5).
[[allow]]
what = "constant_output"
names = ["al_data[0]", "al_data[1]", "al_data[2]", "al_data[3]", "al_data[78]"]
reason = "spare and fixed bits of the output records, zero by the record formats"

# The ECO adds logic cells beside the update stage and swaps flavours on the
# loop, and nothing else may move.
[frozen]
start = "build/qau_slice/final.def"
keep = ["pins", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

[power]
workload = "test=workload"
