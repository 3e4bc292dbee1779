#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
work="$here/../build/formal"
limit=${PROOF_TIME_LIMIT:-900}
jobs=${PROOF_JOBS:-3}
mkdir -p "$work/mutant/aligner" "$work/mutant/reset" "$work/mutant/gray" \
  "$work/mutant/buffer_write" "$work/mutant/buffer_read" "$work/mutant/bridge" \
  "$work/mutant/torn"

# MUTANTS
# Each copy must differ from the RTL, or the check that it fails means nothing.
mutate() {
  local source=$1 target=$2 expression=$3
  sed "$expression" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "MUTANT NOT APPLIED $target"
    exit 1
  fi
}

# retire after a pipe entry takes the B state instead of the B+1 state
mutate "$here/../rtl/evb_aligner.sv" "$work/mutant/aligner/evb_aligner.sv" \
  '0,/head_b0_select = retire ? pipe_fresh_b1 : pipe_fresh_b0;/s//head_b0_select = retire ? pipe_fresh_b0 : pipe_fresh_b1;/'

# core side reads the queue while held
mutate "$here/../rtl/evb_header_queue.sv" "$work/mutant/reset/evb_header_queue.sv" \
  's/assign valid = ~rhold & (/assign valid = (/'

# write pointer crosses in binary
mutate "$here/../rtl/evb_header_queue.sv" "$work/mutant/gray/evb_header_queue.sv" \
  's/wr_gray  <= to_gray(next_index(wr_index));/wr_gray  <= next_index(wr_index);/'

# written pointer and catch-up pointer of a link buffer cross in binary
mutate "$here/../rtl/evb_link_buffer.sv" "$work/mutant/buffer_write/evb_link_buffer.sv" \
  "s/write_gray\[lane\] <= to_gray(write_ptr\[lane\] + 8'd1);/write_gray[lane] <= write_ptr[lane] + 8'd1;/"
mutate "$here/../rtl/evb_link_buffer.sv" "$work/mutant/buffer_read/evb_link_buffer.sv" \
  "s/read_gray_core\[lane\] <= to_gray(catch_ptr\[lane\] + 8'd1);/read_gray_core[lane] <= catch_ptr[lane] + 8'd1;/"

# link side reports done in the same cycle as its clear
mutate "$here/../rtl/evb_domain_bridge.sv" "$work/mutant/bridge/evb_domain_bridge.sv" \
  's/      if (link_state == L_DONE)/      if (link_state == L_CLEAR)/'

# harnesses whose link reset is asserted at once instead of at a link edge
for harness in header_queue_reset pointer_gray; do
  mutate "$here/$harness.sv" "$work/mutant/torn/$harness.sv" \
    "s/    .rst_n (both_rst_n),/    .rst_n (link_rst_n),/;s/    .d     (link_rst_n),/    .d     (1'b1),/"
done

# RUNS
# name, task and the verdict that counts as success. A bridge task proves the
# rules that the tasks after it in its file assume, so each needs the other.
runs=(
  "aligner_status prove PASS"
  "aligner_status mutant FAIL"
  "header_queue_reset bridge PASS"
  "header_queue_reset depth4 PASS"
  "header_queue_reset depth8 PASS"
  "header_queue_reset mutant FAIL"
  "header_queue_reset torn_mutant FAIL"
  "pointer_gray bridge_round PASS"
  "pointer_gray bridge_write PASS"
  "pointer_gray bridge_read PASS"
  "pointer_gray queue_write PASS"
  "pointer_gray queue_read PASS"
  "pointer_gray buffer_write PASS"
  "pointer_gray buffer_read PASS"
  "pointer_gray mutant FAIL"
  "pointer_gray write_mutant FAIL"
  "pointer_gray read_mutant FAIL"
  "pointer_gray bridge_mutant FAIL"
  "pointer_gray torn_mutant FAIL"
)

# Arguments such as pointer_gray or pointer_gray:mutant pick some runs
if [ "$#" -gt 0 ]; then
  picked=()
  for entry in "${runs[@]}"; do
    set -- $entry "$@"
    name=$1 task=$2
    shift 3
    for want in "$@"; do
      if [ "$want" = "$name" ] || [ "$want" = "$name:$task" ]; then
        picked+=("$entry")
        break
      fi
    done
  done
  if [ "${#picked[@]}" -eq 0 ]; then
    echo "no run matches $*"
    exit 1
  fi
  runs=("${picked[@]}")
fi

run_one() {
  local name=$1 task=$2 expect=$3
  local dir="$work/${name}_${task}"
  local start=$SECONDS
  (cd "$here" && timeout "$limit" sby -f -d "$dir" "$name.sby" "$task") > "$dir.log" 2>&1
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' "$dir.log" | tail -1 | cut -c7-)
  [ -n "$verdict" ] || verdict=TIMEOUT
  local seconds=$((SECONDS - start))
  if [ "$verdict" = "$expect" ]; then
    echo "ok      $name $task: $verdict in ${seconds} s" | tee -a "$results"
  else
    echo "FAILED  $name $task: $verdict in ${seconds} s, expected $expect ($dir.log)" | tee -a "$results"
  fi
}

results="$work/results.txt"
: > "$results"
for entry in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 2
  done
  run_one $entry &
done
wait

# OPEN PROOFS
# A run listed in signoff/pending as proof_NAME_TASK is an open item: its
# miss is printed and does not fail the script, but a listed run that now
# gives its expected verdict fails it, so that the row gets removed.
pending="$here/../signoff/pending"
passed=0
open=0
stale=0
while read -r mark name task rest; do
  key="proof_${name}_${task%:}"
  listed=no
  if [ -f "$pending" ] && grep -q "^$key " "$pending"; then
    listed=yes
  fi
  if [ "$mark" = ok ]; then
    passed=$((passed + 1))
    if [ "$listed" = yes ]; then
      echo "STALE   $key is listed in signoff/pending but now meets its verdict"
      stale=$((stale + 1))
    fi
  elif [ "$listed" = yes ]; then
    echo "OPEN    $key: $(grep "^$key " "$pending" | cut -d' ' -f2- | sed 's/^ *//')"
    open=$((open + 1))
  fi
done < "$results"

total=${#runs[@]}
if [ $((passed + open)) -eq "$total" ] && [ "$stale" -eq 0 ]; then
  echo "PROOFS PASS ($passed of $total as expected, $open open and listed)"
  exit 0
fi
echo "PROOFS FAIL ($passed of $total as expected, $open open and listed, $stale stale rows)"
exit 1
