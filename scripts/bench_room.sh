#!/bin/bash
# Lane room, crossings left out in a row and double skips: measurements
# outside the sign-off bench runs.
#
# lane_room: on the base RTL, frames of n clusters on every link at full load
# and one crossing left out on link 5. The specification (Timeout) gives the
# longest TIMEOUT that loses no crossing there as 17.5 n + 7 core cycles,
# rounded down, at HDR_DEPTH 4. The script fails unless that TIMEOUT loses
# none and one cycle more loses some, for every n in ROOM_SIZES.
#
# skips in a row: on eco1, EARLY_COMPLETE set, TIMEOUT 4000, frames of n
# clusters at full load, and link 5 leaving out k crossings in a row, its
# frames in step with those of the other links. The script fails unless the
# longest k that loses no crossing is the figure given here for links in
# step, for every n from 0 to 63. It counts lost crossings only, not
# truncated frames, and keeps every link in step, so it does not measure the
# limits of the interface's Links section, which hold whatever the phase of
# each link's frames and are lower.
#
# double_skip: on eco1, EARLY_COMPLETE set, frames of no cluster at full
# load, each crossing left out on each link with 1% or 2% probability, also
# twice in a row. Its figures are printed, not judged: at n = 0 a link may
# leave out only one crossing in a row, so the pairs lose crossings.
#
# Usage: scripts/bench_room.sh [ROOM_SIZES]   (default "0 1 2 4 9 20")
# ROOM_FORMULA_OFFSET adds cycles to the bound, and SKIP_LIMIT_OFFSET
# crossings to the limits of crossings in a row, to see the checks fail.
set -euo pipefail
cd "$(dirname "$0")/.."

sizes=${1:-"0 1 2 4 9 20"}
offset=${ROOM_FORMULA_OFFSET:-0}
out=build/bench_room
mkdir -p $out
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# BUILD: the base tree and the eco1 copy, each again only when the content
# of its sources changed
build() {
    local tree=$1 obj=$2 stamp
    stamp=$(cd "$tree" && cat $rtl tb/evb_bench_pkg.sv tb/tarbes_evb_tb.sv tb/scan_cells.v | sha256sum)
    if [ -x "$obj/bench" ] && [ "$(cat "$obj.sha" 2>/dev/null)" = "$stamp" ]; then
        return 0
    fi
    rm -f "$obj.sha"
    (cd "$tree" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
        --Mdir "$obj" --top-module tarbes_evb_tb -o bench -j 3 -Itb -Irtl \
        $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        tb/scan_cells.v $rtl tb/evb_bench_pkg.sv tb/tarbes_evb_tb.sv) > "$obj.log" 2>&1 \
        || { tail -30 "$obj.log"; echo "BENCH ROOM FAIL: build of $tree"; exit 1; }
    echo "$stamp" > "$obj.sha"
}
build . "$PWD/$out/base"
eco/apply.sh eco1 $out/eco1 > $out/apply.log 2>&1 || { cat $out/apply.log; echo "BENCH ROOM FAIL: eco1 patch"; exit 1; }
build $out/eco1 "$PWD/$out/eco1_obj"

# LANE ROOM
# lost prints the crossings without a packet, or fails when the run printed
# no figure.
lost() {
    local n=$1 timeout=$2 log=$out/room_n$1_t$2.log line
    $out/base/bench +test=lane_room +n=$n +tmo=$timeout > $log 2>&1 || true
    line=$(grep '^FIGURE lane_room ' $log) || { echo "BENCH ROOM FAIL: no figure in $log" >&2; return 1; }
    echo "${line##*lost=}"
}
failed=0
printf '%-4s %-8s %-12s %-12s %s\n' n bound "lost at it" "lost at +1" verdict
for n in $sizes; do
    bound=$(( (35 * n + 14) / 2 + offset ))
    at=$(lost $n $bound) || exit 1
    above=$(lost $n $((bound + 1))) || exit 1
    if [ "$at" -eq 0 ] && [ "$above" -gt 0 ]; then verdict=PASS; else verdict=FAIL; failed=1; fi
    printf '%-4s %-8s %-12s %-12s %s\n' $n $bound $at $above $verdict
done

# CROSSINGS LEFT OUT IN A ROW
# On eco1, EARLY_COMPLETE set, TIMEOUT 4000, frames of n clusters for every
# n from 0 to 63: link 5 leaves out k crossings in a row, starting at the
# 21st or the 22nd crossing (a frame's two phases against the core clock).
# Every link's frames start together. The longest k that loses no crossing
# at either start is judged against the figures for links in step
# (SKIP_LIMITS, "first-last:k" ranges of n); the check fails unless that k
# loses none and k + 1 loses some. SKIP_LIMIT_OFFSET adds to every figure,
# to see it fail.
skip_limits=${SKIP_LIMITS:-"0-0:1 1-2:3 3-63:4"}
skip_offset=${SKIP_LIMIT_OFFSET:-0}
skip_sizes=${SKIP_SIZES:-$(seq 0 63)}
skip_lost() {
    local n=$1 k=$2 at=$3 log=$out/skip_n$1_k$2_at$3.log line
    $out/eco1_obj/bench +test=lane_room +n=$n +tmo=4000 +skip=$k +at=$at +early=1 > $log 2>&1 || true
    line=$(grep '^FIGURE lane_room ' $log) || { echo "BENCH ROOM FAIL: no figure in $log" >&2; return 1; }
    echo "${line##*lost=}"
}
printf '%-4s %-8s %-16s %-16s %s\n' n "in a row" "lost at it" "lost at +1" verdict
for n in $skip_sizes; do
    limit=""
    for range in $skip_limits; do
        span=${range%%:*}
        if [ "$n" -ge "${span%%-*}" ] && [ "$n" -le "${span##*-}" ]; then
            limit=$(( ${range##*:} + skip_offset ))
        fi
    done
    [ -n "$limit" ] || { echo "BENCH ROOM FAIL: no limit of crossings in a row given for n = $n"; exit 1; }
    at_20=$(skip_lost $n $limit 20) || exit 1
    at_21=$(skip_lost $n $limit 21) || exit 1
    above_20=$(skip_lost $n $((limit + 1)) 20) || exit 1
    above_21=$(skip_lost $n $((limit + 1)) 21) || exit 1
    if [ "$at_20" -eq 0 ] && [ "$at_21" -eq 0 ] && [ $((above_20 + above_21)) -gt 0 ]; then
        verdict=PASS
    else
        verdict=FAIL; failed=1
    fi
    printf '%-4s %-8s %-16s %-16s %s\n' $n $limit "$at_20 / $at_21" "$above_20 / $above_21" $verdict
done

# DOUBLE SKIPS
for pct in 1 2; do
    for seed in 1 2 3; do
        log=$out/double_skip_p${pct}_s$seed.log
        $out/eco1_obj/bench +test=double_skip +pct=$pct +seed=$seed > $log 2>&1 || true
        grep '^FIGURE double_skip ' $log | sed "s/\$/ seed=$seed/" \
            || { echo "BENCH ROOM FAIL: no figure in $log"; exit 1; }
    done
done

if [ $failed -ne 0 ]; then
    echo "BENCH ROOM FAIL: a lane's room differs from 17.5 n + 7 cycles, or the crossings left out in a row from the figures for links in step"
    exit 1
fi
echo "BENCH ROOM PASS"
