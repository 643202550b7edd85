# Continuous integration: every step runs, and make ci fails if any step fails

CI_LOGS = $(BUILD)/ci
CI_CORES ?= 4
SIGNOFF ?= signoff

# mutants and coverage at both levels from RTL freeze on
CI_SLICE_CHECKS ?= lock,design,bench,mutants,coverage
CI_TOP_CHECKS ?= lock,design,bench,mutants,coverage

# Four lanes run side by side: the 1.1 GHz revisions' layouts, the 1.2 GHz
# grade's layouts, the sign-off of the sources with the checks of the grade's
# layouts that do not wait for its top's routing, and the sign-off of the
# grade's top sources, whose mutants take the longest. Within a lane the
# steps run in order, and a step that needs another lane's work waits for
# that lane's mark (ci_wait).
CI_LANES := base grade checks mutants
CI_STEPS_base := flow-slice gate-slice equiv-slice early-slice floorplan-slice \
  flow-top gate-top equiv-top early-top floorplan-top \
  flow-eco1 gate-eco1 equiv-eco1 flow-eco2 gate-eco2 equiv-eco2
CI_STEPS_grade := sources-1g2 flow-1g2-slice flow-1g2-top gate-1g2-top equiv-1g2-top equiv-1g2-slice
CI_STEPS_checks := model checks vectors signoff-slice signoff-top signoff-1g2-slice \
  gate-1g2-slice early-1g2-slice floorplan-1g2-slice early-1g2-top floorplan-1g2-top
CI_STEPS_mutants := signoff-1g2-top
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))

CI_LEF_FILES = $(LEF_FILES)
CI_TOP_LEF_FILES = $(LEF_FILES) $(SLICE_VIEWS)/qau_slice.lef
CI_1G2_TOP_LEF_FILES = $(LEF_FILES) $(SLICE_1G2_VIEWS)/qau_slice.lef

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Each step leaves a log, and a mark when it passes that later steps ask for.
# The flow steps also mark each level as synthesized, placed and routed in
# this run, so that the checks on a placed level still run when a later
# stage fails. Each lane writes its lines to a file of its own, printed
# when both have ended.
define ci_lane
passed=0; failed=0; \
for step in $(CI_STEPS_$(1)); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; then \
    touch $(CI_LOGS)/$$step.pass; passed=$$((passed + 1)); result=PASS; \
  else \
    failed=$$((failed + 1)); result=FAIL; \
    tail -n 15 $(CI_LOGS)/$$step.log | sed 's/^/    /'; \
  fi; \
  touch $(CI_LOGS)/$$step.done; \
  echo "$$result  $$step, $$(( $$(date +%s) - start )) s"; \
done > $(CI_LOGS)/lane_$(1).txt 2>&1; \
echo "$$passed $$failed" > $(CI_LOGS)/lane_$(1).count
endef

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@begin=$$(date +%s); \
	$(foreach lane,$(CI_LANES),( $(call ci_lane,$(lane)) ) & ) \
	wait; \
	passed=0; failed=0; \
	for lane in $(CI_LANES); do \
	  echo "lane $$lane"; \
	  cat $(CI_LOGS)/lane_$$lane.txt; \
	  if [ -f $(CI_LOGS)/lane_$$lane.count ]; then \
	    read lane_passed lane_failed < $(CI_LOGS)/lane_$$lane.count; \
	  else \
	    lane_passed=0; lane_failed=1; echo "FAIL  lane $$lane did not end"; \
	  fi; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	echo "$$(( $$(date +%s) - begin )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# unit tests
ci-model:
	python3 -m unittest discover -s model -p 'test_*.py'

ci-checks:
	python3 -m unittest discover -s checks -p 'test_*.py'

# committed vectors against their generators, both periods of the top's
ci-vectors:
	python3 checks/vectors_check.py

# sign-off of the sources
ci-signoff-slice:
	$(SIGNOFF) run signoff/qau_slice.toml --only $(CI_SLICE_CHECKS) --out $(BUILD)/signoff/ci_slice -j $(CI_CORES)

ci-signoff-top:
	$(SIGNOFF) run signoff/qau_top.toml --only $(CI_TOP_CHECKS) --out $(BUILD)/signoff/ci_top -j $(CI_CORES)

# slice layout, through GDS and the views that the top reads
ci-flow-slice:
	$(MAKE) --no-print-directory synth-slice
	@touch $(CI_LOGS)/slice.synthesized
	$(MAKE) --no-print-directory place-slice
	@touch $(CI_LOGS)/slice.placed
	$(MAKE) --no-print-directory route-slice
	@touch $(CI_LOGS)/slice.routed
	$(MAKE) --no-print-directory slice

ci-gate-slice:
	@test -e $(CI_LOGS)/slice.routed || { echo "the slice was not routed in this run"; exit 1; }
	python3 checks/flow_gate.py qau_slice $(SLICE)/route.log

ci-equiv-slice:
	@test -e $(CI_LOGS)/flow-slice.pass || { echo "the slice was not laid out in this run"; exit 1; }
	$(MAKE) --no-print-directory equiv-slice

# The early run takes the placed DEF, or else the synthesized netlist.
ci-early-slice:
	@if test -e $(CI_LOGS)/slice.placed; then \
	  design=$(SLICE)/place.def; \
	elif test -e $(CI_LOGS)/slice.synthesized; then \
	  design=$(SLICE)/synth.v; \
	else \
	  echo "the slice was not synthesized in this run"; exit 1; \
	fi; \
	echo "early run on $$design"; \
	$(SIGNOFF) run signoff/qau_slice.toml --early $$design --out $(BUILD)/signoff/ci_slice.early -j $(CI_CORES)

ci-floorplan-slice:
	@test -e $(CI_LOGS)/slice.placed || { echo "the slice was not placed in this run"; exit 1; }
	python3 checks/floorplan_check.py slice $(SLICE)/place.def \
	  --lef $(CI_LEF_FILES) --settings flow/slice/settings.tcl --log $(SLICE)/place.log

# top layout through GDS, on the slice's views from this run
ci-flow-top:
	@test -e $(CI_LOGS)/flow-slice.pass || { echo "the slice's views were not built in this run"; exit 1; }
	$(MAKE) --no-print-directory synth-top
	@touch $(CI_LOGS)/top.synthesized
	$(MAKE) --no-print-directory place-top
	@touch $(CI_LOGS)/top.placed
	$(MAKE) --no-print-directory route-top
	@touch $(CI_LOGS)/top.routed
	$(MAKE) --no-print-directory final-top

ci-gate-top:
	@test -e $(CI_LOGS)/top.routed || { echo "the top was not routed in this run"; exit 1; }
	python3 checks/flow_gate.py qau_top $(TOP)/route.log

ci-equiv-top:
	@test -e $(CI_LOGS)/flow-top.pass || { echo "the top was not laid out in this run"; exit 1; }
	$(MAKE) --no-print-directory equiv-top

ci-early-top:
	@if test -e $(CI_LOGS)/top.placed; then \
	  design=$(TOP)/place.def; \
	elif test -e $(CI_LOGS)/top.synthesized; then \
	  design=$(TOP)/synth.v; \
	else \
	  echo "the top was not synthesized in this run"; exit 1; \
	fi; \
	echo "early run on $$design"; \
	$(SIGNOFF) run signoff/qau_top.toml --early $$design --out $(BUILD)/signoff/ci_top.early -j $(CI_CORES)

ci-floorplan-top:
	@test -e $(CI_LOGS)/top.placed || { echo "the top was not placed in this run"; exit 1; }
	python3 checks/floorplan_check.py top $(TOP)/place.def \
	  --lef $(CI_TOP_LEF_FILES) --settings flow/top/settings.tcl

# ECO revisions of the slice, each from the routed slice of the step before
# it, through the final stage and the synthesis of the patched RTL
CI_ECO_FROM_eco1 := flow-slice
CI_ECO_FROM_eco2 := flow-eco1

define ci_eco_steps
ci-flow-$(1):
	@test -e $(CI_LOGS)/$(CI_ECO_FROM_$(1)).pass || { echo "the slice that $(1) starts from was not built in this run"; exit 1; }
	$(MAKE) --no-print-directory $(BUILD)/$(1)/qau_slice/route.odb
	@touch $(CI_LOGS)/$(1).routed
	$(MAKE) --no-print-directory $(BUILD)/$(1)/qau_slice/final.odb $(BUILD)/$(1)/qau_slice/synth.v

ci-gate-$(1):
	@test -e $(CI_LOGS)/$(1).routed || { echo "$(1) was not routed in this run"; exit 1; }
	python3 checks/flow_gate.py qau_slice-$(1) $(BUILD)/$(1)/qau_slice/route.log

ci-equiv-$(1):
	@test -e $(CI_LOGS)/flow-$(1).pass || { echo "$(1) was not laid out in this run"; exit 1; }
	$(MAKE) --no-print-directory equiv-$(1)

endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call ci_eco_steps,$(revision))))

# A step of one lane waits until a file of another lane's exists, or fails
# after CI_WAIT_S: $(1) the files, any of which ends the wait
CI_WAIT_S ?= 5400
define ci_wait
	@waited=0; \
	until ls $(addprefix $(CI_LOGS)/,$(1)) 2> /dev/null | grep -q .; do \
	  if [ $$waited -ge $(CI_WAIT_S) ]; then echo "waited $$waited s for $(1)"; exit 1; fi; \
	  sleep 10; waited=$$((waited + 10)); \
	done
endef

# The 1.2 GHz grade: its sources, the sign-off of their function, and both
# levels through detailed routing and GDS
CI_GRADE_CHECKS ?= lock,design,bench,mutants,coverage

ci-sources-1g2:
	$(MAKE) --no-print-directory 1g2-sources

ci-signoff-1g2-slice:
	$(call ci_wait,sources-1g2.done)
	@test -e $(CI_LOGS)/sources-1g2.pass || { echo "the grade's sources were not built in this run"; exit 1; }
	$(SIGNOFF) run signoff/qau_slice_1g2.toml --only $(CI_GRADE_CHECKS) --out $(BUILD)/signoff/ci_1g2_slice -j $(CI_CORES)

ci-signoff-1g2-top:
	$(call ci_wait,sources-1g2.done)
	@test -e $(CI_LOGS)/sources-1g2.pass || { echo "the grade's sources were not built in this run"; exit 1; }
	$(SIGNOFF) run signoff/qau_top_1g2.toml --only $(CI_GRADE_CHECKS) --out $(BUILD)/signoff/ci_1g2_top -j $(CI_CORES)

ci-flow-1g2-slice:
	$(MAKE) --no-print-directory synth-1g2-slice
	@touch $(CI_LOGS)/1g2-slice.synthesized
	$(MAKE) --no-print-directory place-1g2-slice
	@touch $(CI_LOGS)/1g2-slice.placed
	$(MAKE) --no-print-directory route-1g2-slice
	@touch $(CI_LOGS)/1g2-slice.routed
	$(MAKE) --no-print-directory 1g2-slice

ci-gate-1g2-slice:
	$(call ci_wait,flow-1g2-slice.done)
	@test -e $(CI_LOGS)/1g2-slice.routed || { echo "the grade's slice was not routed in this run"; exit 1; }
	python3 checks/flow_gate.py qau_slice_1g2 $(SLICE_1G2)/route.log

ci-equiv-1g2-slice:
	@test -e $(CI_LOGS)/flow-1g2-slice.pass || { echo "the grade's slice was not laid out in this run"; exit 1; }
	$(MAKE) --no-print-directory equiv-1g2-slice

ci-early-1g2-slice:
	$(call ci_wait,flow-1g2-slice.done)
	@if test -e $(CI_LOGS)/1g2-slice.placed; then \
	  design=$(SLICE_1G2)/place.def; \
	elif test -e $(CI_LOGS)/1g2-slice.synthesized; then \
	  design=$(SLICE_1G2)/synth.v; \
	else \
	  echo "the grade's slice was not synthesized in this run"; exit 1; \
	fi; \
	echo "early run on $$design"; \
	$(SIGNOFF) run signoff/qau_slice_1g2.toml --early $$design --out $(BUILD)/signoff/ci_1g2_slice.early -j $(CI_CORES)

ci-floorplan-1g2-slice:
	$(call ci_wait,flow-1g2-slice.done)
	@test -e $(CI_LOGS)/1g2-slice.placed || { echo "the grade's slice was not placed in this run"; exit 1; }
	GRADE_SETTINGS=$(GRADE_SETTINGS_1g2/qau_slice) python3 checks/floorplan_check.py slice $(SLICE_1G2)/place.def \
	  --lef $(CI_LEF_FILES) --settings flow/slice/settings.tcl --log $(SLICE_1G2)/place.log

ci-flow-1g2-top:
	@test -e $(CI_LOGS)/flow-1g2-slice.pass || { echo "the grade's slice views were not built in this run"; exit 1; }
	$(MAKE) --no-print-directory synth-1g2-top
	@touch $(CI_LOGS)/1g2-top.synthesized
	$(MAKE) --no-print-directory place-1g2-top
	@touch $(CI_LOGS)/1g2-top.placed
	$(MAKE) --no-print-directory route-1g2-top
	@touch $(CI_LOGS)/1g2-top.routed
	$(MAKE) --no-print-directory 1g2-top

ci-gate-1g2-top:
	@test -e $(CI_LOGS)/1g2-top.routed || { echo "the grade's top was not routed in this run"; exit 1; }
	python3 checks/flow_gate.py qau_top_1g2 $(TOP_1G2)/route.log

ci-equiv-1g2-top:
	@test -e $(CI_LOGS)/flow-1g2-top.pass || { echo "the grade's top was not laid out in this run"; exit 1; }
	$(MAKE) --no-print-directory equiv-1g2-top

ci-early-1g2-top:
	$(call ci_wait,1g2-top.placed flow-1g2-top.done)
	@if test -e $(CI_LOGS)/1g2-top.placed; then \
	  design=$(TOP_1G2)/place.def; \
	elif test -e $(CI_LOGS)/1g2-top.synthesized; then \
	  design=$(TOP_1G2)/synth.v; \
	else \
	  echo "the grade's top was not synthesized in this run"; exit 1; \
	fi; \
	echo "early run on $$design"; \
	$(SIGNOFF) run signoff/qau_top_1g2.toml --early $$design --out $(BUILD)/signoff/ci_1g2_top.early -j $(CI_CORES)

ci-floorplan-1g2-top:
	$(call ci_wait,1g2-top.placed flow-1g2-top.done)
	@test -e $(CI_LOGS)/1g2-top.placed || { echo "the grade's top was not placed in this run"; exit 1; }
	GRADE_SETTINGS=$(GRADE_SETTINGS_1g2/qau_top) python3 checks/floorplan_check.py top $(TOP_1G2)/place.def \
	  --lef $(CI_1G2_TOP_LEF_FILES) --settings flow/top/settings.tcl
