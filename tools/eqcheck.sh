#!/usr/bin/env bash
# Netlist equivalence check
set -euo pipefail

if [ $# -ne 6 ]; then
  echo "usage: $0 NETLIST WORK_DIR FILE_LIST HINTS_DIR THREADS WALL_SECONDS" >&2
  exit 2
fi
netlist=$1
work=$2
file_list=$3
hints=$4
threads=$5
wall=$6
: "${LIBERTY:?LIBERTY must list the Liberty files}"
top=vertexer
scan_outputs=scan_out

# Work in the real folder, with the inputs one folder below
# The checker refuses a path through a symbolic link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/verdict.txt"
mkdir "$work/in"

# Copy the netlist without scan outputs and physical cells
echo "eqcheck: copying $netlist"
python3 "$(dirname "$0")/eqcheck_netlist.py" "$netlist" "$work/in/netlist.v" --top "$top" --remove-port "$scan_outputs"

# Write the reference from the RTL
echo "eqcheck: writing the reference from $file_list"
lib_flags=()
for lib in $LIBERTY; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port "$scan_outputs" -f "$file_list" \
  -o "$work/in/reference.v" --findings "$work/in/reference.findings"

# Let an x of the RTL take any value only where the RTL has one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
  echo "eqcheck: the RTL leaves values open, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings" | head -20
fi

# Take the synthesis stages as hints
hint_line=""
if [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/hints"
  hint_line="hints: ['in/hints']"
else
  echo "eqcheck: no hints in $hints, the search runs without them"
fi

# Write the job
# scan_en is held low, so scan flops act as plain flops. With two clocks the pulse rule is off, and the
# crossings between them are judged by the timing and crossing checks instead.
libraries=$(echo $LIBERTY | sed 's/ /, /g')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, axi_clk]
control_rule: off
constants: {scan_en: 0}
$hint_line
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

# Run the check and show its progress; only exit 0 passes
echo "eqcheck: checking with $threads threads, at most $wall s"
cd "$work"
set +e
eqcheck --config job.yaml 2>&1 | tee eqcheck.out | grep --line-buffered 'search is at work'
status=${PIPESTATUS[0]}
set -e
grep -o 'Verdict: .*' eqcheck.out | tee verdict.txt || echo "no verdict, exit $status" | tee verdict.txt
exit $status
