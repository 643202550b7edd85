# The top of an ECO revision: the base top's netlist and layout around the
# revision's slice
include = ["signoff/qau_top.limits.toml", "signoff/qau_top_feed.toml", "signoff/qau_top_common.toml"]
design = "build/$revision/src/designs/qau_top.json"

[files]
synth = "build/qau_top/synth.v"
def = "build/qau_top/final.def"
gds = "build/$revision/qau_top/final.gds"

[[macro]]
name = "qau_slice"
lef = "build/$revision/qau_slice/views/qau_slice.lef"
gds = "build/$revision/qau_slice/final.gds"
lib = { slow = "build/$revision/qau_slice/views/qau_slice_ss.lib", typical = "build/$revision/qau_slice/views/qau_slice_tt.lib", fast = "build/$revision/qau_slice/views/qau_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["build/$revision/src/constraints/qau_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$revision/src/constraints/qau_top_shift.sdc"]

[power]
workload = "test=workload"
