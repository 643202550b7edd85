# Rules of the ECO revisions (eco.mk): synthesis of the patched RTL, the ECO
# script on the routed slice, the final stage, views and GDS, and the top's
# GDS with the revision's slice

ifndef ECO_REVISIONS
$(error eco.mk must be included before tools/tools.mk)
endif

# The ECO steps run beside other work, on fewer threads than the base flow.
ECO_THREADS ?= 4
ECO_LAYOUT_OPTIONS = -exit -no_init -no_splash -threads $(ECO_THREADS)
ECO_SYNTH_OPTIONS = effort=$(SYNTH_EFFORT) leak_price=$(SYNTH_LEAK_PRICE) threads=$(ECO_THREADS)

# layout session of a revision's slice: $(1) revision, $(2) script, $(3) log,
# $(4) more settings
define eco_layout
	@cd $(CURDIR) && LEVEL=qau_slice LEVEL_DIR=$(BUILD)/$(1)/qau_slice \
	  SDC=$(BUILD)/$(1)/src/$(SDC_qau_slice) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEF_FILES="$(LEF_FILES)" LIB_FILES="$(LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" \
	  FAST_LIB_FILES="$(FAST_LIB_FILES)" DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)" \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) EXTRACTION=$(EXTRACTION) $(4) \
	  $(LAYOUT) $(ECO_LAYOUT_OPTIONS) -log $(3) $(2) > /dev/null \
	  || { tail -30 $(3); exit 1; }
endef

define eco_rules
# patched sources, read from the revision's copy
$(BUILD)/$(1)/src/%: $(BUILD)/$(1)/src/sources.done ;

ECO_RTL_$(1) := $(addprefix $(BUILD)/$(1)/src/,$(RTL_qau_slice))
ECO_SDC_FILES_$(1) := $(addprefix $(BUILD)/$(1)/src/,$(SDC_FILES_qau_slice))

# Synthesis of the patched RTL, for sign-off's files.synth and the hints of
# the equivalence proof. The layout never reads it.
$(BUILD)/$(1)/qau_slice/synth.inputs: $$(ECO_RTL_$(1)) $$(ECO_SDC_FILES_$(1)) $(SYNTH_SCRIPT) FORCE
	$$(call hash_inputs,$$(ECO_SYNTH_OPTIONS) $(DONT_USE_CELLS) $(LIB_FILES))

$(BUILD)/$(1)/qau_slice/synth.v: $(BUILD)/$(1)/qau_slice/synth.inputs
	@echo "synthesis of qau_slice, revision $(1)"
	@cd $(CURDIR) && SYNTH_TOP=qau_slice SYNTH_OUT=$$(@D) \
	  SYNTH_SOURCES="$$(ECO_RTL_$(1))" SYNTH_SDC=$(BUILD)/$(1)/src/$(SDC_qau_slice) \
	  SYNTH_RESETS="$(RESETS_qau_slice)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  SYNTH_FLATTEN=0 LIB_FILES="$(LIB_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(ECO_THREADS) \
	  $(SYNTHESIS) --run-record $$(@D)/synth.run.json $(SYNTH_SCRIPT) > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }

# the ECO script on the previous revision's routed slice
$(BUILD)/$(1)/qau_slice/route.inputs: $(ECO_FROM_$(1))/route.odb $(ECO_SCRIPT_$(1)) $(ECO_FLOW_FILES) \
  $$(ECO_SDC_FILES_$(1)) $(FLOW_COMMON) flow/slice/settings.tcl flow/common/report.tcl FORCE
	$$(call hash_inputs,$$(ECO_LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(LIB_FILES) $(FAST_LIB_FILES))

$(BUILD)/$(1)/qau_slice/route.odb $(BUILD)/$(1)/qau_slice/route.def &: $(BUILD)/$(1)/qau_slice/route.inputs
	@echo "ECO $(1) on $(ECO_FROM_$(1))/route.odb"
	$$(call eco_layout,$(1),$(ECO_SCRIPT_$(1)),$(BUILD)/$(1)/qau_slice/route.log,ECO_FROM=$(ECO_FROM_$(1))/route.odb)

# the slice's final stage, as in the base flow
$(BUILD)/$(1)/qau_slice/final.inputs: $(BUILD)/$(1)/qau_slice/route.odb $$(ECO_SDC_FILES_$(1)) $(FLOW_COMMON) \
  flow/slice/final.tcl flow/common/report.tcl flow/common/extract.tcl FORCE
	$$(call hash_inputs,$$(ECO_LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(BUILD)/$(1)/qau_slice/final.odb $(BUILD)/$(1)/qau_slice/final.def &: $(BUILD)/$(1)/qau_slice/final.inputs
	@echo "layout stage final of qau_slice, revision $(1)"
	$$(call eco_layout,$(1),flow/slice/final.tcl,$(BUILD)/$(1)/qau_slice/final.log)

$(BUILD)/$(1)/qau_slice/final.v $(BUILD)/$(1)/qau_slice/final.spef: $(BUILD)/$(1)/qau_slice/final.odb

# views, each in a session of its own
$(BUILD)/$(1)/qau_slice/views/views.inputs: $(BUILD)/$(1)/qau_slice/final.odb $$(ECO_SDC_FILES_$(1)) \
  flow/common/read.tcl flow/slice/views.tcl flow/slice/views.sdc FORCE
	$$(call hash_inputs,final $$(ECO_LAYOUT_OPTIONS) $(LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES))

$(BUILD)/$(1)/qau_slice/views/qau_slice.lef: $(BUILD)/$(1)/qau_slice/views/views.inputs
	@echo "view lef of qau_slice, revision $(1)"
	$$(call eco_layout,$(1),flow/slice/views.tcl,$(BUILD)/$(1)/qau_slice/views/lef.log,VIEW=lef VIEW_STAGE=final)

$(BUILD)/$(1)/qau_slice/views/qau_slice_%.lib: $(BUILD)/$(1)/qau_slice/views/views.inputs
	@echo "view $$* of qau_slice, revision $(1)"
	$$(call eco_layout,$(1),flow/slice/views.tcl,$(BUILD)/$(1)/qau_slice/views/$$*.log,VIEW=$$* VIEW_STAGE=final)

# The top's layout is the base's. Its GDS is merged again with the
# revision's slice.
$(BUILD)/$(1)/qau_top/final.gds: $(TOP)/final.def $(BUILD)/$(1)/qau_slice/final.gds \
  $(BUILD)/$(1)/qau_slice/views/qau_slice.lef flow/common/gds.py
	@echo "GDS of qau_top, revision $(1)"
	@mkdir -p $$(@D)
	@cd $(CURDIR) && $(GDS_MERGE) -b -r flow/common/gds.py -rd def_file=$$< -rd out=$$@ \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(LEF_FILES) $(BUILD)/$(1)/qau_slice/views/qau_slice.lef" \
	  -rd cells="$(GDS_FILES)" -rd blocks="$(BUILD)/$(1)/qau_slice/final.gds" -rd empty="$(GDS_EMPTY_qau_top)" \
	  > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

# equivalence of the revision's final slice with its patched RTL
EQUIV_TOP_$(1)/qau_slice := qau_slice
EQUIV_DB_$(1)/qau_slice := $(BUILD)/$(1)/qau_slice/final.odb
EQUIV_RTL_$(1)/qau_slice = $$(ECO_RTL_$(1))
EQUIV_HINTS_$(1)/qau_slice := $(BUILD)/$(1)/qau_slice/synth_stages $(SLICE)/synth_stages
EQUIV_LIBS_$(1)/qau_slice = $$(EQUIV_LIBS_qau_slice)
EQUIV_CLOCKS_$(1)/qau_slice := $(EQUIV_CLOCKS_qau_slice)
EQUIV_LAYOUT_OPTIONS_$(1)/qau_slice = $$(ECO_LAYOUT_OPTIONS)

.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/qau_slice/final.odb $(BUILD)/$(1)/qau_slice/synth.v $(SLICE)/synth.v \
  tools/equiv_netlist.tcl tools/equiv_job.py
	$$(call equivalence,$(1)/qau_slice)

endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_rules,$(revision))))

# GDS and picture of a revision's slice, by the base's rules
$(foreach revision,$(ECO_REVISIONS),$(eval GDS_EMPTY_$(revision)/qau_slice := $(GDS_EMPTY_qau_slice)))
