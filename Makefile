# Vertexer build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

# Slow-corner Liberty, memories last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEMORIES := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128
CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_GROUPS)))) \
           $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)
export LIBERTY

# Sources and constraints
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's:\(//\|#\).*::' $(RTL_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]')
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
FUNC_SDC := constraints/vertexer_func.sdc

# Hash a stage's inputs, and rewrite the stamp only when the hash changes
# A stage then runs again when its inputs' content changes, whatever their dates.
define hash_inputs
@mkdir -p $(@D)
@{ { $(TOOL_VERSIONS); } 2>&1; echo $(LIBERTY) $(2); sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: all synth equiv early clean FORCE
all: synth

# Synthesis
SYNTH_DIR := build/synth
SLVT_LIMIT := 0.32

synth: $(SYNTH_DIR)/vertexer.v

$(SYNTH_DIR)/inputs.sha256: $(RTL_LIST) FORCE
	$(call hash_inputs,$(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPTS) tools/tools.mk,$(FUNC_SDC) $(SLVT_LIMIT))

$(SYNTH_DIR)/vertexer.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(RTL_LIST) at $(FUNC_SDC)"
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(SYNTH) $(SYNTH_DIR) $(RTL_LIST) $(FUNC_SDC) $(THREADS) $(SLVT_LIMIT) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vertexer.cells.txt

# Equivalence of a netlist with the RTL
NETLIST ?= build/place/vertexer_placed.v
EQUIV_DIR = build/equiv/$(basename $(notdir $(NETLIST)))

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha256: $(NETLIST) $(RTL_LIST) FORCE
	$(call hash_inputs,$(NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPTS) tools/tools.mk,$(EQUIV_WALL_S))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(EQUIV) $(NETLIST) $(EQUIV_DIR) $(RTL_LIST) $(SYNTH_DIR)/stages $(THREADS) $(EQUIV_WALL_S)
	cp $(EQUIV_DIR)/verdict.txt $@

# Early sign-off of the constraints and taps
SIGNOFF_CONFIG ?= signoff/vertexer.toml
EARLY_INPUT ?= build/place/vertexer_placed.def

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) $(if $(EARLY_OUT),--out $(EARLY_OUT))

# Clean the stages built here; included makefiles add their own
clean::
	rm -rf $(SYNTH_DIR) build/equiv

FORCE:

-include flow/flow.mk
include scripts/checks.mk
include scripts/power.mk
include tools/handoff.mk
include scripts/handoff.mk
include eco/eco.mk
include eco/cases.mk
include eco/eco2/eco2.mk
include grade1125/grade.mk
include d1200/d1200.mk

# Bring the placement up to date before checking its netlist or DEF
ifneq ($(wildcard flow/flow.mk),)
$(FLOW_BUILD)/vertexer_placed.v $(FLOW_BUILD)/vertexer_placed.def: place ;

clean:: flow-clean
endif

# Simulation of one testbench run in four states
TEST ?= workload
SIM_FILES = sim/macros/*.v sim/cells/*.v $(RTL_FILES) tb/vertexer_tb.sv tb/vertexer_gating.sv

.PHONY: sim model-test tool-check signoff-bench ci
sim:
	@echo "sim: +test=$(TEST) in four states"
	$(SIM) $(SIM_FILES) --top vertexer_tb +test=$(TEST)

# Simulation of one case of the case testbench in four states. The gating
# checks may print their totals after the bench's verdict, so the verdict is
# looked for anywhere in the log.
CASE ?= wrap_edges
CASE_ARGS ?=
CASE_SIM_FILES = sim/macros/*.v sim/cells/*.v $(RTL_FILES) tb/vertexer_case_tb.sv tb/vertexer_gating.sv
CASE_LOG = build/sim-case/$(CASE).log

.PHONY: sim-case
sim-case:
	@echo "sim-case: +case=$(CASE) $(CASE_ARGS) in four states"
	@mkdir -p $(dir $(CASE_LOG))
	$(SIM) $(CASE_SIM_FILES) --top vertexer_case_tb +case=$(CASE) $(CASE_ARGS) 2>&1 | tee $(CASE_LOG)
	@grep -qx "BENCH PASS" $(CASE_LOG) && ! grep -q "^BENCH FAIL\|^ERROR" $(CASE_LOG)

# Self-test of the reference model
model-test:
	python3 model/test_model.py

# Check that every tool the build names is on the path
tool-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE) signoff verilator klayout openroad sby yosys; do \
	  command -v $$tool >/dev/null || { echo "tool-check: $$tool is missing"; exit 1; }; \
	done
	@echo "tool-check: every tool found"

# Sign-off of the function: lock, design, testbench, coverage and mutants
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# Continuous integration: model, testbench, flow through global placement,
# equivalence of its netlist, early sign-off of its DEF and the floorplan check
CI_STEPS := model-test synth gpl flow-check-gpl ci-equiv ci-early signoff-bench eco1-bench eco2-bench eco2-repair-bench \
  eco2-repair-bench-bad grade1125-bench

# The derivative's steps run beside the released ones, on threads of their
# own, once ECO 1's patched copy that both read has been made, and end with
# the planted durations and faults of its testbench checks.
CI_D1200_STEPS := d1200-synth d1200-gpl d1200-flow-check-gpl d1200-equiv d1200-early d1200-signoff-bench d1200-gating-bad \
  d1200-mutant-plants d1200-reset-structure d1200-reset-structure-bad
CI_D1200_THREADS := 6
CI_D1200_LOG := build/ci/d1200.log

.PHONY: ci-equiv ci-early
ci-equiv:
	$(MAKE) equiv NETLIST=build/place/vertexer_gpl.v

ci-early:
	$(MAKE) early EARLY_INPUT=build/place/vertexer_gpl.def EARLY_OUT=build/signoff-early

ci:
	@$(MAKE) --no-print-directory eco2-source
	@mkdir -p $(dir $(CI_D1200_LOG))
	@run_steps() { \
	  local passed=0 settings=$$1; shift; \
	  for step in "$$@"; do \
	    echo "ci: step $$step"; \
	    if $(MAKE) --no-print-directory $$step $$settings; then \
	      passed=$$((passed + 1)); \
	    else \
	      echo "ci: step $$step failed"; echo "ci: $$passed passed, 1 failed"; return 1; \
	    fi; \
	  done; \
	  echo "ci: $$passed passed, 0 failed"; \
	}; \
	echo "ci: the derivative's steps run beside, log in $(CI_D1200_LOG)"; \
	( run_steps THREADS=$(CI_D1200_THREADS) $(CI_D1200_STEPS) ) > $(CI_D1200_LOG) 2>&1 & derivative=$$!; \
	released=0; run_steps "" $(CI_STEPS) || released=1; \
	derived=0; wait $$derivative || derived=1; \
	echo "ci: the derivative's steps"; cat $(CI_D1200_LOG); \
	echo "ci: released steps $$( [ $$released -eq 0 ] && echo passed || echo failed )," \
	  "derivative's steps $$( [ $$derived -eq 0 ] && echo passed || echo failed )"; \
	test $$released -eq 0 -a $$derived -eq 0

# Whole sign-off: release 1.1 (every stage to GDS, the sign-off command,
# then the project's own checks on the final netlist), then ECO 1 on its
# routed database (release 1.2), ECO 2 on ECO 1's, and then the 1.125 GHz
# grade on ECO 2's.
# The 1.2 GHz derivative follows, built from its own RTL and outline.
# Each part runs whatever the others give, and the target fails if any part
# failed.
FINAL_NETLIST := build/final/vertexer.v
SIGNOFF_FLAGS ?= --record
# The power check takes its wires from sign-off's typical extraction
SIGNOFF_TT_SPEF := build/signoff/vertexer/parasitics/TT.spef
OWN_CHECKS := scan-sim reset-sim vt-share gated-share clock-report flow-check-floorplan power

# Compare this build's layouts with an earlier release's build, leaving out
# the top-level build folders of parts that the earlier release does not hold
COMPARE_REFERENCE ?=
COMPARE_LEAVE_OUT ?=

.PHONY: compare-builds compare-builds-bad
compare-builds:
	@test -d "$(COMPARE_REFERENCE)" || { echo "compare-builds: set COMPARE_REFERENCE to the earlier build folder"; exit 1; }
	python3 scripts/compare_builds.py $(addprefix --leave-out ,$(COMPARE_LEAVE_OUT)) $(COMPARE_REFERENCE) build | tee build/compare_builds.txt

# Run the comparison on a copy whose grade layout is ECO 1's, where it must fail
compare-builds-bad:
	@test -d "$(COMPARE_REFERENCE)" || { echo "compare-builds: set COMPARE_REFERENCE to the earlier build folder"; exit 1; }
	@bad=$$(mktemp -d); trap 'rm -rf $$bad' EXIT; \
	cp -as $(abspath $(COMPARE_REFERENCE))/. $$bad/; \
	for view in vertexer.def vertexer.gds; do ln -sf $(abspath $(COMPARE_REFERENCE))/eco1/final/$$view $$bad/grade1125/final/$$view; done; \
	if python3 scripts/compare_builds.py $(COMPARE_REFERENCE) $$bad > $$bad/compare.log 2>&1; then \
	  echo "compare-builds: passed a build whose grade layout is ECO 1's"; exit 1; \
	fi; \
	grep 'FAIL' $$bad/compare.log; \
	grep -q 'FAIL grade1125/final/vertexer.def differs' $$bad/compare.log \
	  || { echo "compare-builds: the changed DEF went unseen"; exit 1; }; \
	echo "compare-builds: failed on the changed layout, as it must"

.PHONY: signoff signoff-release
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-release || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory eco1-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory eco2-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory grade1125-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory d1200-signoff || failed=$$((failed + 1)); \
	echo "signoff: $$failed of release 1.1, ECO 1, ECO 2, the grade and the derivative failed"; \
	test $$failed -eq 0

signoff-release: gds
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_TT_SPEF) || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed part(s) failed"; \
	test $$failed -eq 0
