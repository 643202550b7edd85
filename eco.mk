# Sources of the functional ECO revisions, built from the checkout and the
# patches in eco/. Revision eco2 is eco1 with eco/eco2.patch on top.

ECO_REVISIONS := eco1 eco2
ECO_PATCHES_eco1 := eco/eco1.patch
ECO_PATCHES_eco2 := eco/eco1.patch eco/eco2.patch

# The 1.2 GHz grade is the eco2 revision's function with the grade's own
# changes, laid out anew from synthesis (grade.mk).
GRADES := 1g2
ECO_PATCHES_1g2 := eco/eco1.patch eco/eco2.patch grade/1g2.patch
# doc/ stays among the inputs, because the patches change the specification
# and the interface document, and sign-off reads the revision's own
# specification from its copy. A change under doc/ copies the sources again
# and writes the vectors anew (about 90 s a revision), but no layout stage is
# redone: each stage is keyed by the content of its inputs, and a document is
# never one of them.
ECO_FOLDERS := rtl model tb tests designs sram doc constraints
ECO_INPUTS := $(shell find $(ECO_FOLDERS) -type f -not -path '*/__pycache__/*')

# The sign-off command reads every path of a design file from the project's
# root, and the benches read their vectors from there too. The copies are
# pointed at the revision's own files, and paths outside the copy (the flow's
# settings) stay as they are.
define eco_design_paths
import json, os, sys
source = sys.argv[1]
for path in sys.argv[2:]:
    design = json.load(open(path))
    def moved(name):
        return f"{source}/{name}" if os.path.exists(f"{source}/{name}") else name
    for table, keys in ((design, ("spec", "model")), (design.get("flow") or {}, ("config",))):
        for key in keys:
            if table.get(key):
                table[key] = moved(table[key])
    for table, keys in ((design, ("files", "inc")), (design["bench"], ("files", "inc", "data")),
                        (design.get("flow") or {}, ("sdc",))):
        for key in keys:
            if key in table:
                table[key] = [moved(name) for name in table[key]]
    with open(path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
endef
export eco_design_paths

.PHONY: eco-sources $(addsuffix -sources,$(ECO_REVISIONS) $(GRADES))

eco-sources: $(addsuffix -sources,$(ECO_REVISIONS))

define eco_revision
$(1)-sources: $(BUILD)/$(1)/src/sources.done

$(BUILD)/$(1)/src/sources.done: $(ECO_PATCHES_$(1)) $(ECO_INPUTS) eco.mk
	rm -rf $(BUILD)/$(1)/src
	mkdir -p $(BUILD)/$(1)/src
	cp -a $(ECO_FOLDERS) $(BUILD)/$(1)/src/
	find $(BUILD)/$(1)/src -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES_$(1)); do \
	  patch -d $(BUILD)/$(1)/src -p1 --no-backup-if-mismatch --fuzz=0 -i $(CURDIR)/$$$$patch || exit 1; \
	done
	@! find $(BUILD)/$(1)/src -name '*.rej' | grep .
# model tests and the revision's vectors, from its own model and generators
	cd $(BUILD)/$(1)/src && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model -p 'test_*.py'
	rm -f $(BUILD)/$(1)/src/tests/cases/slice_*.stim $(BUILD)/$(1)/src/tests/cases/slice_*.expect \
	  $(BUILD)/$(1)/src/tests/cases/top_*.stim $(BUILD)/$(1)/src/tests/cases/top_*.expect \
	  $(BUILD)/$(1)/src/tests/cases/top_*.sums
	cd $(BUILD)/$(1)/src && PYTHONDONTWRITEBYTECODE=1 python3 model/vectors.py --out tests/cases
	cd $(BUILD)/$(1)/src && PYTHONDONTWRITEBYTECODE=1 python3 tests/gen_top_cases.py --out tests/cases
# paths from the project's root
	python3 -c "$$$$eco_design_paths" $(BUILD)/$(1)/src $(BUILD)/$(1)/src/designs/*.json
	sed -i 's|"tests/cases/|"$(BUILD)/$(1)/src/tests/cases/|' $(BUILD)/$(1)/src/tb/*.sv
	touch $$@

endef

$(foreach revision,$(ECO_REVISIONS) $(GRADES),$(eval $(call eco_revision,$(revision))))

# Revisions of the slice on the routed database: each ECO script starts from
# the routed slice of the revision before it. The top keeps the base's
# netlist, placement and routing, and only its GDS takes the revision's slice.
ECO_FROM_eco1 := $(SLICE)
ECO_FROM_eco2 := $(BUILD)/eco1/qau_slice
ECO_SCRIPT_eco1 := flow/eco/eco1.tcl
ECO_SCRIPT_eco2 := flow/eco/eco2.tcl
ECO_FLOW_FILES := flow/eco/eco.tcl flow/eco/match_nets.py flow/eco/netsim.py flow/eco/update_model.py

.PHONY: $(ECO_REVISIONS) $(addsuffix -layout,$(ECO_REVISIONS)) $(addprefix gate-,$(ECO_REVISIONS)) eco-compare

# A revision's slice and top, and the proof of its slice against its RTL
# (equiv-REV, with the tools' rules)
define eco_targets
$(1): $(1)-layout equiv-$(1)

$(1)-layout: $(BUILD)/$(1)/qau_slice/final.gds $(BUILD)/$(1)/qau_slice/final.png \
  $(BUILD)/$(1)/qau_slice/views/qau_slice.lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/qau_slice/views/qau_slice_$(corner).lib) \
  $(BUILD)/$(1)/qau_slice/synth.v $(BUILD)/$(1)/qau_top/final.gds

# router markers and routed slack of the ECO, against signoff/pending
gate-$(1): $(BUILD)/$(1)/qau_slice/route.odb
	python3 checks/flow_gate.py qau_slice-$(1) $(BUILD)/$(1)/qau_slice/route.log

endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_targets,$(revision))))

# Cells added, removed and moved by each ECO, against the revision before it
define eco_compare
$(BUILD)/$(1)/qau_slice/compare.txt: $(ECO_FROM_$(1))/final.def $(BUILD)/$(1)/qau_slice/final.def \
  flow/eco/compare_layouts.py
	python3 flow/eco/compare_layouts.py --nets $(ECO_FROM_$(1))/final.def $(BUILD)/$(1)/qau_slice/final.def > $$@
	@cat $$@

endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_compare,$(revision))))

eco-compare: $(foreach revision,$(ECO_REVISIONS),$(BUILD)/$(revision)/qau_slice/compare.txt)
