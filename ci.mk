# Continuous integration: every step runs, and make ci fails if any step fails

CI_LOGS = $(BUILD)/ci
CI_CORES ?= 4
SIGNOFF ?= signoff

# Mutants join the slice's run since its testbench passes, coverage joins at RTL freeze.
CI_SLICE_CHECKS ?= lock,design,bench,mutants
CI_TOP_CHECKS ?= lock,design,bench

CI_STEPS := model checks signoff-slice signoff-top \
  flow-slice equiv-slice early-slice floorplan-slice \
  flow-top equiv-top early-top floorplan-top

# Layout goes as far as these targets reach, and the early runs and the
# floorplan check read the DEF of the last one.
CI_SLICE_SYNTH ?= synth-slice
CI_SLICE_LAYOUT ?= place-slice
CI_SLICE_DEF ?= $(BUILD)/qau_slice/place.def
CI_TOP_SYNTH ?= synth-top
CI_TOP_LAYOUT ?= place-top
CI_TOP_DEF ?= $(BUILD)/qau_top/place.def

CI_LEF_FILES = $(LEF_FILES)
CI_TOP_LEF_FILES = $(LEF_FILES) $(BUILD)/qau_slice/views/qau_slice.lef

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Each step leaves a log, and a mark when it passes that later steps ask for.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; then \
	    touch $(CI_LOGS)/$$step.pass; passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	    tail -n 15 $(CI_LOGS)/$$step.log | sed 's/^/    /'; \
	  fi; \
	  echo "$$result  $$step, $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# unit tests
ci-model:
	python3 -m unittest discover -s model -p 'test_*.py'

ci-checks:
	python3 -m unittest discover -s checks -p 'test_*.py'

# sign-off of the sources
ci-signoff-slice:
	$(SIGNOFF) run signoff/qau_slice.toml --only $(CI_SLICE_CHECKS) --out $(BUILD)/signoff/ci_slice -j $(CI_CORES)

ci-signoff-top:
	$(SIGNOFF) run signoff/qau_top.toml --only $(CI_TOP_CHECKS) --out $(BUILD)/signoff/ci_top -j $(CI_CORES)

# slice layout
ci-flow-slice:
	$(MAKE) --no-print-directory $(CI_SLICE_SYNTH)
	$(MAKE) --no-print-directory $(CI_SLICE_LAYOUT)

ci-equiv-slice:
	@test -e $(CI_LOGS)/flow-slice.pass || { echo "the slice was not laid out in this run"; exit 1; }
	$(MAKE) --no-print-directory equiv-slice

ci-early-slice:
	@test -e $(CI_LOGS)/flow-slice.pass || { echo "the slice was not laid out in this run"; exit 1; }
	$(SIGNOFF) run signoff/qau_slice.toml --early $(CI_SLICE_DEF) --out $(BUILD)/signoff/ci_slice.early -j $(CI_CORES)

ci-floorplan-slice:
	@test -e $(CI_LOGS)/flow-slice.pass || { echo "the slice was not laid out in this run"; exit 1; }
	python3 checks/floorplan_check.py slice $(CI_SLICE_DEF) \
	  --lef $(CI_LEF_FILES) --settings flow/slice/settings.tcl --log $(BUILD)/qau_slice/place.log

# top layout: the early run takes the top's DEF, or else its synthesized netlist
ci-flow-top:
	$(MAKE) --no-print-directory $(CI_TOP_SYNTH)
	touch $(CI_LOGS)/synth-top.pass
	$(MAKE) --no-print-directory $(CI_TOP_LAYOUT)

ci-equiv-top:
	@test -e $(CI_LOGS)/flow-top.pass || { echo "the top was not laid out in this run"; exit 1; }
	$(MAKE) --no-print-directory equiv-top

ci-early-top:
	@if test -e $(CI_LOGS)/flow-top.pass; then \
	  design=$(CI_TOP_DEF); \
	elif test -e $(CI_LOGS)/synth-top.pass; then \
	  design=$(BUILD)/qau_top/synth.v; \
	else \
	  echo "the top was not synthesized in this run"; exit 1; \
	fi; \
	echo "early run on $$design"; \
	$(SIGNOFF) run signoff/qau_top.toml --early $$design --out $(BUILD)/signoff/ci_top.early -j $(CI_CORES)

ci-floorplan-top:
	@test -e $(CI_LOGS)/flow-top.pass || { echo "the top was not laid out in this run"; exit 1; }
	python3 checks/floorplan_check.py top $(CI_TOP_DEF) \
	  --lef $(CI_TOP_LEF_FILES) --settings flow/top/settings.tcl
