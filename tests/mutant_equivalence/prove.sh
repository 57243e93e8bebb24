#!/usr/bin/env bash
# Formal check of one mutant against the RTL

set -u
cd "$(dirname "$0")/../.."

# Fail with a reason
fail() {
  echo "$name: $*"
  echo "$name: FAIL"
  exit 1
}

name=${1:?usage: prove.sh TASK PATCH [TIMEOUT_S]}
patch_file=${2:?usage: prove.sh TASK PATCH [TIMEOUT_S]}
limit=${3:-1800}
here=tests/mutant_equivalence
work=${MUTANT_WORK:-build/checks/mutant_equivalence}/$name

for tool in yosys sby yices-smt2 patch timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$here/$name.sby" ] || fail "no $here/$name.sby"
[ -f "$patch_file" ] || fail "no patch $patch_file"

# Copy the RTL, the models and the check
rm -rf "$work"
mkdir -p "$work/patched"
cp rtl/*.sv tests/models/*.sv "$here/$name.sby" "$work/" || fail "cannot copy the sources"
cp "$here"/*.sv "$here"/*.v "$work/" || fail "cannot copy the harnesses"
cp -r rtl "$work/patched/" || fail "cannot copy the RTL"

# Build the mutant as a renamed copy of each patched module
# The patch is applied to a copy in the work folder, never to rtl/.
patch -p1 -d "$work/patched" < "$patch_file" > "$work/patch.log" 2>&1 \
  || fail "$patch_file does not apply, see $work/patch.log"
modules=$(sed -n 's|^+++ b/rtl/\(.*\)\.sv.*|\1|p' "$patch_file")
[ -n "$modules" ] || fail "$patch_file changes no file under rtl/"
for module in $modules; do
  sed "s/^module $module\b/module ${module}_mutant/" "$work/patched/rtl/$module.sv" > "$work/${module}_mutant.sv"
  grep -q "^module ${module}_mutant" "$work/${module}_mutant.sv" || fail "no module $module in rtl/$module.sv"
  echo "$name: mutant ${module}_mutant from $patch_file"
done

# Run the proof
echo "$name: running sby $(sed -n 's/^mode //p' "$work/$name.sby") with $(sed -n '/^\[engines\]/{n;p}' "$work/$name.sby"), limit $limit s"
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -f "$name.sby") 2>&1 | sed -u "s/^/$name: /" | grep -E --line-buffered "summary|engine_[0-9]+|Status|ERROR|Error|error|DONE" | grep -v --line-buffered "Checking assumptions"
status=$(cat "$work/$name/status" 2>/dev/null | awk '{print $1}')
seconds=$(( $(date +%s) - start ))
echo "$name: ${status:-no status} after $seconds s"

# Judge the verdict
case ${status:-none} in
  PASS)
    echo "$name: PASS"
    ;;
  FAIL)
    fail "counterexample in $work/$name/engine_0/"
    ;;
  *)
    fail "undecided (${status:-timed out or crashed}), see $work/$name/logfile.txt"
    ;;
esac
