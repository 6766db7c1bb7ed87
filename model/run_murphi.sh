#!/usr/bin/env bash
set -uo pipefail

models=$(cd "$(dirname "$0")/murphi" && pwd)
work=${MODEL_BUILD:-$(cd "$(dirname "$0")/.." && pwd)/build/model}
mkdir -p "$work"

if ! command -v rumur >/dev/null; then
  apt-get update -qq && apt-get install -y -qq rumur >/dev/null || exit 1
fi

# CHECK ONE MODEL
# Builds and runs a model, prints one line and returns 0 when the outcome
# matches the expectation (pass, or an error for a planted bug).
check() {
  local name=$1 source=$2 expect=$3
  local log=$work/$name.log

  if ! rumur --deadlock-detection stuck --threads 4 --output "$work/$name.c" "$source" >"$log" 2>&1; then
    echo "$name: FAIL (rumur could not build the verifier)"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >>"$log" 2>&1; then
    echo "$name: FAIL (verifier did not compile)"
    return 1
  fi

  local start=$SECONDS
  timeout 300 "$work/$name" >"$log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1)
  local finding
  finding=$(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
  local uncovered
  uncovered=$(grep -E '^[[:space:]]*cover .* hit 0 times' "$log")

  if [ $status -eq 124 ]; then
    echo "$name: FAIL (time-out after 300 s)"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log" && [ -z "$uncovered" ]; then
      echo "$name: pass, $states states, $took s"
      return 0
    fi
    echo "$name: FAIL (${finding:-${uncovered:-no verdict}}), log $log"
    return 1
  fi
  if [ $status -ne 0 ] && [ -n "$finding" ]; then
    echo "$name: caught in $took s, $finding"
    return 0
  fi
  echo "$name: FAIL (planted bug not caught), log $log"
  return 1
}

# PLANTED BUG
# Writes a copy of a model with one line changed and checks that the copy
# differs, so a stale pattern cannot pass silently.
plant() {
  local name=$1 source=$2 edit=$3
  sed "$edit" "$source" >"$work/$name.m"
  if cmp -s "$source" "$work/$name.m"; then
    echo "$name: FAIL (edit did not apply)"
    return 1
  fi
  check "$name" "$work/$name.m" error
}

failed=0

check list_messages "$models/list_messages.m" pass || failed=1
check pointer_pipeline "$models/pointer_pipeline.m" pass || failed=1

if [ "${1:-}" = --planted ]; then
  plant list_every_step "$models/list_messages.m" \
    's/^  if walk.reads = walk.frozen - 1 then$/  if walk.reads = walk.frozen - 1 | walk.wp2 = queues[q].ra1 | walk.wp1 = queues[q].ra2 then/' || failed=1
  plant list_reinit_no_drain "$models/list_messages.m" \
    's/^  enq_len = 0 & !walk.active & (forall q: queue_t do deq\[q\].kind = IDLE end)$/  enq_len = 0 \& !walk.active/' || failed=1
  plant pipeline_no_younger_squash "$models/pointer_pipeline.m" \
    '/^      cancel_younger\[q\] := true;$/d' || failed=1
  plant pipeline_reinit_no_drain "$models/pointer_pipeline.m" \
    's/^  return !pick.valid & !check.valid & !done.valid & !walk.active$/  return !pick.valid \& !walk.active/' || failed=1
  plant pipeline_no_forward_second_cycle "$models/pointer_pipeline.m" \
    '/^        check.next_data := write\[NEXT_PTR\].value;$/d' || failed=1
  plant pipeline_no_forward_first_cycle "$models/pointer_pipeline.m" \
    '/^        captured.next_data := write\[NEXT_PTR\].value;$/d' || failed=1
  plant pipeline_write_during_read "$models/pointer_pipeline.m" \
    's/^  if !read & wb\[kind\]\[h\].len > 0 then$/  if wb[kind][h].len > 0 then/' || failed=1
fi

exit $failed
