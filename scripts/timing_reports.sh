#!/bin/bash
# Own timing reports on the routed database, one corner a session.
set -euo pipefail
cd "$(dirname "$0")/.."

results=${RESULTS:-build/tarbes_evb/results/ihp-sg13g2/tarbes_evb/base}
odb=${1:-$results/6_final.odb}
spef=${2:-$results/6_final.spef}
out=${3:-build/reports}
# registers on port paths must lie this close to the mean clock arrival
window=${PORT_WINDOW:-0.5}
mkdir -p "$out"
for file in "$odb" "$spef"; do
    [ -f "$file" ] || { echo "TIMING REPORTS FAIL: no $file"; exit 1; }
done

status=0
for corner in slow typ fast; do
    report=$out/timing_$corner.txt
    rm -f "$report"

    # The capacitance is read 12% over the extracted value at the slow corner and
    # 12% under it at the fast corner, as flow/route_extract.tcl does.
    scale=$(case $corner in slow) echo 1.12;; typ) echo 1;; fast) echo 0.88;; esac)
    corner_spef=$out/parasitics_$corner.spef
    sed -e "0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $scale PF/" "$spef" > "$corner_spef"

    if ! ODB=$odb SPEF=$corner_spef CORNER=$corner SIGNOFF_MODE=func SDC=flow/constraints/tarbes_evb.sdc REPORT=$report \
            PORT_WINDOW=$window openroad -exit -no_init -threads 2 scripts/timing_reports.tcl > "$out/timing_$corner.log" 2>&1; then
        tail -5 "$out/timing_$corner.log"
        status=1
    fi
    rm -f "$corner_spef"

    # every section must be there
    for section in setup_wns hold_wns sram_a_hold tready_setup "port_registers core_clk" "port_registers link_clk" \
            port_registers_outside; do
        if ! grep -q "^REPORT $section" "$report" 2>/dev/null; then
            echo "TIMING REPORTS FAIL: $corner has no $section"
            status=1
        fi
    done
    [ -f "$report" ] && cat "$report"
    outside=$(awk '/^REPORT port_registers_outside /{print $3}' "$report" 2>/dev/null || true)
    if [ -n "$outside" ] && [ "$outside" -ne 0 ]; then
        echo "TIMING REPORTS FAIL: $corner has $outside port registers more than $window ns from the mean clock arrival"
        status=1
    fi
done
[ $status -eq 0 ] && echo "TIMING REPORTS DONE"
exit $status
