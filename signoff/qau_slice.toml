include = "signoff/qau_slice_common.toml"

# activity from the sustained workload
[power]
workload = "test=workload"
