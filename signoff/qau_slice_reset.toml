# The slice in a core reset, with the clear sweep writing every bank and QoS
# macro in each cycle, for a static IR run
include = "$settings"
name = "$level-reset"

# An ECO revision runs with -D settings=signoff/qau_slice_revision.toml
# -D level=qau_slice-eco1 -D revision=eco1.
[vars]
settings = "signoff/qau_slice_common.toml"
level = "qau_slice"
revision = "base"

# The opening reset of the bank_hot run holds core_rst in edges 0 to 299.
# The window runs from edge 8 to edge 299, each edge at (edge + 0.5) x 0.909
# ns, as the bank windows that tests/gen_slice_cases.py prints.
[power]
workload = "test=bank_hot"
from_ns = 8
to_ns = 272
