# QoS rate and delay accounting unit: synthesis, layout and model vectors

THREADS ?= 8
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# slow corner libraries, LVT first, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeregfile_128x64.lib \
  $(LIB_DIR)/fakeram_256x128.lib
# typical and fast corners, with the same macro views
TYPICAL_LIB_FILES := $(subst _SS_,_TT_,$(LIB_FILES))
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))

LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Cells that are never used: the congested fractional sizes, DFFHQx4 (no
# scan twin), RVT and SLVT flip-flops, and the scan flip-flops, which the
# scan step puts in for DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*_R DFFHQN*_SL SDF*
# Layout may size the scan flip-flops, in LVT only.
LAYOUT_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*_R DFFHQN*_SL SDF*_R SDF*_SL

# slice
SLICE := $(BUILD)/qau_slice
DESIGN_qau_slice := designs/qau_slice.json
RTL_qau_slice = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_qau_slice))
SDC_qau_slice = constraints/qau_slice_flow.sdc
SDC_FILES_qau_slice = $(SDC_qau_slice) constraints/qau_slice_common.sdc
RESETS_qau_slice := core_rst
FLOW_qau_slice := slice
# The SRAM macros have no layout in the kit and stay empty cells in the GDS.
GDS_EMPTY_qau_slice := fakeregfile_128x64 fakeram_256x128

# Slice views for the top, from the slice stage named here until its final one
SLICE_VIEW_STAGE ?= final
SLICE_VIEWS := $(SLICE)/views
VIEW_CORNERS := ss tt ff

# top, with the slices as macros: its RTL is the strip's files, with the
# package and clock gate that it shares with the slice
TOP := $(BUILD)/qau_top
DESIGN_qau_top := designs/qau_top.json
RTL_qau_top = rtl/qau_pkg.sv rtl/qau_clock_gate.sv $(filter-out $(RTL_qau_slice), \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_qau_top)))
SDC_qau_top = constraints/qau_top_flow.sdc
SDC_FILES_qau_top = $(SDC_qau_top) constraints/qau_top_common.sdc constraints/qau_top_crossings.sdc \
  constraints/qau_top_slices.sdc
RESETS_qau_top := core_rst_n tmg_rst_n
SYNTH_FLATTEN_qau_top := 1
FLOW_qau_top := top
MACRO_LEF_FILES_qau_top := $(SLICE_VIEWS)/qau_slice.lef
MACRO_LIB_FILES_qau_top := $(SLICE_VIEWS)/qau_slice_ss.lib
MACRO_TYPICAL_LIB_FILES_qau_top := $(SLICE_VIEWS)/qau_slice_tt.lib
MACRO_FAST_LIB_FILES_qau_top := $(SLICE_VIEWS)/qau_slice_ff.lib
MACRO_GDS_FILES_qau_top := $(SLICE)/final.gds
GDS_EMPTY_qau_top := $(GDS_EMPTY_qau_slice)
FLOW_COMMON := flow/common/read.tcl flow/common/open.tcl tools/layout_hooks.tcl

# Top views for the hand-off. The timing views come from the flow's
# constraints, in which scan_en and test_mode are free, so that the view of
# each corner serves both modes.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_SDC := qau_top_flow.sdc

# Project checks and the ECO revisions' sources first, since the tools' own
# rules build on them
.DEFAULT_GOAL := all
include checks/checks.mk
include eco.mk
include tools/tools.mk

.PHONY: all synth-slice floorplan-slice pdn-slice place-slice model FORCE

all: place-slice

synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/floorplan.odb
pdn-slice: $(SLICE)/pdn.odb
place-slice: $(SLICE)/place.odb $(SLICE)/place.png

.PHONY: cts-slice route-slice final-slice slice

cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/route.odb
final-slice: $(SLICE)/final.gds $(SLICE)/final.png
slice: final-slice views-slice

.PHONY: views-slice synth-top floorplan-top pdn-top place-top cts-top route-top final-top top views-top

views-slice: $(SLICE_VIEWS)/qau_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/qau_slice_$(corner).lib)
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb $(TOP)/place.png
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.gds $(TOP)/final.png
top: final-top
views-top: $(TOP_VIEWS)/qau_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/qau_top_$(corner).lib)

# Testbench vectors from the reference model. The slice's writer also takes
# the cases of tests/gen_slice_cases.py.
model:
	python3 model/vectors.py --out tests/cases
	python3 tests/gen_top_cases.py --out tests/cases

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage keeps a hash of its input files and settings beside its outputs,
# and the file is rewritten only when that hash changes. The new hash goes
# to a file named by the shell's process id, since the sign-off lanes can
# check one stage at the same time.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1) $(TOOL_VERSIONS)'; } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

$(SLICE)/synth.inputs: $(DESIGN_qau_slice) $(RTL_qau_slice) $(SDC_FILES_qau_slice) $(SYNTH_SCRIPT) FORCE
	$(call hash_inputs,$(SYNTH_OPTIONS) $(DONT_USE_CELLS) $(LIB_FILES))

$(SLICE)/floorplan.inputs: $(SLICE)/synth.v $(SDC_FILES_qau_slice) $(FLOW_COMMON) \
  flow/slice/settings.tcl flow/slice/floorplan.tcl flow/scan.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(LEF_FILES))

$(SLICE)/pdn.inputs: $(SLICE)/floorplan.odb $(FLOW_COMMON) \
  flow/slice/settings.tcl flow/slice/pdn.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS))

$(SLICE)/place.inputs: $(SLICE)/pdn.odb $(SDC_FILES_qau_slice) $(FLOW_COMMON) \
  flow/slice/settings.tcl flow/slice/place.tcl flow/scan.tcl flow/common/ties.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS))

$(SLICE)/cts.inputs: $(SLICE)/place.odb $(SDC_FILES_qau_slice) $(FLOW_COMMON) \
  flow/slice/settings.tcl flow/slice/cts.tcl flow/common/report.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(SLICE)/route.inputs: $(SLICE)/cts.odb $(SDC_FILES_qau_slice) $(FLOW_COMMON) \
  flow/slice/settings.tcl flow/slice/route.tcl flow/common/report.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(SLICE)/final.inputs: $(SLICE)/route.odb $(SDC_FILES_qau_slice) $(FLOW_COMMON) \
  flow/slice/final.tcl flow/common/report.tcl flow/common/extract.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(SLICE_VIEWS)/views.inputs: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(SDC_FILES_qau_slice) \
  flow/common/read.tcl flow/slice/views.tcl flow/slice/views.sdc FORCE
	$(call hash_inputs,$(SLICE_VIEW_STAGE) $(LAYOUT_OPTIONS) $(LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES))

$(SLICE_VIEWS)/qau_slice.lef: $(SLICE_VIEWS)/views.inputs
	$(call write_view,qau_slice,lef,$(SLICE_VIEW_STAGE))

$(SLICE_VIEWS)/qau_slice_%.lib: $(SLICE_VIEWS)/views.inputs
	$(call write_view,qau_slice,$*,$(SLICE_VIEW_STAGE))

$(TOP)/synth.inputs: $(DESIGN_qau_top) $(RTL_qau_top) $(SDC_FILES_qau_top) $(SYNTH_SCRIPT) \
  $(MACRO_LIB_FILES_qau_top) FORCE
	$(call hash_inputs,$(SYNTH_OPTIONS) flatten=$(SYNTH_FLATTEN_qau_top) $(DONT_USE_CELLS) $(LIB_FILES))

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(SDC_FILES_qau_top) $(FLOW_COMMON) $(MACRO_LEF_FILES_qau_top) \
  $(MACRO_LIB_FILES_qau_top) flow/top/settings.tcl flow/top/floorplan.tcl flow/scan.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(LEF_FILES))

$(TOP)/pdn.inputs: $(TOP)/floorplan.odb $(FLOW_COMMON) flow/top/settings.tcl flow/top/pdn.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS))

$(TOP)/place.inputs: $(TOP)/pdn.odb $(SDC_FILES_qau_top) $(FLOW_COMMON) $(MACRO_LIB_FILES_qau_top) \
  flow/top/settings.tcl flow/top/place.tcl flow/scan.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS))

$(TOP)/cts.inputs: $(TOP)/place.odb $(SDC_FILES_qau_top) $(FLOW_COMMON) $(MACRO_LIB_FILES_qau_top) \
  $(MACRO_FAST_LIB_FILES_qau_top) flow/top/settings.tcl flow/top/cts.tcl flow/top/clock.tcl \
  flow/common/report.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(TOP)/route.inputs: $(TOP)/cts.odb $(SDC_FILES_qau_top) $(FLOW_COMMON) $(MACRO_LIB_FILES_qau_top) \
  $(MACRO_FAST_LIB_FILES_qau_top) flow/top/settings.tcl flow/top/route.tcl flow/top/clock.tcl \
  flow/common/report.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(TOP)/final.inputs: $(TOP)/route.odb $(SDC_FILES_qau_top) $(FLOW_COMMON) $(MACRO_LIB_FILES_qau_top) \
  $(MACRO_FAST_LIB_FILES_qau_top) flow/top/settings.tcl flow/top/final.tcl flow/top/clock.tcl \
  flow/common/report.tcl flow/common/extract.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

# The top's GDS also takes the slice's.
$(TOP)/final.gds: $(MACRO_GDS_FILES_qau_top)

FORCE:

.SECONDARY:
.DELETE_ON_ERROR:

include grade.mk
include ci.mk
include signoff.mk
include handoff.mk
