# ECO 2 on release 1.2's routed database
# The lane lead, admission and busy repairs, made on ECO 1's final layout
# with ECO 1's stage scripts. The targets are named eco2-*.

ECO2_BUILD := build/eco2
ECO2_SOURCE := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL_LIST := $(ECO2_BUILD)/rtl.f
ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth

.PHONY: eco2-source eco2-synth

# Stage stamp, as ECO 1's, with the stage's settings beside its files
define eco2_stamp
@mkdir -p $(@D)
@{ { $(TOOL_VERSIONS); } 2>&1; sha256sum $(1) | sed 's| .*||'; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: $(notdir $(basename $@)) inputs changed"; fi
endef

# Patched copy: release 1.2's copy with ECO 2's patches on top
eco2-source: $(ECO2_BUILD)/source.sha256

$(ECO2_BUILD)/stamps/source.sha: $(ECO_BUILD)/source.sha256 FORCE
	$(call eco2_stamp,$(ECO2_PATCHES) $(ECO_BUILD)/source.sha256)

$(ECO2_BUILD)/source.sha256: $(ECO2_BUILD)/stamps/source.sha
	@echo "eco2: patching a copy of release 1.2's rtl/ and model/ in $(ECO2_SOURCE)"
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch; done
	sed -e 's|^rtl/|$(ECO2_SOURCE)/rtl/|' rtl/files.f > $(ECO2_RTL_LIST)
	cd $(ECO2_SOURCE) && find . -type f | sort | xargs sha256sum > ../source.sha256.new
	mv $(ECO2_BUILD)/source.sha256.new $@

# Synthesis of the patched copy with the released script and constraints
eco2-synth: $(ECO2_SYNTH_DIR)/vertexer.v

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_BUILD)/source.sha256 FORCE
	$(call hash_inputs,$(ECO2_RTL_LIST) $(ECO2_SOURCE)/rtl/*.sv $(CONSTRAINTS) $(SYNTH_SCRIPTS) tools/tools.mk,$(FUNC_SDC) $(SLVT_LIMIT))

$(ECO2_SYNTH_DIR)/vertexer.v: $(ECO2_SYNTH_DIR)/inputs.sha256
	@echo "eco2: synthesis of $(ECO2_RTL_LIST) at $(FUNC_SDC)"
	rm -rf $(ECO2_SYNTH_DIR)/stages $(ECO2_SYNTH_DIR)/reports
	$(SYNTH) $(ECO2_SYNTH_DIR) $(ECO2_RTL_LIST) $(FUNC_SDC) $(THREADS) $(SLVT_LIMIT) 2>&1 | tee $(ECO2_SYNTH_DIR)/synth.log
	@cat $(ECO2_SYNTH_DIR)/vertexer.cells.txt


# Functional patch: the changed registers' cones, from release 1.2's and ECO
# 2's synthesized netlists, resolved to the nets of release 1.2's routed
# database
.PHONY: eco2-cones eco2-patch
ECO2_START_NETLIST := $(ECO_FINAL)/vertexer.v
eco2-cones: $(ECO2_BUILD)/patch.tcl

$(ECO2_BUILD)/stamps/cones.sha: FORCE | $(ECO_SYNTH_DIR)/vertexer.v $(ECO2_SYNTH_DIR)/vertexer.v $(ECO2_START_NETLIST)
	$(call eco2_stamp,eco/cone_diff.py eco/eco2/rename_patch.py eco/eco2/tie_merge.py $(ECO_SYNTH_DIR)/vertexer.v $(ECO2_SYNTH_DIR)/vertexer.v $(ECO2_START_NETLIST))

$(ECO2_BUILD)/patch.tcl: $(ECO2_BUILD)/stamps/cones.sha
	@mkdir -p $(ECO2_BUILD)/reports
	python3 eco/cone_diff.py --released $(ECO_SYNTH_DIR)/vertexer.v --patched $(ECO2_SYNTH_DIR)/vertexer.v \
	  --routed $(ECO2_START_NETLIST) --lef-dir $(FLOW_PLATFORM)/lef --liberty "$(LIBERTY)" \
	  --tcl $(ECO2_BUILD)/cones.tcl --report $(ECO2_BUILD)/reports/cones.txt
	python3 eco/eco2/rename_patch.py --patch $(ECO2_BUILD)/cones.tcl --lef-dir $(FLOW_PLATFORM)/lef --out $(ECO2_BUILD)/renamed.tcl
	python3 eco/eco2/tie_merge.py --patch $(ECO2_BUILD)/renamed.tcl --routed $(ECO2_START_NETLIST) --out $@.part
	mv $@.part $@

# Start: release 1.2's final database as make rebuilds it
$(ECO2_BUILD)/start.odb: $(ECO_FINAL)/vertexer.def
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/final.odb $@.part
	mv $@.part $@

# Run one of ECO 1's stage scripts on ECO 2's checkpoints
eco2_log = $(ECO2_BUILD)/logs/$(or $(3),$(1)).log
eco2_run = mkdir -p $(ECO2_BUILD)/logs; echo "eco2: running $(1) $(3)"; \
  FLOW_BUILD=$(ECO2_BUILD) $(2) $(PNR) eco/$(1).tcl > $(eco2_log) 2>&1 \
  || { tail -30 $(eco2_log); echo "eco2: $(1) failed, log in $(eco2_log)"; exit 1; }; \
  grep '^flow:' $(eco2_log) | tail -16

# Patch the database as ECO 1 was patched, and check every register's next
# state against ECO 2's synthesis
eco2-patch: $(ECO2_BUILD)/patched.odb

$(ECO2_BUILD)/stamps/patch.sha: FORCE | $(ECO2_BUILD)/patch.tcl $(ECO2_BUILD)/start.odb
	$(call eco2_stamp,eco/apply.tcl eco/cone_check.py $(ECO_SCRIPTS) $(ECO2_BUILD)/patch.tcl $(FLOW_SDC) $(ECO_BUILD)/stamps/finish.sha)

eco2_cone_check = python3 eco/cone_check.py --patched $(ECO2_SYNTH_DIR)/vertexer.v --layout $(1) \
  --lef-dir $(FLOW_PLATFORM)/lef --liberty "$(LIBERTY)" --patch $(ECO2_BUILD)/patch.tcl --work $(ECO2_BUILD)

$(ECO2_BUILD)/patched.odb: $(ECO2_BUILD)/stamps/patch.sha $(ECO2_BUILD)/start.odb
	@$(call eco2_run,apply,ECO_PATCH=$(ECO2_BUILD)/patch.tcl)
	@$(call eco2_cone_check,$(ECO2_BUILD)/patched.v) || { rm -f $@; exit 1; }

# Sign-off's timing and extraction of a stage's layout
ECO2_SIGNOFF_CONFIG := signoff/vertexer_eco2.toml
eco2_signoff_timing = rm -rf $(ECO2_BUILD)/timing-$(1); \
  signoff run $(ECO2_SIGNOFF_CONFIG) --only parasitics,slack -D layout=$(ECO2_BUILD)/$(1).def \
    --out $(ECO2_BUILD)/timing-$(1) > $(ECO2_BUILD)/logs/timing-$(1).log 2>&1 || true; \
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' $(ECO2_BUILD)/logs/timing-$(1).log; \
  test -f $(ECO2_BUILD)/timing-$(1)/parasitics/SS.spef -a -f $(ECO2_BUILD)/timing-$(1)/parasitics/FF.spef \
    || { echo "eco2: sign-off wrote no parasitics for $(1)"; exit 1; }

$(ECO2_BUILD)/timing-%/parasitics/SS.spef: $(ECO2_BUILD)/%.odb
	@echo "eco2: sign-off timing of $*.def"
	@$(call eco2_signoff_timing,$*)

# Repair rounds on sign-off's parasitics, inside the patch alone
# The merged write-mask ties give the patch a net area of about -14 um2, so
# the budget never binds and no cell of release 1.2 is downsized: the cells
# that downsizing found at 941 ps sat on the grade's failing paths at 888 ps.
ECO2_AREA_BUDGET := 20.0
ECO2_ROUNDS := repaired1 repaired2 repaired3
ECO2_LAST := $(lastword $(ECO2_ROUNDS))

.PHONY: eco2-repair
eco2-repair: $(ECO2_BUILD)/$(ECO2_LAST).odb

define eco2_round_rules
$(ECO2_BUILD)/stamps/$(1).sha: FORCE | $(ECO2_BUILD)/timing-$(call eco_round_from,$(1))/parasitics/SS.spef
	$$(call eco2_stamp,eco/repair.tcl $(ECO_SCRIPTS) $(FLOW_SDC) $(ECO2_BUILD)/$(call eco_round_from,$(1)).odb \
	  $(ECO2_BUILD)/timing-$(call eco_round_from,$(1))/parasitics/SS.spef,ECO_AREA_BUDGET=$(ECO2_AREA_BUDGET))

$(ECO2_BUILD)/$(1).odb: $(ECO2_BUILD)/stamps/$(1).sha $(ECO2_BUILD)/$(call eco_round_from,$(1)).odb
	@start=$$$$(awk '$$$$1 == "area_before_um2" {print $$$$2}' $(ECO2_BUILD)/reports/patch_summary.txt); \
	$$(call eco2_run,repair,ECO_FROM=$(call eco_round_from,$(1)) ECO_TO=$(1) \
	  ECO_SPEF=$(ECO2_BUILD)/timing-$(call eco_round_from,$(1))/parasitics ECO_START_AREA=$$$$start \
	  ECO_AREA_BUDGET=$(ECO2_AREA_BUDGET),$(1))
endef
$(foreach round,$(ECO2_ROUNDS),$(eval $(call eco2_round_rules,$(round))))

# Port loads and slew margins on sign-off's extraction of the last round:
# pins that the patches hung on input ports move behind the ports' buffers,
# and drivers near their slew limit take the next size in place
.PHONY: eco2-electrical
eco2-electrical: $(ECO2_BUILD)/electrical.odb

$(ECO2_BUILD)/stamps/electrical.sha: FORCE | $(ECO2_BUILD)/timing-$(ECO2_LAST)/parasitics/SS.spef
	$(call eco2_stamp,eco/eco2/electrical.tcl $(ECO_SCRIPTS) $(FLOW_SDC) $(ECO2_BUILD)/$(ECO2_LAST).odb \
	  $(ECO2_BUILD)/timing-$(ECO2_LAST)/parasitics/SS.spef)

$(ECO2_BUILD)/electrical.odb: $(ECO2_BUILD)/stamps/electrical.sha $(ECO2_BUILD)/$(ECO2_LAST).odb
	@mkdir -p $(ECO2_BUILD)/logs
	@echo "eco2: running electrical"
	@FLOW_BUILD=$(ECO2_BUILD) ECO_FROM=$(ECO2_LAST) ECO_TO=electrical ECO_SPEF=$(ECO2_BUILD)/timing-$(ECO2_LAST)/parasitics \
	  $(PNR) eco/eco2/electrical.tcl > $(ECO2_BUILD)/logs/electrical.log 2>&1 \
	  || { tail -30 $(ECO2_BUILD)/logs/electrical.log; echo "eco2: electrical failed, log in $(ECO2_BUILD)/logs/electrical.log"; exit 1; }
	@grep '^flow:' $(ECO2_BUILD)/logs/electrical.log | tail -16

# Clock pins of the new registers and gates on leaf nets of clk, and each
# new gate's buffer beside its gate
.PHONY: eco2-clock
eco2-clock: $(ECO2_BUILD)/clocked.odb

$(ECO2_BUILD)/stamps/clocked.sha: FORCE | $(ECO2_BUILD)/electrical.odb
	$(call eco2_stamp,eco/eco2/clock.tcl $(ECO_SCRIPTS) $(FLOW_SDC) $(ECO2_BUILD)/stamps/electrical.sha)

$(ECO2_BUILD)/clocked.odb: $(ECO2_BUILD)/stamps/clocked.sha $(ECO2_BUILD)/electrical.odb
	@mkdir -p $(ECO2_BUILD)/logs
	@echo "eco2: running clock"
	@FLOW_BUILD=$(ECO2_BUILD) ECO_FROM=electrical ECO_TO=clocked $(PNR) eco/eco2/clock.tcl > $(ECO2_BUILD)/logs/clock.log 2>&1 \
	  || { tail -30 $(ECO2_BUILD)/logs/clock.log; echo "eco2: clock failed, log in $(ECO2_BUILD)/logs/clock.log"; exit 1; }
	@grep '^flow:' $(ECO2_BUILD)/logs/clock.log | tail -16

# Fill, final views and GDS
ECO2_FINAL := $(ECO2_BUILD)/final
.PHONY: eco2-final eco2-gds
eco2-final: $(ECO2_FINAL)/vertexer.def

$(ECO2_BUILD)/stamps/finish.sha: FORCE | $(ECO2_BUILD)/clocked.odb
	$(call eco2_stamp,eco/finish.tcl $(ECO_SCRIPTS) $(FLOW_SDC) $(ECO2_BUILD)/stamps/clocked.sha)

$(ECO2_FINAL)/vertexer.def $(ECO2_FINAL)/vertexer.v &: $(ECO2_BUILD)/stamps/finish.sha $(ECO2_BUILD)/clocked.odb
	@start=$$(awk '$$1 == "area_before_um2" {print $$2}' $(ECO2_BUILD)/reports/patch_summary.txt); \
	$(call eco2_run,finish,ECO_FROM=clocked ECO_START_AREA=$$start)
	@$(call eco2_cone_check,$(ECO2_FINAL)/vertexer.v) || { rm -f $(ECO2_FINAL)/vertexer.def $(ECO2_FINAL)/vertexer.v; exit 1; }

eco2-gds: $(ECO2_FINAL)/vertexer.gds

$(ECO2_FINAL)/vertexer.gds: $(ECO2_FINAL)/vertexer.def scripts/merge_gds.py
	@echo "eco2: merging $@"
	@$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(ECO2_FINAL)/vertexer.def -rd out_file=$@.part \
	  -rd tech_file=$(GDS_TECH) -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd top=vertexer -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO2_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/logs/gds.log; echo "eco2: gds failed, log in $(ECO2_BUILD)/logs/gds.log"; exit 1; }
	@grep '^gds:' $(ECO2_BUILD)/logs/gds.log | tail -6
	@mv $@.part $@

# The [frozen] table: the patch's added registers and clock cells and its
# removed gates, generated from its reports, as ECO 1's is
ECO2_FROZEN := signoff/vertexer_eco2_frozen.toml
ECO2_FROZEN_ARGS = --patch $(ECO2_BUILD)/patch.tcl --summary $(ECO2_BUILD)/reports/patch_summary.txt \
  --clock-cells $(ECO2_BUILD)/reports/clock_cells.txt --start $(ECO_FINAL)/vertexer.def
.PHONY: eco2-frozen eco2-frozen-check
eco2-frozen: $(ECO2_BUILD)/patched.odb
	python3 eco/eco2/frozen_table.py $(ECO2_FROZEN_ARGS) --out $(ECO2_FROZEN)

eco2-frozen-check: $(ECO2_BUILD)/patched.odb
	python3 eco/eco2/frozen_table.py $(ECO2_FROZEN_ARGS) --out $(ECO2_BUILD)/frozen.toml
	@cmp -s $(ECO2_BUILD)/frozen.toml $(ECO2_FROZEN) \
	  || { diff $(ECO2_FROZEN) $(ECO2_BUILD)/frozen.toml | head; echo "eco2: $(ECO2_FROZEN) is not this build's, run make eco2-frozen"; exit 1; }
	@echo "eco2: $(ECO2_FROZEN) lists this build's patch"

# Whole sign-off and own checks, as on a release
# The floorplan check takes release 1.1's placed design plus ECO 1's and ECO
# 2's net placed area.
ECO2_NETLIST := $(ECO2_FINAL)/vertexer.v
ECO2_TT_SPEF := build/signoff/vertexer_eco2/parasitics/TT.spef
ECO2_CHECK_VARS := NETLIST=$(ECO2_NETLIST) CHAIN_REPORT=$(ECO2_BUILD)/reports/scan_chains.txt \
  CHECKS_BUILD=$(ECO2_BUILD)/checks FLOW_BUILD=$(ECO2_BUILD) CLOCK_CHECKPOINT=final.odb

.PHONY: eco2 eco2-signoff eco2-checks eco2-floorplan eco2-power eco2-handoff eco2-bench
eco2: eco2-gds

eco2-floorplan: $(ECO2_FINAL)/vertexer.def $(FLOW_BUILD)/vertexer_placed.def
	@eco1=$$(awk '$$1 == "net_area_um2" {print $$2}' $(ECO_BUILD)/reports/area.txt); \
	eco2=$$(awk '$$1 == "net_area_um2" {print $$2}' $(ECO2_BUILD)/reports/area.txt); \
	added=$$(awk -v a=$$eco1 -v b=$$eco2 'BEGIN {printf "%.4f", a + b}'); \
	echo "eco2: ECO 1 adds $$eco1 um2 and ECO 2 $$eco2 um2 to the released placed area"; \
	FLOW_CHECK_DEF=$(FLOW_BUILD)/vertexer_placed.def FLOW_CHECK_ADDED_AREA=$$added $(PNR) scripts/check_floorplan.tcl

eco2-power: $(ECO2_NETLIST)
	$(MAKE) --no-print-directory power NETLIST=$(ECO2_NETLIST) SPEF=$(ECO2_TT_SPEF) POWER_WORK=$(ECO2_BUILD)/power

# The 30% ratio held to release 1.2's figure before the repairs (55.9%, run
# "ECO 1"), on the simulations of make eco2-power
ECO2_POWER_BEFORE := 55.9

.PHONY: eco2-power-before
eco2-power-before: $(ECO2_NETLIST)
	$(MAKE) --no-print-directory power NETLIST=$(ECO2_NETLIST) SPEF=$(ECO2_TT_SPEF) POWER_WORK=$(ECO2_BUILD)/power \
	  POWER_REUSE=1 POWER_PARTIAL_LIMIT=$(ECO2_POWER_BEFORE) POWER_REPORT=report_before.txt

eco2-checks: $(ECO2_FINAL)/vertexer.def
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	  echo "eco2: own check $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO2_CHECK_VARS) || failed=$$((failed + 1)); \
	done; \
	for check in eco2-floorplan eco2-power eco2-power-before eco2-repair-bench eco2-repair-bench-bad; do \
	  echo "eco2: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "eco2: $$failed own check(s) failed"; \
	test $$failed -eq 0

eco2-signoff: eco2-gds eco2-frozen-check
	@failed=0; \
	signoff run $(ECO2_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory eco2-checks || failed=$$((failed + 1)); \
	echo "eco2: $$failed part(s) failed"; \
	test $$failed -eq 0

# Hand-off views of the ECO 2 layout, built as for a release
eco2-handoff: $(ECO2_FINAL)/vertexer.gds
	$(MAKE) --no-print-directory -f Makefile handoff FLOW_FINAL=$(ECO2_FINAL) FLOW_BUILD=$(ECO2_BUILD) HANDOFF_DIR=$(ECO2_BUILD)/handoff \
	  HANDOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG) POWER_WORK=$(ECO2_BUILD)/handoff_power HANDOFF_POWER_REPORT=$(ECO2_BUILD)/handoff_power/report.txt

# Function of the patched copy for CI: sign-off's lock, design and bench
# checks on ECO 2's configuration
eco2-bench: $(ECO2_BUILD)/source.sha256
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-eco2-bench

-include eco/eco2/bench.mk

# Pictures of the ECO 2 layout for the README: the routed block, and the
# units in colour with the cells that ECO 2 added selected
.PHONY: eco2-pictures
eco2-pictures: $(ECO2_FINAL)/vertexer.def
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(ROUTED_PICTURE) FLOW_PICTURE_DEF=$(ECO2_FINAL)/vertexer.def \
	  FLOW_PICTURE_ROUTED=1 FLOW_PICTURE_WIDTH=640 $(OPENROAD) -gui -exit -no_splash scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(UNIT_PICTURE) FLOW_PICTURE_DEF=$(ECO2_FINAL)/vertexer.def \
	  FLOW_PICTURE_UNITS=1 FLOW_PICTURE_WIDTH=1000 FLOW_PICTURE_MARK=$(ECO2_BUILD)/reports/new_cells.txt \
	  FLOW_PICTURE_MARK_LABEL="ECO 2" $(OPENROAD) -gui -exit -no_splash scripts/layout_picture.tcl
