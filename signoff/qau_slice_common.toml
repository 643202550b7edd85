# The slice's sign-off settings, shared by its main run and its window IR runs
include = ["signoff/qau_slice.limits.toml", "signoff/qau_slice_feed.toml", "signoff/qau_slice_ports.toml"]
design = "designs/qau_slice.json"

[files]
synth = "build/qau_slice/synth.v"
def = "build/qau_slice/final.def"
gds = "build/qau_slice/final.gds"

# Own behavioural models with the LEF's pins, because the kit's regfile model
# has other ports and both kit models OR their writes.
[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/qau_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qau_slice_shift.sdc"]

# Bits 3:0 are spare in both output records, and bit 78 is the middle bit of
# both type codes (1 and 5).
[[allow]]
what = "constant_output"
names = ["al_data[0]", "al_data[1]", "al_data[2]", "al_data[3]", "al_data[78]"]
reason = "spare and fixed bits of the output records, zero by the record formats"
