# Derivative's synthesis command

# The released synthesis script, run with the SDC's parent folder readable
SYNTH_1200 = $(SYNTH_EXE) tools/synth_1200.tcl
SYNTH_1200_SCRIPTS = tools/synth_1200.tcl tools/synth.tcl
