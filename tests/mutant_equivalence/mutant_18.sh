#!/usr/bin/env bash
# Mutant 18 of the window

set -u
cd "$(dirname "$0")/../.."

patch_file=${1:-tests/mutant_equivalence/mutant_18.patch}
status=0

echo "mutant_18: window ports with slot 7 kept off the mutated tap"
bash tests/mutant_equivalence/prove.sh mutant_18_window "$patch_file" 600 || status=1

echo "mutant_18: the sequencer never places slot 7 on that tap"
bash tests/mutant_equivalence/prove.sh mutant_18_sequencer "$patch_file" 600 || status=1

if [ "$status" -eq 0 ]; then
  echo "mutant_18: equivalent at the ports of rms_window"
  echo "mutant_18: PASS"
else
  echo "mutant_18: FAIL"
fi
exit "$status"
