#!/usr/bin/env bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/checks/reset_xcheck}
num_hyp=${NUM_HYP:-5}
patch_files=()
plusargs=()

# Fail with a reason
fail() {
  echo "reset_xcheck: $*"
  echo "reset_xcheck: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      [ $# -ge 2 ] || fail "--patch needs a file"
      patch_files+=("$2")
      shift 2
      ;;
    +*)
      plusargs+=("$1")
      shift
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# Read the RTL file list
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
  || fail "cannot read the file list in design.json"
rm -rf "$out"
mkdir -p "$out"

# Patch a copy of the RTL, model and testbench, one patch after another
# A bad case under tests/cases is applied to a copy in the build folder, never to rtl/.
source_root=.
if [ ${#patch_files[@]} -gt 0 ]; then
  source_root=$out/source
  mkdir -p "$source_root"
  cp -rp rtl model tb "$source_root/" || fail "cannot copy the RTL"
  for patch_file in "${patch_files[@]}"; do
    [ -f "$patch_file" ] || fail "no patch $patch_file"
    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d "$source_root" < "$patch_file" \
      >> "$out/patch.log" 2>&1 || fail "$patch_file does not apply, see $out/patch.log"
    echo "reset_xcheck: copy patched with $patch_file"
  done
fi
sources=()
for file in $files; do
  sources+=("$source_root/$file")
done

# Compile with the kit cell and SRAM models
echo "reset_xcheck: compiling NUM_HYP $num_hyp with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb -P reset_xcheck_tb.NUM_HYP="$num_hyp" \
    tests/models/*.sv "${sources[@]}" tests/reset_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20
  fail "compile failed, see $out/compile.log"
fi
echo "reset_xcheck: compiled, $(grep -c "sorry: constant selects" "$out/compile.log") sensitivity notes in $out/compile.log"

# Run with every flop and SRAM word unknown at the start
echo "reset_xcheck: running ${plusargs[*]:-with the default idle time and frame}"
start=$(date +%s)
timeout 1800 vvp -n "$out/reset_xcheck.vvp" "${plusargs[@]}" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "reset_xcheck: simulation ended with status $status after $(( $(date +%s) - start )) s"

# Judge the bench's own verdict
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -q "^xcheck: PASS$" "$out/run.log" || fail "the bench did not pass"
echo "reset_xcheck: PASS"
