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

.PHONY: place gpl flow-check-gpl flow-check-floorplan flow-picture routed-picture unit-picture flow-clean flow-force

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

# Back end, from the clock trees to the final views. These stages read the
# libraries of both corners and the back-end settings, and finish writes
# the final DEF, database and netlist into FLOW_FINAL.
FLOW_FINAL ?= build/final
FLOW_BACK_STAGES := cts route_global route_detail eco finish
export FLOW_FINAL

# The ECO stage times the routed design on its extracted wires, or on the
# SS.spef and FF.spef in FLOW_ECO_SPEF, and repairs what fails, with the
# router's own options from FLOW_ECO_HOOK where the tool layer gives one.
# FLOW_ECO_SDC replaces the flow's SDC in that stage alone, to try it.
FLOW_ECO_SDC ?=
FLOW_ECO_SPEF ?=
export FLOW_ECO_SDC FLOW_ECO_SPEF

flow_inputs_cts := $(call flow_stamp,place_detail) $(FLOW_SDC) flow/back_end.tcl $(FLOW_ESTIMATE)
flow_inputs_route_global := $(call flow_stamp,cts) flow/back_end.tcl
flow_inputs_route_detail := $(call flow_stamp,route_global) flow/back_end.tcl
flow_inputs_eco := $(call flow_stamp,route_detail) flow/back_end.tcl $(FLOW_ECO_HOOK) $(FLOW_ECO_SDC) \
  $(if $(FLOW_ECO_SPEF),$(FLOW_ECO_SPEF)/SS.spef $(FLOW_ECO_SPEF)/FF.spef)
flow_inputs_finish := $(call flow_stamp,eco) flow/back_end.tcl

flow_previous_cts := place_detail
flow_previous_route_global := cts
flow_previous_route_detail := route_global
flow_previous_eco := route_detail
flow_previous_finish := eco

$(foreach stage,$(FLOW_BACK_STAGES),$(eval $(call flow_stage_rules,$(stage))))

.PHONY: cts cts-estimate route eco final gds clock-report

cts: $(call flow_checkpoint,cts)

# Netlist and estimated TT wires of the tree stage, for the power script
# (make power NETLIST=build/place/vertexer_cts.v SPEF=build/place/vertexer_cts_estimate.spef)
cts-estimate: $(FLOW_BUILD)/vertexer_cts_estimate.spef

$(FLOW_BUILD)/vertexer_cts.v $(FLOW_BUILD)/vertexer_cts_estimate.spef &: $(call flow_checkpoint,cts) flow/cts_estimate.tcl
	@echo "flow: estimating the tree stage"
	@$(PNR) flow/cts_estimate.tcl > $(FLOW_BUILD)/logs/cts_estimate.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/cts_estimate.log; echo "flow: cts_estimate failed, log in $(FLOW_BUILD)/logs/cts_estimate.log"; exit 1; }
	@grep '^flow:' $(FLOW_BUILD)/logs/cts_estimate.log | tail -4

route: $(call flow_checkpoint,route_detail)

eco: $(call flow_checkpoint,eco)

final: $(call flow_checkpoint,finish)

$(FLOW_FINAL)/vertexer.def $(FLOW_FINAL)/vertexer.odb $(FLOW_FINAL)/vertexer.v: $(call flow_checkpoint,finish)
	@test -f $@ || { echo "flow: finish wrote no $@"; exit 1; }

# Merge the kit's cell layouts into the routed DEF. The memories have no
# layout and stay empty cells, which sign-off takes as black boxes.
KLAYOUT ?= klayout
GDS_TECH := $(FLOW_PLATFORM)/KLayout/asap7.lyt
GDS_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach memory,$(MEMORIES),$(FLOW_PLATFORM)/lef/$(memory).lef)
GDS_CELLS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fake.*

gds: $(FLOW_FINAL)/vertexer.gds

$(call flow_stamp,gds): flow-force | $(call flow_stamp,finish)
	@mkdir -p $(@D)
	@{ echo '$(GDS_ALLOW_EMPTY)'; sha256sum scripts/merge_gds.py $(call flow_stamp,finish) $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS) | sed 's| .*||'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: gds inputs changed"; fi

$(FLOW_FINAL)/vertexer.gds: $(call flow_stamp,gds) $(FLOW_FINAL)/vertexer.def
	@echo "flow: merging $@"
	@$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_FINAL)/vertexer.def -rd out_file=$@.part \
	  -rd tech_file=$(GDS_TECH) -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd top=vertexer -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/gds.log; echo "flow: gds failed, log in $(FLOW_BUILD)/logs/gds.log"; exit 1; }
	@grep '^gds:' $(FLOW_BUILD)/logs/gds.log | tail -6
	@mv $@.part $@

# Measure clock skew and insertion at each corner, one session a corner,
# and fail above the limit (CLOCK_LIMIT in ps, else the settings'). The
# report reads the checkpoint as it stands and builds nothing.
CLOCK_CHECKPOINT ?= finish.odb
CLOCK_LIMIT ?=
CLOCK_CORNERS := SS TT FF

clock-report:
	@test -f $(FLOW_BUILD)/$(CLOCK_CHECKPOINT) || { echo "clocks: no $(FLOW_BUILD)/$(CLOCK_CHECKPOINT), build it first"; exit 1; }
	@rm -rf $(FLOW_BUILD)/reports/clocks
	@mkdir -p $(FLOW_BUILD)/logs
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  echo "clocks: measuring $$corner on $(CLOCK_CHECKPOINT)"; \
	  CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_CHECKPOINT=$(CLOCK_CHECKPOINT) CLOCK_REPORT_LIMIT=$(CLOCK_LIMIT) \
	    $(PNR) scripts/clock_report.tcl > $(FLOW_BUILD)/logs/clock_report_$$corner.log 2>&1 || failed=1; \
	  grep '^clocks:' $(FLOW_BUILD)/logs/clock_report_$$corner.log || true; \
	done; \
	cat $(FLOW_BUILD)/reports/clocks/table.txt || failed=1; \
	exit $$failed

# Hold the placed design to the floorplan and scan targets, at global
# placement for CI and after detailed placement
flow-check-gpl: $(call flow_checkpoint,scan_stitch)
	FLOW_CHECK_DEF=$(FLOW_BUILD)/vertexer_gpl.def $(PNR) scripts/check_floorplan.tcl

flow-check-floorplan: $(call flow_checkpoint,place_detail)
	FLOW_CHECK_DEF=$(FLOW_BUILD)/vertexer_placed.def $(PNR) scripts/check_floorplan.tcl

flow-picture: $(call flow_checkpoint,place_detail)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(FLOW_PICTURE) $(OPENROAD) -gui -exit -no_splash scripts/layout_picture.tcl

# Picture of the routed block for the README, from the final DEF
ROUTED_PICTURE ?= doc/layout_routed.png

routed-picture: $(FLOW_FINAL)/vertexer.def
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(ROUTED_PICTURE) FLOW_PICTURE_DEF=$(FLOW_FINAL)/vertexer.def \
	  FLOW_PICTURE_ROUTED=1 FLOW_PICTURE_WIDTH=640 $(OPENROAD) -gui -exit -no_splash scripts/layout_picture.tcl

# Placement picture with the units coloured and the memories named
UNIT_PICTURE ?= doc/layout_units.png

unit-picture: $(call flow_checkpoint,place_detail)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(UNIT_PICTURE) FLOW_PICTURE_UNITS=1 FLOW_PICTURE_WIDTH=1000 \
	  $(OPENROAD) -gui -exit -no_splash scripts/layout_picture.tcl

flow-clean:
	rm -rf $(FLOW_BUILD) $(FLOW_FINAL)
