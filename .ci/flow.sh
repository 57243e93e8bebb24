#!/usr/bin/env bash
# 1.2 GHz grade through placement, with its checks and the early sign-off

set -euo pipefail
cd "$(dirname "$0")/.."

# Use the system Python, whose packages the flow needs, whatever HOME holds
export PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin
export HOME="${HOME:-/tmp}"
threads=${NUM_CORES:-8}
results=build/1200/flow/results

# Install the packages that the flow uses
packages="make python3-yaml tcl time"
missing=""
for package in $packages; do
  dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
  echo "flow: installing$missing"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $missing
fi
for tool in yosys openroad signoff; do
  command -v "$tool" >/dev/null || { echo "flow: $tool is not installed"; exit 1; }
done

# Synthesize, floorplan and place
# Routability-driven global placement is left to the full build, because it takes most of the placement
# time and changes nothing that these checks judge.
echo "flow: synthesis to detailed placement of the 1.2 GHz grade with $threads threads"
make place GRADE=1200 NUM_CORES=$threads GPL_ROUTABILITY_DRIVEN=0
cat build/1200/flow/cell_count.txt

# Check the placed design
echo "flow: placement checks"
make check-place GRADE=1200 NUM_CORES=$threads
echo "flow: floorplan and scan check"
CHECK_RESULTS=$results openroad -exit -no_init -threads $threads tests/floorplan_check.tcl

# Hold the constraints and taps to the sign-off limits
echo "flow: early sign-off"
signoff run signoff/tamworth_rms_1200.toml -j $threads --early $results/3_place.odb --out build/signoff-early-1200
