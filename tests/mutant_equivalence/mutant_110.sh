#!/usr/bin/env bash
# Mutant 110 of the halo links

set -u
cd "$(dirname "$0")/../.."

patch_file=${1:-tests/mutant_equivalence/mutant_110.patch}
status=0

echo "mutant_110: ports of the halo links and the line store"
bash tests/mutant_equivalence/prove.sh mutant_110_store "$patch_file" 1800 || status=1

if [ "$status" -eq 0 ]; then
  echo "mutant_110: equivalent at the ports of rms_halo with rms_line_store"
  echo "mutant_110: PASS"
else
  echo "mutant_110: FAIL"
fi
exit "$status"
