#!/bin/bash
# Scan shift simulation of the stitched netlist
set -euo pipefail

usage="usage: scan_sim.sh NETLIST CHAIN_REPORT CELL_MODELS WORK_DIR"
netlist=${1:?$usage}
report=${2:?$usage}
cells=${3:?$usage}
work=${4:?$usage}
simulator=${NETLIST_SIM:?NETLIST_SIM is not set}
chains=8

# Check the inputs
for file in "$netlist" "$report" "$cells"; do
  if [ ! -s "$file" ]; then
    echo "scan-sim: missing input $file" >&2
    exit 1
  fi
done
mkdir -p "$work"

# Read each chain's length from the stitching report
plusargs=()
seen=0
while read -r line; do
  if [[ "$line" =~ ^chain\ ([0-9]+)\ +(clk_[a-z]+)\ +([0-9]+)\ flops ]]; then
    plusargs+=("+chain${BASH_REMATCH[1]}=${BASH_REMATCH[3]}")
    echo "scan-sim: chain ${BASH_REMATCH[1]} on ${BASH_REMATCH[2]}, ${BASH_REMATCH[3]} flops"
    seen=$((seen + 1))
  else
    echo "scan-sim: unparsed line in $report: $line" >&2
    exit 1
  fi
done < "$report"
if [ "$seen" -ne "$chains" ]; then
  echo "scan-sim: $seen chains in $report, $chains expected" >&2
  exit 1
fi

# Shift through every chain, then leave scan mode through the reset sequence
echo "scan-sim: simulating $netlist"
"$(dirname "$0")/run_bench.sh" SCAN "$work/scan_sim.log" \
  $simulator scan_tb +incdir+tests "$cells" macros/*.v "$netlist" tests/scan_tb.sv "${plusargs[@]}"
