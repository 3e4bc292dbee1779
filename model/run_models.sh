#!/bin/bash
# Check the Murphi models with rumur. Fails on any error, on a model that cannot be built
# and on a run that passes its time limit.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
mkdir -p "$out"

status=0
for name in evb_messages evb_pipeline; do
    echo "== $name"
    if ! rumur --threads "$threads" --output "$out/$name.c" "$root/model/$name.m"; then
        echo "MODEL FAIL $name: rumur"
        status=1
        continue
    fi
    if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread 2> "$out/$name.cc.log"; then
        cat "$out/$name.cc.log"
        echo "MODEL FAIL $name: cc"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    grep -v "states explored\|liveness constraints proved" "$out/$name.log" | tail -n 8

    if [ $code -eq 124 ]; then
        echo "MODEL FAIL $name: over ${limit} s"
        status=1
    elif [ $code -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
        echo "MODEL FAIL $name (log in $out/$name.log)"
        status=1
    else
        echo "MODEL PASS $name in ${seconds} s"
    fi
done
exit $status
