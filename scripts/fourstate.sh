#!/bin/bash
set -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 PLATFORM_DIR OUT_DIR [NETLIST]" >&2
  exit 2
fi

platform=$1
out=$2
netlist=$3
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# DESIGN
# The RTL needs a model only for the clock gate cell. A netlist is read with
# every cell model, and there an unknown select or reset propagates as the
# gates do, without the optimism of an RTL if.
if ! "$root/scripts/cell_models.sh" "$platform" "$out/cells.v"; then
  echo "FOURSTATE FAIL: cell models"
  exit 1
fi
if [ -z "$netlist" ]; then
  mapfile -t design < <(jq -r '.files[]' "$root/design.json")
  design=("${design[@]/#/$root/}")
  label=RTL
elif [ -s "$netlist" ]; then
  design=("$netlist")
  label=$netlist
else
  echo "FOURSTATE FAIL: $netlist is missing"
  exit 1
fi

# BUILD
if ! iverilog -g2012 -gsupported-assertions -I "$root" -s rbi_fourstate_tb -o "$out/fourstate.vvp" \
    "$out/cells.v" "${design[@]}" "$root"/models/*.sv "$root/tb/rbi_fourstate_tb.sv" \
    >"$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects\|sorry: ifnone\|Timing checks are not supported' "$out/compile.log" | head -20
  echo "FOURSTATE FAIL: compile, see $out/compile.log"
  exit 1
fi

# RUNS
echo "FOURSTATE on $label"
failed=0
for reset in core apb both; do
  vvp -n "$out/fourstate.vvp" +reset=$reset >"$out/$reset.log" 2>&1
  status=$?
  grep '^FOURSTATE' "$out/$reset.log"
  if [ $status -ne 0 ] || ! grep -q "^FOURSTATE $reset: pass" "$out/$reset.log"; then
    echo "FOURSTATE $reset: FAIL (exit $status), see $out/$reset.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FOURSTATE FAIL"
  exit 1
fi
echo "FOURSTATE PASS"
