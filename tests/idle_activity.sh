#!/usr/bin/env bash
# Gate-level activity of the workload run

set -u
cd "$(dirname "$0")/.."

netlist=${1:?usage: tests/idle_activity.sh NETLIST OUT}
out=${2:?usage: tests/idle_activity.sh NETLIST OUT}
threads=4
num_hyp=${NUM_HYP:-$(cat build/flow/num_hyp 2>/dev/null || echo 5)}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$flow_home/platforms/asap7/lib/NLDM

# Stop with a failure that names the cause
give_up() {
  echo "idle_activity: $*"
  echo "idle_activity: FAIL"
  exit 1
}

for tool in verilator yosys; do
  command -v $tool >/dev/null || give_up "$tool is not installed"
done
[ -r "$netlist" ] || give_up "cannot read the netlist $netlist"
[[ ${PIXEL_PERIOD:-} =~ ^[0-9]+$ ]] || give_up "PIXEL_PERIOD gives no pixel clock period in ps"
period_ns=$(awk -v period="$PIXEL_PERIOD" 'BEGIN { printf "%.3f", period / 1000 }')
echo "idle_activity: pixel clock period $period_ns ns"
mkdir -p "$out"
rm -f "$out"/busy.saif "$out"/idle.saif "$out"/windows.txt

# Build cell models from the kit's typical Liberty
# Yosys leaves out the clock gate, whose model comes from tests/models.
echo "idle_activity: cell models from $liberty"
mkdir -p "$out/liberty"
for vt in LVT RVT SLVT; do
  for name in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 SIMPLE_${vt}_TT_nldm_211120; do
    zcat "$liberty/asap7sc7p5t_$name.lib.gz" > "$out/liberty/$name.lib" || give_up "cannot read $name"
  done
  cp "$liberty/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib" "$out/liberty/SEQ_${vt}_TT.lib" || give_up "cannot read SEQ_$vt"
done
if ! yosys -q -p "read_liberty -ignore_miss_func $out/liberty/*.lib; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1; then
  give_up "yosys could not model the cells, see $out/cells.log"
fi
echo "idle_activity: $(grep -c '^module' "$out/cells.v") cell models in $out/cells.v"

# Run the workload on the RTL to learn its busy and idle windows
echo "idle_activity: building the RTL bench"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -GNUM_HYP="$num_hyp" --top-module tamworth_rms_tb -o rtl_bench --Mdir "$out/rtl" \
    $rtl_files tests/models/*.sv model/rms_model.sv tb/tamworth_rms_tb.sv > "$out/rtl_build.log" 2>&1; then
  give_up "the RTL bench did not build, see $out/rtl_build.log"
fi
"$out/rtl/rtl_bench" +test=workload +period_ns="$period_ns" > "$out/rtl_run.log" 2>&1
grep -q "^BENCH PASS" "$out/rtl_run.log" || give_up "the RTL workload run failed, see $out/rtl_run.log"
windows=""
for figure in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do
  value=$(sed -n "s/^FIGURE $figure \([0-9.]*\)$/\1/p" "$out/rtl_run.log")
  [ -n "$value" ] || give_up "the RTL run printed no FIGURE $figure"
  windows="$windows +$figure=$value"
  echo "$figure $value" >> "$out/windows.txt"
done
echo "idle_activity: windows from the RTL run:$windows"

# Build the bench around the netlist, tracing the pins of every cell
# Names that begin with an underscore are traced too, because most of the netlist's cells and nets have them.
# The generated functions are split, and the one-time code is compiled without optimization, because
# otherwise the netlist's initial and trace functions take over 15 minutes each to compile.
echo "idle_activity: building the netlist bench from $netlist"
start=$(date +%s)
if ! verilator --cc --exe --build --timing --trace-saif --trace-depth 3 --trace-underscore -j "$threads" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -GNUM_HYP="$num_hyp" --x-assign unique --x-initial unique \
    --output-split-cfuncs 1000 --output-split-ctrace 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    --top-module tamworth_rms_tb -o netlist_bench --Mdir "$out/netlist" \
    "$netlist" "$out/cells.v" tests/models/ICGx1_ASAP7_75t_L.sv tests/models/fakeram7_256x256.sv \
    model/rms_model.sv tb/tamworth_rms_tb.sv tests/idle_activity.cpp > "$out/netlist_build.log" 2>&1; then
  grep -m 20 "%Error" "$out/netlist_build.log"
  give_up "the netlist bench did not build, see $out/netlist_build.log"
fi
echo "idle_activity: built in $(( $(date +%s) - start )) s"

# Run the workload on the netlist, tracing each window into its own SAIF
echo "idle_activity: running the workload on the netlist"
start=$(date +%s)
"$out/netlist/netlist_bench" +test=workload +period_ns="$period_ns" +verilator+rand+reset+2 +verilator+seed+7 $windows +activity_dir="$out" \
  > "$out/netlist_run.log" 2>&1
status=$?
echo "idle_activity: run ended with status $status after $(( $(date +%s) - start )) s"
grep "^FIGURE\|^WINDOW\|^BENCH" "$out/netlist_run.log"
[ "$status" -eq 0 ] || give_up "the netlist run ended with status $status, see $out/netlist_run.log"
grep -q "^BENCH PASS" "$out/netlist_run.log" || give_up "the netlist workload run failed, see $out/netlist_run.log"

# Hold the netlist run to the RTL run's windows
while read -r figure value; do
  grep -q "^FIGURE $figure $value$" "$out/netlist_run.log" || give_up "the netlist run moved $figure from $value"
done < "$out/windows.txt"
for window in busy idle; do
  [ -s "$out/$window.saif" ] || give_up "no activity written for the $window window"
done
echo "idle_activity: PASS"
