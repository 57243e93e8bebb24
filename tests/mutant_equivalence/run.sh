#!/usr/bin/env bash
# Formal checks of the mutant survivors

set -u
cd "$(dirname "$0")/../.."

passed=()
failed=()

for survivor in 18 95 104 107 110; do
  start=$(date +%s)
  if bash "tests/mutant_equivalence/mutant_$survivor.sh"; then
    passed+=("$survivor")
  else
    failed+=("$survivor")
  fi
  echo "mutant_proofs: mutant $survivor took $(( $(date +%s) - start )) s"
done

echo "mutant_proofs: proved ${passed[*]:-none}, not proved ${failed[*]:-none}"
if [ ${#failed[@]} -ne 0 ]; then
  echo "mutant_proofs: FAIL"
  exit 1
fi
echo "mutant_proofs: PASS"
