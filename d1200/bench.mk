# Testbenches of the 1.2 GHz derivative
# The released testbenches run on the derivative through the handshake
# patch, which make applies to copies in $(D1200_TB). The lane testbench and
# the gating checks are the derivative's own.

D1200_TB := $(D1200_BUILD)/tb
D1200_TB_PATCHES := $(sort $(wildcard d1200/tb/*.patch))
D1200_TB_RELEASED := tb/vertexer_tb.sv tb/vertexer_case_tb.sv tb/vertexer_seed_tb.sv tb/reset_tb.sv tb/scan_shift_tb.sv
D1200_TB_COPIES := $(addprefix $(D1200_TB)/,$(notdir $(D1200_TB_RELEASED)))
D1200_LANE_TB := d1200/tb/vertexer_lane_tb.sv
D1200_GATING := d1200/tb/vertexer_gating.sv
D1200_FORWARDING := d1200/tb/vertexer_forwarding.sv
D1200_BOUND_CHECKS := $(D1200_GATING) $(D1200_FORWARDING)
D1200_MODELS = sim/macros/*.v sim/cells/*.v
D1200_PERIOD_NS := 0.833

.PHONY: d1200-tb d1200-bench d1200-sim d1200-gating-bad d1200-mutant-plants d1200-reset-sim d1200-scan-sim \
  d1200-cases

# Patched copies of the released testbenches
# They are made again whenever a patch or a released testbench changes.
d1200-tb: $(D1200_TB)/source.sha256

$(D1200_BUILD)/stamps/testbench.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(D1200_TB_PATCHES) $(D1200_TB_RELEASED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "d1200-tb: a patch or a released testbench changed"; fi

$(D1200_TB)/source.sha256: $(D1200_BUILD)/stamps/testbench.sha
	@echo "d1200-tb: patching copies of the released testbenches in $(D1200_TB)"
	@test -n "$(D1200_TB_PATCHES)" || { echo "d1200-tb: no patch in d1200/tb"; exit 1; }
	rm -rf $(D1200_TB)
	mkdir -p $(D1200_TB)
	cp $(D1200_TB_RELEASED) $(D1200_TB)/
	for patch in $(D1200_TB_PATCHES); do patch -d $(D1200_BUILD) -p1 -F 0 --no-backup-if-mismatch -s < $$patch; done
	cd $(D1200_TB) && sha256sum *.sv > source.sha256.new
	mv $(D1200_TB)/source.sha256.new $@

$(D1200_TB_COPIES): $(D1200_TB)/source.sha256 ;

# Runs: every run of the main testbench that the derivative's design lists,
# which are the released ones and ended_first, every released run of the
# case and seed testbenches that the grade's sign-off configuration lists,
# then the lane testbench's own
define D1200_RELEASED_RUNS
import json, tomllib
bench = json.load(open("designs/vertexer_1200.json"))["bench"]
runs = [(bench["top"], plusargs) for plusargs in bench["plusargs"]]
for extra in tomllib.load(open("signoff/vertexer_1125.toml", "rb"))["extra_bench"]:
    runs += [(extra["top"], plusargs) for plusargs in extra["plusargs"]]
for top, plusargs in runs:
    print(top, plusargs)
endef
export D1200_RELEASED_RUNS

D1200_LANE_RUNS := reset_hold admission beat_256 short_after_full last_held ended_first reset_core reset_axi \
  seed_min forwarding lead_last stall_latency busy_gap

d1200_run_list = { python3 -c "$$D1200_RELEASED_RUNS"; for test in $(D1200_LANE_RUNS); do \
  echo "vertexer_lane_tb +test=$$test"; done; } > $(1)

d1200_source = $(if $(filter vertexer_lane_tb,$(1)),$(D1200_LANE_TB),$(D1200_TB)/$(1).sv)

# Pass a run on its verdict line and no error line
d1200_passed = grep -qx "BENCH PASS" $(1) && ! grep -q "^BENCH FAIL\|^ERROR\|^%Error" $(1)

# Run every line of a run list, printing each verdict and the figures
# $(1) is the folder of the logs, $(2) the command before the plusargs, in
# which $$top names the testbench, and $(3) the word for the verdicts.
define d1200_run_all
mkdir -p $(1); \
passed=0; failed=0; \
while read -r top plusargs; do \
  name=$$(echo "$$top $$plusargs" | sed -e 's/[^A-Za-z0-9_]\+/_/g'); log=$(1)/$$name.log; \
  if $(2) $$plusargs +period_ns=$(D1200_PERIOD_NS) < /dev/null > $$log 2>&1 && $(call d1200_passed,$$log); then \
    passed=$$((passed + 1)); \
    echo "$(3): $$top $$plusargs passed $$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd, -)"; \
  else \
    failed=$$((failed + 1)); \
    echo "$(3): $$top $$plusargs FAILED, log in $$log"; grep -m3 '^ERROR\|^%Error' $$log | sed 's/^/  /' || true; \
  fi; \
done < $(1)/runs.txt; \
echo "$(3): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# Verilator builds, one for each testbench, on the derivative's RTL
D1200_BENCH := $(D1200_BUILD)/bench
D1200_TOPS := vertexer_tb vertexer_case_tb vertexer_seed_tb vertexer_lane_tb
D1200_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

define d1200_bench_rule
$(D1200_BENCH)/$(1)/bench: $(call d1200_source,$(1)) $(D1200_RTL_LIST) $$(D1200_RTL_FILES)
	@mkdir -p $(D1200_BENCH)
	@echo "d1200-bench: building $(1)"
	$(D1200_VERILATOR) --top-module $(1) -Mdir $(D1200_BENCH)/$(1) -o bench \
	  $(D1200_MODELS) $$(D1200_RTL_FILES) $(call d1200_source,$(1)) > $(D1200_BENCH)/$(1).log 2>&1 \
	  || { tail -20 $(D1200_BENCH)/$(1).log; exit 1; }
endef
$(foreach top,$(D1200_TOPS),$(eval $(call d1200_bench_rule,$(top))))

d1200-bench: $(foreach top,$(D1200_TOPS),$(D1200_BENCH)/$(top)/bench)
	@mkdir -p $(D1200_BENCH)/logs
	@$(call d1200_run_list,$(D1200_BENCH)/logs/runs.txt)
	@$(call d1200_run_all,$(D1200_BENCH)/logs,$(D1200_BENCH)/$$top/bench,d1200-bench)

# The same runs in four states, with the derivative's gating and forwarding checks bound in
D1200_SIM_LOGS := $(D1200_BUILD)/sim

d1200-sim: $(D1200_TB_COPIES)
	@mkdir -p $(D1200_SIM_LOGS)
	@$(call d1200_run_list,$(D1200_SIM_LOGS)/runs.txt)
	@$(call d1200_run_all,$(D1200_SIM_LOGS),$(SIM) $(D1200_MODELS) $(D1200_RTL_FILES) \
	  $$(if [ $$top = vertexer_lane_tb ]; then echo $(D1200_LANE_TB); else echo $(D1200_TB)/$$top.sv; fi) \
	  $(D1200_BOUND_CHECKS) --top $$top,d1200-sim)

# Each duration planted one cycle off must make the gating checks fail
# A limit only allows its clock below it, so the limits are planted one
# short and the exact durations one long. Each plant runs where its step
# shows: a saturated lead in the skew run, events with pairs beyond their
# stored words in the workload run, a row 0 candidate in the jet wrap run,
# and in the admission run a last beat taken as the lanes fall quiet.
D1200_GATING_PLANTS := PEAK_SCAN_CYCLES:1:vertexer_tb:+test=idle \
  ASSOC_PIPELINE_CYCLES:1:vertexer_tb:+test=idle \
  ASSOC_DRAIN_EDGES:-1:vertexer_tb:+test=workload \
  GAP_COUNT_END:-1:vertexer_tb:+test=idle \
  LEAD_LIMIT:-1:vertexer_tb:+test=skew \
  SEARCH_WINDOW_WORDS:1:vertexer_tb:+test=idle \
  SEARCH_FIRST_PICKED_WORD:-1:vertexer_tb:+test=jet_wrap \
  IDLE_SETTLE_CYCLES:-1:vertexer_lane_tb:+test=admission
D1200_GATING_BAD := $(D1200_BUILD)/gating-bad

d1200-gating-bad: $(D1200_TB_COPIES)
	@mkdir -p $(D1200_GATING_BAD)
	@passed=0; \
	for entry in $(D1200_GATING_PLANTS); do \
	  IFS=: read -r plant step top plusargs <<< "$$entry"; \
	  value=$$(sed -n "s/^ *localparam int $$plant = \([0-9]\+\);.*/\1/p" $(D1200_GATING)); \
	  test -n "$$value" || { echo "d1200-gating-bad: no $$plant in $(D1200_GATING)"; exit 1; }; \
	  bad=$(D1200_GATING_BAD)/$$plant.sv; log=$(D1200_GATING_BAD)/$$plant.log; \
	  sed "s/localparam int $$plant = $$value;/localparam int $$plant = $$((value + step));/" $(D1200_GATING) > $$bad; \
	  if cmp -s $$bad $(D1200_GATING); then echo "d1200-gating-bad: $$plant was not moved"; exit 1; fi; \
	  if [ $$top = vertexer_lane_tb ]; then source=$(D1200_LANE_TB); else source=$(D1200_TB)/$$top.sv; fi; \
	  $(SIM) $(D1200_MODELS) $(D1200_RTL_FILES) $$source $$bad --top $$top $$plusargs \
	    +period_ns=$(D1200_PERIOD_NS) < /dev/null > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^ERROR.*gating:' $$log; then \
	    echo "d1200-gating-bad: $$plant at $$((value + step)) in $$top $$plusargs failed: $$(grep -m1 '^ERROR.*gating:' $$log)"; \
	  else \
	    echo "d1200-gating-bad: $$plant at $$((value + step)) in $$top $$plusargs passed, or failed without a gating check, log in $$log"; \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	test $$passed -eq 0 && echo "d1200-gating-bad: every planted duration made the checks fail"

# Survivors of sign-off's mutant draw and open new gates, planted by hand
# Each survivor that a run or a gating check can see is planted in copies of
# the RTL files, and its run must pass on the RTL and fail with the plant in
# four states. A survivor that reaches the pins must fail a check of the
# testbench, run without the gating checks as sign-off runs it, and one that
# changes only clock gates must fail a gating check, as must each clock gate
# that is new in the derivative when it is held open. Each forwarding
# distance of both fills, broken, must fail the forwarding checks in the
# forwarding run. A plant whose text is not found exactly once stops the
# target.
define D1200_MUTANT_PLANTS
import os, sys

out = sys.argv[1]
sources = sys.argv[2:]

# Survivor 99 takes lane 0's lead permission at an event's end from the
# pending flag alone. The lead permission now has one term for a beat that
# the lane takes and one for a beat that it refuses, and the plant cuts both.
survivor_99 = [("d1200/rtl/vtx_event_ctrl.sv", f"permit_{step} = ~pending[lane] | beats_fits[{index}];",
                f"permit_{step} = ~pending[lane] | (beats_fits[{index}] & (lane != 0));")
               for step, index in (("idle", "{1'b0, beat_taken}"), ("taken", "{1'b0, beat_taken} + 2'd1"))]

# number in the draw or gate, check, testbench, plusargs, and the edits as (file, text, planted text)
plants = [
    ("99", "bench", "vertexer_lane_tb", "+test=ended_first", survivor_99),
    ("99-main", "bench", "vertexer_tb", "+test=ended_first", survivor_99),
    ("13", "gating", "vertexer_tb", "+test=idle",
     [("rtl/vtx_sram_2p_64x64.sv", "module vtx_sram_2p_64x64 (",
       "module vtx_sram_2p_64x64 #(parameter bit HELD_OPEN = 0) ("),
      ("rtl/vtx_sram_2p_64x64.sv", ".enable      (rd_en | wr_en | rst),",
       ".enable      (rd_en | wr_en | (rst | HELD_OPEN)),"),
      ("d1200/rtl/vtx_hist_fill.sv", "vtx_sram_2p_64x64 u_hist_l1_b (",
       "vtx_sram_2p_64x64 #(.HELD_OPEN(1)) u_hist_l1_b (")]),
    ("91", "gating", "vertexer_tb", "+test=idle",
     [("d1200/rtl/vtx_peak_scan.sv", "unit_busy <= start | feed_active | sum_valid | hist_valid",
       "unit_busy <= 1'b1 | hist_valid")]),
    ("105", "gating", "vertexer_lane_tb", "+test=reset_hold",
     [("d1200/rtl/vtx_jet_search.sv", ".enable      (rst | row_set_l0 | row_set_l1 | row_clear),",
       ".enable      ((rst & (copy != 0)) | row_set_l0 | row_set_l1 | row_clear),")]),
    ("100", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_jet_search.sv", "cell_zero <= part_zero;", "cell_zero <= 1'b0;")]),
    ("109", "gating", "vertexer_tb", "+test=idle",
     [("d1200/rtl/vtx_hist_fill.sv", "assign mem_rd_en[copy] = fill_read || scan_read_early;",
       "assign mem_rd_en[copy] = (fill_read || (copy == 1 && LANE == 1)) || scan_read_early;")]),
    ("16", "gating", "vertexer_tb", "+test=partial",
     [("d1200/rtl/vtx_jet_fill.sv", "fill_idle <= !upd_valid && !read_valid && !merge_valid;",
       "fill_idle <= !upd_valid && (!read_valid || LANE == 1) && !merge_valid;")]),
    ("24", "gating", "vertexer_tb", "+test=idle",
     [("d1200/rtl/vtx_event_ctrl.sv", "peak_busy <= (peak_busy & ~peak_done) | peak_go;",
       "peak_busy <= (peak_busy & 1'b0) | peak_go;")]),
    ("101", "gating", "vertexer_tb", "+test=reset_idle",
     [("d1200/rtl/vtx_track_store.sv", ".enable      (track_write[lane] & (track_write_ptr == 3'(slot))),",
       ".enable      ((track_write[lane] | (lane == 0 && slot == 7)) & (track_write_ptr == 3'(slot))),")]),
    ("seed-min-open", "gating", "vertexer_seed_tb", "+test=bytes",
     [("d1200/rtl/vtx_axi_regs.sv", ".enable      (axi_rst | (write_now & write_word == SEED_MIN_WORD & write_strobe[0])),",
       ".enable      (1'b1),")]),
]

# each clock gate that is new in the derivative, held open against its own rule
gate = ".enable      ("
plants += [
    ("taken-open", "gating", "vertexer_lane_tb", "+test=last_held",
     [("d1200/rtl/vtx_lane_in.sv", gate + "rst | ready_q | taken),", gate + "1'b1),")]),
    ("ahead-open", "gating", "vertexer_tb", "+test=idle",
     [("d1200/rtl/vtx_event_ctrl.sv", gate + "lead_enable | admission_enable),", gate + "1'b1),")]),
    ("sent-high-open", "gating", "vertexer_tb", "+test=idle",
     [("d1200/rtl/vtx_event_ctrl.sv", gate + "rst | (&sent_low)),", gate + "1'b1),")]),
    ("number-high-open", "gating", "vertexer_tb", "+test=idle",
     [("d1200/rtl/vtx_record.sv", gate + "rst | (form & (&number_low))),", gate + "1'b1),")]),
    ("threshold-copy-open", "gating", "vertexer_tb", "+test=idle",
     [("d1200/rtl/vtx_record.sv", gate + "rst | (seed_min_copy != seed_min)),", gate + "1'b1),")]),
    ("held-write-open", "gating", "vertexer_tb", "+test=idle",
     [("d1200/rtl/vtx_jet_search.sv",
       gate + "rst | (|row_write_l0) | (|row_write_l1) | (|write_held_l0) | (|write_held_l1)),", gate + "1'b1),")]),
    ("hist-read-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_hist_fill.sv", gate + "upd_valid),", gate + "1'b1),")]),
    ("hist-stored-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_hist_fill.sv", gate + "read_valid & ~read_forward),", gate + "1'b1),")]),
    ("hist-scan-flag-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_hist_fill.sv", gate + "rst | scan_rd_en | fill_write),", gate + "1'b1),")]),
    ("jet-read-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_jet_fill.sv", gate + "upd_valid),", gate + "1'b1),")]),
    ("jet-stored-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_jet_fill.sv", gate + "read_valid & ~read_forward),", gate + "1'b1),")]),
    ("jet-scan-sel-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_jet_fill.sv", gate + "scan_rd_en),", gate + "1'b1),")]),
    ("window-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_peak_scan.sv", gate + "hist_valid & ~(window_zero & hist_zero & previous_zero)),", gate + "1'b1),")]),
    ("bin-previous-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_peak_scan.sv", gate + "hist_valid & ~(bin_previous_zero & bin_previous_cleared)),", gate + "1'b1),")]),
    ("key-flag-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_peak_scan.sv", gate + "window_valid),", gate + "1'b1),")]),
    ("part-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_jet_search.sv", gate + "sum_valid & ~(read_zero & part_zero)),", gate + "1'b1),")]),
    ("reach-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_assoc.sv", gate + "field_pass[lane]),", gate + "1'b1),")]),
    ("reach-control-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_assoc.sv", gate + "rst | field_valid | reach_valid),", gate + "1'b1),")]),
    ("clear-open", "gating", "vertexer_tb", "+test=workload",
     [("d1200/rtl/vtx_assoc.sv", gate + "rst | start | clear[0]),", gate + "1'b1),")]),
    ("output-open", "gating", "vertexer_tb", "+test=backpressure",
     [("d1200/rtl/vtx_record.sv", gate + "output_load),", gate + "1'b1),")]),
]

# each forwarding distance of both fills broken, caught by the forwarding checks
# Distances 1 to 3 lose their hit, so the word is read from a copy that does
# not hold it yet. At distance 4 the histogram writes the other copy and the
# map reads the word of the next phi bin.
hit_read = "assign hit_read = read_valid && read_addr == upd_addr && read_sel == upd_sel;"
hit_merge = "assign hit_merge = merge_valid && merge_addr == upd_addr && merge_sel == upd_sel;"
hit_write = "assign hit_write = write_valid && write_addr == upd_addr && write_sel == upd_sel;"
for fill, path in (("hist", "d1200/rtl/vtx_hist_fill.sv"), ("jet", "d1200/rtl/vtx_jet_fill.sv")):
    for distance, text in enumerate((hit_read, hit_merge, hit_write), 1):
        plants.append((f"{fill}-distance-{distance}", "forwarding", "vertexer_lane_tb", "+test=forwarding",
                       [(path, text, text.split("=")[0] + "= 1'b0;")]))
plants += [
    ("hist-distance-4", "forwarding", "vertexer_lane_tb", "+test=forwarding",
     [("d1200/rtl/vtx_hist_fill.sv", "write_copy <= {merge_valid & merge_sel, merge_valid & ~merge_sel};",
       "write_copy <= {merge_valid & ~merge_sel, merge_valid & merge_sel};")]),
    ("jet-distance-4", "forwarding", "vertexer_lane_tb", "+test=forwarding",
     [("d1200/rtl/vtx_jet_fill.sv", "assign mem_rd_addr[copy] = scan_read ? scan_rd_addr : upd_addr;",
       "assign mem_rd_addr[copy] = scan_read ? scan_rd_addr : (upd_addr ^ 7'd4);")]),
]

# write the planted copies and each plant's file list
for number, check, top, plusargs, edits in plants:
    folder = os.path.join(out, number)
    os.makedirs(folder, exist_ok=True)
    changed = {}
    for path, text, planted in edits:
        if path not in sources:
            sys.exit(f"d1200-mutant-plants: {path} of mutant {number} is not an RTL file of the derivative")
        source = changed.get(path) or open(path).read()
        if source.count(text) != 1:
            sys.exit(f"d1200-mutant-plants: mutant {number}: '{text}' found {source.count(text)} times in {path}")
        changed[path] = source.replace(text, planted)
    for path, source in changed.items():
        with open(os.path.join(folder, os.path.basename(path)), "w") as planted_file:
            planted_file.write(source)
    with open(os.path.join(folder, "files.txt"), "w") as file_list:
        for path in sources:
            file_list.write((os.path.join(folder, os.path.basename(path)) if path in changed else path) + "\n")
    print(number, check, top, plusargs)
endef
export D1200_MUTANT_PLANTS

D1200_PLANTS := $(D1200_BUILD)/mutant-plants

d1200-mutant-plants: $(D1200_TB_COPIES)
	@rm -rf $(D1200_PLANTS)
	@mkdir -p $(D1200_PLANTS)
	@python3 -c "$$D1200_MUTANT_PLANTS" $(D1200_PLANTS) $(D1200_RTL_FILES) > $(D1200_PLANTS)/plants.txt
	@missed=0; \
	while read -r number check top plusargs; do \
	  if [ $$top = vertexer_lane_tb ]; then source=$(D1200_LANE_TB); else source=$(D1200_TB)/$$top.sv; fi; \
	  if [ $$check = gating ]; then gating=$(D1200_GATING); pattern='^ERROR.*gating:'; \
	  elif [ $$check = forwarding ]; then gating=$(D1200_FORWARDING); pattern='^ERROR.*forwarding:'; \
	  else gating=; pattern='^ERROR'; fi; \
	  for rtl in committed planted; do \
	    log=$(D1200_PLANTS)/$$number/$$rtl.log; \
	    if [ $$rtl = committed ]; then files="$(D1200_RTL_FILES)"; else files=$$(cat $(D1200_PLANTS)/$$number/files.txt); fi; \
	    $(SIM) $(D1200_MODELS) $$files $$source $$gating --top $$top $$plusargs \
	      +period_ns=$(D1200_PERIOD_NS) < /dev/null > $$log 2>&1 && status=0 || status=$$?; \
	    if $(call d1200_passed,$$log); then passed=$$status; else passed=1; fi; \
	    if [ $$rtl = committed ] && [ $$passed -ne 0 ]; then \
	      echo "d1200-mutant-plants: $$top $$plusargs fails on the committed RTL, log in $$log"; \
	      missed=$$((missed + 1)); \
	    elif [ $$rtl = planted ] && [ $$passed -ne 0 ] && grep -q "$$pattern" $$log; then \
	      echo "d1200-mutant-plants: plant $$number failed $$top $$plusargs: $$(grep -m1 "$$pattern" $$log)"; \
	    elif [ $$rtl = planted ]; then \
	      echo "d1200-mutant-plants: plant $$number passed $$top $$plusargs, or failed without a $$check check, log in $$log"; \
	      missed=$$((missed + 1)); \
	    fi; \
	  done; \
	done < $(D1200_PLANTS)/plants.txt; \
	test $$missed -eq 0 && echo "d1200-mutant-plants: $$(wc -l < $(D1200_PLANTS)/plants.txt) plants fail their runs"

# Netlist simulations through the patch
# The released scripts take their testbench from tb/ beside them, so they
# run from a folder that links them with the patched copies.
D1200_NETLIST_ROOT = $(D1200_BUILD)/netlist-sim
D1200_CHECKS = $(abspath $(D1200_BUILD))/checks
D1200_CHAIN_REPORT ?= $(wildcard $(dir $(NETLIST))reports/scan_chains.txt)
D1200_NEW_OUTPUTS := lane0_last_ready lane1_last_ready

$(D1200_NETLIST_ROOT)/scripts/gate_netlist.py: $(D1200_TB)/source.sha256
	@mkdir -p $(D1200_NETLIST_ROOT)/scripts
	ln -sfn $(abspath $(D1200_TB)) $(D1200_NETLIST_ROOT)/tb
	ln -sfn $(CURDIR)/sim $(D1200_NETLIST_ROOT)/sim
	for script in reset_sim scan_shift_sim gate_netlist.py; do \
	  ln -sfn $(CURDIR)/scripts/$$script $(D1200_NETLIST_ROOT)/scripts/$$script; \
	done

d1200-reset-sim: $(D1200_NETLIST_ROOT)/scripts/gate_netlist.py
	@test -f "$(NETLIST)" || { echo "d1200-reset-sim: give NETLIST= a netlist of the derivative"; exit 1; }
	@work=$(D1200_CHECKS)/reset/$(CHECK_NAME); mkdir -p $$work; \
	SIM_GATES='$(SIM_GATES)' $(D1200_NETLIST_ROOT)/scripts/reset_sim $(abspath $(NETLIST)) --work $$work \
	  > $$work.log 2>&1 && status=0 || status=1; \
	cat $$work.log; \
	verdict=$$(tail -1 $$work.log); \
	if echo "$$verdict" | grep -qx '[0-9]\+ passed, [0-9]\+ failed'; then \
	  set -- $$verdict; passed=$$1; failed=$$3; \
	else \
	  echo "reset: no verdict from the released script"; passed=0; failed=1; \
	fi; \
	for output in $(D1200_NEW_OUTPUTS); do \
	  line=$$(grep "^RESET output $$output " $$work/sim.log || true); \
	  set -- $$line; \
	  if [ -z "$$line" ]; then \
	    echo "reset: $$output: FAIL no result"; failed=$$((failed + 1)); \
	  elif [ "$${11}" != 0 ] || [ "$$9" = 0 ]; then \
	    echo "reset: $$output: FAIL unknown in $${11} of $$9 cycles, first after edge $${13}"; failed=$$((failed + 1)); \
	  else \
	    echo "reset: $$output: known from edge $$7, $$9 cycles checked, ends at $${15}: pass"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "d1200-reset-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$status -eq 0

d1200-scan-sim: $(D1200_NETLIST_ROOT)/scripts/gate_netlist.py
	@test -f "$(NETLIST)" || { echo "d1200-scan-sim: give NETLIST= a netlist of the derivative"; exit 1; }
	SIM_GATES='$(SIM_GATES)' $(D1200_NETLIST_ROOT)/scripts/scan_shift_sim $(abspath $(NETLIST)) \
	  $(if $(D1200_CHAIN_REPORT),--chains $(abspath $(D1200_CHAIN_REPORT))) --work $(D1200_CHECKS)/scan_shift/$(CHECK_NAME)

# The lane cases, written again from release 1.2's model, must equal the committed ones
d1200-cases: eco1-source
	rm -rf $(D1200_BUILD)/cases
	mkdir -p $(D1200_BUILD)/cases
	python3 d1200/make_cases.py --model $(D1200_MODEL_SOURCE) --out $(D1200_BUILD)/cases
	@for folder in $(D1200_BUILD)/cases/*; do \
	  diff -r -q $$folder tests/cases/$$(basename $$folder) || { echo "d1200-cases: $$(basename $$folder) differs"; exit 1; }; \
	done
	@echo "d1200-cases: $$(ls $(D1200_BUILD)/cases | wc -l) cases written again byte for byte"

# Reset structure: rst_n reaches the core through one first stage
# The RTL is flattened with the clock gate and memories as library cells.
# Each bad input in tests/cases/reset_structure is a patch on copies of the
# derivative's RTL whose header names the rules that must fail.
D1200_RESET_STRUCTURE := $(D1200_BUILD)/reset-structure
D1200_RESET_LIBERTY = $(filter %/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(addprefix %/,$(addsuffix .lib,$(MEMORIES))), \
  $(LIBERTY))
D1200_RESET_CHECK = python3 d1200/reset_structure.py $(addprefix --liberty ,$(D1200_RESET_LIBERTY))
D1200_RESET_BAD := $(sort $(wildcard tests/cases/reset_structure/*.patch))

.PHONY: d1200-reset-structure d1200-reset-structure-bad

d1200-reset-structure:
	@test -n "$(D1200_RESET_LIBERTY)" || { echo "d1200-reset-structure: no library of the clock gate"; exit 1; }
	$(D1200_RESET_CHECK) $(D1200_RTL_FILES) --work $(D1200_RESET_STRUCTURE)/rtl

d1200-reset-structure-bad:
	@test -n "$(D1200_RESET_BAD)" || { echo "d1200-reset-structure-bad: no bad input in tests/cases/reset_structure"; exit 1; }
	@missed=0; \
	for bad in $(D1200_RESET_BAD); do \
	  name=$$(basename $$bad .patch); work=$(D1200_RESET_STRUCTURE)/$$name; log=$$work.log; \
	  rules=$$(sed -n 's/^Must fail: //p' $$bad); \
	  test -n "$$rules" || { echo "d1200-reset-structure-bad: $$bad names no rule"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work/d1200; cp -r d1200/rtl $$work/d1200/; \
	  patch -d $$work -p1 -F 0 --no-backup-if-mismatch -s < $$bad \
	    || { echo "d1200-reset-structure-bad: $$bad does not apply"; exit 1; }; \
	  files=$$(for file in $(D1200_RTL_FILES); do echo $$file | sed "s|^d1200/rtl/|$$work/d1200/rtl/|"; done); \
	  $(D1200_RESET_CHECK) $$files --work $$work/check > $$log 2>&1 && status=0 || status=$$?; \
	  absent=$$(echo "$$rules" | tr ',' '\n' | sed 's/^ *//' | while read -r rule; do \
	    grep -q "^reset structure: $$rule: FAIL" $$log || echo "$$rule"; done | paste -sd, -); \
	  if [ $$status -eq 1 ] && [ -z "$$absent" ]; then \
	    echo "d1200-reset-structure-bad: $$name failed $$(grep -c ': FAIL' $$log) rules as it must, $$(grep -m1 ': FAIL' $$log)"; \
	  else \
	    echo "d1200-reset-structure-bad: $$name ended with status $$status, rules not failed: $${absent:-none}, log in $$log"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	test $$missed -eq 0 && echo "d1200-reset-structure-bad: every bad input made the check fail"
