# Equivalence of the last netlist of each level with its RTL

ifndef LAYOUT
$(error tools/tools.mk must be included before tools/eqcheck.mk)
endif

EQUIVALENCE := eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_MEMORY_GB ?= 8
PYTHON ?= python3

# The layout stage whose database is checked, the last one of the flow
EQUIV_STAGE_qau_slice ?= final
EQUIV_STAGE_qau_top ?= final
EQUIV_DB_qau_slice ?= $(SLICE)/$(EQUIV_STAGE_qau_slice).odb
EQUIV_DB_qau_top ?= $(TOP)/$(EQUIV_STAGE_qau_top).odb

# Both levels are proved in functional mode. The scan outputs are tied low
# in the RTL and driven by the chains in layout, so they come off both designs.
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CLOCKS_qau_slice := core_clk
EQUIV_CLOCKS_qau_top := core_clk tmg_clk

# At the top the slices are macros of their timing view, compared at their pins.
EQUIV_LIBS_qau_slice = $(LIB_FILES)
EQUIV_LIBS_qau_top = $(LIB_FILES) $(MACRO_LIB_FILES_qau_top)

.PHONY: equiv-slice equiv-top

equiv-slice: $(EQUIV_DB_qau_slice) $(SLICE)/synth.v tools/equiv_netlist.tcl tools/equiv_job.py
	$(call equivalence,qau_slice)

equiv-top: $(EQUIV_DB_qau_top) $(TOP)/synth.v $(MACRO_LIB_FILES_qau_top) tools/equiv_netlist.tcl tools/equiv_job.py
	$(call equivalence,qau_top)

# A key of its own can name the design's top, RTL, folders of synthesis
# stages for the hints and layout options (EQUIV_TOP_KEY, EQUIV_RTL_KEY,
# EQUIV_HINTS_KEY, EQUIV_LAYOUT_OPTIONS_KEY): a
# revision's netlist follows the base's synthesis outside its patch, so its
# proof takes the stages of both.
equiv_top = $(or $(EQUIV_TOP_$(1)),$(1))

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/. Exit 0
# alone passes: 1 is a difference, 2 no answer within the budget.
define equivalence
	@echo "equivalence of $(1) at $(notdir $(EQUIV_DB_$(1))) with its RTL"
	@mkdir -p $(EQUIV_DIR)/$(1)
	@work=$$(cd $(EQUIV_DIR)/$(1) && pwd -P) || exit 1; \
	rm -rf $$work/in $$work/report.json; mkdir -p $$work/in; \
	$(SYNTHESIS) ref --top $(call equiv_top,$(1)) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $$work/findings.txt \
	  -o $$work/in/ref.v $(or $(EQUIV_RTL_$(1)),$(RTL_$(1))) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }; \
	EQUIV_DB=$(EQUIV_DB_$(1)) EQUIV_NETLIST=$$work/in/net.v EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	  $(LAYOUT) $(or $(EQUIV_LAYOUT_OPTIONS_$(1)),$(LAYOUT_OPTIONS)) -log $$work/netlist.log tools/equiv_netlist.tcl > /dev/null \
	  || { tail -20 $$work/netlist.log; exit 1; }; \
	hints=; for stages in $(or $(EQUIV_HINTS_$(1)),$(BUILD)/$(1)/synth_stages); do \
	  hints="$$hints $$work/in/stages$$(echo $$hints | wc -w)"; \
	  cp -r $$stages $${hints##* } || exit 1; \
	done; \
	$(PYTHON) tools/equiv_job.py --work $$work --top $(call equiv_top,$(1)) --reference $$work/in/ref.v \
	  --netlist $$work/in/net.v --hints $$hints --lib $(EQUIV_LIBS_$(1)) \
	  --clock $(EQUIV_CLOCKS_$(1)) --constant $(EQUIV_CONSTANTS) --threads $(EQUIV_THREADS) \
	  --wall $(EQUIV_WALL_S) --memory $(EQUIV_MEMORY_GB) --out $$work/job.yaml || exit 1; \
	cd $$work; start=$$(date +%s); status=0; \
	$(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	if grep -q 'Verdict' run.log; then grep -m 1 'Verdict' run.log | sed 's/^.*\] //'; else tail -5 run.log; fi; \
	echo "equivalence of $(1): exit $$status after $$(( $$(date +%s) - start )) s, in $$work"; \
	test $$status -eq 0
endef
