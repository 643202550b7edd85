# The slice with bank 7's records alone, for a static IR run
include = "$settings"
name = "$level-bank7"

# An ECO revision runs with -D settings=signoff/qau_slice_revision.toml
# -D level=qau_slice-eco1 -D revision=eco1.
[vars]
settings = "signoff/qau_slice_common.toml"
level = "qau_slice"
revision = "base"

# The bank_hot run visits the eight banks in turn, each with one QoS macro,
# after the reset sweep and the curve writes. tests/gen_slice_cases.py
# prints each bank's window.
[power]
workload = "test=bank_hot"
from_ns = 5424
to_ns = 5888
