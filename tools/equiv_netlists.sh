#!/bin/sh
set -eu
work=$(realpath -m "$1")
candidate=$2
shift 2

rm -rf "$work"
mkdir -p "$work/inputs"

# INPUTS
cp "$candidate" "$work/inputs/candidate.v"
golden=""
number=0
for netlist in "$@"; do
  cp "$netlist" "$work/inputs/golden_$number.v"
  golden="$golden${golden:+, }'inputs/golden_$number.v'"
  number=$((number + 1))
done

# JOB
# Both sides come from the same layout, so every register is paired by name
# and the proof is strict from the first frame.
libs=$(sed "s/.*/'&'/" "$LIBRARIES" | paste -sd, -)
clocks=$(echo $CLOCKS | sed "s/[^ ]*/'&'/g; s/ /, /g")
{
  echo "input_paths:"
  echo "  - [$golden]"
  echo "  - ['inputs/candidate.v']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$libs]"
  echo "registers: paired"
  echo "mode: strict"
  echo "clock: [$clocks]"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_SECONDS"
  echo "report_json: equiv.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

# PROOF
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep "Verdict:" run.log | tail -1 | sed 's/^.*\] //'
exit $status
