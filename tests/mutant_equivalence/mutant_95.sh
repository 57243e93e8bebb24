#!/usr/bin/env bash
# Mutant 95 of the homogeneity unit

set -u
cd "$(dirname "$0")/../.."

patch_file=${1:-tests/mutant_equivalence/mutant_95.patch}
status=0

echo "mutant_95: Bayer port of the homogeneity unit and the select"
bash tests/mutant_equivalence/prove.sh mutant_95_homog "$patch_file" 1800 || status=1

echo "mutant_95: the stream and engine clock that the check assumes"
bash tests/mutant_equivalence/prove.sh mutant_95_stream "$patch_file" 600 || status=1

if [ "$status" -eq 0 ]; then
  echo "mutant_95: equivalent at the ports of rms_homog with rms_select"
  echo "mutant_95: PASS"
else
  echo "mutant_95: FAIL"
fi
exit "$status"
