# The slice with bank 6's records alone, for a static IR run
include = "signoff/qau_slice_common.toml"
name = "qau_slice-bank6"

# The bank_hot run visits the eight banks in turn, each with one QoS macro,
# after the reset sweep and the curve writes. tests/gen_slice_cases.py
# prints each bank's window.
[power]
workload = "test=bank_hot"
from_ns = 4725
to_ns = 5190
