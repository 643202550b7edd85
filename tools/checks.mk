# Project checks that run on the simulator and the place-and-route tool:
# the four-state run of the top and the scan shift simulation of a placed level

ifndef CELL_MODELS
$(error checks/checks.mk must be included before tools/checks.mk)
endif

SIMULATOR := poppy
SIMULATOR_THREADS ?= 2

.PHONY: fourstate scan-sim-slice scan-sim-top scan-sim-broken

# four-state run of qau_top from unknown values
FOURSTATE_DIR ?= $(CHECKS_DIR)/fourstate
FOURSTATE_RTL ?= rtl
FOURSTATE_DESIGN ?= designs/qau_top.json
FOURSTATE_SEED ?= 1
FOURSTATE_FILES := $(MACRO_MODELS) tb/models/icg_model.sv tb/qau_fourstate_tb.sv

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(FOURSTATE_DESIGN) \
	  | sed 's|^rtl/|$(FOURSTATE_RTL)/|' > $(FOURSTATE_DIR)/files.f
	@printf '%s\n' $(FOURSTATE_FILES) >> $(FOURSTATE_DIR)/files.f
	@$(SIMULATOR) sim -f $(FOURSTATE_DIR)/files.f --top qau_fourstate_tb --seed $(FOURSTATE_SEED) \
	  --threads $(SIMULATOR_THREADS) > $(FOURSTATE_DIR)/run.log 2>&1; \
	  status=$$?; grep -v ': warning: ' $(FOURSTATE_DIR)/run.log | tail -n 24; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(FOURSTATE_DIR)/run.log)" = "BENCH PASS" ]

# Scan shift simulation of the netlists that are handed off, each level's
# from its final stage. Each level names its netlists (its own and those of
# the blocks inside it), its chains and its shift clocks. SCAN_SLICE_DIR
# takes the slice of another revision (build/eco1/qau_slice) and
# SCAN_TOP_DIR the top of a grade.
SCAN_SLICE_DIR ?= $(SLICE)
SCAN_TOP_DIR ?= $(TOP)
SCAN_DIR = $(CHECKS_DIR)$(patsubst $(BUILD)%/qau_slice,%,$(SCAN_SLICE_DIR))
SCAN_CHAINS_qau_slice := 4
SCAN_CLOCKS_qau_slice := core_clk
SCAN_NETLISTS_qau_slice ?= $(SCAN_SLICE_DIR)/final.v

# The top's chains run on both clocks and through the slices.
SCAN_CHAINS_qau_top := 37
SCAN_CLOCKS_qau_top := core_clk tmg_clk
SCAN_NETLISTS_qau_top ?= $(SCAN_TOP_DIR)/final.v $(SCAN_SLICE_DIR)/final.v

define scan_simulation
	@$(PYTHON) checks/scan_sim.py --top $(1) --netlist $(SCAN_NETLISTS_$(1)) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --clock $(SCAN_CLOCKS_$(1)) \
	  --scan-enable scan_en --scan-in scan_in --scan-out scan_out --chains $(SCAN_CHAINS_$(1)) \
	  --out $(SCAN_DIR)/scan_$(1)
	@$(SIMULATOR) sim $(CELL_MODELS) $(SCAN_DIR)/scan_$(1)/extra_cells.v $(MACRO_MODELS) \
	  $(SCAN_NETLISTS_$(1)) $(SCAN_DIR)/scan_$(1)/scan_tb.sv --top scan_tb -nospecify \
	  --threads $(SIMULATOR_THREADS) > $(SCAN_DIR)/scan_$(1)/run.log 2>&1; \
	  status=$$?; grep -v ': warning: ' $(SCAN_DIR)/scan_$(1)/run.log | tail -n $$(($(SCAN_CHAINS_$(1)) + 8)); \
	  [ $$status -eq 0 ] && tail -n 1 $(SCAN_DIR)/scan_$(1)/run.log | grep -q '^SCAN PASS'
endef

scan-sim-slice: $(SCAN_NETLISTS_qau_slice) $(CELL_MODELS)
	$(call scan_simulation,qau_slice)

scan-sim-top: $(SCAN_NETLISTS_qau_top) $(CELL_MODELS)
	$(call scan_simulation,qau_top)

# The slice's simulation once more on a copy of its netlist in which the scan
# input of its 100th scan flip-flop is tied low, which cuts one chain. The
# target passes only if that simulation fails.
SCAN_BROKEN_DIR = $(CHECKS_DIR)/scan_broken
SCAN_BROKEN_NETLIST = $(SCAN_BROKEN_DIR)/netlist.v

scan-sim-broken: $(SCAN_SLICE_DIR)/final.v $(CELL_MODELS)
	@mkdir -p $(SCAN_BROKEN_DIR)
	@awk '/\.SI\(/ && ++cut == 100 { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } { print }' $< > $(SCAN_BROKEN_NETLIST)
	@! cmp -s $< $(SCAN_BROKEN_NETLIST) || { echo "scan: no scan input was cut"; exit 1; }
	@grep -m 1 -B 4 "SI(1'b0)" $(SCAN_BROKEN_NETLIST)
	@if $(MAKE) --no-print-directory scan-sim-slice SCAN_NETLISTS_qau_slice=$(SCAN_BROKEN_NETLIST) \
	  SCAN_DIR=$(SCAN_BROKEN_DIR) > $(SCAN_BROKEN_DIR)/make.log 2>&1; then \
	  cat $(SCAN_BROKEN_DIR)/make.log; echo "SCAN CUT MISSED: the simulation passed a cut chain"; exit 1; \
	fi
	@cat $(SCAN_BROKEN_DIR)/make.log
	@grep -q '^SCAN FAIL' $(SCAN_BROKEN_DIR)/scan_qau_slice/run.log
	@echo "SCAN CUT FOUND"

# Flat timing of the top with every slice copy, and the clock arrivals across
# the levels, in one session for each mode and corner. The routed levels come
# from their sign-off runs. FLAT_STAGE=place is a dry run on the placed top,
# with ideal clocks and estimated parasitics at the top.
FLAT_STAGE ?= final
FLAT_DIR ?= $(CHECKS_DIR)/flat/$(FLAT_STAGE)
FLAT_CONSTRAINTS ?= constraints
FLAT_TOP_RUN ?= $(BUILD)/signoff/top_full
FLAT_SLICE_RUN ?= $(BUILD)/signoff/slice_full
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SLICES := 8
FLAT_THREADS ?= 4
FLAT_PORT_WINDOW := 0.05
# Hold inside a block reads up to a few ps worse flat than alone: 5 ps stay.
FLAT_HOLD_FLOOR := 5
FLAT_RC_slow := SS
FLAT_RC_fast := FF
FLAT_LIBS_slow = $(LIB_FILES)
FLAT_LIBS_fast = $(FAST_LIB_FILES)
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).out))

ifeq ($(FLAT_STAGE),place)
FLAT_CLOCKS := ideal
FLAT_TOP_NETLIST = $(FLAT_DIR)/qau_top.v
flat_top_spef = $(FLAT_DIR)/qau_top.spef
else
FLAT_CLOCKS := propagated
FLAT_TOP_NETLIST = $(FLAT_TOP_RUN)/layout/final.v
flat_top_spef = $(FLAT_TOP_RUN)/parasitics/$(FLAT_RC_$(1)).spef
endif

# The placed top is read as it stands: a prerequisite on it would have make
# redo the layout stages ahead of it.
$(CHECKS_DIR)/flat/place/qau_top.v $(CHECKS_DIR)/flat/place/qau_top.spef &: FORCE
	@mkdir -p $(@D)
	@test -f $(TOP)/place.odb || { echo "no placed top: $(TOP)/place.odb"; exit 1; }
	@FLAT_FROM_DB=$(TOP)/place.odb FLAT_TOP_NETLIST=$(@D)/qau_top.v FLAT_TOP_SPEF=$(@D)/qau_top.spef \
	  FLAT_LIBS="$(LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(FLAT_THREADS) -log $(@D)/qau_top.log \
	  checks/flat_timing.tcl > /dev/null || { tail -20 $(@D)/qau_top.log; exit 1; }

# Each session runs to its end, and the target fails unless all four pass.
$(FLAT_DIR)/%.out: $(if $(filter place,$(FLAT_STAGE)),$(FLAT_TOP_NETLIST)) FORCE
	@mkdir -p $(@D)
	@echo "flat timing, mode $(word 1,$(subst _, ,$*)), corner $(word 2,$(subst _, ,$*))"
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_SDC=$(FLAT_CONSTRAINTS)/qau_top_$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_LIBS="$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(word 2,$(subst _, ,$*))) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v \
	  FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/$(FLAT_RC_$(word 2,$(subst _, ,$*))).spef \
	  FLAT_SLICES=$(FLAT_SLICES) FLAT_PORT_WINDOW=$(FLAT_PORT_WINDOW) FLAT_HOLD_FLOOR=$(FLAT_HOLD_FLOOR) FLAT_REPORTS=$(@D) \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(FLAT_THREADS) -log $(@D)/$*.log \
	  checks/flat_timing.tcl > $@ 2>&1 || true
	@grep -E '^(FIGURE|FAIL|note|FLAT TIMING)|level +registers|^(strip|g_slice)' $@ || tail -n 20 $@

# The slice netlist read here must be the layout that the top's run placed.
# Files that both runs read must be equal, and the built files that each run
# read must still be the ones in the build folder.
define flat_same_slice
import hashlib, json, os, sys
runs = {path: json.load(open(path))["inputs"] for path in sys.argv[1:]}
failed = False
for path, inputs in runs.items():
    for name, digest in sorted(inputs.items()):
        if name.startswith("build/") and os.path.exists(name):
            if hashlib.sha256(open(name, "rb").read()).hexdigest() != digest:
                print(f"FAIL {path} read an older {name}")
                failed = True
(slice_path, slice_inputs), (top_path, top_inputs) = runs.items()
for name in sorted(slice_inputs.keys() & top_inputs.keys()):
    if slice_inputs[name] != top_inputs[name]:
        print(f"FAIL {name} differs between {slice_path} and {top_path}")
        failed = True
sys.exit(1 if failed else 0)
endef
export flat_same_slice

.PHONY: flat-timing
flat-timing: $(FLAT_SESSIONS)
	@failed=0; \
	if [ $(FLAT_STAGE) != place ]; then \
	  $(PYTHON) -c "$$flat_same_slice" $(FLAT_SLICE_RUN)/report.json $(FLAT_TOP_RUN)/report.json || failed=1; \
	fi; \
	for session in $^; do \
	  [ "$$(tail -n 1 $$session)" = "FLAT TIMING PASS" ] || { echo "failed: $$session"; failed=1; }; \
	done; \
	if [ $(FLAT_STAGE) = place ]; then echo "dry run on the placed top, not a sign-off result"; fi; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; exit 1; fi

# The top bench outside sign-off, every run of a revision's design file in
# the simulator at one period, from a random two-state start of qau_top as
# sign-off's bench starts. It passes when each run ends in BENCH PASS, and
# BENCH_TOP_PLUSARGS reaches every run (+vectors_ps=N loads another
# period's vector set).
BENCH_TOP_REVISION ?= 1g2
BENCH_TOP_PERIOD_NS ?= 0.833
BENCH_TOP_PLUSARGS ?=
BENCH_TOP_SEED ?= 1
BENCH_TOP_DIR ?= $(CHECKS_DIR)/$(BENCH_TOP_REVISION)/bench_top
BENCH_TOP_SOURCES = $(if $(filter base,$(BENCH_TOP_REVISION)),.,$(BUILD)/$(BENCH_TOP_REVISION)/src)

define bench_top_files
import json, sys
source = sys.argv[1]
design = json.load(open(f"{source}/designs/qau_top.json"))
models = [f"{source}/sram/fakeram_256x128.sv", f"{source}/sram/fakeregfile_128x64.sv", "tb/models/icg_model.sv"]
print("\n".join(design["files"] + models + design["bench"]["files"]))
for plusargs in design["bench"]["plusargs"]:
    print(plusargs, file=sys.stderr)
endef
export bench_top_files

.PHONY: bench-top
bench-top: $(if $(filter base,$(BENCH_TOP_REVISION)),,$(BENCH_TOP_SOURCES)/sources.done)
	@mkdir -p $(BENCH_TOP_DIR)
	@$(PYTHON) -c "$$bench_top_files" $(BENCH_TOP_SOURCES) > $(BENCH_TOP_DIR)/files.f 2> $(BENCH_TOP_DIR)/runs.txt
	@test -s $(BENCH_TOP_DIR)/runs.txt || { echo "no bench runs in $(BENCH_TOP_SOURCES)/designs/qau_top.json"; exit 1; }
	@failed=0; count=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); count=$$((count + 1)); \
	  $(SIMULATOR) sim -f $(BENCH_TOP_DIR)/files.f --top qau_top_tb --seed $(BENCH_TOP_SEED) \
	    --two-state=random:$(BENCH_TOP_SEED) --two-state-module qau_top --threads $(SIMULATOR_THREADS) \
	    $$plusargs +period_ns=$(BENCH_TOP_PERIOD_NS) $(BENCH_TOP_PLUSARGS) > $(BENCH_TOP_DIR)/$$name.log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $(BENCH_TOP_DIR)/$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS  $$plusargs: $$(grep -h '^FIGURE' $(BENCH_TOP_DIR)/$$name.log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL  $$plusargs: $$(grep -m 1 'BENCH FAIL' $(BENCH_TOP_DIR)/$$name.log || echo $$last)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_TOP_DIR)/runs.txt; \
	echo "$$count runs at $(BENCH_TOP_PERIOD_NS) ns $(BENCH_TOP_PLUSARGS), $$failed failed"; \
	test $$failed -eq 0

# Boundary timing of a timing view of the top in one mode (func or shift),
# with each pin of the view on a port of a wrapper. It fails where a scan port
# has no setup or hold path, or where scan_en or test_mode has no arc. The
# view is read as it stands: a prerequisite would have make redo the layout.
VIEW_MODES_LIB ?= $(TOP_VIEWS)/qau_top_ss.lib
VIEW_MODES_MODE ?= func
VIEW_MODES_CONSTRAINTS ?= constraints
VIEW_MODES_DIR ?= $(CHECKS_DIR)/views/modes

.PHONY: view-modes
view-modes:
	@mkdir -p $(VIEW_MODES_DIR)
	@VIEW_MODE=$(VIEW_MODES_MODE) VIEW_LIB=$(VIEW_MODES_LIB) VIEW_SDC=$(VIEW_MODES_CONSTRAINTS)/qau_top_common.sdc \
	  VIEW_WRAPPER=$(VIEW_MODES_DIR)/wrapper_$(VIEW_MODES_MODE).v \
	  $(LAYOUT) -exit -no_init -no_splash -threads 1 -log $(VIEW_MODES_DIR)/$(VIEW_MODES_MODE).log \
	  checks/view_modes.tcl > $(VIEW_MODES_DIR)/$(VIEW_MODES_MODE).out 2>&1; \
	  status=$$?; out=$(VIEW_MODES_DIR)/$(VIEW_MODES_MODE).out; \
	  grep -E '^(FAIL|clocks|unconstrained|scan ports|VIEW MODES)' $$out || tail -n 20 $$out; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $$out)" = "VIEW MODES PASS" ]
