# The slice with every record in bank 0 and QoS macro 0, for a second static IR run
include = "signoff/qau_slice_common.toml"
name = "qau_slice-bank_hot"

# The window starts once the reset sweep, which clocks every macro, and the
# curve writes are over (records enter from 303 ns), and ends with the last
# record at 2,395 ns.
[power]
workload = "test=bank_hot"
from_ns = 310
to_ns = 2395
