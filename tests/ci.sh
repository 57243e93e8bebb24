#!/usr/bin/env bash
# Checks run on every landing

set -u
cd "$(dirname "$0")/.."

jobs=${NUM_CORES:-8}
passed=0
failed=0

# Run one check and count it
check() {
  local name=$1
  shift
  echo "ci: $name: $*"
  if "$@"; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED"
    failed=$((failed + 1))
  fi
}

# Judge the verdict line of a partial sign-off run
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$log" && ! grep -q '^FAIL' "$log"
}

# Patch a copy for ECO 1 and run its own testbench
eco1_function() {
  make --no-print-directory eco1-source \
    && signoff_partial build/ci-eco1.log signoff/tamworth_rms_eco1.toml --only lock,design,bench -j "$jobs" \
      --out build/signoff-ci-eco1
}

mkdir -p build

check function signoff_partial build/ci-function.log signoff/tamworth_rms.toml \
  --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff-ci
check eco1 eco1_function
check abutted bash tests/run_abutted.sh
check flow bash .ci/flow.sh

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
