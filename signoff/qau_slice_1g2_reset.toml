# The 1.2 GHz grade's slice in a core reset, for a static IR run
include = "signoff/qau_slice_1g2_common.toml"
name = "qau_slice_1g2-reset"

# The reset window of the bank_hot run is edges 8 to 299, as in
# signoff/qau_slice_reset.toml. At 833 ps an edge lies at (edge + 0.5) x
# 0.833 ns.
[power]
workload = "test=bank_hot"
from_ns = 7
to_ns = 249
