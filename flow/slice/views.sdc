# qau_slice for its timing views: the flow's constraints without the driving
# cell on the inputs, which the model would otherwise count into every arc

# The shared constraints set the driving cell, so the command does nothing
# while they are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
