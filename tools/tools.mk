# Tool commands

# Pin the thread count of every tool run
THREADS ?= 8

# Name the four tools
SYNTH_EXE := gatesyn
PNR_EXE := laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# Print their versions into stage hashes
TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(SIM_EXE) --version; $(EQUIV_EXE) --version

# Synthesis: OUT_DIR FILE_LIST SDC THREADS SLVT_LIMIT, with LIBERTY in the environment
SYNTH = $(SYNTH_EXE) tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl

# Layout: a Tcl script, run to its end
PNR = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# Layout estimates: sourced by the back-end stages after the wire values
FLOW_ESTIMATE = tools/estimate.tcl
export FLOW_ESTIMATE

# Layout ECO: the router's own repair options, which the ECO stage sources
FLOW_ECO_HOOK = tools/pnr_eco.tcl
export FLOW_ECO_HOOK

# Simulation: compile and run at once, in four states
SIM = $(SIM_EXE) sim

# Gate-level simulation: kit cell models without their timing blocks
SIM_GATES = $(SIM) -nospecify --threads $(THREADS)

# Activity of a simulation: every signal dumped into the VCD file that follows,
# or the activity of {scope} from tick {start} to tick {end} in the SAIF {file},
# which ends the run at {end}
SIM_DUMP = -vcd
SIM_ACTIVITY = --activity {file} --activity-scope {scope} --activity-from {start} -timeout {end}

# Equivalence: NETLIST WORK_DIR FILE_LIST HINTS_DIR THREADS WALL_SECONDS, with LIBERTY in the environment
EQUIV = tools/eqcheck.sh
EQUIV_SCRIPTS = tools/eqcheck.sh tools/eqcheck_netlist.py
EQUIV_WALL_S ?= 1800
