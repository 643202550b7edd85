# The 1.2 GHz grade's slice with bank 0's records alone, for a static IR run
include = "signoff/qau_slice_1g2_common.toml"
name = "qau_slice_1g2-bank0"

# Bank 0's window of the bank_hot run is edges 590 to 1101, which
# tests/gen_slice_cases.py prints in ns at 909 ps. At 833 ps an edge lies at
# (edge + 0.5) x 0.833 ns.
[power]
workload = "test=bank_hot"
from_ns = 492
to_ns = 918
