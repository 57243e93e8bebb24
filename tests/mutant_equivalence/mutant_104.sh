#!/usr/bin/env bash
# Mutant 104 of the homogeneity unit

set -u
cd "$(dirname "$0")/../.."

patch_file=${1:-tests/mutant_equivalence/mutant_104.patch}
status=0

# The mutant writes on every read, so the check fails at the macro pins.
# It stays unproved because the stray word is only harmless through the
# frame structure of the whole engine.
echo "mutant_104: macro pins and Bayer port of the homogeneity unit and the select"
bash tests/mutant_equivalence/prove.sh mutant_104_homog "$patch_file" 1800 || status=1

if [ "$status" -eq 0 ]; then
  echo "mutant_104: equivalent at the ports of rms_homog with rms_select"
  echo "mutant_104: PASS"
else
  echo "mutant_104: FAIL"
fi
exit "$status"
