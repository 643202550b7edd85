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

LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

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
FLOW_COMMON := flow/common/read.tcl flow/common/open.tcl

include tools/tools.mk

.PHONY: all synth-slice floorplan-slice pdn-slice place-slice model FORCE

all: place-slice

synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/floorplan.odb
pdn-slice: $(SLICE)/pdn.odb
place-slice: $(SLICE)/place.odb $(SLICE)/place.png

model:
	python3 model/vectors.py --out tests/cases

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage keeps a hash of its input files and settings beside its outputs,
# and the file is rewritten only when that hash changes.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1) $(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
  flow/slice/settings.tcl flow/slice/place.tcl flow/scan.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS))

FORCE:

.SECONDARY:
.DELETE_ON_ERROR:

include checks/checks.mk
include tools/checks.mk
include tools/eqcheck.mk
