#!/usr/bin/env bash
# Mutant 107 of the sequencer

set -u
cd "$(dirname "$0")/../.."

patch_file=${1:-tests/mutant_equivalence/mutant_107.patch}
status=0

echo "mutant_107: per-line values at every engine clock edge and row flags after the first plan"
bash tests/mutant_equivalence/prove.sh mutant_107_sequencer "$patch_file" 600 || status=1

# The check compares the values where they are read, not at the ports, so
# the survivor stays unproved whatever its result.
if [ "$status" -eq 0 ]; then
  echo "mutant_107: equal where read, not proved at the ports of rms_sequencer"
else
  echo "mutant_107: the check where read failed"
fi
echo "mutant_107: FAIL"
exit 1
