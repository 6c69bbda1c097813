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
	@sha256sum d1200/classes.tcl flow/common.tcl flow/settings.tcl $(D1200_SETTINGS) $(D1200_FUNC_SDC) \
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
