# Layout flow from floorplan to detailed placement

FLOW_NETLIST ?= build/synth/vertexer.v
FLOW_SDC ?= constraints/vertexer_flow.sdc
FLOW_BUILD ?= build/place
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_SETTINGS_EXTRA ?=
FLOW_PICTURE ?= doc/layout_placed.png
OPENROAD ?= openroad

FLOW_SCRIPTS := flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS_EXTRA)
FLOW_STAGES := floorplan pins macros pdn scan_swap place_global scan_stitch place_detail

export FLOW_NETLIST FLOW_SDC FLOW_BUILD FLOW_PLATFORM FLOW_THREADS FLOW_SETTINGS_EXTRA

flow_checkpoint = $(FLOW_BUILD)/$(1).odb
flow_stamp = $(FLOW_BUILD)/stamps/$(1).sha

# Inputs of each stage besides its script. A stage also takes the stamp of
# the one before, so that a change anywhere upstream reaches every later
# stage, and the first takes the tools' versions.
flow_inputs_floorplan := $(FLOW_NETLIST) $(FLOW_SDC)
flow_inputs_pins := $(call flow_stamp,floorplan)
flow_inputs_macros := $(call flow_stamp,pins)
flow_inputs_pdn := $(call flow_stamp,macros)
flow_inputs_scan_swap := $(call flow_stamp,pdn)
flow_inputs_place_global := $(call flow_stamp,scan_swap) $(FLOW_SDC)
flow_inputs_scan_stitch := $(call flow_stamp,place_global)
flow_inputs_place_detail := $(call flow_stamp,scan_stitch) $(FLOW_SDC)

flow_previous_floorplan :=
flow_previous_pins := floorplan
flow_previous_macros := pins
flow_previous_pdn := macros
flow_previous_scan_swap := pdn
flow_previous_place_global := scan_swap
flow_previous_scan_stitch := place_global
flow_previous_place_detail := scan_stitch

.PHONY: place gpl flow-check-gpl flow-check-floorplan flow-picture flow-clean flow-force

place: $(call flow_checkpoint,place_detail)

gpl: $(call flow_checkpoint,scan_stitch)

# Stamp of a stage: a hash of its inputs' content, rewritten only when it
# changes, so that touching a file without changing it runs nothing.
define flow_stage_rules
$(call flow_stamp,$(1)): flow-force | $(flow_inputs_$(1))
	@mkdir -p $$(@D)
	@{ $(if $(flow_previous_$(1)),,$(if $(TOOL_VERSIONS),{ $(TOOL_VERSIONS); } 2>&1;) echo $(FLOW_PLATFORM);) sha256sum flow/$(1).tcl $(FLOW_SCRIPTS) $(flow_inputs_$(1)) | sed 's| .*||'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi

$(call flow_checkpoint,$(1)): $(call flow_stamp,$(1)) $(if $(flow_previous_$(1)),$(call flow_checkpoint,$(flow_previous_$(1))))
	@test -n '$(PNR)' || { echo "flow: PNR must name the place-and-route command"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: running $(1)"
	@$(PNR) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed, log in $(FLOW_BUILD)/logs/$(1).log"; exit 1; }
	@test -f $$@ || { echo "flow: $(1) wrote no checkpoint"; exit 1; }
	@grep '^flow:' $(FLOW_BUILD)/logs/$(1).log | tail -12

.PHONY: flow-$(1)
flow-$(1): $(call flow_checkpoint,$(1))
endef

$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage_rules,$(stage))))

flow-force:

# Hold the placed design to the floorplan and scan targets, at global
# placement for CI and after detailed placement
flow-check-gpl: $(call flow_checkpoint,scan_stitch)
	FLOW_CHECK_DEF=$(FLOW_BUILD)/vertexer_gpl.def $(PNR) scripts/check_floorplan.tcl

flow-check-floorplan: $(call flow_checkpoint,place_detail)
	FLOW_CHECK_DEF=$(FLOW_BUILD)/vertexer_placed.def $(PNR) scripts/check_floorplan.tcl

flow-picture: $(call flow_checkpoint,place_detail)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(FLOW_PICTURE) $(OPENROAD) -gui -exit -no_splash scripts/layout_picture.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)
