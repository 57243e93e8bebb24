#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:-build/flow/results/6_final.v}
chains=${SCAN_CHAINS:-$(dirname "$(dirname "$netlist")")/scan_chains.txt}
out=${SCAN_WORK:-build/checks/scan_shift}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
edit=()

# Fail with a reason
fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --case)
      [ $# -ge 2 ] || fail "--case needs a file"
      [ -f "$2" ] || fail "no case $2"
      edit=(--edit "$2")
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains (make scan-chains writes it)"
[ -d "$kit" ] || fail "no cell models in $kit"
[ -f tests/models/fakeram7_256x256.sv ] || fail "no SRAM model"
rm -rf "$out"
mkdir -p "$out"

# Check the chain list against the netlist and write the cell models
echo "scan_shift: netlist $netlist"
echo "scan_shift: chain list $chains"
python3 tests/scan_shift_prepare.py --netlist "$netlist" --chains "$chains" --kit "$kit" --work "$out" "${edit[@]}" \
  || fail "the chain list or the cell models could not be prepared"
read -r chain_count longest < "$out/parameters" || fail "no chain count from the chain list"

# Compile the netlist with the kit cells and the SRAM model
echo "scan_shift: compiling $chain_count chains with $(iverilog -V 2>&1 | head -1)"
start=$(date +%s)
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
    -P scan_shift_tb.CHAINS="$chain_count" -P scan_shift_tb.LONGEST="$longest" \
    "$out/cells.v" tests/models/fakeram7_256x256.sv "$netlist" tests/scan_shift_tb.sv > "$out/compile.log" 2>&1; then
  head -20 "$out/compile.log"
  fail "compile failed, see $out/compile.log"
fi
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Shift, capture and unload
start=$(date +%s)
timeout 900 vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "scan_shift: simulation ended with status $status after $(( $(date +%s) - start )) s"

# Judge the bench's own verdict
[ "$status" -eq 0 ] || fail "simulation exit status $status"
[ "$(grep -c ': pass$' "$out/run.log")" -eq "$chain_count" ] || fail "not every chain passed"
grep -q "^scan_shift: PASS$" "$out/run.log" || fail "the bench did not pass"
echo "scan_shift: PASS"
