#!/bin/bash
set -euo pipefail

design=$1
level=$2
results=$3
scan=$4
out=$5
cores=${HANDOFF_CORES:-12-14}
corners="slow typical fast"
modes="func shift"

# INPUTS
for file in "$results/6_final.odb" "$results/6_final.def" "$results/6_final.gds" "$scan"; do
    if [ ! -s "$file" ]; then
        echo "handoff: $level cannot be written, $file is missing or empty"
        exit 1
    fi
done

start=$SECONDS
rm -rf "$out"
mkdir -p "$out/logs"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export HANDOFF_DIR=$out
export HANDOFF_ODB=$results/6_final.odb
export HANDOFF_TECH_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export HANDOFF_RCX_RULES=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

session() {
    local name=$1
    local script=$2
    if ! taskset -c "$cores" openroad -threads 1 -no_init -exit "$script" > "$out/logs/$name.log" 2>&1; then
        echo "handoff: $level $name failed, last lines of logs/$name.log:"
        tail -n 20 "$out/logs/$name.log"
        return 1
    fi
}

# PIN ORDER, SCAN CHAINS AND GDS
python3 scripts/pin_order.py --def "$results/6_final.def" --check doc/link_pin_order.csv
cp doc/link_pin_order.csv "$out/link_pin_order.csv"
cp "$scan" "$out/scan_chains.tsv"
cp "$results/6_final.gds" "$out/$design.gds"

# ABSTRACT, NETLISTS AND CORNERS
# Each corner is extracted and modelled in a session of its own, because with
# several corners loaded the fast view gets the slow corner's clock-to-output.
# The three run side by side with the abstract, each on one thread.
sed '/^set_driving_cell/d' flow/constraints/tarbes_evb.sdc > "$out/logs/timing_model.sdc"
pids=()
session layout flow/handoff_layout.tcl &
pids+=($!)
for corner in $corners; do
    HANDOFF_CORNER=$corner HANDOFF_MODEL_SDC=$out/logs/timing_model.sdc session "$corner" flow/handoff_corner.tcl &
    pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
[ $failed -eq 0 ]

# CONSTRAINTS BY MODE
pids=()
for mode in $modes; do
    HANDOFF_MODE=$mode HANDOFF_SDC=flow/constraints/tarbes_evb.sdc session "sdc_$mode" flow/handoff_sdc.tcl &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
[ $failed -eq 0 ]
grep -h '^handoff:' "$out"/logs/*.log

# CHECKS
views="$design.gds $design.lef $design.v ${design}_pg.v link_pin_order.csv scan_chains.tsv"
libraries=""
for corner in $corners; do
    views="$views ${design}_$corner.lib ${design}_$corner.spef"
    libraries="$libraries $out/${design}_$corner.lib"
done
for mode in $modes; do
    views="$views ${design}_$mode.sdc"
done
for view in $views; do
    if [ ! -s "$out/$view" ]; then
        echo "handoff: $level $view is missing or empty"
        failed=1
    fi
done
[ $failed -eq 0 ]

HANDOFF_DESIGN=$design HANDOFF_LEF=$out/$design.lef HANDOFF_LIBS=$libraries \
    taskset -c "$cores" openroad -no_init -exit flow/handoff_check.tcl > "$out/logs/check.log" 2>&1 || failed=1
if ! grep '^abstract\|^PASS\|^FAIL\|^handoff_check' "$out/logs/check.log"; then
    tail -n 20 "$out/logs/check.log"
fi
[ $failed -eq 0 ]
echo "handoff: $level views in $out, written and checked in $((SECONDS - start)) s"
