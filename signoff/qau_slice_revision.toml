# An ECO revision's slice, shared by its main run and its window IR runs
include = ["signoff/qau_slice.limits.toml", "signoff/qau_slice_feed.toml", "signoff/qau_slice_ports.toml"]
design = "build/$revision/src/designs/qau_slice.json"

# files.synth is the patched RTL synthesized anew, which the layout never read.
[files]
synth = "build/$revision/qau_slice/synth.v"
def = "build/$revision/qau_slice/final.def"
gds = "build/$revision/qau_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/$revision/src/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/$revision/src/sram/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["build/$revision/src/constraints/qau_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$revision/src/constraints/qau_slice_shift.sdc"]
