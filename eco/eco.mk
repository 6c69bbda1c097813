# ECO 1 on release 1.1's routed database
# The targets are named eco1-*, apart from the flow's own timing-repair stage
# (make eco), which they never run.

ECO_BUILD := build/eco1
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_LIST := $(ECO_BUILD)/rtl.f
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SCRIPTS := eco/common.tcl flow/back_end.tcl flow/common.tcl flow/settings.tcl

.PHONY: eco1-source eco1-synth eco1-cones eco1-patch eco1-bench

# Stamp of a stage: a hash of its inputs' content, rewritten only when it changes
define eco_stamp
@mkdir -p $(@D)
@{ { $(TOOL_VERSIONS); } 2>&1; sha256sum $(1) | sed 's| .*||'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: $(notdir $(basename $@)) inputs changed"; fi
endef

# Run a stage script on the ECO's checkpoints
eco_log = $(ECO_BUILD)/logs/$(or $(3),$(1)).log
eco_run = mkdir -p $(ECO_BUILD)/logs; echo "eco1: running $(1) $(3)"; \
  FLOW_BUILD=$(ECO_BUILD) $(2) $(PNR) eco/$(1).tcl > $(eco_log) 2>&1 \
  || { tail -30 $(eco_log); echo "eco1: $(1) failed, log in $(eco_log)"; exit 1; }; \
  grep '^flow:' $(eco_log) | tail -16

# Patched copy of the RTL and the model
# The released files stay as they are; the copy is made again whenever a
# patch or a released file that it copies changes.
eco1-source: $(ECO_BUILD)/source.sha256

$(ECO_BUILD)/stamps/source.sha: FORCE
	$(call eco_stamp,$(ECO_PATCHES) rtl/* model/*.py)

$(ECO_BUILD)/source.sha256: $(ECO_BUILD)/stamps/source.sha
	@echo "eco1: patching a copy of rtl/ and model/ in $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch; done
	sed -e 's|^rtl/|$(ECO_SOURCE)/rtl/|' rtl/files.f > $(ECO_RTL_LIST)
	cd $(ECO_SOURCE) && find . -type f | sort | xargs sha256sum > ../source.sha256.new
	mv $(ECO_BUILD)/source.sha256.new $@

# Synthesis of the patched copy with the released script and constraints
eco1-synth: $(ECO_SYNTH_DIR)/vertexer.v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_BUILD)/source.sha256 FORCE
	$(call hash_inputs,$(ECO_RTL_LIST) $(ECO_SOURCE)/rtl/*.sv $(CONSTRAINTS) $(SYNTH_SCRIPTS) tools/tools.mk,$(FUNC_SDC) $(SLVT_LIMIT))

$(ECO_SYNTH_DIR)/vertexer.v: $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "eco1: synthesis of $(ECO_RTL_LIST) at $(FUNC_SDC)"
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports
	$(SYNTH) $(ECO_SYNTH_DIR) $(ECO_RTL_LIST) $(FUNC_SDC) $(THREADS) $(SLVT_LIMIT) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	@cat $(ECO_SYNTH_DIR)/vertexer.cells.txt

# Functional patch: the changed registers' cones, from the two synthesized
# netlists, resolved to the nets of the released routed database
eco1-cones: $(ECO_BUILD)/patch.tcl

$(ECO_BUILD)/stamps/cones.sha: FORCE | $(SYNTH_DIR)/vertexer.v $(ECO_SYNTH_DIR)/vertexer.v $(FLOW_FINAL)/vertexer.v
	$(call eco_stamp,eco/cone_diff.py $(SYNTH_DIR)/vertexer.v $(ECO_SYNTH_DIR)/vertexer.v $(FLOW_FINAL)/vertexer.v)

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/stamps/cones.sha
	@mkdir -p $(ECO_BUILD)/reports
	python3 eco/cone_diff.py --released $(SYNTH_DIR)/vertexer.v --patched $(ECO_SYNTH_DIR)/vertexer.v \
	  --routed $(FLOW_FINAL)/vertexer.v --lef-dir $(FLOW_PLATFORM)/lef --liberty "$(LIBERTY)" \
	  --tcl $@.part --report $(ECO_BUILD)/reports/cones.txt
	mv $@.part $@

# Start: release 1.1's routed database as the frozen flow rebuilds it
$(ECO_BUILD)/start.odb: $(FLOW_BUILD)/finish.odb
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# Patch the database: new cells and cones, dead gates out, new cells placed
# with every other cell locked, new flops stitched, touched nets routed
eco1-patch: $(ECO_BUILD)/patched.odb

$(ECO_BUILD)/stamps/patch.sha: FORCE | $(ECO_BUILD)/patch.tcl $(ECO_BUILD)/start.odb
	$(call eco_stamp,eco/apply.tcl eco/cone_check.py $(ECO_SCRIPTS) $(ECO_BUILD)/patch.tcl $(FLOW_SDC) $(FLOW_BUILD)/stamps/finish.sha)

# The patched netlist must give every register the next state of the
# patched synthesis, by simulation, and the registers that the patch adds or
# rewires by proof, or the stage fails.
eco_cone_check = python3 eco/cone_check.py --patched $(ECO_SYNTH_DIR)/vertexer.v --layout $(1) \
  --lef-dir $(FLOW_PLATFORM)/lef --liberty "$(LIBERTY)" --patch $(ECO_BUILD)/patch.tcl --work $(ECO_BUILD)

$(ECO_BUILD)/patched.odb: $(ECO_BUILD)/stamps/patch.sha $(ECO_BUILD)/start.odb
	@$(call eco_run,apply,ECO_PATCH=$(ECO_BUILD)/patch.tcl)
	@$(call eco_cone_check,$(ECO_BUILD)/patched.v) || { rm -f $@; exit 1; }

# Sign-off's timing and extraction of a stage's layout, which the next
# repair round reads
.PHONY: eco1-timing-patched eco1-timing-repaired
eco_signoff_timing = rm -rf $(ECO_BUILD)/timing-$(1); \
  signoff run signoff/vertexer_eco.toml --only parasitics,slack -D layout=$(ECO_BUILD)/$(1).def \
    --out $(ECO_BUILD)/timing-$(1) > $(ECO_BUILD)/logs/timing-$(1).log 2>&1 || true; \
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' $(ECO_BUILD)/logs/timing-$(1).log; \
  test -f $(ECO_BUILD)/timing-$(1)/parasitics/SS.spef -a -f $(ECO_BUILD)/timing-$(1)/parasitics/FF.spef \
    || { echo "eco1: sign-off wrote no parasitics for $(1)"; exit 1; }

$(ECO_BUILD)/timing-%/parasitics/SS.spef: $(ECO_BUILD)/%.odb
	@echo "eco1: sign-off timing of $*.def"
	@$(call eco_signoff_timing,$*)

# Repair rounds on sign-off's parasitics, with area recovery
# Each round repairs what sign-off's extraction of the layout before it
# shows failing, inside the patch alone, and downsizes cells with slack
# until the patch's net area is back within its budget.
ECO_AREA_BUDGET := 0.3
ECO_ROUNDS := repaired1 repaired2 repaired3
ECO_LAST := $(lastword $(ECO_ROUNDS))
eco_round_from = $(if $(filter repaired1,$(1)),patched,repaired$(shell echo $$(( $(patsubst repaired%,%,$(1)) - 1 ))))

.PHONY: eco1-repair
eco1-repair: $(ECO_BUILD)/$(ECO_LAST).odb

define eco_round_rules
$(ECO_BUILD)/stamps/$(1).sha: FORCE | $(ECO_BUILD)/timing-$(call eco_round_from,$(1))/parasitics/SS.spef
	$$(call eco_stamp,eco/repair.tcl $(ECO_SCRIPTS) $(FLOW_SDC) $(ECO_BUILD)/$(call eco_round_from,$(1)).odb \
	  $(ECO_BUILD)/timing-$(call eco_round_from,$(1))/parasitics/SS.spef)

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/stamps/$(1).sha $(ECO_BUILD)/$(call eco_round_from,$(1)).odb
	@start=$$$$(awk '$$$$1 == "area_before_um2" {print $$$$2}' $(ECO_BUILD)/reports/patch_summary.txt); \
	$$(call eco_run,repair,ECO_FROM=$(call eco_round_from,$(1)) ECO_TO=$(1) \
	  ECO_SPEF=$(ECO_BUILD)/timing-$(call eco_round_from,$(1))/parasitics ECO_START_AREA=$$$$start \
	  ECO_AREA_BUDGET=$(ECO_AREA_BUDGET),$(1))
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round_rules,$(round))))

# Fill, final views and GDS of the ECO layout
ECO_FINAL := $(ECO_BUILD)/final
eco1-final: $(ECO_FINAL)/vertexer.def

$(ECO_BUILD)/stamps/finish.sha: FORCE | $(ECO_BUILD)/$(ECO_LAST).odb
	$(call eco_stamp,eco/finish.tcl $(ECO_SCRIPTS) $(FLOW_SDC) $(ECO_BUILD)/stamps/$(ECO_LAST).sha)

$(ECO_FINAL)/vertexer.def $(ECO_FINAL)/vertexer.v &: $(ECO_BUILD)/stamps/finish.sha $(ECO_BUILD)/$(ECO_LAST).odb
	@start=$$(awk '$$1 == "area_before_um2" {print $$2}' $(ECO_BUILD)/reports/patch_summary.txt); \
	$(call eco_run,finish,ECO_FROM=$(ECO_LAST) ECO_START_AREA=$$start)
	@$(call eco_cone_check,$(ECO_FINAL)/vertexer.v) || { rm -f $(ECO_FINAL)/vertexer.def $(ECO_FINAL)/vertexer.v; exit 1; }

eco1-gds: $(ECO_FINAL)/vertexer.gds

$(ECO_FINAL)/vertexer.gds: $(ECO_FINAL)/vertexer.def scripts/merge_gds.py
	@echo "eco1: merging $@"
	@$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(ECO_FINAL)/vertexer.def -rd out_file=$@.part \
	  -rd tech_file=$(GDS_TECH) -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd top=vertexer -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; echo "eco1: gds failed, log in $(ECO_BUILD)/logs/gds.log"; exit 1; }
	@grep '^gds:' $(ECO_BUILD)/logs/gds.log | tail -6
	@mv $@.part $@

# Whole sign-off of the ECO layout: the command on the ECO's configuration,
# then the project's own checks on the ECO's final netlist, as on a release.
# The floorplan check takes the released placed design plus the patch's net
# placed area.
ECO_SIGNOFF_CONFIG := signoff/vertexer_eco.toml
ECO_NETLIST := $(ECO_FINAL)/vertexer.v
ECO_TT_SPEF := build/signoff/vertexer_eco/parasitics/TT.spef
ECO_CHECKS := scan-sim reset-sim vt-share gated-share clock-report
ECO_CHECK_VARS := NETLIST=$(ECO_NETLIST) CHAIN_REPORT=$(ECO_BUILD)/reports/scan_chains.txt \
  CHECKS_BUILD=$(ECO_BUILD)/checks FLOW_BUILD=$(ECO_BUILD) CLOCK_CHECKPOINT=final.odb

.PHONY: eco1 eco1-signoff eco1-checks eco1-floorplan eco1-power
eco1: eco1-gds

eco1-floorplan: $(ECO_FINAL)/vertexer.def $(FLOW_BUILD)/vertexer_placed.def
	@added=$$(awk '$$1 == "net_area_um2" {print $$2}' $(ECO_BUILD)/reports/area.txt); \
	FLOW_CHECK_DEF=$(FLOW_BUILD)/vertexer_placed.def FLOW_CHECK_ADDED_AREA=$$added $(PNR) scripts/check_floorplan.tcl

eco1-power: $(ECO_NETLIST)
	$(MAKE) --no-print-directory power NETLIST=$(ECO_NETLIST) SPEF=$(ECO_TT_SPEF) POWER_WORK=$(ECO_BUILD)/power

eco1-checks: $(ECO_FINAL)/vertexer.def
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	  echo "eco1: own check $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed=$$((failed + 1)); \
	done; \
	for check in eco1-floorplan eco1-power; do \
	  echo "eco1: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "eco1: $$failed own check(s) failed"; \
	test $$failed -eq 0

# The [frozen] table lists the patch's added registers, clock buffers and removed gates,
# generated from its reports. The committed table must be what this build
# gives, or sign-off would judge another patch.
ECO_FROZEN := signoff/vertexer_eco_frozen.toml
.PHONY: eco1-frozen eco1-frozen-check
eco1-frozen: $(ECO_BUILD)/patched.odb
	python3 eco/frozen_table.py --patch $(ECO_BUILD)/patch.tcl --summary $(ECO_BUILD)/reports/patch_summary.txt \
	  --clock-cells $(ECO_BUILD)/reports/clock_cells.txt \
	  --start $(FLOW_FINAL)/vertexer.def --out $(ECO_FROZEN)

eco1-frozen-check: $(ECO_BUILD)/patched.odb
	python3 eco/frozen_table.py --patch $(ECO_BUILD)/patch.tcl --summary $(ECO_BUILD)/reports/patch_summary.txt \
	  --clock-cells $(ECO_BUILD)/reports/clock_cells.txt \
	  --start $(FLOW_FINAL)/vertexer.def --out $(ECO_BUILD)/frozen.toml
	@cmp -s $(ECO_BUILD)/frozen.toml $(ECO_FROZEN) \
	  || { diff $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml | head; echo "eco1: $(ECO_FROZEN) is not this build's, run make eco1-frozen"; exit 1; }
	@echo "eco1: $(ECO_FROZEN) lists this build's patch"

eco1-signoff: eco1-gds eco1-frozen-check
	@failed=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory eco1-checks || failed=$$((failed + 1)); \
	echo "eco1: $$failed part(s) failed"; \
	test $$failed -eq 0

# Hand-off views of the ECO layout, built as for a release
.PHONY: eco1-handoff eco1-pictures
eco1-handoff: $(ECO_FINAL)/vertexer.gds
	$(MAKE) --no-print-directory -f Makefile handoff FLOW_FINAL=$(ECO_FINAL) FLOW_BUILD=$(ECO_BUILD) HANDOFF_DIR=$(ECO_BUILD)/handoff \
	  POWER_WORK=$(ECO_BUILD)/handoff_power HANDOFF_POWER_REPORT=$(ECO_BUILD)/handoff_power/report.txt

# Pictures of the ECO layout for the README: the routed block, and the units
# in colour with the cells that the ECO added selected
eco1-pictures: $(ECO_FINAL)/vertexer.def
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(ROUTED_PICTURE) FLOW_PICTURE_DEF=$(ECO_FINAL)/vertexer.def \
	  FLOW_PICTURE_ROUTED=1 FLOW_PICTURE_WIDTH=640 $(OPENROAD) -gui -exit -no_splash scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(UNIT_PICTURE) FLOW_PICTURE_DEF=$(ECO_FINAL)/vertexer.def \
	  FLOW_PICTURE_UNITS=1 FLOW_PICTURE_WIDTH=1000 FLOW_PICTURE_MARK=$(ECO_BUILD)/reports/new_cells.txt \
	  FLOW_PICTURE_MARK_LABEL="ECO 1" $(OPENROAD) -gui -exit -no_splash scripts/layout_picture.tcl

# Function of the patched copy for CI: the patched model's self-test and
# sign-off's lock, design and bench checks on the ECO's configuration
eco1-bench: $(ECO_BUILD)/source.sha256
	python3 $(ECO_SOURCE)/model/test_model.py
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-eco-bench
