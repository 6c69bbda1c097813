# Checks of a netlist beyond sign-off

CHECKS_BUILD ?= build/checks
CHAIN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt
GATED_LIMIT := 0.92
CHECK_NAME = $(basename $(notdir $(NETLIST)))

.PHONY: scan-sim reset-sim vt-share gated-share checks checks-bad-inputs

# Shift through every chain, held to the layout's chain order
# Give CHAIN_REPORT= (empty) to take the order from the netlist alone.
SCAN_SIM = SIM_GATES='$(SIM_GATES)' scripts/scan_shift_sim $(NETLIST) \
  $(if $(CHAIN_REPORT),--chains $(CHAIN_REPORT)) --work $(CHECKS_BUILD)/scan_shift/$(CHECK_NAME)

# Control outputs known after reset, from an unknown start
RESET_SIM = SIM_GATES='$(SIM_GATES)' scripts/reset_sim $(NETLIST) --work $(CHECKS_BUILD)/reset/$(CHECK_NAME)

# SLVT share of the standard cells, of a netlist or DEF
VT_SHARE = scripts/slvt_share $(NETLIST) --limit $(SLVT_LIMIT)

# Share of flip-flops behind clock gates
GATED_SHARE = scripts/gated_share $(NETLIST) --limit $(GATED_LIMIT)

scan-sim:
	$(SCAN_SIM)

reset-sim:
	$(RESET_SIM)

vt-share:
	$(VT_SHARE)

gated-share:
	$(GATED_SHARE)

# All four, each run whatever the others give
checks:
	@failed=0; \
	$(SCAN_SIM) || failed=$$((failed + 1)); \
	$(RESET_SIM) || failed=$$((failed + 1)); \
	$(VT_SHARE) || failed=$$((failed + 1)); \
	$(GATED_SHARE) || failed=$$((failed + 1)); \
	echo "checks: $$((4 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Run each check on its bad input, where it must fail
BAD_INPUTS := tests/cases/ownchecks
BAD_BUILD := $(CHECKS_BUILD)/bad_inputs

checks-bad-inputs:
	@mkdir -p $(BAD_BUILD)
	python3 $(BAD_INPUTS)/swap_scan_inputs.py $(NETLIST) $(BAD_BUILD)/swapped_scan.v
	python3 $(BAD_INPUTS)/scan_enable_low.py $(NETLIST) $(BAD_BUILD)/scan_enable_low.v
	python3 $(BAD_INPUTS)/cut_reset.py $(NETLIST) $(BAD_BUILD)/cut_reset.v
	python3 $(BAD_INPUTS)/few_gates.py $(BAD_BUILD)/few_gates.v
	@failed=0; \
	expect_failure() { \
	  pattern=$$1; shift; \
	  if "$$@" > $(BAD_BUILD)/last.log 2>&1; then \
	    echo "checks: $$1 passed a bad input"; failed=$$((failed + 1)); \
	  elif grep -q "$$pattern" $(BAD_BUILD)/last.log; then \
	    echo "checks: $$1 failed on the bad input, as it must"; grep -m3 FAIL $(BAD_BUILD)/last.log; \
	  else \
	    echo "checks: $$1 stopped without judging the bad input"; tail -5 $(BAD_BUILD)/last.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	}; \
	export SIM_GATES='$(SIM_GATES)'; \
	expect_failure 'FAIL.*mismatches' scripts/scan_shift_sim $(BAD_BUILD)/swapped_scan.v --work $(BAD_BUILD)/scan_swap; \
	expect_failure 'FAIL.*mismatches' scripts/scan_shift_sim $(BAD_BUILD)/scan_enable_low.v --work $(BAD_BUILD)/scan_enable; \
	expect_failure 'FAIL unknown' scripts/reset_sim $(BAD_BUILD)/cut_reset.v --work $(BAD_BUILD)/reset; \
	expect_failure 'FAIL SLVT share' scripts/slvt_share $(BAD_BUILD)/few_gates.v --limit $(SLVT_LIMIT); \
	expect_failure 'FAIL.*gated' scripts/gated_share $(BAD_BUILD)/few_gates.v --limit $(GATED_LIMIT); \
	echo "checks: $$((5 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
