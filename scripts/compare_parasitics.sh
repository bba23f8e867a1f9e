#!/bin/sh
# Usage: scripts/compare_parasitics.sh RUN OUT
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
run=${1:-r4}
out=${2:-$root/build/est-h3}
export RBI_RESULTS=$root/build/flow/results/asap7/rbi/$run
export RBI_SIGNOFF=$root/build/signoff
export RBI_PLATFORM=$root/build/platform/asap7
export RBI_SDC=$root/constraints/func.sdc
export RBI_SPEF=$RBI_SIGNOFF/parasitics/SS.spef

for stage in grt final; do
    for corner in slow fast; do
        RBI_STAGE=$stage RBI_CORNER=$corner RBI_OUT=$out/$stage-$corner \
            openroad -no_splash -no_init -threads 1 -exit $root/scripts/compare_parasitics.tcl \
            > $out/$stage-$corner.log 2>&1 &
    done
done
wait

python3 $root/scripts/compare_parasitics.py $RBI_RESULTS/6_final.def $RBI_SPEF $out/grt-slow/estimate.spef \
    $out/grt-slow/wire_length.csv $RBI_PLATFORM/setRC.tcl $out
