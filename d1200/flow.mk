# Derivative synthesis and layout

D1200_FUNC_SDC := constraints/d1200/vertexer_1200_func.sdc
D1200_FLOW_SDC := constraints/d1200/vertexer_1200_flow.sdc
D1200_SDC_SOURCES := constraints/common_clocks.tcl constraints/common_ports.tcl constraints/common_interfaces.tcl
D1200_SETTINGS := d1200/settings.tcl
D1200_SYNTH := $(D1200_BUILD)/synth
D1200_PLACE := $(D1200_BUILD)/place

.PHONY: d1200-synth d1200-place d1200-gpl d1200-flow-check-gpl d1200-equiv d1200-early \
  d1200-timing d1200-classes d1200-picture d1200-signoff-bench

# Synthesis
d1200-synth: $(D1200_SYNTH)/vertexer.v

$(D1200_SYNTH)/inputs.sha256: $(D1200_RTL_LIST) FORCE
	$(call hash_inputs,$(D1200_RTL_LIST) $(D1200_RTL_FILES) $(D1200_FUNC_SDC) $(D1200_SDC_SOURCES) \
	  $(SYNTH_1200_SCRIPTS) tools/tools.mk tools/d1200.mk,$(D1200_FUNC_SDC) $(SLVT_LIMIT))

$(D1200_SYNTH)/vertexer.v: $(D1200_SYNTH)/inputs.sha256
	@echo "d1200-synth: $(D1200_RTL_LIST) at $(D1200_FUNC_SDC)"
	rm -rf $(D1200_SYNTH)/stages $(D1200_SYNTH)/reports
	$(SYNTH_1200) $(D1200_SYNTH) $(D1200_RTL_LIST) $(D1200_FUNC_SDC) $(THREADS) $(SLVT_LIMIT) 2>&1 \
	  | tee $(D1200_SYNTH)/synth.log
	@cat $(D1200_SYNTH)/vertexer.cells.txt

# Layout through placement
# The released stages run in a make of their own on the derivative's
# netlist, constraints, settings and build folder, so that the released
# build is neither read nor stamped.
D1200_FLOW_VARS = FLOW_NETLIST=$(D1200_SYNTH)/vertexer.v FLOW_SDC=$(D1200_FLOW_SDC) FLOW_BUILD=$(D1200_PLACE) \
  FLOW_FINAL=$(D1200_BUILD)/final FLOW_SETTINGS_EXTRA=$(D1200_SETTINGS) THREADS=$(THREADS)

d1200-place: $(D1200_SYNTH)/vertexer.v
	$(MAKE) --no-print-directory place $(D1200_FLOW_VARS)

d1200-gpl: $(D1200_SYNTH)/vertexer.v
	$(MAKE) --no-print-directory gpl $(D1200_FLOW_VARS)

# Placement picture, kept in the build folder
d1200-picture: d1200-place
	$(MAKE) --no-print-directory flow-picture $(D1200_FLOW_VARS) FLOW_PICTURE=$(D1200_BUILD)/reports/layout_placed.png

# Floorplan and scan check of the global placement
# The released check runs on the derivative's outline and settings.
d1200-flow-check-gpl: d1200-gpl
	FLOW_BUILD=$(D1200_PLACE) FLOW_SETTINGS_EXTRA=$(D1200_SETTINGS) FLOW_CHECK_DEF=$(D1200_PLACE)/vertexer_gpl.def \
	  $(PNR) d1200/check_floorplan.tcl

# Equivalence of the global placement's netlist with the derivative's RTL
# The work folder and the synthesis stages are named outright, since the
# released defaults would stamp the released check's folder and take the
# released hints. The absolute stages path keeps make from seeing a second
# recipe for the derivative's synthesis.
d1200-equiv: d1200-gpl
	$(MAKE) --no-print-directory equiv NETLIST=$(D1200_PLACE)/vertexer_gpl.v RTL_LIST=$(D1200_RTL_LIST) \
	  SYNTH_DIR=$(abspath $(D1200_SYNTH)) EQUIV_DIR=$(D1200_BUILD)/equiv/vertexer_gpl

# Early sign-off of the constraints and taps on the global placement
d1200-early: d1200-gpl
	signoff run $(D1200_CONFIG) -j $(THREADS) --early $(D1200_PLACE)/vertexer_gpl.def --out $(D1200_BUILD)/signoff-early

# Placed timing at SS in functional mode, and its failing endpoints by class
# The router reads the placed database with the slow corner of every flavour.
D1200_TIMING_REPORTS := $(addprefix $(D1200_PLACE)/reports/,classes.txt class_paths.rpt worst_paths.rpt)

$(D1200_PLACE)/stamps/classes.sha: FORCE | $(D1200_PLACE)/place_detail.odb
	@mkdir -p $(@D)
	@sha256sum d1200/classes.tcl d1200/class_report.tcl flow/common.tcl flow/settings.tcl $(D1200_SETTINGS) $(D1200_FUNC_SDC) \
	  $(D1200_SDC_SOURCES) $(D1200_PLACE)/stamps/place_detail.sha | sed 's| .*||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "d1200: classes inputs changed"; fi

$(D1200_TIMING_REPORTS) &: $(D1200_PLACE)/stamps/classes.sha
	@echo "d1200: timing the placed design"
	@FLOW_BUILD=$(D1200_PLACE) FLOW_SDC=$(D1200_FUNC_SDC) FLOW_SETTINGS_EXTRA=$(D1200_SETTINGS) \
	  $(PNR) d1200/classes.tcl > $(D1200_PLACE)/logs/classes.log 2>&1 \
	  || { tail -30 $(D1200_PLACE)/logs/classes.log; echo "d1200: timing failed, log in $(D1200_PLACE)/logs/classes.log"; exit 1; }
	@grep '^flow:' $(D1200_PLACE)/logs/classes.log
	@mkdir -p $(D1200_BUILD)/reports
	cp $(D1200_TIMING_REPORTS) $(D1200_BUILD)/reports/

d1200-timing: d1200-place
	@$(MAKE) --no-print-directory $(D1200_PLACE)/reports/classes.txt $(D1200_FLOW_VARS)
	@head -2 $(D1200_BUILD)/reports/classes.txt
	@echo "d1200: worst paths in $(D1200_BUILD)/reports/worst_paths.rpt"

d1200-classes: d1200-timing
	@cat $(D1200_BUILD)/reports/classes.txt

# Function of the derivative for CI: lock, design, testbenches, coverage
# and mutants, on the testbench copies
d1200-signoff-bench: d1200-tb $(ECO_BUILD)/source.sha256
	signoff run $(D1200_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(D1200_BUILD)/signoff-bench

# Back end: clock trees, routing, the timing-repair stage, final views and GDS
.PHONY: d1200-cts d1200-route d1200-final d1200-gds d1200-clock-report
d1200-cts d1200-route d1200-final d1200-gds: d1200-%: $(D1200_SYNTH)/vertexer.v
	$(MAKE) --no-print-directory $* $(D1200_FLOW_VARS)

d1200-clock-report:
	$(MAKE) --no-print-directory clock-report $(D1200_FLOW_VARS)

# Floorplan and scan check of the detailed placement
.PHONY: d1200-flow-check-floorplan d1200-power d1200-checks d1200-signoff
d1200-flow-check-floorplan: d1200-place
	FLOW_BUILD=$(D1200_PLACE) FLOW_SETTINGS_EXTRA=$(D1200_SETTINGS) FLOW_CHECK_DEF=$(D1200_PLACE)/vertexer_placed.def \
	  $(PNR) d1200/check_floorplan.tcl

# Standard-cell power at TT at 833 ps
# The released power script takes its testbench from tb/ beside it, so it
# runs from a folder that links it with the patched testbench copies.
D1200_FINAL_NETLIST := $(D1200_BUILD)/final/vertexer.v
D1200_TT_SPEF := build/signoff/vertexer_1200/parasitics/TT.spef
D1200_POWER_ROOT = $(D1200_BUILD)/power-root

d1200-power: THREADS = 4
d1200-power: d1200-tb
	@mkdir -p $(D1200_POWER_ROOT)/scripts
	@ln -sfn $(abspath $(D1200_TB)) $(D1200_POWER_ROOT)/tb
	@for folder in sim tests; do ln -sfn $(CURDIR)/$$folder $(D1200_POWER_ROOT)/$$folder; done
	@for script in power_report power_report.tcl gate_netlist.py; do \
	  ln -sfn $(CURDIR)/scripts/$$script $(D1200_POWER_ROOT)/scripts/$$script; \
	done
	SIM_GATES='$(SIM_GATES)' SIM_DUMP='$(SIM_DUMP)' SIM_ACTIVITY='$(SIM_ACTIVITY)' STA='$(STA)' \
	  $(D1200_POWER_ROOT)/scripts/power_report $(abspath $(or $(NETLIST),$(D1200_FINAL_NETLIST))) \
	  --spef $(abspath $(or $(SPEF),$(D1200_TT_SPEF))) --work $(abspath $(D1200_BUILD)/power) \
	  $(if $(filter 1,$(POWER_REUSE)),--reuse) --report $(POWER_REPORT) \
	  --idle-limit $(POWER_IDLE_LIMIT) --partial-limit $(POWER_PARTIAL_LIMIT) --period-ns 0.833 \
	  --sdc $(abspath $(D1200_FUNC_SDC)) --limits $(abspath $(D1200_LIMITS))

# The 30% ratio held to the derivative's figure before the lane, admission
# and busy repairs (53.4%, run "First full pass of the 1.2 GHz derivative"),
# on the simulations of make d1200-power
D1200_POWER_BEFORE := 53.4

.PHONY: d1200-power-before
d1200-power-before:
	$(MAKE) --no-print-directory d1200-power POWER_REUSE=1 POWER_PARTIAL_LIMIT=$(D1200_POWER_BEFORE) POWER_REPORT=report_before.txt

# The project's own checks on the final netlist and layout, then the planted
# durations and faults of the RTL checks and the proof of mutant 92 with its
# planted fault, each run whatever the others give
D1200_CHECK_VARS = NETLIST=$(D1200_FINAL_NETLIST) D1200_CHAIN_REPORT=$(D1200_PLACE)/reports/scan_chains.txt
D1200_OWN_CHECKS := d1200-scan-sim d1200-reset-sim vt-share gated-share d1200-clock-report d1200-flow-check-floorplan \
  d1200-power d1200-power-before d1200-gating-bad d1200-mutant-plants d1200-mutant-92-proof d1200-mutant-92-proof-bad

d1200-checks:
	@failed=0; \
	for check in $(D1200_OWN_CHECKS); do \
	  echo "d1200: own check $$check"; \
	  $(MAKE) --no-print-directory $$check $(D1200_CHECK_VARS) || failed=$$((failed + 1)); \
	done; \
	echo "d1200: $$failed own check(s) failed"; \
	test $$failed -eq 0

# Whole sign-off of the derivative: the command on its configuration, then
# the project's own checks. Sign-off reads the patched testbench copies and
# release 1.2's model from ECO 1's patched copy.
d1200-signoff: d1200-gds d1200-tb $(ECO_BUILD)/source.sha256
	@failed=0; \
	signoff run $(D1200_CONFIG) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory d1200-checks || failed=$$((failed + 1)); \
	echo "d1200: $$failed part(s) failed"; \
	test $$failed -eq 0

# Picture of the final layout with the units in colour
D1200_PICTURE ?= doc/layout_d1200.png

.PHONY: d1200-unit-picture
d1200-unit-picture: d1200-final
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_BUILD=$(D1200_PLACE) FLOW_PICTURE=$(D1200_PICTURE) \
	  FLOW_PICTURE_DEF=$(D1200_BUILD)/final/vertexer.def FLOW_PICTURE_UNITS=1 FLOW_PICTURE_WIDTH=1000 \
	  $(OPENROAD) -gui -exit -no_splash scripts/layout_picture.tcl

# Routed timing by class at SS (setup) and FF (hold) in functional mode, on
# the final layout with sign-off's extraction, each class's worst endpoint
# held to sign-off's slack
D1200_SIGNOFF_DIR := build/signoff/vertexer_1200

.PHONY: d1200-signoff-classes
d1200-signoff-classes:
	@mkdir -p $(D1200_BUILD)/reports $(D1200_BUILD)/logs
	@for corner in SS FF; do \
	  log=$(D1200_BUILD)/logs/signoff_classes_$$corner.log; \
	  CLASS_CORNER=$$corner CLASS_SIGNOFF=$(D1200_SIGNOFF_DIR) FLOW_BUILD=$(D1200_BUILD) FLOW_FINAL=$(D1200_BUILD)/final \
	    FLOW_SDC=$(D1200_FUNC_SDC) FLOW_SETTINGS_EXTRA=$(D1200_SETTINGS) FLOW_THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) d1200/signoff_classes.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "d1200: classes at $$corner failed, log in $$log"; exit 1; }; \
	  grep '^flow:' $$log; \
	done
