# Sign-off of every level: the sign-off command, then the project's own scripts

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_SUMMARY = $(SIGNOFF_DIR)/summary.txt

# Runs of the sign-off command, in order: each level's whole run, and
# between them the slice's runs of its bank workloads, one for each
# signoff/qau_slice_bank*.toml. These judge power and IR drop alone, so their
# best verdict is SIGNOFF PARTIAL, and they pass when every check that they
# ran passed.
SIGNOFF_BANK_RUNS := $(patsubst signoff/qau_%.toml,%,$(wildcard signoff/qau_slice_bank*.toml))
SIGNOFF_RUNS := slice_full $(SIGNOFF_BANK_RUNS) top_full
SIGNOFF_ARGS_slice_full := signoff/qau_slice.toml
SIGNOFF_ARGS_top_full := signoff/qau_top.toml
$(foreach run,$(SIGNOFF_BANK_RUNS),$(eval SIGNOFF_ARGS_$(run) := signoff/qau_$(run).toml --only power,ir))

# The project's own scripts. Flat timing and the IR sum read the runs above.
SIGNOFF_SCRIPTS := scan-sim-slice scan-sim-top vt-mix-slice vt-mix-top fourstate flat-timing ir-sum ir-straps

define signoff_checks_passed
import json, sys
checks = json.load(open(sys.argv[1]))["checks"]
sys.exit(0 if checks and all(check["status"] in ("pass", "n/a") for check in checks.values()) else 1)
endef
export signoff_checks_passed

# A run's log goes beside its folder, which the command empties first. Only
# SIGNOFF PASS on the last line passes, and SIGNOFF OPEN is not signed off.
define signoff_run
	@echo "sign-off run $(1)"
	@$(SIGNOFF) run $(SIGNOFF_ARGS_$(1)) --out $(SIGNOFF_DIR)/$(1) -j $(SIGNOFF_CORES) \
	  > $(SIGNOFF_DIR)/$(1).log 2>&1; \
	verdict=$$(tail -n 1 $(SIGNOFF_DIR)/$(1).log); \
	case "$$verdict" in \
	  "SIGNOFF PASS"*) result=PASS ;; \
	  "SIGNOFF OPEN"*) result=OPEN ;; \
	  "SIGNOFF PARTIAL"*) \
	    if [ -n "$(filter $(1),$(SIGNOFF_BANK_RUNS))" ] \
	      && $(PYTHON) -c "$$signoff_checks_passed" $(SIGNOFF_DIR)/$(1)/report.json; then \
	      result=PASS; \
	    else \
	      result=FAIL; \
	    fi ;; \
	  *) result=FAIL ;; \
	esac; \
	echo "$$result  $(1): $$verdict" >> $(SIGNOFF_SUMMARY)

endef

define signoff_script
	@echo "script $(1)"
	@if $(MAKE) --no-print-directory $(1) > $(SIGNOFF_DIR)/scripts/$(1).log 2>&1; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	fi; \
	echo "$$result  $(1): $$(grep -v '^make' $(SIGNOFF_DIR)/scripts/$(1).log | tail -n 1)" >> $(SIGNOFF_SUMMARY)

endef

.PHONY: signoff

signoff:
	$(MAKE) --no-print-directory slice top
	@mkdir -p $(SIGNOFF_DIR)/scripts
	@rm -f $(SIGNOFF_SUMMARY)
	@$(if $(SIGNOFF_BANK_RUNS),true,echo "FAIL  slice bank runs: no signoff/qau_slice_bank*.toml" >> $(SIGNOFF_SUMMARY))
	$(foreach run,$(SIGNOFF_RUNS),$(call signoff_run,$(run)))
	$(foreach script,$(SIGNOFF_SCRIPTS),$(call signoff_script,$(script)))
	@cat $(SIGNOFF_SUMMARY)
	@! grep -qv '^PASS' $(SIGNOFF_SUMMARY)
