#!/usr/bin/env bash
# Own checks on the routed block

set -u
cd "$(dirname "$0")/.."

# CHECK_FLOW names the block's flow folder and CHECK_HANDOFF its hand-off, so that the checks can judge
# the ECO block or a grade, CHECK_FLOORPLAN the floorplan that it was built on, and CHECK_RTL_PATCH the
# patches of the RTL that it was built from, in the order they are applied
grade=${CHECK_GRADE:-1000}
flow=${CHECK_FLOW:-build/flow}
handoff=${CHECK_HANDOFF:-build/handoff}
out=${CHECK_OUT:-build/checks}
release_views=${CHECK_RELEASE_VIEWS:-}
results=$flow/results
patches=()
for patch_file in ${CHECK_RTL_PATCH:-}; do
  patches+=(--patch "$patch_file")
done

# Take the grade's period, halo share and crossings' bound from the flow's own settings
if ! settings=$(printf '.PHONY: settings\nsettings:\n\t@echo $(PIXEL_PERIOD) $(HALO_SHARE) $(CROSSING_DELAY)\n' \
    | make --no-print-directory -s -f flow/grade.mk -f - GRADE="$grade" settings 2>&1); then
  echo "checks: $settings"
  echo "checks: no settings for grade $grade, 0 passed, 1 failed"
  exit 1
fi
read -r PIXEL_PERIOD HALO_SHARE CROSSING_DELAY <<< "$settings"
if ! [[ "$PIXEL_PERIOD $HALO_SHARE $CROSSING_DELAY" =~ ^[0-9]+\ [0-9]+\ [0-9]+$ ]]; then
  echo "checks: flow/grade.mk gave \"$settings\" for grade $grade, 0 passed, 1 failed"
  exit 1
fi
export GRADE=$grade PIXEL_PERIOD HALO_SHARE CROSSING_DELAY
echo "checks: grade $grade, pixel clock $PIXEL_PERIOD ps, halo share $HALO_SHARE ps, crossings $CROSSING_DELAY ps"
echo "checks: block $results, hand-off $handoff${CHECK_RTL_PATCH:+, RTL patched with $CHECK_RTL_PATCH}, logs in $out"

passed=0
failed=0
mkdir -p "$out"

# Run one check, keep its log and count it
check() {
  local name=$1
  shift
  echo "checks: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "checks: $name passed"
    passed=$((passed + 1))
  else
    echo "checks: $name FAILED ($out/$name.log)"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

check reset_xcheck env XCHECK_OUT=$out/reset_xcheck bash tests/reset_xcheck.sh "${patches[@]}"
check scan_shift env SCAN_NETLIST=$results/6_final.v SCAN_WORK=$out/scan_shift bash tests/scan_shift.sh
check vt_mix env CHECK_ODB=$results/6_final.odb openroad -exit -no_init tests/vt_mix.tcl
check pin_match env CHECK_ODB=$results/6_final.odb CHECK_PIN_TABLE=$out/pin_match.txt openroad -exit -no_init tests/pin_match.tcl
check pin_match_views env CHECK_ODB=$results/6_final.odb CHECK_VIEWS=$handoff CHECK_NETLIST=$handoff/tamworth_rms.v \
  CHECK_PIN_TABLE=$out/pin_match_views.txt openroad -exit -no_init tests/pin_match.tcl
if [ -n "$release_views" ]; then
  check pin_match_release env CHECK_VIEWS=$handoff CHECK_RELEASE_VIEWS=$release_views RELEASE_OUT=$out/pin_match_release \
    openroad -exit -no_init tests/pin_match_release.tcl
fi
check outline env CHECK_ODB=${CHECK_FLOORPLAN:-$results/2_floorplan.odb} openroad -exit -no_init tests/outline.tcl
check halo_budget env HALO_ODB=$results/6_final.odb openroad -exit -no_init tests/halo_budget.tcl
check abutted_timing env ABUTTED_NETLIST=$results/6_final.v ABUTTED_OUT=$out/abutted sta -exit -no_init tests/abutted_timing.tcl
check clock_tree env CLOCK_ODB=$results/6_final.odb openroad -exit -no_init tests/clock_tree.tcl
check idle_power env IDLE_ODB=$results/6_final.odb IDLE_OUT=$out/idle_power openroad -exit -no_init tests/idle_power.tcl
check views_timing env VIEWS_BUILD=$flow VIEWS_MODELS=$handoff VIEWS_SPEF=$handoff/parasitics/SS.spef \
  VIEWS_OUT=$out/views_timing VIEWS_TABLE=$out/views_timing.txt openroad -exit -no_init tests/views_timing.tcl

echo "checks: grade $grade, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
