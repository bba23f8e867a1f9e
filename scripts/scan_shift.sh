#!/bin/bash
set -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 PLATFORM_DIR SCAN_DIR [NETLIST]" >&2
  exit 2
fi

platform=$1
scan=$2
netlist=${3:-$scan/rbi_shift.v}
root=$(cd "$(dirname "$0")/.." && pwd)

for file in "$scan/chains.txt" "$netlist"; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL: $file is missing"
    exit 1
  fi
done

# CELL MODELS
models=$scan/cells.v
if ! "$root/scripts/cell_models.sh" "$platform" "$models"; then
  echo "SCAN SHIFT FAIL: cell models"
  exit 1
fi

# BUILD
chains=$(grep -vc '^#' "$scan/chains.txt")
if ! iverilog -g2012 -I "$root" -s rbi_scan_shift_tb -P rbi_scan_shift_tb.CHAINS="$chains" -o "$scan/shift.vvp" \
    "$models" "$netlist" "$root"/models/*.sv "$root/tb/rbi_scan_shift_tb.sv" >"$scan/compile.log" 2>&1; then
  grep -v 'sorry: ifnone\|Timing checks are not supported' "$scan/compile.log" | head -20
  echo "SCAN SHIFT FAIL: compile, see $scan/compile.log"
  exit 1
fi

# RUN
vvp -n "$scan/shift.vvp" +chains="$scan/chains.txt" >"$scan/shift.log" 2>&1
status=$?
grep '^SCAN' "$scan/shift.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$scan/shift.log"; then
  echo "SCAN SHIFT FAIL (exit $status), see $scan/shift.log"
  exit 1
fi
