# The 1.125 GHz grade on release 1.2's routed layout with ECO 2
# The targets are named grade1125-*. Every stage changes threshold-voltage
# flavours alone, so the wires, vias and placement stay those of ECO 2.

GRADE_BUILD := build/grade1125
GRADE_CONFIG := signoff/vertexer_1125_eco2.toml
GRADE_LIMITS := signoff/vertexer_1125.limits.toml
GRADE_SDC := constraints/grade1125/vertexer_1125_func.sdc
GRADE_SHIFT_SDC := constraints/grade1125/vertexer_1125_shift.sdc
GRADE_PERIOD_NS := 0.888
GRADE_SCRIPTS := grade1125/common.tcl flow/back_end.tcl flow/common.tcl flow/settings.tcl $(GRADE_SDC) \
  constraints/common_clocks.tcl constraints/common_ports.tcl constraints/common_interfaces.tcl
GRADE_FINAL := $(GRADE_BUILD)/final

# The swap stages run in the timer that sign-off runs
GRADE_TIMER = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: grade1125-trial grade1125-swap grade1125-final grade1125-gds grade1125-signoff grade1125-checks \
  grade1125-floorplan grade1125-power grade1125-handoff grade1125-pictures

# Stamp of a stage: a hash of its inputs' content, rewritten only when it changes
define grade_stamp
@mkdir -p $(@D)
@{ { $(TOOL_VERSIONS); } 2>&1; sha256sum $(1) | sed 's| .*||'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade1125: $(notdir $(basename $@)) inputs changed"; fi
endef

# Run a stage script into its log and show its progress lines
grade_log = $(GRADE_BUILD)/logs/$(2).log
grade_run = mkdir -p $(GRADE_BUILD)/logs $(GRADE_BUILD)/reports; echo "grade1125: running $(1) $(2)"; \
  FLOW_BUILD=$(GRADE_BUILD) FLOW_SDC=$(GRADE_SDC) $(3) $(4) grade1125/$(1).tcl > $(grade_log) 2>&1 \
  || { tail -30 $(grade_log); echo "grade1125: $(1) failed, log in $(grade_log)"; exit 1; }; \
  grep '^flow:' $(grade_log) | tail -20

# Start: ECO 2's final layout as make rebuilds it
$(GRADE_BUILD)/start.def: $(ECO2_FINAL)/vertexer.def
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# Sign-off's extraction and timing of a stage's layout at the grade's clocks
# The check fails while setup misses, so only missing parasitics stop here.
grade_signoff_timing = rm -rf $(GRADE_BUILD)/timing-$(1); \
  signoff run $(GRADE_CONFIG) --only parasitics,slack -D layout=$(GRADE_BUILD)/$(1).def \
    --out $(GRADE_BUILD)/timing-$(1) > $(GRADE_BUILD)/logs/timing-$(1).log 2>&1 || true; \
  grep -E '^(PASS|FAIL|OPEN|N/A) |^ +fail|^figures|^SIGNOFF' $(GRADE_BUILD)/logs/timing-$(1).log; \
  test -f $(GRADE_BUILD)/timing-$(1)/parasitics/SS.spef -a -f $(GRADE_BUILD)/timing-$(1)/parasitics/FF.spef \
    || { echo "grade1125: sign-off wrote no parasitics for $(1)"; exit 1; }

$(GRADE_BUILD)/timing-%/parasitics/SS.spef: $(GRADE_BUILD)/%.def
	@mkdir -p $(GRADE_BUILD)/logs
	@echo "grade1125: sign-off timing of $*.def"
	@$(call grade_signoff_timing,$*)

# Trial: ECO 2's layout at the grade's clocks, its failing endpoints by
# class, and what swapping their paths' cells to LVT and to SLVT would give
grade1125-trial: $(GRADE_BUILD)/reports/trial.txt

$(GRADE_BUILD)/stamps/trial.sha: FORCE | $(GRADE_BUILD)/timing-start/parasitics/SS.spef
	$(call grade_stamp,grade1125/trial.tcl $(GRADE_SCRIPTS) $(GRADE_BUILD)/start.def \
	  $(GRADE_BUILD)/timing-start/parasitics/SS.spef)

$(GRADE_BUILD)/reports/trial.txt: $(GRADE_BUILD)/stamps/trial.sha $(GRADE_BUILD)/start.def
	@$(call grade_run,trial,trial,GRADE_SPEF=$(GRADE_BUILD)/timing-start/parasitics,$(GRADE_TIMER))
	@cat $@

# Swap rounds, each on sign-off's extraction of the layout before it
GRADE_ROUNDS := swapped1 swapped2
GRADE_LAST := $(lastword $(GRADE_ROUNDS))
grade_round_from = $(if $(filter swapped1,$(1)),start,swapped$(shell echo $$(( $(patsubst swapped%,%,$(1)) - 1 ))))

grade1125-swap: $(GRADE_BUILD)/$(GRADE_LAST).def

define grade_round_rules
$(GRADE_BUILD)/stamps/$(1).sha: FORCE | $(GRADE_BUILD)/timing-$(call grade_round_from,$(1))/parasitics/SS.spef
	$$(call grade_stamp,grade1125/swap.tcl $(GRADE_SCRIPTS) $(GRADE_BUILD)/$(call grade_round_from,$(1)).def \
	  $(GRADE_BUILD)/timing-$(call grade_round_from,$(1))/parasitics/SS.spef)

$(GRADE_BUILD)/$(1).def: $(GRADE_BUILD)/stamps/$(1).sha $(GRADE_BUILD)/$(call grade_round_from,$(1)).def
	@$$(call grade_run,swap,$(1),GRADE_FROM=$(call grade_round_from,$(1)) GRADE_TO=$(1) \
	  GRADE_SPEF=$(GRADE_BUILD)/timing-$(call grade_round_from,$(1))/parasitics,$(GRADE_TIMER))
endef
$(foreach round,$(GRADE_ROUNDS),$(eval $(call grade_round_rules,$(round))))

# Final views and GDS
grade1125-final: $(GRADE_FINAL)/vertexer.def

# Name, master and place of every component of a DEF, sorted
grade_masters = awk '/^COMPONENTS/,/^END COMPONENTS/' $(1) \
  | awk '$$1 == "-" {match($$0, /\( -?[0-9]+ -?[0-9]+ \) [A-Z]+/); print $$2, $$3, substr($$0, RSTART, RLENGTH)}' | sort

GRADE_SWAP_LISTS := $(foreach round,$(GRADE_ROUNDS),$(GRADE_BUILD)/reports/swaps_$(round).txt)

$(GRADE_BUILD)/stamps/finish.sha: FORCE | $(GRADE_BUILD)/$(GRADE_LAST).def
	$(call grade_stamp,grade1125/finish.tcl eco/common.tcl flow/back_end.tcl flow/common.tcl flow/settings.tcl \
	  $(ECO2_FINAL)/vertexer.def $(GRADE_BUILD)/$(GRADE_LAST).def $(GRADE_SWAP_LISTS))

$(GRADE_FINAL)/vertexer.def $(GRADE_FINAL)/vertexer.v $(GRADE_FINAL)/vertexer.odb &: $(GRADE_BUILD)/stamps/finish.sha \
    $(GRADE_BUILD)/$(GRADE_LAST).def
	@start=$$(awk '$$1 == "final_area_um2" {print $$2}' $(ECO2_BUILD)/reports/area.txt); \
	$(call grade_run,finish,finish,GRADE_START_DB=$(ECO2_FINAL)/vertexer.odb GRADE_SWAP_LISTS="$(GRADE_SWAP_LISTS)" \
	  GRADE_START_AREA=$$start,$(PNR))
	@cmp -s <($(call grade_masters,$(GRADE_FINAL)/vertexer.def)) <($(call grade_masters,$(GRADE_BUILD)/$(GRADE_LAST).def)) \
	  || { echo "grade1125: the final masters differ from $(GRADE_LAST).def"; rm -f $(GRADE_FINAL)/vertexer.def; exit 1; }
	@echo "grade1125: every cell of the final layout has the master and place of $(GRADE_LAST).def"
	cp $(ECO2_BUILD)/reports/scan_chains.txt $(GRADE_BUILD)/reports/scan_chains.txt
	awk '!/^#/ {print $$1}' $(GRADE_SWAP_LISTS) | sort -u \
	  | sed -e 's/\[/\\[/g; s/\]/\\]/g' > $(GRADE_BUILD)/reports/swapped_cells.txt

grade1125-gds: $(GRADE_FINAL)/vertexer.gds

$(GRADE_FINAL)/vertexer.gds: $(GRADE_FINAL)/vertexer.def scripts/merge_gds.py
	@echo "grade1125: merging $@"
	@$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(GRADE_FINAL)/vertexer.def -rd out_file=$@.part \
	  -rd tech_file=$(GDS_TECH) -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd top=vertexer -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(GRADE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(GRADE_BUILD)/logs/gds.log; echo "grade1125: gds failed, log in $(GRADE_BUILD)/logs/gds.log"; exit 1; }
	@grep '^gds:' $(GRADE_BUILD)/logs/gds.log | tail -6
	@mv $@.part $@

# Own checks on the grade's layout, as on a release
# The scan chains are ECO 2's. The floorplan check takes release 1.1's
# placed design plus the net placed area of ECO 1, ECO 2 and the grade.
GRADE_NETLIST := $(GRADE_FINAL)/vertexer.v
GRADE_TT_SPEF := build/signoff/vertexer_1125_eco2/parasitics/TT.spef
GRADE_CHECKS := scan-sim reset-sim vt-share gated-share
GRADE_CHECK_VARS := NETLIST=$(GRADE_NETLIST) CHAIN_REPORT=$(ECO2_BUILD)/reports/scan_chains.txt \
  CHECKS_BUILD=$(GRADE_BUILD)/checks

grade1125-floorplan: $(GRADE_FINAL)/vertexer.def $(FLOW_BUILD)/vertexer_placed.def
	@eco=$$(awk '$$1 == "net_area_um2" {print $$2}' $(ECO_BUILD)/reports/area.txt); \
	eco2=$$(awk '$$1 == "net_area_um2" {print $$2}' $(ECO2_BUILD)/reports/area.txt); \
	grade=$$(awk '$$1 == "net_area_um2" {print $$2}' $(GRADE_BUILD)/reports/area.txt); \
	added=$$(awk -v a=$$eco -v b=$$eco2 -v c=$$grade 'BEGIN {printf "%.4f", a + b + c}'); \
	echo "grade1125: ECO 1 adds $$eco um2, ECO 2 $$eco2 um2 and the grade $$grade um2 to the released placed area"; \
	FLOW_CHECK_DEF=$(FLOW_BUILD)/vertexer_placed.def FLOW_CHECK_ADDED_AREA=$$added $(PNR) scripts/check_floorplan.tcl

grade1125-power: $(GRADE_NETLIST)
	$(MAKE) --no-print-directory power NETLIST=$(GRADE_NETLIST) SPEF=$(GRADE_TT_SPEF) POWER_WORK=$(GRADE_BUILD)/power \
	  POWER_PERIOD_NS=$(GRADE_PERIOD_NS) POWER_SDC=$(GRADE_SDC) POWER_LIMITS=$(GRADE_LIMITS)

# The 30% ratio held to the grade's figure before the repairs (55.9%, run
# "1.125 GHz grade"), on the simulations of make grade1125-power
GRADE_POWER_BEFORE := 55.9

.PHONY: grade1125-power-before
grade1125-power-before: $(GRADE_NETLIST)
	$(MAKE) --no-print-directory power NETLIST=$(GRADE_NETLIST) SPEF=$(GRADE_TT_SPEF) POWER_WORK=$(GRADE_BUILD)/power \
	  POWER_PERIOD_NS=$(GRADE_PERIOD_NS) POWER_SDC=$(GRADE_SDC) POWER_LIMITS=$(GRADE_LIMITS) \
	  POWER_REUSE=1 POWER_PARTIAL_LIMIT=$(GRADE_POWER_BEFORE) POWER_REPORT=report_before.txt

grade1125-clocks: $(GRADE_FINAL)/vertexer.odb
	$(MAKE) --no-print-directory clock-report FLOW_BUILD=$(GRADE_BUILD) CLOCK_CHECKPOINT=final/vertexer.odb FLOW_SDC=$(GRADE_SDC)

grade1125-checks: $(GRADE_FINAL)/vertexer.def
	@failed=0; \
	for check in $(GRADE_CHECKS); do \
	  echo "grade1125: own check $$check"; \
	  $(MAKE) --no-print-directory $$check $(GRADE_CHECK_VARS) || failed=$$((failed + 1)); \
	done; \
	for check in grade1125-clocks grade1125-floorplan grade1125-power grade1125-power-before; do \
	  echo "grade1125: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "grade1125: $$failed own check(s) failed"; \
	test $$failed -eq 0

# Whole sign-off of the grade: the command on its configuration, then the
# project's own checks
grade1125-signoff: grade1125-gds
	@failed=0; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory grade1125-checks || failed=$$((failed + 1)); \
	echo "grade1125: $$failed part(s) failed"; \
	test $$failed -eq 0

# Hand-off views of the grade, timed at its clocks, and a comparison of its
# LEF and metal with ECO 2's, which must be equal while the metal freeze
# holds
grade1125-handoff: $(GRADE_FINAL)/vertexer.gds $(ECO2_BUILD)/handoff/vertexer.lef
	$(MAKE) --no-print-directory -f Makefile handoff FLOW_FINAL=$(GRADE_FINAL) FLOW_BUILD=$(GRADE_BUILD) \
	  HANDOFF_DIR=$(GRADE_BUILD)/handoff HANDOFF_CONFIG=$(GRADE_CONFIG) HANDOFF_FUNC_SDC=$(GRADE_SDC) HANDOFF_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	  POWER_WORK=$(GRADE_BUILD)/handoff_power HANDOFF_POWER_REPORT=$(GRADE_BUILD)/handoff_power/report.txt \
	  POWER_PERIOD_NS=$(GRADE_PERIOD_NS) POWER_SDC=$(GRADE_SDC) POWER_LIMITS=$(GRADE_LIMITS)
	python3 scripts/compare_layouts.py --lef $(ECO2_BUILD)/handoff/vertexer.lef $(GRADE_BUILD)/handoff/vertexer.lef \
	  --gds $(ECO2_FINAL)/vertexer.gds $(GRADE_FINAL)/vertexer.gds | tee $(GRADE_BUILD)/handoff/reports/eco2.txt

$(ECO2_BUILD)/handoff/vertexer.lef: $(ECO2_FINAL)/vertexer.gds
	$(MAKE) --no-print-directory eco2-handoff

# Picture of the grade's layout for the README: the units in colour, with
# the swapped cells selected
GRADE_PICTURE := doc/layout_grade1125.png

grade1125-pictures: $(GRADE_FINAL)/vertexer.def
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(GRADE_PICTURE) FLOW_PICTURE_DEF=$(GRADE_FINAL)/vertexer.def \
	  FLOW_PICTURE_UNITS=1 FLOW_PICTURE_WIDTH=1000 FLOW_PICTURE_MARK=$(GRADE_BUILD)/reports/swapped_cells.txt \
	  FLOW_PICTURE_MARK_LABEL="1.125 GHz swaps" $(OPENROAD) -gui -exit -no_splash scripts/layout_picture.tcl

# Function of the grade for CI: sign-off's lock, design and bench checks on
# its configuration, which run every testbench at the grade's period
.PHONY: grade1125-bench
grade1125-bench: $(ECO2_BUILD)/source.sha256
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff-1125-bench
