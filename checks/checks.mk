# Project checks on placed levels: Vt mix, and the cell models of the scan simulation

CHECKS_DIR := $(BUILD)/checks
PYTHON ?= python3

.PHONY: vt-mix-slice vt-mix-top test-vt-mix

VT_MIX_SLICE_DEF ?= $(SLICE)/place.def

vt-mix-slice: $(VT_MIX_SLICE_DEF)
	$(PYTHON) checks/vt_mix.py $<

VT_MIX_TOP_DEF ?= $(TOP)/place.def

vt-mix-top: $(VT_MIX_TOP_DEF)
	$(PYTHON) checks/vt_mix.py $<

test-vt-mix:
	$(PYTHON) -m unittest checks/test_vt_mix.py

# Simulation models of the standard cells, from the slow corner's Liberty. The
# clock gates have no function there and are modelled by the scan testbench.
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
CELL_LIBS := $(filter-out %fakeram_256x128.lib %fakeregfile_128x64.lib,$(LIB_FILES))
MACRO_MODELS := sram/fakeram_256x128.sv sram/fakeregfile_128x64.sv

$(CELL_MODELS): $(CELL_LIBS)
	@mkdir -p $(@D)
	@TMPDIR=/tmp yosys -q -l $(@D)/cells.log \
	  -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Static IR drop of both levels added up, rail by rail, with the slice's main
# run, its runs with one bank at a time and its run in a core reset
IR_WINDOWS := bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 reset
IR_TOP_RUN ?= $(BUILD)/signoff/top_full
IR_SLICE_RUNS ?= $(BUILD)/signoff/slice_full $(foreach window,$(IR_WINDOWS),$(BUILD)/signoff/slice_$(window))
IR_SLICE_POWER_RUN ?= $(BUILD)/signoff/slice_full
# limits and layout of the level pair, the base's unless a grade names its own
IR_TOP_LIMITS ?= signoff/qau_top.limits.toml
IR_SLICE_LIMITS ?= signoff/qau_slice.limits.toml
IR_TOP_DEF ?= $(TOP)/final.def
IR_TOP_FEED ?= signoff/qau_top_feed.toml
IR_SLICE_FEED ?= signoff/qau_slice_feed.toml

.PHONY: ir-sum test-ir-sum

ir-sum:
	$(PYTHON) checks/ir_sum.py --top $(IR_TOP_RUN)/report.json \
	  $(foreach run,$(IR_SLICE_RUNS),--slice $(run)/report.json) \
	  --top-limits $(IR_TOP_LIMITS) --slice-limits $(IR_SLICE_LIMITS)

test-ir-sum:
	$(PYTHON) -m unittest checks/test_ir_sum.py

# The same sum with the top's drop from its M7 straps, fed at the SoC's feed
# points, under each slice run's current at its crossings. It stands in for
# the top's IR run of sign-off, which charges each slice at one node.
.PHONY: ir-straps
ir-straps:
	$(PYTHON) checks/ir_straps.py --top-def $(IR_TOP_DEF) \
	  --top-feed $(IR_TOP_FEED) --slice-feed $(IR_SLICE_FEED) \
	  --top-run $(IR_TOP_RUN) --slice-power-run $(IR_SLICE_POWER_RUN) \
	  $(foreach run,$(IR_SLICE_RUNS),--slice $(run)) \
	  --top-limits $(IR_TOP_LIMITS) --slice-limits $(IR_SLICE_LIMITS)
