#!/usr/bin/env bash
# Own checks on the routed block

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/checks

# Run one check, keep its log and count it
check() {
  local name=$1
  shift
  echo "checks: $name"
  if "$@" > "build/checks/$name.log" 2>&1; then
    echo "checks: $name passed"
    passed=$((passed + 1))
  else
    echo "checks: $name FAILED (build/checks/$name.log)"
    tail -5 "build/checks/$name.log"
    failed=$((failed + 1))
  fi
}

check reset_xcheck bash tests/reset_xcheck.sh
check scan_shift bash tests/scan_shift.sh
check vt_mix openroad -exit -no_init tests/vt_mix.tcl
check pin_match openroad -exit -no_init tests/pin_match.tcl
check pin_match_views env CHECK_VIEWS=build/handoff CHECK_NETLIST=build/handoff/tamworth_rms.v CHECK_PIN_TABLE=build/checks/pin_match_views.txt openroad -exit -no_init tests/pin_match.tcl
check outline openroad -exit -no_init tests/outline.tcl
check halo_budget openroad -exit -no_init tests/halo_budget.tcl
check abutted_timing sta -exit -no_init tests/abutted_timing.tcl
check clock_tree openroad -exit -no_init tests/clock_tree.tcl
check idle_power openroad -exit -no_init tests/idle_power.tcl
check views_timing env VIEWS_MODELS=build/handoff VIEWS_SPEF=build/handoff/parasitics/SS.spef openroad -exit -no_init tests/views_timing.tcl

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
