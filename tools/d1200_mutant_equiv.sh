#!/usr/bin/env bash
# Mutant 92 against the frozen track store
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 WORK_DIR THREADS WALL_SECONDS" >&2
  exit 2
fi
work=$1
threads=$2
wall=$3
: "${LIBERTY:?LIBERTY must list the Liberty files}"
top=vtx_track_store_lanes
tools=$(cd "$(dirname "$0")" && pwd)
lanes=$tools/d1200_track_store_lanes.sv
units="rtl/vtx_clock_gate.sv rtl/vtx_sram_1p_256x128.sv"
frozen=d1200/rtl/vtx_track_store.sv
text="above_limit = ahead > -10'sd9;"
planted="above_limit = 1'b1;"

# Work in the real folder, with the inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/verdict.txt"
mkdir -p "$work/in/mutant"

# Plant the mutant in a copy, refusing a text that is not found exactly once
echo "d1200-mutant-equiv: planting mutant 92 in a copy of $frozen"
count=$(grep -cF "$text" "$frozen" || true)
if [ "$count" != 1 ]; then
  echo "d1200-mutant-equiv: '$text' found $count times in $frozen"
  exit 4
fi
python3 -c 'import sys; s = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(s.replace(sys.argv[3], sys.argv[4]))' \
  "$frozen" "$work/in/mutant/vtx_track_store.sv" "$text" "$planted"

# Write the reference from the frozen RTL and build the mutant
echo "d1200-mutant-equiv: writing the frozen reference"
lib_flags=()
for lib in $LIBERTY; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_flags[@]}" -o "$work/in/frozen.v" --findings "$work/in/frozen.findings" \
  $units $frozen "$lanes" > "$work/ref.log" 2>&1
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/frozen.findings"; then
  golden_x=dont_care
fi
echo "d1200-mutant-equiv: building the mutant"
gatesyn "$tools/d1200_mutant_synth.tcl" "$work/in/mutant" $top $units "$work/in/mutant/vtx_track_store.sv" "$lanes" \
  > "$work/synth.log" 2>&1

# Compare both from the reset, registers that no reset sets powering up alike
libraries=$(echo $LIBERTY | sed 's/ /, /g')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/frozen.v', 'in/frozen.v.boxes']
  - ['in/mutant/netlist.v', 'in/frozen.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$libraries]
mode: reset
reset: {rst: 1}
reset_cycles: 1
unset_registers: coupled
golden_x: $golden_x
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
hints: ['in/mutant/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

# Run the check; only exit 0 passes
echo "d1200-mutant-equiv: checking with $threads threads, at most $wall s"
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -o 'Verdict: .*' eqcheck.out | tee verdict.txt || echo "no verdict, exit $status" | tee verdict.txt
exit $status
