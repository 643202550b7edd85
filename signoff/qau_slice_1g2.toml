include = "signoff/qau_slice_1g2_common.toml"

# activity from the sustained workload
[power]
workload = "test=workload"
