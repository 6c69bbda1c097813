# Repair testbench of ECO 2
# The runs of tb/vertexer_repair_tb.sv must pass on ECO 2's patched copy
# and fail on release 1.2's, each with the symptom of its fault.

ECO2_REPAIR_BUILD := $(ECO2_BUILD)/repair
ECO2_REPAIR_TB := tb/vertexer_repair_tb.sv
ECO2_REPAIR_MODELS = sim/macros/*.v sim/cells/*.v
ECO2_REPAIR_RUNS := lead_last stall_latency busy_gap
ECO2_REPAIR_PERIOD_NS := 0.941
ECO2_REPAIR_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style
ECO2_REPAIR_GENERATOR := eco/eco2/make_cases.py
ECO2_REPAIR_CASES := repair_lead_last repair_short_events repair_stall repair_busy

# RTL of each copy, in the released file order
eco2_repair_rtl = $(shell sed -e 's:\(//\|#\).*::' $(1) 2>/dev/null | grep -v '^[[:space:]]*[-+]')

# What each run must print on release 1.2's copy, every line of it
ECO2_REPAIR_SYMPTOMS_lead_last := 'lane0.s last beat at a lead of 7, offered from edge 141, still refused' \
  'lane1.s last beat at a lead of 7, offered from edge 141, still refused' 'ended 138 edges after the one before'
ECO2_REPAIR_SYMPTOMS_stall_latency := 'record of event 4 ended [0-9]+ cycles after its event end'
ECO2_REPAIR_SYMPTOMS_busy_gap := 'busy event on T \+ 2, read on T \+ 4, .*: STATUS [0-9a-f]+, expected [0-9a-f]+'

# Pass a run on its exit status, its verdict line and no error line
eco2_repair_passed = grep -qx "BENCH PASS" $(1) && ! grep -q "^BENCH FAIL\|^ERROR\|^%Error" $(1)

.PHONY: eco2-repair eco2-repair-cases eco2-repair-bench eco2-repair-bench-bad eco2-repair-sim eco2-repair-wrong

eco2-repair: eco2-repair-cases eco2-repair-bench eco2-repair-bench-bad eco2-repair-sim eco2-repair-wrong \
  eco2-repair-plants

# The cases, written again from the model, must equal the committed ones
eco2-repair-cases: $(ECO2_BUILD)/source.sha256
	rm -rf $(ECO2_REPAIR_BUILD)/cases
	mkdir -p $(ECO2_REPAIR_BUILD)/cases
	python3 $(ECO2_REPAIR_GENERATOR) --model $(ECO2_SOURCE)/model --out $(ECO2_REPAIR_BUILD)/cases
	@for name in $(ECO2_REPAIR_CASES); do \
	  test -d $(ECO2_REPAIR_BUILD)/cases/$$name || { echo "eco2-repair-cases: $$name was not written"; exit 1; }; \
	  diff -r -q $(ECO2_REPAIR_BUILD)/cases/$$name tests/cases/$$name \
	    || { echo "eco2-repair-cases: $$name differs"; exit 1; }; \
	done
	@echo "eco2-repair-cases: $(words $(ECO2_REPAIR_CASES)) cases written again byte for byte"

# Verilator builds on each copy, as sign-off builds a testbench
$(ECO2_REPAIR_BUILD)/eco2/bench: $(ECO2_BUILD)/source.sha256 $(ECO2_REPAIR_TB)
	@mkdir -p $(ECO2_REPAIR_BUILD)
	@echo "eco2-repair: building the testbench on $(ECO2_SOURCE)"
	$(ECO2_REPAIR_VERILATOR) --top-module vertexer_repair_tb -Mdir $(@D) -o bench $(ECO2_REPAIR_MODELS) \
	  $(call eco2_repair_rtl,$(ECO2_RTL_LIST)) $(ECO2_REPAIR_TB) > $(ECO2_REPAIR_BUILD)/eco2.log 2>&1 \
	  || { tail -20 $(ECO2_REPAIR_BUILD)/eco2.log; exit 1; }

$(ECO2_REPAIR_BUILD)/eco1/bench: $(ECO_BUILD)/source.sha256 $(ECO2_REPAIR_TB)
	@mkdir -p $(ECO2_REPAIR_BUILD)
	@echo "eco2-repair: building the testbench on $(ECO_SOURCE)"
	$(ECO2_REPAIR_VERILATOR) --top-module vertexer_repair_tb -Mdir $(@D) -o bench $(ECO2_REPAIR_MODELS) \
	  $(call eco2_repair_rtl,$(ECO_RTL_LIST)) $(ECO2_REPAIR_TB) > $(ECO2_REPAIR_BUILD)/eco1.log 2>&1 \
	  || { tail -20 $(ECO2_REPAIR_BUILD)/eco1.log; exit 1; }

# Every run on ECO 2's copy, each of which must pass
eco2-repair-bench: $(ECO2_REPAIR_BUILD)/eco2/bench
	@mkdir -p $(ECO2_REPAIR_BUILD)/logs
	@failed=0; \
	for test in $(ECO2_REPAIR_RUNS); do \
	  log=$(ECO2_REPAIR_BUILD)/logs/$$test.log; \
	  echo "eco2-repair-bench: $< +test=$$test +period_ns=$(ECO2_REPAIR_PERIOD_NS)"; \
	  if $< +test=$$test +period_ns=$(ECO2_REPAIR_PERIOD_NS) < /dev/null > $$log 2>&1 \
	     && $(call eco2_repair_passed,$$log); then \
	    echo "eco2-repair-bench: +test=$$test passed $$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd, -)"; \
	  else \
	    echo "eco2-repair-bench: +test=$$test FAILED, log in $$log"; grep -m5 '^ERROR\|^%Error' $$log | sed 's/^/  /' || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "eco2-repair-bench: $$(( $(words $(ECO2_REPAIR_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# The same runs on release 1.2's copy, each of which must fail with every
# line of its symptom. A run that passes, crashes or fails otherwise fails
# the target.
define eco2_repair_bad_run
log=$(ECO2_REPAIR_BUILD)/bad/$(1).log; \
echo "eco2-repair-bench-bad: $< +test=$(1) +period_ns=$(ECO2_REPAIR_PERIOD_NS)"; \
$< +test=$(1) +period_ns=$(ECO2_REPAIR_PERIOD_NS) < /dev/null > $$log 2>&1 && status=0 || status=$$?; \
seen=1; \
for symptom in $(ECO2_REPAIR_SYMPTOMS_$(1)); do \
  grep -Eq "^ERROR cycle [0-9]+: .*$$symptom" $$log \
    || { seen=0; echo "eco2-repair-bench-bad: +test=$(1) did not print '$$symptom'"; }; \
done; \
if [ $$status -ne 0 ] && grep -qx "BENCH FAIL" $$log && [ $$seen -eq 1 ]; then \
  echo "eco2-repair-bench-bad: +test=$(1) failed as it must: $$(grep -m1 '^ERROR' $$log)"; \
else \
  echo "eco2-repair-bench-bad: +test=$(1) passed, or failed without its symptom, log in $$log"; \
  missed=$$((missed + 1)); \
fi;
endef

eco2-repair-bench-bad: $(ECO2_REPAIR_BUILD)/eco1/bench
	@mkdir -p $(ECO2_REPAIR_BUILD)/bad
	@missed=0; \
	$(foreach test,$(ECO2_REPAIR_RUNS),$(call eco2_repair_bad_run,$(test))) \
	echo "eco2-repair-bench-bad: $$(( $(words $(ECO2_REPAIR_RUNS)) - missed )) of $(words $(ECO2_REPAIR_RUNS))" \
	  "runs fail on release 1.2"; \
	test $$missed -eq 0

# The same runs in four states, with the released clock gating checks bound in
eco2-repair-sim: $(ECO2_BUILD)/source.sha256
	@mkdir -p $(ECO2_REPAIR_BUILD)/sim
	@failed=0; \
	for test in $(ECO2_REPAIR_RUNS); do \
	  log=$(ECO2_REPAIR_BUILD)/sim/$$test.log; \
	  echo "eco2-repair-sim: +test=$$test in four states"; \
	  if $(SIM) $(ECO2_REPAIR_MODELS) $(call eco2_repair_rtl,$(ECO2_RTL_LIST)) $(ECO2_REPAIR_TB) tb/vertexer_gating.sv \
	       --top vertexer_repair_tb +test=$$test +period_ns=$(ECO2_REPAIR_PERIOD_NS) < /dev/null > $$log 2>&1 \
	     && $(call eco2_repair_passed,$$log); then \
	    echo "eco2-repair-sim: +test=$$test passed $$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd, -)"; \
	  else \
	    echo "eco2-repair-sim: +test=$$test FAILED, log in $$log"; grep -m5 '^ERROR\|^%Error' $$log | sed 's/^/  /' || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "eco2-repair-sim: $$(( $(words $(ECO2_REPAIR_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Every run on ECO 2's copy must fail when each record of its cases has one bit flipped
eco2-repair-wrong: $(ECO2_REPAIR_BUILD)/eco2/bench
	@rm -rf $(ECO2_REPAIR_BUILD)/wrong
	@mkdir -p $(ECO2_REPAIR_BUILD)/wrong/cases
	python3 $(ECO2_REPAIR_GENERATOR) --model $(ECO2_SOURCE)/model --out $(ECO2_REPAIR_BUILD)/wrong/cases --spoil
	@passed=0; \
	for test in $(ECO2_REPAIR_RUNS); do \
	  log=$(ECO2_REPAIR_BUILD)/wrong/$$test.log; \
	  $< +test=$$test +cases=$(ECO2_REPAIR_BUILD)/wrong/cases +period_ns=$(ECO2_REPAIR_PERIOD_NS) < /dev/null > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq '^ERROR cycle [0-9]+: record of event [0-9]+ differs in' $$log; then \
	    echo "eco2-repair-wrong: +test=$$test failed on the spoiled records: $$(grep -m1 ' differs in' $$log)"; \
	  else \
	    echo "eco2-repair-wrong: +test=$$test passed on spoiled records, or failed otherwise, log in $$log"; \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	test $$passed -eq 0 && echo "eco2-repair-wrong: every run failed on the spoiled records"

# Plants in copies of ECO 2's RTL, each of which must fail its run in four
# states with the check that it aims at, so that the checks of every run
# are seen to fail once. A plant whose text is not found exactly once stops
# the target.
define ECO2_REPAIR_PLANTS
import os, sys

out = sys.argv[1]
sources = sys.argv[2:]

# name, run, error that the run must print, and the edit as (file, text, planted text)
plants = [
    ("phase", "lead_last", "took the end of its part of event 0 on odd edge",
     ("vtx_event_ctrl.sv", "assign last_permit_l0 = admit & ~pending_next[0] & ~phase;",
      "assign last_permit_l0 = admit & ~pending_next[0] & phase;")),
    ("gap", "lead_last", "ended 134 edges after the event before",
     ("vtx_event_ctrl.sv", "gap_low <= 2'd1;", "gap_low <= 2'd3;")),
    ("lead", "lead_last", "lane0 was let 9 beats ahead of lane1",
     ("vtx_event_ctrl.sv", "assign lead_permit_l0 = (ahead[0] + 5'(port_ready_l0)) <= 5'd7;",
      "assign lead_permit_l0 = (ahead[0] + 5'(port_ready_l0)) <= 5'd8;")),
    ("hold", "busy_gap", "record beat changed before it was taken",
     ("vtx_record.sv", "assign output_load = ~beat_valid | rec_ready;", "assign output_load = 1'b1;")),
]

# write each planted copy and its file list
for name, run, error, (file_name, text, planted) in plants:
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    path = [source for source in sources if os.path.basename(source) == file_name]
    if len(path) != 1:
        sys.exit(f"eco2-repair-plants: {file_name} of plant {name} is not one RTL file of the copy")
    source = open(path[0]).read()
    if source.count(text) != 1:
        sys.exit(f"eco2-repair-plants: plant {name}: '{text}' found {source.count(text)} times in {path[0]}")
    with open(os.path.join(folder, file_name), "w") as planted_file:
        planted_file.write(source.replace(text, planted))
    with open(os.path.join(folder, "files.txt"), "w") as file_list:
        for source_path in sources:
            file_list.write((os.path.join(folder, file_name) if source_path == path[0] else source_path) + "\n")
    print(name, run, error)
endef
export ECO2_REPAIR_PLANTS

ECO2_REPAIR_PLANT_BUILD := $(ECO2_REPAIR_BUILD)/plants

.PHONY: eco2-repair-plants
eco2-repair-plants: $(ECO2_BUILD)/source.sha256
	@rm -rf $(ECO2_REPAIR_PLANT_BUILD)
	@mkdir -p $(ECO2_REPAIR_PLANT_BUILD)
	@python3 -c "$$ECO2_REPAIR_PLANTS" $(ECO2_REPAIR_PLANT_BUILD) $(call eco2_repair_rtl,$(ECO2_RTL_LIST)) \
	  > $(ECO2_REPAIR_PLANT_BUILD)/plants.txt
	@missed=0; \
	while read -r name test error; do \
	  log=$(ECO2_REPAIR_PLANT_BUILD)/$$name.log; \
	  $(SIM) $(ECO2_REPAIR_MODELS) $$(cat $(ECO2_REPAIR_PLANT_BUILD)/$$name/files.txt) $(ECO2_REPAIR_TB) \
	    --top vertexer_repair_tb +test=$$test +period_ns=$(ECO2_REPAIR_PERIOD_NS) < /dev/null > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^ERROR cycle [0-9]*: .*$$error" $$log; then \
	    echo "eco2-repair-plants: plant $$name failed +test=$$test: $$(grep -m1 "^ERROR cycle [0-9]*: .*$$error" $$log)"; \
	  else \
	    echo "eco2-repair-plants: plant $$name passed +test=$$test, or failed without '$$error', log in $$log"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done < $(ECO2_REPAIR_PLANT_BUILD)/plants.txt; \
	test $$missed -eq 0 && echo "eco2-repair-plants: $$(wc -l < $(ECO2_REPAIR_PLANT_BUILD)/plants.txt) plants fail their runs"
