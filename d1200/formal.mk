# Property proof of mutant 92 of the track store
# The mutant and a planted fault are written from the committed track store
# by exact text replacement into the build folder, and SymbiYosys proves the
# mutant equal to the frozen store behind the real lanes. Every task of the
# proof must end PASS, and the planted fault must make the proof fail.

D1200_FORMAL = $(D1200_BUILD)/formal
D1200_FORMAL_SBY := d1200/formal/mutant_92.sby
D1200_FORMAL_SOURCES := rtl/vtx_clock_gate.sv sim/cells/ICGx1_ASAP7_75t_R.v rtl/vtx_sram_1p_256x128.sv \
  d1200/rtl/vtx_lane_in.sv d1200/rtl/vtx_track_store.sv d1200/formal/fakeram_256x128.sv d1200/formal/clock_alternates.v d1200/formal/mutant_92.sv
D1200_FORMAL_TIMEOUT ?= 1800

# Copy the sources and write the changed store as vtx_track_store_mutant.
# A text that is not found exactly once stops the target.
define D1200_FORMAL_PLANT
import sys

source, out, planted = sys.argv[1:]
changed = open(source).read()
for text, new in (("above_limit = ahead > -10'sd9;", planted), ("module vtx_track_store (", "module vtx_track_store_mutant (")):
    if changed.count(text) != 1:
        sys.exit(f"d1200-mutant-92: '{text}' found {changed.count(text)} times in {source}")
    changed = changed.replace(text, new)
open(out, "w").write(changed)
print(f"d1200-mutant-92: wrote {out} with '{planted}'")
endef
export D1200_FORMAL_PLANT

# drop one line of the wrapper, found exactly once
define D1200_FORMAL_DROP
import sys

path, text = sys.argv[1:]
lines = open(path).read().splitlines(keepends=True)
found = [line for line in lines if line.strip() == text]
if len(found) != 1:
    sys.exit(f"d1200-mutant-92: '{text}' found {len(found)} times in {path}")
open(path, "w").write("".join(line for line in lines if line.strip() != text))
print(f"d1200-mutant-92: dropped '{text}' from {path}")
endef
export D1200_FORMAL_DROP

# $(1) folder, $(2) planted text, $(3) tasks, $(4) wrapper line to drop
define d1200_formal_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(D1200_FORMAL_SOURCES) $(D1200_FORMAL_SBY) $(1)/
	@python3 -c "$$D1200_FORMAL_PLANT" d1200/rtl/vtx_track_store.sv $(1)/vtx_track_store_mutant.sv "$(2)"
	$(if $(4),@python3 -c "$$D1200_FORMAL_DROP" $(1)/mutant_92.sv "$(4)")
	@sed -i 's/^multiclock on$$/&\ntimeout $(D1200_FORMAL_TIMEOUT)/' $(1)/mutant_92.sby
	@echo "d1200-mutant-92: running tasks $(3) in $(1)"
	@start=$$(date +%s); cd $(1) && { sby -j 4 -f mutant_92.sby $(3) > sby.log 2>&1 || true; }; \
	  echo "d1200-mutant-92: sby ran $$(( $$(date +%s) - start )) s, log in $(1)/sby.log"
	@for task in $(3); do \
	  status=$$(cat $(1)/mutant_92_$$task/status 2>/dev/null || echo "NONE no status"); \
	  echo "d1200-mutant-92: task $$task: $$status"; \
	  echo "$$task $$status" >> $(1)/verdicts.txt; \
	done
	@grep -h 'summary: .*returned\|summary: .*failed assertion\|DONE' $(1)/sby.log | sed 's/^/  /'
endef

.PHONY: d1200-mutant-92-proof d1200-mutant-92-proof-bad

d1200-mutant-92-proof:
	$(call d1200_formal_run,$(D1200_FORMAL)/proof,above_limit = 1'b1;,invariant equal reach)
	@test $$(grep -c ' PASS' $(D1200_FORMAL)/proof/verdicts.txt) -eq 3 \
	  && echo "d1200-mutant-92-proof: every task passed" \
	  || { echo "d1200-mutant-92-proof: not proved, log in $(D1200_FORMAL)/proof/sby.log"; exit 1; }

# The skew limit stuck at 0 changes space_l1 while lane 1 runs, so the
# proof must fail on it with a counterexample. The mutant itself must fail
# the induction once the skew's lower limit is left out of the invariant.
D1200_FORMAL_LIMIT := assert (!(ahead < -10'sd8) || issued_last[0] || issued_last[1]);

d1200-mutant-92-proof-bad:
	$(call d1200_formal_run,$(D1200_FORMAL)/bad,above_limit = 1'b0;,equal)
	$(call d1200_formal_run,$(D1200_FORMAL)/bad-limit,above_limit = 1'b1;,equal,$(D1200_FORMAL_LIMIT))
	@failed=0; \
	if grep -q '^equal FAIL' $(D1200_FORMAL)/bad/verdicts.txt; then \
	  echo "d1200-mutant-92-proof-bad: the planted fault fails the proof, trace in $(D1200_FORMAL)/bad/mutant_92_equal/engine_0"; \
	else \
	  echo "d1200-mutant-92-proof-bad: the planted fault did not fail the proof, log in $(D1200_FORMAL)/bad/sby.log"; failed=1; \
	fi; \
	if grep -q '^equal UNKNOWN' $(D1200_FORMAL)/bad-limit/verdicts.txt \
	  && grep -q 'returned FAIL for induction' $(D1200_FORMAL)/bad-limit/sby.log; then \
	  echo "d1200-mutant-92-proof-bad: without the lower limit the induction fails, trace in $(D1200_FORMAL)/bad-limit/mutant_92_equal/engine_0"; \
	else \
	  echo "d1200-mutant-92-proof-bad: without the lower limit the proof did not fail its induction, log in $(D1200_FORMAL)/bad-limit/sby.log"; failed=1; \
	fi; \
	test $$failed -eq 0
