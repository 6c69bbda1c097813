# Jet seed threshold cases and testbench

ifndef SIM
include tools/tools.mk
endif

RTL_FILES ?= $(shell sed -e 's:\(//\|#\).*::' rtl/files.f | grep -v '^[[:space:]]*[-+]')

# Patched copy of the RTL and the model, made by eco1-source
ECO_SOURCE ?= build/eco1/src
SEED_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
SEED_GENERATOR = $(ECO_SOURCE)/model/make_cases.py
SEED_BUILD := build/eco1/seed
SEED_MODELS = sim/macros/*.v sim/cells/*.v
SEED_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

SEED_CASES := seed_min_zero seed_min_equal seed_min_between seed_min_above
SEED_TESTS := changed mid_event axi_reset core_reset bytes
SEED_TIMED_CASES := seed_min_changed seed_min_mid_event seed_min_axi_reset seed_min_core_reset

# A wrong threshold for each case: the written value moved, the records kept
SEED_WRONG := seed_min_zero:2 seed_min_equal:1 seed_min_equal:-1 seed_min_between:2 seed_min_between:-2 \
              seed_min_above:-1 seed_min_changed:1 seed_min_mid_event:1 seed_min_axi_reset:1 seed_min_core_reset:1

# Pass a run only on its verdict line and no error line
seed_passed = grep -qx "BENCH PASS" $(1) && ! grep -q "^BENCH FAIL\|^ERROR" $(1)

.PHONY: eco1-seed eco1-seed-source eco1-seed-model eco1-seed-regen eco1-seed-verilator eco1-seed-sim \
        eco1-seed-wrong

eco1-seed: eco1-seed-model eco1-seed-regen eco1-seed-verilator eco1-seed-sim eco1-seed-wrong

# Make the patched copy unless one is given
eco1-seed-source:
	@test -f $(ECO_SOURCE)/rtl/vertexer.sv -a -f $(SEED_GENERATOR) || $(MAKE) --no-print-directory eco1-source
	@test -f $(ECO_SOURCE)/rtl/vertexer.sv -a -f $(SEED_GENERATOR) \
	  || { echo "eco1-seed: no patched copy in $(ECO_SOURCE)"; exit 1; }

# Self-test of the patched model
eco1-seed-model: eco1-seed-source
	python3 $(ECO_SOURCE)/model/test_model.py

# Regenerate every case with the patched generator and compare it with the committed files
eco1-seed-regen: eco1-seed-source
	rm -rf $(SEED_BUILD)/regen
	mkdir -p $(SEED_BUILD)/regen
	python3 $(SEED_GENERATOR) --out $(SEED_BUILD)/regen
	@for folder in $(SEED_BUILD)/regen/*; do \
	  diff -r -q $$folder tests/cases/$$(basename $$folder) || { echo "eco1-seed: $$(basename $$folder) differs"; exit 1; }; \
	done
	@echo "eco1-seed: $$(ls $(SEED_BUILD)/regen | wc -l) cases regenerate byte for byte"

# Build both testbenches on the patched copy
$(SEED_BUILD)/case_tb/bench: $(wildcard $(SEED_RTL)) tb/vertexer_case_tb.sv | eco1-seed-source
	@mkdir -p $(SEED_BUILD)
	$(SEED_VERILATOR) --top-module vertexer_case_tb -Mdir $(SEED_BUILD)/case_tb -o bench \
	  $(SEED_MODELS) $(SEED_RTL) tb/vertexer_case_tb.sv > $(SEED_BUILD)/case_tb.log 2>&1

$(SEED_BUILD)/seed_tb/bench: $(wildcard $(SEED_RTL)) tb/vertexer_seed_tb.sv | eco1-seed-source
	@mkdir -p $(SEED_BUILD)
	$(SEED_VERILATOR) --top-module vertexer_seed_tb -Mdir $(SEED_BUILD)/seed_tb -o bench \
	  $(SEED_MODELS) $(SEED_RTL) tb/vertexer_seed_tb.sv > $(SEED_BUILD)/seed_tb.log 2>&1

# Run the threshold cases on the case testbench and the seed testbench's runs
eco1-seed-verilator: $(SEED_BUILD)/case_tb/bench $(SEED_BUILD)/seed_tb/bench
	@failed=0; \
	for name in $(SEED_CASES); do \
	  log=$(SEED_BUILD)/case_$$name.log; \
	  $(SEED_BUILD)/case_tb/bench +case=$$name > $$log 2>&1; \
	  if $(call seed_passed,$$log); then echo "eco1-seed: case $$name passed"; \
	  else echo "eco1-seed: case $$name failed, log in $$log"; failed=$$((failed + 1)); fi; \
	done; \
	for test in $(SEED_TESTS); do \
	  log=$(SEED_BUILD)/seed_$$test.log; \
	  $(SEED_BUILD)/seed_tb/bench +test=$$test > $$log 2>&1; \
	  if $(call seed_passed,$$log); then echo "eco1-seed: +test=$$test passed"; \
	  else echo "eco1-seed: +test=$$test failed, log in $$log"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# Run the seed testbench in four states, with the gating checks bound in
eco1-seed-sim: eco1-seed-source
	@mkdir -p $(SEED_BUILD)
	@failed=0; \
	for test in $(SEED_TESTS); do \
	  log=$(SEED_BUILD)/sim_$$test.log; \
	  $(SIM) $(SEED_MODELS) $(SEED_RTL) tb/vertexer_seed_tb.sv tb/vertexer_gating.sv --top vertexer_seed_tb \
	    +test=$$test > $$log 2>&1; \
	  if $(call seed_passed,$$log); then echo "eco1-seed: +test=$$test passed in four states"; \
	  else echo "eco1-seed: +test=$$test failed in four states, log in $$log"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# Every run must fail when its case is written with a wrong threshold
eco1-seed-wrong: $(SEED_BUILD)/case_tb/bench $(SEED_BUILD)/seed_tb/bench
	@passed=0; \
	for wrong in $(SEED_WRONG); do \
	  name=$${wrong%%:*}; offset=$${wrong##*:}; folder=$(SEED_BUILD)/wrong$$offset; \
	  log=$(SEED_BUILD)/wrong_$${name}_$$offset.log; \
	  mkdir -p $$folder/tests/cases; \
	  python3 $(SEED_GENERATOR) --out $$folder/tests/cases --seed-min-offset $$offset $$name > /dev/null; \
	  case $$name in \
	    seed_min_changed|seed_min_mid_event|seed_min_axi_reset|seed_min_core_reset) \
	      $(SEED_BUILD)/seed_tb/bench +test=$${name#seed_min_} +cases=$$folder/tests/cases > $$log 2>&1 ;; \
	    *) (cd $$folder && $(CURDIR)/$(SEED_BUILD)/case_tb/bench +case=$$name) > $$log 2>&1 ;; \
	  esac; \
	  if $(call seed_passed,$$log); then \
	    echo "eco1-seed: $$name with the threshold moved by $$offset passed"; passed=$$((passed + 1)); \
	  else \
	    echo "eco1-seed: $$name with the threshold moved by $$offset failed: $$(grep -m1 '^ERROR' $$log)"; \
	  fi; \
	done; \
	test $$passed -eq 0
