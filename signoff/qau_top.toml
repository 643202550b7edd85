include = ["signoff/qau_top.limits.toml", "signoff/qau_top_feed.toml", "signoff/qau_top_common.toml"]
design = "designs/qau_top.json"

[files]
synth = "build/qau_top/synth.v"
def = "build/qau_top/final.def"
gds = "build/qau_top/final.gds"

# The slice is hardened once and placed eight times.
[[macro]]
name = "qau_slice"
lef = "build/qau_slice/views/qau_slice.lef"
gds = "build/qau_slice/final.gds"
lib = { slow = "build/qau_slice/views/qau_slice_ss.lib", typical = "build/qau_slice/views/qau_slice_tt.lib", fast = "build/qau_slice/views/qau_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/qau_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qau_top_shift.sdc"]

[power]
workload = "test=workload"
