#!/usr/bin/env bash
# Configuration after a pair of resets

set -u
cd "$(dirname "$0")/.."

out=build/tests/reset_pair
source_root=.
threads=3
seed=11
trials=16
late_seeds=$(seq 1 16)
late_trials=2
widths=(5 3)

# Fail with a reason
fail() {
  echo "reset_pair: $*"
  echo "reset_pair: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --source)
      [ $# -ge 2 ] || fail "--source needs a folder"
      source_root=$2
      shift 2
      ;;
    --trials)
      [ $# -ge 2 ] && [[ $2 =~ ^[1-9][0-9]*$ ]] || fail "--trials needs a positive count"
      trials=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

# Run the bench once and judge its own verdict
run_bench() {
  local label=$1
  local log=$2
  shift 2
  local start=$(date +%s)
  timeout 300 "$work/obj/reset_pair_tb" +verilator+rand+reset+2 "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  echo "reset_pair: $label simulation ended with status $status after $(( $(date +%s) - start )) s"
  if [ "$status" -ne 0 ]; then
    echo "reset_pair: $label exit status $status"
    verdict=FAIL
  elif grep -q "%Error" "$log"; then
    echo "reset_pair: $label simulator reported errors"
    verdict=FAIL
  elif ! grep -q "^reset_pair: PASS$" "$log"; then
    grep -q "^reset_pair: FAIL" "$log" || echo "reset_pair: $label gave no verdict"
    echo "reset_pair: $label failed, see $log"
    verdict=FAIL
  fi
}

for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# Take the RTL from the source folder
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
  || fail "cannot read the file list in design.json"
sources=()
for file in $files; do
  [ -f "$source_root/$file" ] || fail "no $source_root/$file"
  sources+=("$source_root/$file")
done
[ -f tests/reset_pair_tb.sv ] || fail "no tests/reset_pair_tb.sv"

rm -rf "$out"
mkdir -p "$out"
verdict=PASS

for num_hyp in "${widths[@]}"; do
  work=$out/hyp$num_hyp
  mkdir -p "$work"

  # Build
  echo "reset_pair: building NUM_HYP $num_hyp from $source_root with $(verilator --version | head -1)"
  start=$(date +%s)
  if ! verilator --binary --timing -j "$threads" --threads 1 --timescale 1ns/1ps -Wno-fatal \
      --x-assign unique --x-initial unique \
      --top-module reset_pair_tb -GNUM_HYP="$num_hyp" -o reset_pair_tb --Mdir "$work/obj" \
      tests/models/*.sv "${sources[@]}" tests/reset_pair_tb.sv > "$work/build.log" 2>&1; then
    grep -m 20 "%Error" "$work/build.log"
    fail "NUM_HYP $num_hyp build failed, see $work/build.log"
  fi
  echo "reset_pair: NUM_HYP $num_hyp built in $(( $(date +%s) - start )) s"

  # Run with random power-up values in every flop and SRAM word
  run_bench "NUM_HYP $num_hyp" "$work/run.log" +verilator+seed+"$seed" +trials="$trials"

  # Power up with clk stopped, once for each seed, since the outcome can depend on the power-up values
  for late_seed in $late_seeds; do
    run_bench "NUM_HYP $num_hyp late clk seed $late_seed" "$work/late_$late_seed.log" \
      +verilator+seed+"$late_seed" +trials="$late_trials" +late_clock
  done
done

echo "reset_pair: $verdict"
[ "$verdict" = PASS ]
