#!/usr/bin/env bash
# Three-instance abutted test

set -u
cd "$(dirname "$0")/.."

out=build/tests/abutted
threads=4
passed=0
failed=0

# Close with the plain summary line and its exit status
finish() {
  echo "abutted: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

if ! command -v verilator >/dev/null; then
  echo "abutted: verilator is not installed"
  failed=1
  finish
fi

# Build the three instances, the models and the kit cell models
mkdir -p "$out"
num_hyp=${NUM_HYP:-5}
echo "abutted: building NUM_HYP $num_hyp with $(verilator --version | head -1) into $out"
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" --threads 1 \
    --timescale 1ns/1ps -Wno-fatal -GNUM_HYP="$num_hyp" \
    --x-assign unique --x-initial unique \
    --top-module tamworth_rms_abutted_tb -o abutted_tb --Mdir "$out/obj" \
    rtl/*.sv tests/models/*.sv model/rms_model.sv tests/tamworth_rms_abutted_tb.sv \
    > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "abutted: build failed, see $out/build.log"
  failed=1
  finish
fi
echo "abutted: built in $(( $(date +%s) - start )) s, $(grep -c "%Warning" "$out/build.log") warnings in $out/build.log"

# Run with random power-up values in every flop and SRAM word
echo "abutted: running $*"
start=$(date +%s)
timeout 600 "$out/obj/abutted_tb" +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+100 "$@" 2>&1 \
  | tee "$out/run.log" | grep -v -e "^check " -e "^- [SV]"
status=${PIPESTATUS[0]}
echo "abutted: simulation ended with status $status after $(( $(date +%s) - start )) s"

# Count the bench's checks, and fail whatever else went wrong
grep "^check " "$out/run.log"
passed=$(grep -c "^check .*: PASS" "$out/run.log")
failed=$(grep -c "^check .*: FAIL" "$out/run.log")
if [ "$status" -ne 0 ]; then
  echo "abutted: simulation exit status $status"
  failed=$((failed + 1))
fi
if ! grep -q "^abutted bench finished" "$out/run.log"; then
  echo "abutted: the bench did not finish"
  failed=$((failed + 1))
fi
if grep -q "%Error" "$out/run.log"; then
  echo "abutted: the simulator or the models reported errors"
  grep -m 10 "%Error" "$out/run.log"
  failed=$((failed + 1))
fi
finish
