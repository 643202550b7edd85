# Slice ports and scan insertion, the same in every revision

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

# scan is stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
