# Hand-off folders, build/handoff/REVISION/LEVEL: database, GDS, abstract,
# timing views, netlist, parasitics and constraints of each revision and
# level, and the sign-off reports that stand for them

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_REVISIONS := base $(ECO_REVISIONS) $(GRADES)
HANDOFF_LEVELS := qau_slice qau_top
HANDOFF_FOLDERS := $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(revision)/,$(HANDOFF_LEVELS)))

# The final stage writes the netlist and the parasitics beside its database.
$(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb
$(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# constraints of each mode, with the files that they source
HANDOFF_SDC_qau_slice := qau_slice_func.sdc qau_slice_shift.sdc qau_slice_common.sdc
HANDOFF_SDC_qau_top := qau_top_func.sdc qau_top_shift.sdc qau_top_common.sdc qau_top_crossings.sdc \
  qau_top_slices.sdc

# Sign-off runs and project scripts of each level, as make signoff names them.
# The scripts that read both levels go with the top.
HANDOFF_RUNS_qau_slice := slice_full $(SIGNOFF_BANK_RUNS)
HANDOFF_RUNS_qau_top := top_full
HANDOFF_SCRIPTS_base/qau_slice := scan-sim-slice vt-mix-slice
HANDOFF_SCRIPTS_base/qau_top := scan-sim-top vt-mix-top fourstate flat-timing ir-sum ir-straps

# sources of the base
HANDOFF_LAYOUT_base/qau_slice := $(SLICE)
HANDOFF_LAYOUT_base/qau_top := $(TOP)
HANDOFF_GDS_base/qau_slice := $(SLICE)/final.gds
HANDOFF_GDS_base/qau_top := $(TOP)/final.gds
HANDOFF_VIEWS_base/qau_slice := $(SLICE_VIEWS)
HANDOFF_VIEWS_base/qau_top := $(TOP_VIEWS)
HANDOFF_CONSTRAINTS_base := constraints
HANDOFF_SIGNOFF_base := $(SIGNOFF_DIR)
HANDOFF_SCRIPT_LOGS_base := $(SIGNOFF_DIR)/scripts

# Sources of an ECO revision. Its top keeps the base's database, netlist and
# parasitics, and takes its own GDS and views. The top's Vt mix is not run
# again, since its cells are the base's.
define handoff_revision
HANDOFF_LAYOUT_$(1)/qau_slice := $(BUILD)/$(1)/qau_slice
HANDOFF_LAYOUT_$(1)/qau_top := $(TOP)
HANDOFF_GDS_$(1)/qau_slice := $(BUILD)/$(1)/qau_slice/final.gds
HANDOFF_GDS_$(1)/qau_top := $(BUILD)/$(1)/qau_top/final.gds
HANDOFF_VIEWS_$(1)/qau_slice := $(BUILD)/$(1)/qau_slice/views
HANDOFF_VIEWS_$(1)/qau_top := $(BUILD)/$(1)/qau_top/views
HANDOFF_CONSTRAINTS_$(1) := $(BUILD)/$(1)/src/constraints
HANDOFF_SIGNOFF_$(1) := $(SIGNOFF_DIR)/$(1)
HANDOFF_SCRIPT_LOGS_$(1) := $(SIGNOFF_DIR)/scripts/$(1)
HANDOFF_SCRIPTS_$(1)/qau_slice := equiv scan-sim-slice vt-mix-slice
HANDOFF_SCRIPTS_$(1)/qau_top := scan-sim-top fourstate flat-timing ir-sum ir-straps

endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# Sources of a grade, whose levels are laid out anew, so each folder holds
# its own database, netlist and parasitics
define handoff_grade
HANDOFF_LAYOUT_$(1)/qau_slice := $(BUILD)/$(1)/qau_slice
HANDOFF_LAYOUT_$(1)/qau_top := $(BUILD)/$(1)/qau_top
HANDOFF_GDS_$(1)/qau_slice := $(BUILD)/$(1)/qau_slice/final.gds
HANDOFF_GDS_$(1)/qau_top := $(BUILD)/$(1)/qau_top/final.gds
HANDOFF_VIEWS_$(1)/qau_slice := $(BUILD)/$(1)/qau_slice/views
HANDOFF_VIEWS_$(1)/qau_top := $(BUILD)/$(1)/qau_top/views
HANDOFF_CONSTRAINTS_$(1) := $(BUILD)/$(1)/src/constraints
HANDOFF_SIGNOFF_$(1) := $(SIGNOFF_DIR)/$(1)
HANDOFF_SCRIPT_LOGS_$(1) := $(SIGNOFF_DIR)/scripts/$(1)
HANDOFF_SCRIPTS_$(1)/qau_slice := equiv-slice scan-sim-slice vt-mix-slice
HANDOFF_SCRIPTS_$(1)/qau_top := equiv-top scan-sim-top vt-mix-top fourstate flat-timing ir-sum ir-straps

endef
$(foreach grade,$(GRADES),$(eval $(call handoff_grade,$(grade))))

# Notes of a folder, revision $(1) and level $(2)
define handoff_readme
	@printf '%s\n\n' "$(2), revision $(1)" > $$@
	@printf '%-28s%s\n' \
	  final.odb "database of the final stage" \
	  $(2).gds "layout with the kit's cells$(if $(filter qau_top,$(2)), and the slices) (SRAM macros are empty cells)" \
	  $(2).lef "abstract" \
	  "$(2)_ss.lib, _tt, _ff" "timing views at SS, TT and FF, each written in a session of its own" \
	  $(2).v "netlist of the final stage, without fill and tap cells" \
	  "$(2)_ss.spef, _tt, _ff" "parasitics of the final layout under each corner's name" \
	  constraints/ "SDC of the func and shift modes, with the files that they source" \
	  signoff/ "report.json and log of each sign-off run, logs of the project's scripts" \
	  MISSING.txt "sign-off reports that were not found when the folder was gathered" >> $$@
	@printf '\n%s\n' "The kit's extraction rules hold one RC corner, which sign-off uses at SS, TT and FF, so the three SPEF files are copies of one extraction." >> $$@
	$(if $(filter qau_top,$(2)),@printf '\n%s\n' "$(HANDOFF_NOTE_TOP)" >> $$@)
	$(if $(filter $(ECO_REVISIONS),$(1)),$(if $(filter qau_top,$(2)),@printf '\n%s\n' "$(HANDOFF_NOTE_REVISION_TOP)" >> $$@))
	$(if $(filter $(GRADES),$(1)),@printf '\n%s\n' "$(HANDOFF_NOTE_GRADE)" >> $$@)
endef

HANDOFF_NOTE_TOP := The slices are macros in the top's database, netlist and parasitics, \
  and their own views are in ../qau_slice. The top's timing views are written with scan_en and test_mode \
  free and serve both modes. Hold both pins at 0 for the functional mode and at 1 for scan shift.
HANDOFF_NOTE_GRADE := The 1.2 GHz grade, core_clk at 833 ps, laid out anew from the grade's sources. \
  The constraints are the grade's. One top testbench judges every period that the unit is built for, \
  with one vector set per period from the same generator, and the grade's sign-off runs it at 833 ps.
HANDOFF_NOTE_REVISION_TOP := The top of an ECO revision keeps the base's layout, so final.odb, \
  the netlist and the parasitics are the base top's. The GDS is merged with this revision's slice, \
  and the abstract and timing views are written with its slice views and its own constraints.

# Copies into the folder of revision $(1) and level $(2)
define handoff_folder
HANDOFF_COPIES_$(1)/$(2) := $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,final.odb $(2).gds $(2).lef $(2).v \
  $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
  $(addprefix constraints/,$(HANDOFF_SDC_$(2))))

$(HANDOFF_DIR)/$(1)/$(2)/final.odb: $(HANDOFF_LAYOUT_$(1)/$(2))/final.odb
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(HANDOFF_GDS_$(1)/$(2))
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(HANDOFF_VIEWS_$(1)/$(2))/$(2).lef
$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(HANDOFF_LAYOUT_$(1)/$(2))/final.v
$(foreach corner,$(VIEW_CORNERS),
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).lib: $(HANDOFF_VIEWS_$(1)/$(2))/$(2)_$(corner).lib
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).spef: $(HANDOFF_LAYOUT_$(1)/$(2))/final.spef)
$(foreach file,$(HANDOFF_SDC_$(2)),
$(HANDOFF_DIR)/$(1)/$(2)/constraints/$(file): $(HANDOFF_CONSTRAINTS_$(1))/$(file))

$$(HANDOFF_COPIES_$(1)/$(2)):
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/README.txt: handoff.mk
	@mkdir -p $$(@D)
$(call handoff_readme,$(1),$(2))

endef
$(foreach folder,$(HANDOFF_FOLDERS),$(eval $(call handoff_folder,$(patsubst %/,%,$(dir $(folder))),$(notdir $(folder)))))

# Sign-off reports: each run's report.json and log, and each script's log,
# from the last make signoff. A missing one is listed in MISSING.txt.
handoff_revision_of = $(patsubst %/,%,$(dir $(1)))

$(HANDOFF_DIR)/%/signoff: FORCE
	@rm -rf $@ $(@D)/MISSING.txt
	@mkdir -p $@/scripts
	@for run in $(HANDOFF_RUNS_$(notdir $*)); do \
	  for report in $$run/report.json $$run.log; do \
	    if [ -f $(HANDOFF_SIGNOFF_$(call handoff_revision_of,$*))/$$report ]; then \
	      mkdir -p $$(dirname $@/$$report); \
	      cp $(HANDOFF_SIGNOFF_$(call handoff_revision_of,$*))/$$report $@/$$report; \
	    else \
	      echo $(HANDOFF_SIGNOFF_$(call handoff_revision_of,$*))/$$report >> $(@D)/MISSING.txt; \
	    fi; \
	  done; \
	done
	@for script in $(HANDOFF_SCRIPTS_$*); do \
	  log=$(HANDOFF_SCRIPT_LOGS_$(call handoff_revision_of,$*))/$$script.log; \
	  if [ -f $$log ]; then cp $$log $@/scripts/; else echo $$log >> $(@D)/MISSING.txt; fi; \
	done

.PHONY: handoff

handoff: $(foreach folder,$(HANDOFF_FOLDERS),$(HANDOFF_COPIES_$(folder)) \
  $(HANDOFF_DIR)/$(folder)/README.txt $(HANDOFF_DIR)/$(folder)/signoff)
	@missing=0; \
	for folder in $(HANDOFF_FOLDERS); do \
	  if [ -f $(HANDOFF_DIR)/$$folder/MISSING.txt ]; then \
	    count=$$(wc -l < $(HANDOFF_DIR)/$$folder/MISSING.txt); \
	    echo "$$folder: $$count sign-off reports missing, listed in $(HANDOFF_DIR)/$$folder/MISSING.txt"; \
	    missing=$$((missing + count)); \
	  fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "hand-off incomplete: $$missing sign-off reports missing"; exit 1; fi
	@echo "hand-off complete in $(HANDOFF_DIR)"
