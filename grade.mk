# The 1.2 GHz grade: both levels laid out anew from the grade's sources
# (build/1g2/src, eco.mk) in the base's flow scripts, in build/1g2/qau_slice
# and build/1g2/qau_top. Settings that differ from the base's stand in
# flow/LEVEL/settings_1g2.tcl.

GRADE_SRC := $(BUILD)/1g2/src
SLICE_1G2 := $(BUILD)/1g2/qau_slice
TOP_1G2 := $(BUILD)/1g2/qau_top
SLICE_1G2_VIEWS := $(SLICE_1G2)/views
TOP_1G2_VIEWS := $(TOP_1G2)/views

# sources, read from the grade's copy
$(GRADE_SRC)/%: $(GRADE_SRC)/sources.done ;

# The grade's top adds the st pipeline stage to the strip's files.
GRADE_RTL_qau_top := rtl/qau_st_stage.sv

# slice
RTL_1g2/qau_slice = $(addprefix $(GRADE_SRC)/,$(RTL_qau_slice))
SDC_1g2/qau_slice := $(GRADE_SRC)/$(SDC_qau_slice)
SDC_FILES_1g2/qau_slice := $(addprefix $(GRADE_SRC)/,$(SDC_FILES_qau_slice))
RESETS_1g2/qau_slice := $(RESETS_qau_slice)
FLOW_1g2/qau_slice := slice
GDS_EMPTY_1g2/qau_slice := $(GDS_EMPTY_qau_slice)
GRADE_SETTINGS_1g2/qau_slice :=

# top, with the grade's slice views
RTL_1g2/qau_top = $(addprefix $(GRADE_SRC)/,$(RTL_qau_top) $(GRADE_RTL_qau_top))
SDC_1g2/qau_top := $(GRADE_SRC)/$(SDC_qau_top)
SDC_FILES_1g2/qau_top := $(addprefix $(GRADE_SRC)/,$(SDC_FILES_qau_top))
RESETS_1g2/qau_top := $(RESETS_qau_top)
SYNTH_FLATTEN_1g2/qau_top := 1
FLOW_1g2/qau_top := top
MACRO_LEF_FILES_1g2/qau_top := $(SLICE_1G2_VIEWS)/qau_slice.lef
MACRO_LIB_FILES_1g2/qau_top := $(SLICE_1G2_VIEWS)/qau_slice_ss.lib
MACRO_TYPICAL_LIB_FILES_1g2/qau_top := $(SLICE_1G2_VIEWS)/qau_slice_tt.lib
MACRO_FAST_LIB_FILES_1g2/qau_top := $(SLICE_1G2_VIEWS)/qau_slice_ff.lib
MACRO_GDS_FILES_1g2/qau_top := $(SLICE_1G2)/final.gds
GDS_EMPTY_1g2/qau_top := $(GDS_EMPTY_qau_top)
GRADE_SETTINGS_1g2/qau_top := flow/top/settings_1g2.tcl

.PHONY: 1g2 1g2-slice 1g2-top synth-1g2-slice place-1g2-slice route-1g2-slice \
  synth-1g2-top place-1g2-top route-1g2-top views-1g2-slice views-1g2-top

1g2: 1g2-slice 1g2-top
synth-1g2-slice: $(SLICE_1G2)/synth.v
place-1g2-slice: $(SLICE_1G2)/place.odb $(SLICE_1G2)/place.png
route-1g2-slice: $(SLICE_1G2)/route.odb
1g2-slice: $(SLICE_1G2)/final.gds $(SLICE_1G2)/final.png views-1g2-slice
views-1g2-slice: $(SLICE_1G2_VIEWS)/qau_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_1G2_VIEWS)/qau_slice_$(corner).lib)
synth-1g2-top: $(TOP_1G2)/synth.v
place-1g2-top: $(TOP_1G2)/place.odb $(TOP_1G2)/place.png
route-1g2-top: $(TOP_1G2)/route.odb
1g2-top: $(TOP_1G2)/final.gds $(TOP_1G2)/final.png
views-1g2-top: $(TOP_1G2_VIEWS)/qau_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_1G2_VIEWS)/qau_top_$(corner).lib)

# Stage inputs, as in the base's rules, with the grade's sources and settings
$(SLICE_1G2)/synth.inputs: $(GRADE_SRC)/designs/qau_slice.json $(RTL_1g2/qau_slice) $(SDC_FILES_1g2/qau_slice) \
  $(SYNTH_SCRIPT) FORCE
	$(call hash_inputs,$(SYNTH_OPTIONS) $(DONT_USE_CELLS) $(LIB_FILES))

$(SLICE_1G2)/floorplan.inputs: $(SLICE_1G2)/synth.v $(SDC_FILES_1g2/qau_slice) $(FLOW_COMMON) \
  flow/slice/settings.tcl $(GRADE_SETTINGS_1g2/qau_slice) flow/slice/floorplan.tcl flow/scan.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(LEF_FILES))

$(SLICE_1G2)/pdn.inputs: $(SLICE_1G2)/floorplan.odb $(FLOW_COMMON) \
  flow/slice/settings.tcl $(GRADE_SETTINGS_1g2/qau_slice) flow/slice/pdn.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS))

$(SLICE_1G2)/place.inputs: $(SLICE_1G2)/pdn.odb $(SDC_FILES_1g2/qau_slice) $(FLOW_COMMON) \
  flow/slice/settings.tcl $(GRADE_SETTINGS_1g2/qau_slice) flow/slice/place.tcl flow/scan.tcl flow/common/ties.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS))

$(SLICE_1G2)/cts.inputs: $(SLICE_1G2)/place.odb $(SDC_FILES_1g2/qau_slice) $(FLOW_COMMON) \
  flow/slice/settings.tcl $(GRADE_SETTINGS_1g2/qau_slice) flow/slice/cts.tcl flow/common/report.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(SLICE_1G2)/route.inputs: $(SLICE_1G2)/cts.odb $(SDC_FILES_1g2/qau_slice) $(FLOW_COMMON) \
  flow/slice/settings.tcl $(GRADE_SETTINGS_1g2/qau_slice) flow/slice/route.tcl flow/common/report.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(SLICE_1G2)/final.inputs: $(SLICE_1G2)/route.odb $(SDC_FILES_1g2/qau_slice) $(FLOW_COMMON) \
  flow/slice/final.tcl flow/common/report.tcl flow/common/extract.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(SLICE_1G2_VIEWS)/views.inputs: $(SLICE_1G2)/final.odb $(SDC_FILES_1g2/qau_slice) \
  flow/common/read.tcl flow/slice/views.tcl flow/slice/views.sdc FORCE
	$(call hash_inputs,final $(LAYOUT_OPTIONS) $(LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES))

$(SLICE_1G2_VIEWS)/qau_slice.lef: $(SLICE_1G2_VIEWS)/views.inputs
	$(call write_view,1g2/qau_slice,lef,final)

$(SLICE_1G2_VIEWS)/qau_slice_%.lib: $(SLICE_1G2_VIEWS)/views.inputs
	$(call write_view,1g2/qau_slice,$*,final)

$(TOP_1G2)/synth.inputs: $(GRADE_SRC)/designs/qau_top.json $(RTL_1g2/qau_top) $(SDC_FILES_1g2/qau_top) \
  $(SYNTH_SCRIPT) $(MACRO_LIB_FILES_1g2/qau_top) FORCE
	$(call hash_inputs,$(SYNTH_OPTIONS) flatten=1 $(DONT_USE_CELLS) $(LIB_FILES))

$(TOP_1G2)/floorplan.inputs: $(TOP_1G2)/synth.v $(SDC_FILES_1g2/qau_top) $(FLOW_COMMON) \
  $(MACRO_LEF_FILES_1g2/qau_top) $(MACRO_LIB_FILES_1g2/qau_top) flow/top/settings.tcl \
  $(GRADE_SETTINGS_1g2/qau_top) flow/top/floorplan.tcl flow/scan.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(LEF_FILES))

$(TOP_1G2)/pdn.inputs: $(TOP_1G2)/floorplan.odb $(FLOW_COMMON) flow/top/settings.tcl \
  $(GRADE_SETTINGS_1g2/qau_top) flow/top/pdn.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS))

$(TOP_1G2)/place.inputs: $(TOP_1G2)/pdn.odb $(SDC_FILES_1g2/qau_top) $(FLOW_COMMON) $(MACRO_LIB_FILES_1g2/qau_top) \
  flow/top/settings.tcl $(GRADE_SETTINGS_1g2/qau_top) flow/top/place.tcl flow/scan.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS))

$(TOP_1G2)/cts.inputs: $(TOP_1G2)/place.odb $(SDC_FILES_1g2/qau_top) $(FLOW_COMMON) $(MACRO_LIB_FILES_1g2/qau_top) \
  $(MACRO_FAST_LIB_FILES_1g2/qau_top) flow/top/settings.tcl $(GRADE_SETTINGS_1g2/qau_top) flow/top/cts.tcl \
  flow/top/clock.tcl flow/common/report.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(TOP_1G2)/route.inputs: $(TOP_1G2)/cts.odb $(SDC_FILES_1g2/qau_top) $(FLOW_COMMON) $(MACRO_LIB_FILES_1g2/qau_top) \
  $(MACRO_FAST_LIB_FILES_1g2/qau_top) flow/top/settings.tcl $(GRADE_SETTINGS_1g2/qau_top) flow/top/route.tcl \
  flow/top/clock.tcl flow/common/report.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

$(TOP_1G2)/final.inputs: $(TOP_1G2)/route.odb $(SDC_FILES_1g2/qau_top) $(FLOW_COMMON) $(MACRO_LIB_FILES_1g2/qau_top) \
  $(MACRO_FAST_LIB_FILES_1g2/qau_top) flow/top/settings.tcl $(GRADE_SETTINGS_1g2/qau_top) flow/top/final.tcl \
  flow/top/clock.tcl flow/common/report.tcl flow/common/extract.tcl FORCE
	$(call hash_inputs,$(LAYOUT_OPTIONS) $(LAYOUT_DONT_USE_CELLS) $(FAST_LIB_FILES))

# The top's GDS also takes the grade's slice.
$(TOP_1G2)/final.gds: $(MACRO_GDS_FILES_1g2/qau_top)

$(SLICE_1G2)/final.v $(SLICE_1G2)/final.spef: $(SLICE_1G2)/final.odb
$(TOP_1G2)/final.v $(TOP_1G2)/final.spef: $(TOP_1G2)/final.odb

# equivalence of each level's final netlist with the grade's RTL
EQUIV_TOP_1g2/qau_slice := qau_slice
EQUIV_DB_1g2/qau_slice := $(SLICE_1G2)/final.odb
EQUIV_LIBS_1g2/qau_slice = $(LIB_FILES)
EQUIV_CLOCKS_1g2/qau_slice := core_clk
EQUIV_TOP_1g2/qau_top := qau_top
EQUIV_DB_1g2/qau_top := $(TOP_1G2)/final.odb
EQUIV_LIBS_1g2/qau_top = $(LIB_FILES) $(MACRO_LIB_FILES_1g2/qau_top)
EQUIV_CLOCKS_1g2/qau_top := core_clk tmg_clk

.PHONY: equiv-1g2-slice equiv-1g2-top

equiv-1g2-slice: $(SLICE_1G2)/final.odb $(SLICE_1G2)/synth.v tools/equiv_netlist.tcl tools/equiv_job.py
	$(call equivalence,1g2/qau_slice)

equiv-1g2-top: $(TOP_1G2)/final.odb $(TOP_1G2)/synth.v $(MACRO_LIB_FILES_1g2/qau_top) \
  tools/equiv_netlist.tcl tools/equiv_job.py
	$(call equivalence,1g2/qau_top)

# the top's views, with the grade's slice views and constraints
$(eval $(call top_views,$(TOP_1G2_VIEWS),$(SLICE_1G2_VIEWS),$(GRADE_SRC)/constraints,$(TOP_1G2)))
