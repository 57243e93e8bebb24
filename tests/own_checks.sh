#!/usr/bin/env bash
# Own checks on the routed block

set -u
cd "$(dirname "$0")/.."

# CHECK_FLOW names the block's flow folder and CHECK_HANDOFF its hand-off, so that the checks can judge
# the ECO block, CHECK_FLOORPLAN the floorplan that it was built on, and CHECK_RTL_PATCH a patch of the RTL
# that it was built from
flow=${CHECK_FLOW:-build/flow}
handoff=${CHECK_HANDOFF:-build/handoff}
rtl_patch=${CHECK_RTL_PATCH:+--patch $CHECK_RTL_PATCH}
results=$flow/results
echo "checks: block $results, hand-off $handoff${CHECK_RTL_PATCH:+, RTL patched with $CHECK_RTL_PATCH}"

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

check reset_xcheck bash tests/reset_xcheck.sh $rtl_patch
check scan_shift env SCAN_NETLIST=$results/6_final.v bash tests/scan_shift.sh
check vt_mix env CHECK_ODB=$results/6_final.odb openroad -exit -no_init tests/vt_mix.tcl
check pin_match env CHECK_ODB=$results/6_final.odb openroad -exit -no_init tests/pin_match.tcl
check pin_match_views env CHECK_ODB=$results/6_final.odb CHECK_VIEWS=$handoff CHECK_NETLIST=$handoff/tamworth_rms.v CHECK_PIN_TABLE=build/checks/pin_match_views.txt openroad -exit -no_init tests/pin_match.tcl
check outline env CHECK_ODB=${CHECK_FLOORPLAN:-$results/2_floorplan.odb} openroad -exit -no_init tests/outline.tcl
check halo_budget env HALO_ODB=$results/6_final.odb openroad -exit -no_init tests/halo_budget.tcl
check abutted_timing env ABUTTED_NETLIST=$results/6_final.v sta -exit -no_init tests/abutted_timing.tcl
check clock_tree env CLOCK_ODB=$results/6_final.odb openroad -exit -no_init tests/clock_tree.tcl
check idle_power env IDLE_ODB=$results/6_final.odb openroad -exit -no_init tests/idle_power.tcl
check views_timing env VIEWS_BUILD=$flow VIEWS_MODELS=$handoff VIEWS_SPEF=$handoff/parasitics/SS.spef openroad -exit -no_init tests/views_timing.tcl

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
