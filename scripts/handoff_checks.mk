# Checks of the hand-off timing views

HANDOFF_MODEL_DERATES ?= delays
HANDOFF_CHECK_WORK ?= $(HANDOFF_DIR)/work/checks
HANDOFF_CHECK_JOBS ?= 3
STA ?= sta -no_init -no_splash -exit -threads 4

# Bad views, made as release 1.3 made them, for the checks to fail on
HANDOFF_CHECK_BAD ?= $(HANDOFF_DIR)/work/bad
HANDOFF_ROUTER_DIR = $(HANDOFF_CHECK_BAD)/router

HANDOFF_CHECK_MODES := func shift
HANDOFF_CHECK_CORNERS := SS FF

# Libraries of a corner, the flip-flop groups from the checks' own copies
handoff_check_liberty = $(foreach lib,$(subst _SS_,_$(1)_,$(LIBERTY)), \
  $(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_CHECK_WORK)/liberty/$(notdir $(lib)),$(lib)))
HANDOFF_CHECK_SEQ = $(filter $(HANDOFF_CHECK_WORK)/liberty/%, \
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call handoff_check_liberty,$(corner))))

HANDOFF_CHECK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
  HANDOFF_CHECK_WORK=$(HANDOFF_CHECK_WORK) HANDOFF_MODEL_DERATES=$(HANDOFF_MODEL_DERATES) THREADS=$(THREADS)

HANDOFF_READBACK_RUNS := $(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  handoff-readback-$(mode)-$(corner)))
HANDOFF_AGREEMENT_SIDES := $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach side,flat model, \
  handoff-agreement-$(corner)-$(side)))
HANDOFF_AGREEMENT_RUNS := $(foreach corner,$(HANDOFF_CHECK_CORNERS),handoff-agreement-$(corner))

.PHONY: handoff-readback handoff-agreement handoff-min-period handoff-checks-bad \
  $(HANDOFF_READBACK_RUNS) $(HANDOFF_AGREEMENT_SIDES) $(HANDOFF_AGREEMENT_RUNS)

# The timer passes no clock edge through a clock gate whose enable or SE is held, so sign-off drops those whens.
$(HANDOFF_CHECK_WORK)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@echo "handoff: $(notdir $@) without the clock gates' when conditions"
	@awk '/^[ \t]*timing_type : combinational/ {arc = 1} \
	  arc && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ {sub(/when.*/, "")} \
	  /[{}]/ {arc = 0} {print}' $< > $@.part
	@! cmp -s $< $@.part || { echo "handoff: no clock gate's when condition found in $<"; rm $@.part; exit 1; }
	@mv $@.part $@

# Flat read-back, one session per mode and corner
$(HANDOFF_READBACK_RUNS): handoff-readback-%: $(HANDOFF_CHECK_SEQ)
	@mkdir -p $(HANDOFF_CHECK_WORK)/logs
	@set -- $(subst -, ,$*); \
	log=$(HANDOFF_CHECK_WORK)/logs/readback_$*.log; \
	sdc=$$([ $$1 = func ] && echo $(HANDOFF_FUNC_SDC) || echo $(HANDOFF_SHIFT_SDC)); \
	echo "handoff: read-back of mode $$1 at $$2, log in $$log"; \
	status=0; \
	$(HANDOFF_CHECK_ENV) HANDOFF_MODE=$$1 HANDOFF_CORNER=$$2 HANDOFF_SDC=$$sdc \
	  HANDOFF_LIBERTY="$(strip $(call handoff_check_liberty,$(word 2,$(subst -, ,$*))))" \
	  timeout 900 $(STA) scripts/handoff_readback.tcl > $$log 2>&1 || status=$$?; \
	grep '^handoff:' $$log || true; \
	[ $$status -eq 0 ] || { tail -5 $$log | grep -v '^handoff:'; echo "handoff: read-back $* failed, log in $$log"; exit 1; }

handoff-readback:
	@rm -rf $(HANDOFF_CHECK_WORK)/logs/readback_*
	@status=0; $(MAKE) --no-print-directory -k -j$(HANDOFF_CHECK_JOBS) $(HANDOFF_READBACK_RUNS) || status=$$?; \
	passed=$$(cat $(HANDOFF_CHECK_WORK)/logs/readback_*.log 2>/dev/null | grep -c '^handoff: PASS read-back' || true); \
	echo "handoff: read-back $$passed passed, $$(( $(words $(HANDOFF_READBACK_RUNS)) - passed )) failed"; \
	test $$status -eq 0 -a $$passed -eq $(words $(HANDOFF_READBACK_RUNS))

# Model agreement, one session per corner and side, then their comparison
$(HANDOFF_AGREEMENT_SIDES): handoff-agreement-%: $(HANDOFF_CHECK_SEQ)
	@mkdir -p $(HANDOFF_CHECK_WORK)/logs
	@set -- $(subst -, ,$*); \
	log=$(HANDOFF_CHECK_WORK)/logs/agreement_$*.log; \
	echo "handoff: $$2 side of the model agreement at $$1, log in $$log"; \
	$(HANDOFF_CHECK_ENV) HANDOFF_CORNER=$$1 HANDOFF_SIDE=$$2 \
	  HANDOFF_LIBERTY="$(strip $(call handoff_check_liberty,$(word 1,$(subst -, ,$*))))" \
	  timeout 900 $(STA) scripts/handoff_agreement.tcl > $$log 2>&1 \
	  || { tail -5 $$log; echo "handoff: $$2 side at $$1 failed, log in $$log"; exit 1; }

$(HANDOFF_AGREEMENT_RUNS): handoff-agreement-%: handoff-agreement-%-flat handoff-agreement-%-model
	@log=$(HANDOFF_CHECK_WORK)/logs/agreement_$*.log; status=0; \
	$(HANDOFF_CHECK_ENV) HANDOFF_CORNER=$* HANDOFF_SIDE=compare $(STA) scripts/handoff_agreement.tcl > $$log 2>&1 \
	  || status=$$?; \
	grep '^handoff:' $$log || true; \
	[ $$status -eq 0 ] || { tail -3 $$log | grep -v '^handoff:'; exit 1; }

handoff-agreement:
	@rm -rf $(HANDOFF_CHECK_WORK)/logs/agreement_* $(HANDOFF_CHECK_WORK)/agreement_*
	@status=0; $(MAKE) --no-print-directory -k -j$(HANDOFF_CHECK_JOBS) $(HANDOFF_AGREEMENT_RUNS) || status=$$?; \
	passed=$$(cat $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_WORK)/logs/agreement_$(corner).log) 2>/dev/null \
	  | grep -c '^handoff: PASS model' || true); \
	echo "handoff: model agreement $$passed passed, $$(( $(words $(HANDOFF_AGREEMENT_RUNS)) - passed )) failed"; \
	test $$status -eq 0 -a $$passed -eq $(words $(HANDOFF_AGREEMENT_RUNS))

# Minimum period of the slow model against sign-off
handoff-min-period:
	python3 scripts/handoff_min_period.py --signoff $(HANDOFF_SIGNOFF) --views $(HANDOFF_DIR)

# Write the router's views: its own extraction, and models read from it by
# its timer with no hand-off setting
# The empty hook leaves the timer at its defaults, as release 1.3 ran it.
handoff-router-views:
	@test -s $(HANDOFF_DIR)/vertexer_func.sdc || { echo "handoff: no views in $(HANDOFF_DIR), run the hand-off first"; exit 1; }
	rm -rf $(HANDOFF_ROUTER_DIR)
	mkdir -p $(HANDOFF_ROUTER_DIR)/logs
	@echo "handoff: the router's extraction of $(FLOW_FINAL)/vertexer.odb"
	HANDOFF_ROUTER_DIR=$(HANDOFF_ROUTER_DIR) $(PNR) scripts/handoff_router_spef.tcl > $(HANDOFF_ROUTER_DIR)/logs/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_ROUTER_DIR)/logs/spef.log; exit 1; }
	@for corner in $(HANDOFF_CHECK_CORNERS); do \
	  echo "handoff: the router's model at $$corner"; \
	  log=$(HANDOFF_ROUTER_DIR)/logs/timing_$$corner.log; \
	  HANDOFF_DIR=$(HANDOFF_ROUTER_DIR) HANDOFF_CORNER=$$corner HANDOFF_TIMER_HOOK=/dev/null \
	    FLOW_SDC=$(HANDOFF_DIR)/work/constraints/$(patsubst constraints/%,%,$(HANDOFF_FUNC_SDC)) \
	    $(PNR) scripts/handoff_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^handoff:' $$log || true; \
	done

# Run the checks on bad views, where each must fail on its own finding:
# the read-back on the router's SPEF, the agreement and the minimum period
# on the router's models
HANDOFF_CHECK_BAD_VARS = HANDOFF_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) HANDOFF_FUNC_SDC=$(HANDOFF_FUNC_SDC) \
  HANDOFF_SHIFT_SDC=$(HANDOFF_SHIFT_SDC)

handoff-checks-bad: handoff-router-views
	rm -rf $(HANDOFF_CHECK_BAD)/spef $(HANDOFF_CHECK_BAD)/model $(HANDOFF_CHECK_BAD)/work
	mkdir -p $(HANDOFF_CHECK_BAD)/spef $(HANDOFF_CHECK_BAD)/model
	for view in vertexer.v vertexer_SS.spef vertexer_FF.spef vertexer_SS.lib vertexer_FF.lib vertexer_func.sdc; do \
	  good=$(abspath $(HANDOFF_DIR))/$$view; \
	  case $$view in *.spef) ln -s $(abspath $(HANDOFF_ROUTER_DIR))/$$view $(HANDOFF_CHECK_BAD)/spef/;; \
	    *) ln -s $$good $(HANDOFF_CHECK_BAD)/spef/;; esac; \
	  case $$view in *.lib) ln -s $(abspath $(HANDOFF_ROUTER_DIR))/$$view $(HANDOFF_CHECK_BAD)/model/;; \
	    *) ln -s $$good $(HANDOFF_CHECK_BAD)/model/;; esac; \
	done
	@failed=0; \
	expect_failure() { \
	  name=$$1; pattern=$$2; log=$(HANDOFF_CHECK_BAD)/$$name.log; shift 2; \
	  if "$$@" > $$log 2>&1; then \
	    echo "handoff: $$name passed bad views"; failed=$$((failed + 1)); \
	  elif grep -q "$$pattern" $$log; then \
	    echo "handoff: $$name failed on the bad views, as it must"; grep -m4 'FAIL' $$log; \
	  else \
	    echo "handoff: $$name stopped without judging the bad views, log in $$log"; tail -5 $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	}; \
	expect_failure readback 'FAIL read-back at .*: [0-9]* misses' \
	  $(MAKE) --no-print-directory handoff-readback $(HANDOFF_CHECK_BAD_VARS) HANDOFF_DIR=$(HANDOFF_CHECK_BAD)/spef \
	    HANDOFF_CHECK_WORK=$(abspath $(HANDOFF_CHECK_BAD))/work/spef; \
	expect_failure agreement 'FAIL model at .*: [0-9]* port checks differ' \
	  $(MAKE) --no-print-directory handoff-agreement $(HANDOFF_CHECK_BAD_VARS) HANDOFF_DIR=$(HANDOFF_CHECK_BAD)/model \
	    HANDOFF_CHECK_WORK=$(abspath $(HANDOFF_CHECK_BAD))/work/model; \
	expect_failure min-period "FAIL the model's minimum period differs" \
	  $(MAKE) --no-print-directory handoff-min-period $(HANDOFF_CHECK_BAD_VARS) HANDOFF_DIR=$(HANDOFF_CHECK_BAD)/model; \
	echo "handoff: $$((3 - failed)) checks failed on the bad views, $$failed did not"; \
	test $$failed -eq 0

# The same on ECO 1 and the grade
.PHONY: handoff-router-views eco1-handoff-bad grade1125-handoff-bad
eco1-handoff-bad:
	$(MAKE) --no-print-directory handoff-checks-bad FLOW_FINAL=$(ECO_FINAL) FLOW_BUILD=$(ECO_BUILD) HANDOFF_DIR=$(ECO_BUILD)/handoff

grade1125-handoff-bad:
	$(MAKE) --no-print-directory handoff-checks-bad FLOW_FINAL=$(GRADE_FINAL) FLOW_BUILD=$(GRADE_BUILD) \
	  HANDOFF_DIR=$(GRADE_BUILD)/handoff HANDOFF_CONFIG=$(GRADE_CONFIG) HANDOFF_FUNC_SDC=$(GRADE_SDC) HANDOFF_SHIFT_SDC=$(GRADE_SHIFT_SDC)

