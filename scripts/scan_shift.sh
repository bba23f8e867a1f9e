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
# Each netlist's build and log are named after it, so that the shift cone
# and the full netlist can be run from one trace.
run=$scan/$(basename "$netlist" .v)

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
if ! iverilog -g2012 -I "$root" -s rbi_scan_shift_tb -P rbi_scan_shift_tb.CHAINS="$chains" -o "$run.vvp" \
    "$models" "$netlist" "$root"/models/*.sv "$root/tb/rbi_scan_shift_tb.sv" >"$run.compile.log" 2>&1; then
  grep -v 'sorry: ifnone\|Timing checks are not supported' "$run.compile.log" | head -20
  echo "SCAN SHIFT FAIL: compile of $netlist, see $run.compile.log"
  exit 1
fi

# RUN
# The run is zero-delay except for the 50 ps on flop and latch outputs, so
# every flop sees a clock edge at the same time however many clock tree
# buffers and gates stand in front of it, and captures before any output
# moves. Unit delays would turn the tree's depth into skew, and SDF is not
# needed because hold on the shift paths is timed in sign-off.
echo "SCAN netlist $netlist"
vvp -n "$run.vvp" +chains="$scan/chains.txt" >"$run.log" 2>&1
status=$?
grep '^SCAN' "$run.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$run.log"; then
  echo "SCAN SHIFT FAIL (exit $status), see $run.log"
  exit 1
fi
