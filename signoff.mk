# Sign-off of every level: the sign-off command, then the project's own scripts

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_SUMMARY = $(SIGNOFF_DIR)/summary.txt

# Revisions to sign off: the base, the ECO revisions on its layout, and the
# 1.2 GHz grade
REVISIONS ?= base eco1 eco2 1g2
SIGNOFF_ECO_REVISIONS = $(filter $(ECO_REVISIONS),$(REVISIONS))
SIGNOFF_GRADES = $(filter $(GRADES),$(REVISIONS))

# Runs of the sign-off command. Each revision is a lane of its own, and the
# lanes run side by side (signoff-lane-REV). Within a lane the slice's whole
# run comes first, then the slice's runs of its workload windows, one for
# each signoff/qau_slice_bank*.toml (one bank accessed in every cycle) and
# signoff/qau_slice_reset.toml (the clear sweep of a core reset), then the
# top's whole run and the project's scripts. The window runs judge power and
# IR drop alone, so their best verdict is SIGNOFF PARTIAL, and they pass when
# every check that they ran passed. They go SIGNOFF_BANK_JOBS at a time, each
# on SIGNOFF_BANK_CORES, under the name PREFIX/slice_banks in the lists
# below. The slices' runs take SIGNOFF_CORES each.
SIGNOFF_BANK_CORES ?= 1
SIGNOFF_BANK_JOBS ?= 4
SIGNOFF_BANK_RUNS := $(patsubst signoff/qau_%.toml,%,$(wildcard signoff/qau_slice_bank*.toml signoff/qau_slice_reset.toml))
SIGNOFF_RUNS_base := slice_full $(if $(SIGNOFF_BANK_RUNS),slice_banks) top_full
SIGNOFF_BANK_GROUP_slice_banks := $(SIGNOFF_BANK_RUNS)
SIGNOFF_ARGS_slice_full := signoff/qau_slice.toml
SIGNOFF_ARGS_top_full := signoff/qau_top.toml
$(foreach run,$(SIGNOFF_BANK_RUNS),$(eval SIGNOFF_ARGS_$(run) := signoff/qau_$(run).toml --only power,ir))

# The project's own scripts, after a revision's runs. Flat timing and the IR
# sum read the runs above.
SIGNOFF_SCRIPTS_base := scan-sim-slice scan-sim-broken scan-sim-top vt-mix-slice vt-mix-top fourstate flat-timing ir-sum ir-straps

# An ECO revision's runs and scripts go under its name. Its window runs take
# the revision's settings, and its scripts read its slice, its RTL and its
# runs. The top's own layout is the base's, so its Vt mix is not run again.
define signoff_revision
SIGNOFF_RUNS_$(1) := $(1)/slice_full $(if $(SIGNOFF_BANK_RUNS),$(1)/slice_banks) $(1)/top_full
SIGNOFF_BANK_GROUP_$(1)/slice_banks := $(addprefix $(1)/,$(SIGNOFF_BANK_RUNS))
SIGNOFF_ARGS_$(1)/slice_full := signoff/qau_slice-$(1).toml
SIGNOFF_ARGS_$(1)/top_full := signoff/qau_top-$(1).toml
$(foreach run,$(SIGNOFF_BANK_RUNS),
SIGNOFF_ARGS_$(1)/$(run) := signoff/qau_$(run).toml -D settings=signoff/qau_slice_revision.toml \
  -D level=qau_slice-$(1) -D revision=$(1) --only power,ir)

SIGNOFF_SCRIPTS_$(1) := $(addprefix $(1)/,equiv scan-sim-slice scan-sim-top vt-mix-slice fourstate flat-timing ir-sum ir-straps)
SIGNOFF_MAKE_$(1)/equiv := equiv-$(1)
SIGNOFF_MAKE_$(1)/scan-sim-slice := scan-sim-slice SCAN_SLICE_DIR=$(BUILD)/$(1)/qau_slice
SIGNOFF_MAKE_$(1)/scan-sim-top := scan-sim-top SCAN_SLICE_DIR=$(BUILD)/$(1)/qau_slice
SIGNOFF_MAKE_$(1)/vt-mix-slice := vt-mix-slice VT_MIX_SLICE_DEF=$(BUILD)/$(1)/qau_slice/final.def
SIGNOFF_MAKE_$(1)/fourstate := fourstate FOURSTATE_RTL=$(BUILD)/$(1)/src/rtl FOURSTATE_DIR=$(CHECKS_DIR)/$(1)/fourstate
SIGNOFF_MAKE_$(1)/flat-timing := flat-timing FLAT_TOP_RUN=$(SIGNOFF_DIR)/$(1)/top_full \
  FLAT_SLICE_RUN=$(SIGNOFF_DIR)/$(1)/slice_full FLAT_DIR=$(CHECKS_DIR)/$(1)/flat/final \
  FLAT_CONSTRAINTS=$(BUILD)/$(1)/src/constraints
SIGNOFF_IR_RUNS_$(1) := IR_TOP_RUN=$(SIGNOFF_DIR)/$(1)/top_full IR_SLICE_POWER_RUN=$(SIGNOFF_DIR)/$(1)/slice_full \
  IR_SLICE_RUNS="$(SIGNOFF_DIR)/$(1)/slice_full $(addprefix $(SIGNOFF_DIR)/$(1)/,$(SIGNOFF_BANK_RUNS))"
SIGNOFF_MAKE_$(1)/ir-sum := ir-sum $$(SIGNOFF_IR_RUNS_$(1))
SIGNOFF_MAKE_$(1)/ir-straps := ir-straps $$(SIGNOFF_IR_RUNS_$(1))

endef
$(foreach revision,$(SIGNOFF_ECO_REVISIONS),$(eval $(call signoff_revision,$(revision))))

# A grade's levels are laid out anew, so it has its own configurations and
# runs every script on its own layouts, the top's Vt mix too.
define signoff_grade
SIGNOFF_RUNS_$(1) := $(1)/slice_full $(if $(SIGNOFF_BANK_RUNS),$(1)/slice_banks) $(1)/top_full
SIGNOFF_BANK_GROUP_$(1)/slice_banks := $(addprefix $(1)/,$(SIGNOFF_BANK_RUNS))
SIGNOFF_ARGS_$(1)/slice_full := signoff/qau_slice_$(1).toml
SIGNOFF_ARGS_$(1)/top_full := signoff/qau_top_$(1).toml
# The windows of the bank_hot run are times, so the grade has its own.
$(foreach run,$(SIGNOFF_BANK_RUNS),
SIGNOFF_ARGS_$(1)/$(run) := signoff/qau_$(subst slice_,slice_$(1)_,$(run)).toml --only power,ir)

SIGNOFF_SCRIPTS_$(1) := $(addprefix $(1)/,equiv-slice equiv-top scan-sim-slice scan-sim-top vt-mix-slice \
  vt-mix-top fourstate flat-timing ir-sum ir-straps)
SIGNOFF_MAKE_$(1)/equiv-slice := equiv-$(1)-slice
SIGNOFF_MAKE_$(1)/equiv-top := equiv-$(1)-top
SIGNOFF_MAKE_$(1)/scan-sim-slice := scan-sim-slice SCAN_SLICE_DIR=$(BUILD)/$(1)/qau_slice
SIGNOFF_MAKE_$(1)/scan-sim-top := scan-sim-top SCAN_SLICE_DIR=$(BUILD)/$(1)/qau_slice \
  SCAN_TOP_DIR=$(BUILD)/$(1)/qau_top
SIGNOFF_MAKE_$(1)/vt-mix-slice := vt-mix-slice VT_MIX_SLICE_DEF=$(BUILD)/$(1)/qau_slice/final.def
SIGNOFF_MAKE_$(1)/vt-mix-top := vt-mix-top VT_MIX_TOP_DEF=$(BUILD)/$(1)/qau_top/final.def
SIGNOFF_MAKE_$(1)/fourstate := fourstate FOURSTATE_RTL=$(BUILD)/$(1)/src/rtl \
  FOURSTATE_DESIGN=$(BUILD)/$(1)/src/designs/qau_top.json FOURSTATE_DIR=$(CHECKS_DIR)/$(1)/fourstate
SIGNOFF_MAKE_$(1)/flat-timing := flat-timing FLAT_TOP_RUN=$(SIGNOFF_DIR)/$(1)/top_full \
  FLAT_SLICE_RUN=$(SIGNOFF_DIR)/$(1)/slice_full FLAT_DIR=$(CHECKS_DIR)/$(1)/flat/final \
  FLAT_CONSTRAINTS=$(BUILD)/$(1)/src/constraints
SIGNOFF_IR_RUNS_$(1) := IR_TOP_RUN=$(SIGNOFF_DIR)/$(1)/top_full IR_SLICE_POWER_RUN=$(SIGNOFF_DIR)/$(1)/slice_full \
  IR_SLICE_RUNS="$(SIGNOFF_DIR)/$(1)/slice_full $(addprefix $(SIGNOFF_DIR)/$(1)/,$(SIGNOFF_BANK_RUNS))" \
  IR_TOP_LIMITS=signoff/qau_top_$(1).limits.toml IR_SLICE_LIMITS=signoff/qau_slice_$(1).limits.toml \
  IR_TOP_DEF=$(BUILD)/$(1)/qau_top/final.def IR_TOP_FEED=signoff/qau_top_$(1)_feed.toml \
  IR_SLICE_FEED=signoff/qau_slice_$(1)_feed.toml
SIGNOFF_MAKE_$(1)/ir-sum := ir-sum $$(SIGNOFF_IR_RUNS_$(1))
SIGNOFF_MAKE_$(1)/ir-straps := ir-straps $$(SIGNOFF_IR_RUNS_$(1))

endef
$(foreach grade,$(SIGNOFF_GRADES),$(eval $(call signoff_grade,$(grade))))

define signoff_checks_passed
import json, sys
checks = json.load(open(sys.argv[1]))["checks"]
sys.exit(0 if checks and all(check["status"] in ("pass", "n/a") for check in checks.values()) else 1)
endef
export signoff_checks_passed

# A run's log goes beside its folder, which the command empties first. Only
# SIGNOFF PASS on the last line passes, and SIGNOFF OPEN is not signed off.
# The command line of run $(1) on $(2) cores, which writes the run's line of
# the summary to RUN.result. SIGNOFF_RELEASE=1 adds the release bars to
# every level's whole run, so that one whole run is also the release run.
# The runs named in SIGNOFF_RECORD (such as 1g2/top_full) write their figures
# to runs/signoff.csv instead, which a release run cannot do.
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD ?=

define signoff_command
rm -f $(SIGNOFF_DIR)/$(1).result; \
$(SIGNOFF) run $(SIGNOFF_ARGS_$(1)) \
  $(if $(filter $(1),$(SIGNOFF_RECORD)),--record,$(if $(SIGNOFF_RELEASE),$(if $(filter %_full,$(1)),--release))) \
  --out $(SIGNOFF_DIR)/$(1) -j $(2) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
verdict=$$(tail -n 1 $(SIGNOFF_DIR)/$(1).log); \
case "$$verdict" in \
  "SIGNOFF PASS"*) result=PASS ;; \
  "SIGNOFF OPEN"*) result=OPEN ;; \
  "SIGNOFF PARTIAL"*) \
    if [ -n "$(filter $(SIGNOFF_BANK_RUNS),$(notdir $(1)))" ] \
      && $(PYTHON) -c "$$signoff_checks_passed" $(SIGNOFF_DIR)/$(1)/report.json; then \
      result=PASS; \
    else \
      result=FAIL; \
    fi ;; \
  *) result=FAIL ;; \
esac; \
echo "$$result  $(1): $$verdict" > $(SIGNOFF_DIR)/$(1).result
endef

# Each run's line goes to the summary in the order of the lists, and a run
# that left no line fails.
define signoff_results
for run in $(1); do \
  cat $(SIGNOFF_DIR)/$$run.result 2>/dev/null || echo "FAIL  $$run: no verdict"; \
done >> $(SIGNOFF_SUMMARY)
endef

# At most SIGNOFF_TOP_JOBS tops run at once, each on SIGNOFF_TOP_CORES. Four
# tops side by side slowed every deck check and constraint audit past its
# time-out. A lane waits for a free slot, a folder that it makes and removes.
SIGNOFF_TOP_JOBS ?= 2
SIGNOFF_TOP_CORES ?= 7
SIGNOFF_SLOTS = $(SIGNOFF_DIR)/top_slots

define signoff_slot_wait
mkdir -p $(SIGNOFF_SLOTS); slot=; \
while [ -z "$$slot" ]; do \
  for number in $$(seq $(SIGNOFF_TOP_JOBS)); do \
    if mkdir $(SIGNOFF_SLOTS)/$$number 2>/dev/null; then slot=$$number; break; fi; \
  done; \
  [ -n "$$slot" ] || sleep 20; \
done; \
echo "$(1) takes slot $$slot at $$(date +%H:%M)"
endef

# one whole run
define signoff_run
	@echo "sign-off run $(1)"
	$(if $(findstring /,$(1)),@mkdir -p $(dir $(SIGNOFF_DIR)/$(1)))
	@$(if $(filter %top_full,$(1)),$(call signoff_slot_wait,$(1)); \
	  $(call signoff_command,$(1),$(SIGNOFF_TOP_CORES)); rmdir $(SIGNOFF_SLOTS)/$$slot; \
	  ,$(call signoff_command,$(1),$(SIGNOFF_CORES));) $(call signoff_results,$(1))

endef

# a revision's window runs, side by side in two waves
define signoff_banks
	@echo "sign-off runs $(1), side by side"
	@mkdir -p $(sort $(dir $(addprefix $(SIGNOFF_DIR)/,$(1))))
	@$(foreach run,$(1),( $(call signoff_command,$(run),$(SIGNOFF_BANK_CORES)) ) & \
	  $(if $(filter $(run),$(word $(SIGNOFF_BANK_JOBS),$(1))),wait;)) wait; \
	$(call signoff_results,$(1))

endef

define signoff_step
$(if $(SIGNOFF_BANK_GROUP_$(1)),$(call signoff_banks,$(SIGNOFF_BANK_GROUP_$(1))),$(call signoff_run,$(1)))
endef

# a revision's runs, then its scripts
define signoff_revision_steps
$(foreach run,$(SIGNOFF_RUNS_$(1)),$(call signoff_step,$(run)))$(foreach script,$(SIGNOFF_SCRIPTS_$(1)),$(call signoff_script,$(script)))
endef

define signoff_script
	@echo "script $(1)"
	$(if $(findstring /,$(1)),@mkdir -p $(dir $(SIGNOFF_DIR)/scripts/$(1)))
	@if $(MAKE) --no-print-directory $(or $(SIGNOFF_MAKE_$(1)),$(1)) > $(SIGNOFF_DIR)/scripts/$(1).log 2>&1; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	fi; \
	echo "$$result  $(1): $$(grep -v '^make' $(SIGNOFF_DIR)/scripts/$(1).log | tail -n 1)" >> $(SIGNOFF_SUMMARY)

endef

.PHONY: signoff

# One lane: a revision's runs and scripts, its lines in a summary of its own
signoff-lane-%:
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_revision_steps,$*)

# The layouts and the scan simulation's cell models are built first, so that
# no two lanes build one file. Each lane's log goes to LANE.log, and the
# lanes' summaries are joined in the order of REVISIONS.
signoff:
	$(MAKE) --no-print-directory $(strip $(if $(filter base,$(REVISIONS)),slice top) \
	  $(addsuffix -layout,$(SIGNOFF_ECO_REVISIONS)) $(SIGNOFF_GRADES)) $(CELL_MODELS)
	@mkdir -p $(SIGNOFF_DIR)/scripts
	@rm -rf $(SIGNOFF_SUMMARY) $(SIGNOFF_DIR)/lane_*.txt $(SIGNOFF_SLOTS)
	@mkdir -p $(SIGNOFF_SLOTS)
	@$(foreach revision,$(REVISIONS),( $(MAKE) --no-print-directory signoff-lane-$(revision) \
	  SIGNOFF_SUMMARY=$(SIGNOFF_DIR)/lane_$(revision).txt > $(SIGNOFF_DIR)/lane_$(revision).log 2>&1; \
	  echo "lane $(revision) ended at $$(date +%H:%M)" >> $(SIGNOFF_DIR)/lane_$(revision).log ) & ) wait
	@$(if $(SIGNOFF_BANK_RUNS),true,echo "FAIL  slice bank runs: no signoff/qau_slice_bank*.toml" >> $(SIGNOFF_SUMMARY))
	@for revision in $(REVISIONS); do \
	  cat $(SIGNOFF_DIR)/lane_$$revision.txt 2>/dev/null || echo "FAIL  lane $$revision: no summary"; \
	done >> $(SIGNOFF_SUMMARY)
	@cat $(SIGNOFF_SUMMARY)
	@! grep -qv '^PASS' $(SIGNOFF_SUMMARY)
