# Tools of the flow, their options, and the rules that run them

SYNTHESIS := gatesyn
LAYOUT := laypnr
PICTURE := openroad
EXTRACTION := openroad
GDS_MERGE := klayout

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
# Raises the price of the leakier flavours, so that SLVT goes only where
# timing needs it and RVT where timing allows.
SYNTH_LEAK_PRICE ?= 0.4
SYNTH_OPTIONS = effort=$(SYNTH_EFFORT) leak_price=$(SYNTH_LEAK_PRICE) threads=$(THREADS)

# layout
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_OPTIONS = -exit -no_init -no_splash -threads $(THREADS)

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1 | head -1; $(LAYOUT) --version 2>&1 | head -1)

# synthesized netlist of a level
$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@echo "synthesis of $*"
	@mkdir -p $(@D)
	@cd $(CURDIR) && SYNTH_TOP=$(notdir $*) SYNTH_OUT=$(@D) \
	  SYNTH_SOURCES="$(RTL_$*)" SYNTH_SDC=$(SDC_$*) SYNTH_RESETS="$(RESETS_$*)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_FLATTEN=$(if $(SYNTH_FLATTEN_$*),1,0) \
	  LIB_FILES="$(LIB_FILES) $(MACRO_LIB_FILES_$*)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) \
	  $(SYNTHESIS) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[06]' $(@D)/synth.log || true

# layout stage of a level: build/LEVEL/STAGE.odb from flow/FOLDER/STAGE.tcl,
# or build/GRADE/LEVEL/STAGE.odb for a grade's level
$(BUILD)/%.odb $(BUILD)/%.def &: $(BUILD)/%.inputs
	@echo "layout stage $(*F) of $(*D)"
	@cd $(CURDIR) && LEVEL=$(notdir $(*D)) LEVEL_DIR=$(BUILD)/$(*D) STAGE=$(*F) SDC=$(SDC_$(*D)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES) $(MACRO_LEF_FILES_$(*D))" \
	  LIB_FILES="$(LIB_FILES) $(MACRO_LIB_FILES_$(*D))" \
	  TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES) $(MACRO_TYPICAL_LIB_FILES_$(*D))" \
	  FAST_LIB_FILES="$(FAST_LIB_FILES) $(MACRO_FAST_LIB_FILES_$(*D))" \
	  DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) EXTRACTION=$(EXTRACTION) \
	  GRADE_SETTINGS=$(GRADE_SETTINGS_$(*D)) $(LAYOUT) $(LAYOUT_OPTIONS) -log $(BUILD)/$*.log flow/$(FLOW_$(*D))/$(*F).tcl > /dev/null \
	  || { tail -30 $(BUILD)/$*.log; exit 1; }

# picture of a placed or routed stage
$(BUILD)/%.png: $(BUILD)/%.def flow/common/picture.tcl
	@cd $(CURDIR) && QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ LEF_FILES="$(LEF_FILES) $(MACRO_LEF_FILES_$(*D))" \
	  $(PICTURE) -no_splash -exit flow/common/picture.tcl > $(BUILD)/$*.png.log 2>&1 \
	  || { tail -20 $(BUILD)/$*.png.log; exit 1; }

# GDS of a level's final layout, with the kit's cell layouts and those of
# its hardened blocks
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/common/gds.py
	@echo "GDS of $*"
	@cd $(CURDIR) && $(GDS_MERGE) -b -r flow/common/gds.py -rd def_file=$< -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(LEF_FILES) $(MACRO_LEF_FILES_$*)" \
	  -rd cells="$(GDS_FILES)" -rd blocks="$(MACRO_GDS_FILES_$*)" -rd empty="$(GDS_EMPTY_$*)" \
	  > $(BUILD)/$*/final.gds.log 2>&1 || { tail -20 $(BUILD)/$*/final.gds.log; exit 1; }

# Views of a hardened level (qau_slice, or GRADE/qau_slice), each in a
# session of its own: the abstract (view lef) or the timing model of one
# corner (ss, tt, ff)
define write_view
	@echo "view $(2) of $(1) from its $(3) stage"
	@mkdir -p $(BUILD)/$(1)/views
	@cd $(CURDIR) && LEVEL=$(notdir $(1)) LEVEL_DIR=$(BUILD)/$(1) VIEW=$(2) VIEW_STAGE=$(3) SDC=$(SDC_$(1)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(LIB_FILES)" \
	  TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(LAYOUT) $(LAYOUT_OPTIONS) -log $(BUILD)/$(1)/views/$(2).log flow/$(FLOW_$(1))/views.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/views/$(2).log; exit 1; }
endef

# simulation runs, equivalence, the ECO revisions and the top's views
include tools/checks.mk
include tools/eqcheck.mk
include tools/eco.mk
include tools/handoff.mk
