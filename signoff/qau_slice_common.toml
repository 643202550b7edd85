# The slice's sign-off settings, shared by its main run and its one-bank IR run
include = ["signoff/qau_slice.limits.toml", "signoff/qau_slice_feed.toml"]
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

# Port budgets of the slice, derived from the top's in the specification
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "al_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "core_rst"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# the top's port buffer drives every input, and each output sees one
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Bits 3:0 are spare in both output records, and bit 78 is the middle bit of
# both type codes (1 and 5).
[[allow]]
what = "constant_output"
names = ["al_data[0]", "al_data[1]", "al_data[2]", "al_data[3]", "al_data[78]"]
reason = "spare and fixed bits of the output records, zero by the record formats"

# scan is stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
