#!/usr/bin/env bash
# Thresholds 510 and 511 on one scene

set -u
cd "$(dirname "$0")/.."

out=build/tests/threshold_510_511
case_file=tests/cases/threshold_510_511.txt
source_root=.
threads=3

# Fail with a reason
fail() {
  echo "threshold: $*"
  echo "threshold: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --case)
      [ $# -ge 2 ] || fail "--case needs a file"
      case_file=$2
      shift 2
      ;;
    --source)
      [ $# -ge 2 ] || fail "--source needs a folder"
      source_root=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

for tool in verilator python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# Read the case
[ -f "$case_file" ] || fail "no case file $case_file"
plusargs=()
while read -r key value rest; do
  case $key in
    ''|'#'*) continue ;;
    first|second|horizontal)
      [[ $value =~ ^[0-9]+$ ]] && [ -z "$rest" ] || fail "$case_file: cannot read the line '$key $value $rest'"
      plusargs+=("+$key=$value")
      ;;
    *) fail "$case_file: unknown key $key" ;;
  esac
done < "$case_file"
[ ${#plusargs[@]} -eq 3 ] || fail "$case_file must give first, second and horizontal"
echo "threshold: case $case_file: ${plusargs[*]}"

# Take the RTL and the model from the source folder
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
  || fail "cannot read the file list in design.json"
sources=()
for file in $files model/rms_model.sv; do
  [ -f "$source_root/$file" ] || fail "no $source_root/$file"
  sources+=("$source_root/$file")
done

# Build
rm -rf "$out"
mkdir -p "$out"
echo "threshold: building the RTL and model of $source_root with $(verilator --version | head -1)"
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" --threads 1 --timescale 1ns/1ps -Wno-fatal \
    --x-assign unique --x-initial unique \
    --top-module threshold_510_511_tb -o threshold_tb --Mdir "$out/obj" \
    tests/models/*.sv "${sources[@]}" tests/threshold_510_511_tb.sv > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  fail "build failed, see $out/build.log"
fi
echo "threshold: built in $(( $(date +%s) - start )) s"

# Run with random power-up values in every flop and SRAM word
start=$(date +%s)
timeout 600 "$out/obj/threshold_tb" +verilator+rand+reset+2 +verilator+seed+5 "${plusargs[@]}" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "threshold: simulation ended with status $status after $(( $(date +%s) - start )) s"

# Judge the bench's own verdict
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -q "%Error" "$out/run.log" && fail "the simulator or the model reported errors"
grep -q "^threshold: PASS$" "$out/run.log" || fail "the outputs differ, see $out/run.log"
echo "threshold: PASS"
