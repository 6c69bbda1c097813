# Derivative's synthesis command

# The released synthesis script, run with the SDC's parent folder readable
SYNTH_1200 = $(SYNTH_EXE) tools/synth_1200.tcl
SYNTH_1200_SCRIPTS = tools/synth_1200.tcl tools/synth.tcl

# Mutant 92 of sign-off's draw against the frozen track store, behind the lanes' issue rules
D1200_MUTANT_EQUIV_S ?= 600
D1200_MUTANT_EQUIV_SCRIPTS = tools/d1200_mutant_equiv.sh tools/d1200_mutant_synth.tcl tools/d1200_track_store_lanes.sv

.PHONY: d1200-mutant-equiv
d1200-mutant-equiv:
	$(word 1,$(D1200_MUTANT_EQUIV_SCRIPTS)) $(D1200_BUILD)/mutant-equiv/92 $(THREADS) $(D1200_MUTANT_EQUIV_S)
