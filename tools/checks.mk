# Project checks that run on the simulator and the place-and-route tool:
# the four-state run of the top and the scan shift simulation of a placed level

ifndef CELL_MODELS
$(error checks/checks.mk must be included before tools/checks.mk)
endif

SIMULATOR := poppy
SIMULATOR_THREADS ?= 2

.PHONY: fourstate scan-sim-slice scan-sim-top

# four-state run of qau_top from unknown values
FOURSTATE_DIR := $(CHECKS_DIR)/fourstate
FOURSTATE_RTL ?= rtl
FOURSTATE_SEED ?= 1
FOURSTATE_FILES := $(MACRO_MODELS) tb/models/icg_model.sv tb/qau_fourstate_tb.sv

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/qau_top.json \
	  | sed 's|^rtl/|$(FOURSTATE_RTL)/|' > $(FOURSTATE_DIR)/files.f
	@printf '%s\n' $(FOURSTATE_FILES) >> $(FOURSTATE_DIR)/files.f
	@$(SIMULATOR) sim -f $(FOURSTATE_DIR)/files.f --top qau_fourstate_tb --seed $(FOURSTATE_SEED) \
	  --threads $(SIMULATOR_THREADS) > $(FOURSTATE_DIR)/run.log 2>&1; \
	  status=$$?; grep -v ': warning: ' $(FOURSTATE_DIR)/run.log | tail -n 24; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(FOURSTATE_DIR)/run.log)" = "BENCH PASS" ]

# Scan shift simulation of a placed level. Each level names its netlists (its
# own and those of the blocks inside it), its chains and its shift clocks.
SCAN_CHAINS_qau_slice := 4
SCAN_CLOCKS_qau_slice := core_clk
SCAN_NETLISTS_qau_slice ?= $(CHECKS_DIR)/scan_qau_slice/netlist.v

# The top's chains run on both clocks and through the slices, whose netlist
# comes from the slice's placed database.
SCAN_CHAINS_qau_top := 37
SCAN_CLOCKS_qau_top := core_clk tmg_clk
SCAN_NETLISTS_qau_top ?= $(CHECKS_DIR)/scan_qau_top/netlist.v $(CHECKS_DIR)/scan_qau_slice/netlist.v

$(CHECKS_DIR)/scan_%/netlist.v: $(BUILD)/%/place.odb checks/scan_sim_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) $(LAYOUT_OPTIONS) -log $(@D)/netlist.log \
	  checks/scan_sim_netlist.tcl > /dev/null || { tail -20 $(@D)/netlist.log; exit 1; }

define scan_simulation
	@$(PYTHON) checks/scan_sim.py --top $(1) --netlist $(SCAN_NETLISTS_$(1)) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --clock $(SCAN_CLOCKS_$(1)) \
	  --scan-enable scan_en --scan-in scan_in --scan-out scan_out --chains $(SCAN_CHAINS_$(1)) \
	  --out $(CHECKS_DIR)/scan_$(1)
	@$(SIMULATOR) sim $(CELL_MODELS) $(CHECKS_DIR)/scan_$(1)/extra_cells.v $(MACRO_MODELS) \
	  $(SCAN_NETLISTS_$(1)) $(CHECKS_DIR)/scan_$(1)/scan_tb.sv --top scan_tb -nospecify \
	  --threads $(SIMULATOR_THREADS) > $(CHECKS_DIR)/scan_$(1)/run.log 2>&1; \
	  status=$$?; grep -v ': warning: ' $(CHECKS_DIR)/scan_$(1)/run.log | tail -n $$(($(SCAN_CHAINS_$(1)) + 8)); \
	  [ $$status -eq 0 ] && tail -n 1 $(CHECKS_DIR)/scan_$(1)/run.log | grep -q '^SCAN PASS'
endef

scan-sim-slice: $(SCAN_NETLISTS_qau_slice) $(CELL_MODELS)
	$(call scan_simulation,qau_slice)

scan-sim-top: $(SCAN_NETLISTS_qau_top) $(CELL_MODELS)
	$(call scan_simulation,qau_top)
