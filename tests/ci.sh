#!/usr/bin/env bash
# Checks run on every landing

set -u
cd "$(dirname "$0")/.."

# Split the threads between the flow and the benches that run beside it
threads=${NUM_CORES:-8}
if [ "$threads" -lt 2 ]; then
  echo "ci: NUM_CORES must be at least 2, not $threads"
  exit 1
fi
bench_jobs=$((threads / 2))
flow_threads=$((threads - bench_jobs))
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
echo "ci: $threads threads, $flow_threads for the flow and $bench_jobs for the benches, logs in $logs"

# Run one check into its own log, show its progress and verdict lines, and leave its status beside it
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started: $*"
  "$@" 2>&1 | tee "$logs/$name.log" \
    | grep --line-buffered -E '^(flow|abutted|reset_pair): |^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' | sed -u "s/^/ci: $name: /"
  local status=${PIPESTATUS[0]}
  echo "$status" > "$logs/$name.status"
  echo "ci: $name ended with status $status after $((SECONDS - start)) s"
}

# Judge the verdict line of a partial sign-off run
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$log" && ! grep -qE '^(FAIL|ERROR)' "$log"
}

# Run the benches one after another
benches() {
  check function signoff_partial "$logs/function.verdict" signoff/tamworth_rms.toml \
    --only lock,design,bench,coverage,mutants -j "$bench_jobs" --out build/signoff-ci
  check grade signoff_partial "$logs/grade.verdict" signoff/tamworth_rms_1200.toml \
    --only lock,design,bench -j "$bench_jobs" --out build/signoff-ci-1200
  check abutted bash tests/run_abutted.sh
  check reset_pair bash tests/reset_pair.sh
}

# Patch the grade's copy once, since the flow and its bench both read it
if ! make --no-print-directory grade-source; then
  echo "ci: the grade's source could not be patched"
  echo "ci: 0 passed, 1 failed"
  exit 1
fi

# Run the flow and the benches side by side
benches &
bench_lane=$!
check flow env NUM_CORES="$flow_threads" bash .ci/flow.sh &
flow_lane=$!
wait "$bench_lane" "$flow_lane"

# Count a check that left no status as failed, and print the log of each failure
passed=0
failed=0
for name in function grade abutted reset_pair flow; do
  status=$(cat "$logs/$name.status" 2>/dev/null)
  if [ "$status" = 0 ]; then
    echo "ci: $name passed, log in $logs/$name.log"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED with status ${status:-missing}, its log follows"
    cat "$logs/$name.log" 2>/dev/null
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
