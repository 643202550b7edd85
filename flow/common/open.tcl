# The previous stage's database with its constraints and wire values
source flow/common/read.tcl
read_db $::env(LEVEL_DIR)/$previous_stage.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# steps that need the layout tool's own commands
source $::env(LAYOUT_HOOKS)
