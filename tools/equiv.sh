#!/bin/sh
set -eu
netlist=$1
work=$(realpath -m "$2")

rm -rf "$work"
mkdir -p "$work/inputs"

# REFERENCE
WORK=$work gatesyn tools/equiv.tcl > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# NETLIST
python3 tools/strip_ports.py "$netlist" "$work/inputs/netlist.v" --top "$TOP" --ports $SCAN_OUTPUTS

# JOB
libs=$(sed "s/.*/'&'/" "$work/libraries.txt" | paste -sd, -)
clocks=$(echo $CLOCKS | sed "s/[^ ]*/'&'/g; s/ /, /g")
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$libs]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "constants: {$SCAN_ENABLE: 0}"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_SECONDS"
  echo "report_json: equiv.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

# PROOF
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
