# Hand-off views of the routed block

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CONSTRAINTS := $(HANDOFF_DIR)/work/constraints
HANDOFF_POWER_REPORT := build/power/vertexer/report.txt
HANDOFF_BAD := build/handoff_bad

# Sign-off's configuration of the part, whose extraction and timer the views
# take, and the folder of that partial run
# ECO 1's hand-off names only its build folder, so the configuration follows it.
HANDOFF_CONFIG ?= $(if $(filter $(ECO_BUILD),$(FLOW_BUILD)),$(ECO_SIGNOFF_CONFIG),signoff/vertexer.toml)
HANDOFF_SIGNOFF = $(HANDOFF_DIR)/work/signoff

# Sign-off's own timer, which resolves the constraints from the DEF
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# The power target runs its three simulations side by side, one thread each
HANDOFF_POWER_THREADS ?= 1

# Constraints of each mode, the released part's unless a grade names its own
# The timing models read a copy of the constraints folder, so the functional
# file must lie in it or below it.
HANDOFF_FUNC_SDC ?= constraints/vertexer_func.sdc
HANDOFF_SHIFT_SDC ?= constraints/vertexer_shift.sdc
HANDOFF_SDC_FOLDER = constraints

export HANDOFF_DIR HANDOFF_FUNC_SDC HANDOFF_SHIFT_SDC HANDOFF_SIGNOFF

# Time the power step with the functional constraints of the views
# A grade also gives POWER_PERIOD_NS and POWER_LIMITS, which reach the power
# target from the command line. The power script stops when the simulated
# clock differs from this file's.
handoff: export POWER_SDC = $(HANDOFF_FUNC_SDC)

# Run one step into its log: SCRIPT COMMAND LOG, then show its progress lines
define handoff_step
$(2) $(1) > $(HANDOFF_DIR)/logs/$(3).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/logs/$(3).log; echo "handoff: $(3) failed, log in $(HANDOFF_DIR)/logs/$(3).log"; exit 1; }
@grep '^handoff:' $(HANDOFF_DIR)/logs/$(3).log || true
endef

.PHONY: handoff handoff-check handoff-bad-inputs

handoff:
	@for view in vertexer.odb vertexer.def vertexer.v vertexer.gds; do \
	  test -s $(FLOW_FINAL)/$$view || { echo "handoff: no $(FLOW_FINAL)/$$view, run make gds first"; exit 1; }; \
	done
	@test ! $(FLOW_FINAL)/vertexer.gds -ot $(FLOW_FINAL)/vertexer.odb \
	  || { echo "handoff: $(FLOW_FINAL)/vertexer.gds is older than the database, run make gds"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/work

	@echo "handoff: copying the merged GDS and the scan netlist"
	cp $(FLOW_FINAL)/vertexer.gds $(FLOW_FINAL)/vertexer.v $(HANDOFF_DIR)/

	@# Sign-off's own extraction of the final DEF is what its slack check
	@# reads, so the delivered SPEF is that file. Its timing reports are the
	@# figures that the read-back below must give. The slack check fails
	@# while a part misses, so only missing files stop here.
	@echo "handoff: sign-off's extraction and timing with $(HANDOFF_CONFIG), log in $(HANDOFF_DIR)/logs/signoff.log"
	signoff run $(HANDOFF_CONFIG) --only parasitics,slack --out $(HANDOFF_SIGNOFF) > $(HANDOFF_DIR)/logs/signoff.log 2>&1 || true
	@grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' $(HANDOFF_DIR)/logs/signoff.log || true
	@for corner in $(HANDOFF_SPEF_CORNERS); do \
	  test -s $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef || { echo "handoff: sign-off wrote no $$corner SPEF"; exit 1; }; \
	  cp $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/vertexer_$$corner.spef; \
	done
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/sta.tsv || { echo "handoff: sign-off timed no $$mode at $$corner"; exit 1; }; \
	done; done
	scripts/handoff_views.py spef $(addprefix $(HANDOFF_DIR)/vertexer_,$(addsuffix .spef,$(HANDOFF_SPEF_CORNERS))) \
	  | tee $(HANDOFF_DIR)/reports/parasitics.txt

	@echo "handoff: writing the abstract"
	$(call handoff_step,scripts/handoff_abstract.tcl,$(PNR),abstract)

	@echo "handoff: constraints for the timing models, without the clock ports' driving cell"
	cp -r $(HANDOFF_SDC_FOLDER) $(HANDOFF_CONSTRAINTS)
	sed -i '/^set_driving_cell .*\[get_ports {clk axi_clk}\]/d' $(HANDOFF_CONSTRAINTS)/common_ports.tcl
	@! cmp -s $(HANDOFF_SDC_FOLDER)/common_ports.tcl $(HANDOFF_CONSTRAINTS)/common_ports.tcl \
	  || { echo "handoff: found no driving cell on the clock ports to take out"; exit 1; }

	@# One session a corner, since with both loaded the fast model would take
	@# the slow clock-to-output
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: timing model at $$corner"; \
	  log=$(HANDOFF_DIR)/logs/timing_$$corner.log; \
	  HANDOFF_CORNER=$$corner FLOW_SDC=$(HANDOFF_CONSTRAINTS)/$(patsubst constraints/%,%,$(HANDOFF_FUNC_SDC)) \
	    $(PNR) scripts/handoff_timing.tcl > $$log 2>&1 || { tail -20 $$log; echo "handoff: timing at $$corner failed, log in $$log"; exit 1; }; \
	  grep '^handoff:' $$log || true; \
	done

	@# The reference register of each clock's port budgets, with its early and
	@# late arrival, must be the one that sign-off takes at that corner
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: reference registers at $$corner"; \
	  log=$(HANDOFF_DIR)/logs/reference_$$corner.log; \
	  HANDOFF_CORNER=$$corner FLOW_SDC=$(HANDOFF_FUNC_SDC) $(HANDOFF_OPENROAD) scripts/handoff_reference.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "handoff: reference registers at $$corner failed, log in $$log"; exit 1; }; \
	  grep '^handoff:' $$log || true; \
	done

	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: resolved constraints of mode $$mode"; \
	  log=$(HANDOFF_DIR)/logs/sdc_$$mode.log; \
	  HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; echo "handoff: sdc of $$mode failed, log in $$log"; exit 1; }; \
	  grep '^handoff:' $$log || true; \
	done

	@echo "handoff: describing the scan chains"
	scripts/handoff_scan.py $(HANDOFF_DIR)/vertexer.v --chains $(FLOW_BUILD)/reports/scan_chains.txt \
	  --shift-sdc $(HANDOFF_DIR)/vertexer_shift.sdc --func-sdc $(HANDOFF_DIR)/vertexer_func.sdc --out $(HANDOFF_DIR)/vertexer_scan.json \
	  > $(HANDOFF_DIR)/logs/scan.log 2>&1 || { tail -25 $(HANDOFF_DIR)/logs/scan.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/logs/scan.log

	@# The power target fails while the block misses its idle and partial
	@# limits, so only a missing report stops the hand-off here.
	@echo "handoff: power at TT, log in $(HANDOFF_DIR)/logs/power.log"
	rm -f $(HANDOFF_POWER_REPORT)
	$(MAKE) --no-print-directory power NETLIST=$(FLOW_FINAL)/vertexer.v SPEF=$(HANDOFF_DIR)/vertexer_TT.spef \
	  THREADS=$(HANDOFF_POWER_THREADS) > $(HANDOFF_DIR)/logs/power.log 2>&1 \
	  || echo "handoff: the power target failed, see its limits in $(HANDOFF_DIR)/logs/power.log"
	scripts/handoff_views.py power $(HANDOFF_POWER_REPORT) $(HANDOFF_DIR)/vertexer_power_TT.txt

	@# Run every check before stopping on any
	@failed=0; \
	for check in handoff-readback handoff-agreement handoff-min-period handoff-check; do \
	  echo "handoff: check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "handoff: $$failed of 4 checks failed"; \
	test $$failed -eq 0

handoff-check:
	scripts/handoff_views.py check $(HANDOFF_DIR)

# Run the view check on views known to be bad, where it must fail: the
# abstract as first written, which closes the reserved stripes, and an
# empty SPEF
handoff-bad-inputs:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -r $(HANDOFF_DIR)/reports $(HANDOFF_BAD)/
	for view in vertexer.gds vertexer.v vertexer_SS.lib vertexer_FF.lib vertexer_scan.json vertexer_SS.spef vertexer_TT.spef \
	            vertexer_func.sdc vertexer_power_TT.txt; do \
	  ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD)/$$view; \
	done
	cp $(HANDOFF_DIR)/work/vertexer_abstract.lef $(HANDOFF_BAD)/vertexer.lef
	touch $(HANDOFF_BAD)/vertexer_FF.spef
	@# hold scan_en by case analysis in the shift mode, as the constraints once did
	{ cat $(HANDOFF_DIR)/vertexer_shift.sdc; echo 'set_case_analysis 1 [get_ports {scan_en}]'; } > $(HANDOFF_BAD)/vertexer_shift.sdc
	@if scripts/handoff_views.py check $(HANDOFF_BAD) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "handoff: the check passed bad views"; exit 1; \
	fi
	@grep 'FAIL' $(HANDOFF_BAD)/check.log
	@grep -q 'vertexer_FF.spef is empty' $(HANDOFF_BAD)/check.log || { echo "handoff: the empty SPEF went unseen"; exit 1; }
	@grep -q 'holds scan_en at 1 by case analysis' $(HANDOFF_BAD)/check.log || { echo "handoff: scan_en held in shift mode went unseen"; exit 1; }
	@echo "handoff: the check failed on the bad views, as it must"

clean::
	rm -rf $(HANDOFF_DIR) $(HANDOFF_BAD)

include scripts/handoff_checks.mk
