# The top around the ECO 1 slices
include = "signoff/qau_top_revision.toml"

[vars]
revision = "eco1"

# Neither ECO touches the top's own cells or wires. The revision's layout is
# the base's final DEF itself, which the check does not compare with itself,
# so the netlist, ports and clock tree are compared with the base's final
# netlist. Without a start layout no cell can count as moved, and the goal on
# cells_moved stands in the slice's configuration alone.
[frozen]
start = "build/qau_top/final.v"
keep = ["ports", "netlist", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 150
