# The top of the 1.2 GHz grade around its own slices
include = ["signoff/qau_top_1g2.limits.toml", "signoff/qau_top_1g2_feed.toml", "signoff/qau_top_common.toml"]
design = "build/1g2/src/designs/qau_top.json"

[files]
synth = "build/1g2/qau_top/synth.v"
def = "build/1g2/qau_top/final.def"
gds = "build/1g2/qau_top/final.gds"

# The grade's slice is hardened once and placed eight times.
[[macro]]
name = "qau_slice"
lef = "build/1g2/qau_slice/views/qau_slice.lef"
gds = "build/1g2/qau_slice/final.gds"
lib = { slow = "build/1g2/qau_slice/views/qau_slice_ss.lib", typical = "build/1g2/qau_slice/views/qau_slice_tt.lib", fast = "build/1g2/qau_slice/views/qau_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["build/1g2/src/constraints/qau_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/1g2/src/constraints/qau_top_shift.sdc"]

[power]
workload = "test=workload"
