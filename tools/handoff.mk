# Views of the top for the hand-off: its abstract and its timing model at
# each corner, each in a session of its own. The top of an ECO revision keeps
# the base's layout and takes the revision's slice views and constraints. A
# grade's top has a layout of its own.

# $(1) views folder, $(2) view, $(3) slice views folder, $(4) constraints
# folder, $(5) the top's layout folder
define write_top_view
	@echo "view $(2) of qau_top in $(1)"
	@mkdir -p $(1)
	@cd $(CURDIR) && LEVEL=qau_top LEVEL_DIR=$(5) VIEWS_DIR=$(1) VIEW=$(2) SDC=$(4)/$(TOP_VIEW_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES) $(3)/qau_slice.lef" \
	  LIB_FILES="$(LIB_FILES) $(3)/qau_slice_ss.lib" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES) $(3)/qau_slice_tt.lib" \
	  FAST_LIB_FILES="$(FAST_LIB_FILES) $(3)/qau_slice_ff.lib" \
	  $(LAYOUT) $(LAYOUT_OPTIONS) -log $(1)/$(2).log flow/top/views.tcl > /dev/null \
	  || { tail -30 $(1)/$(2).log; exit 1; }
endef

# $(1) views folder, $(2) slice views folder, $(3) constraints folder, $(4)
# the top's layout folder
define top_views
$(1)/views.inputs: $(4)/final.odb $(4)/final.spef $(2)/qau_slice.lef \
  $(foreach corner,$(VIEW_CORNERS),$(2)/qau_slice_$(corner).lib) \
  $(addprefix $(3)/,$(TOP_VIEW_SDC) $(notdir $(SDC_FILES_qau_top))) flow/common/read.tcl flow/top/views.tcl FORCE
	$$(call hash_inputs,$$(LAYOUT_OPTIONS) $(LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES))

$(1)/qau_top.lef: $(1)/views.inputs
	$$(call write_top_view,$(1),lef,$(2),$(3),$(4))

$(1)/qau_top_%.lib: $(1)/views.inputs
	$$(call write_top_view,$(1),$$*,$(2),$(3),$(4))

endef

$(eval $(call top_views,$(TOP_VIEWS),$(SLICE_VIEWS),constraints,$(TOP)))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call top_views,$(BUILD)/$(revision)/qau_top/views,\
  $(BUILD)/$(revision)/qau_slice/views,$(BUILD)/$(revision)/src/constraints,$(TOP))))
