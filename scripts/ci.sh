#!/usr/bin/env bash
# CI steps, in order; a step that fails skips the steps that need its results
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(lint vt-share-selftest bench synth equivalence equivalence-selftest early-synth place check-floorplan check-floorplan-selftest vt-share equivalence-placed early)
passed=0
failed=0
broken=""

# Say which earlier step a step needs
needs() {
  case $1 in
    equivalence|equivalence-selftest|early-synth|place) echo synth ;;
    check-floorplan|check-floorplan-selftest|vt-share|equivalence-placed|early) echo place ;;
    *) echo "" ;;
  esac
}

for step in "${steps[@]}"; do
  need=$(needs "$step")
  if [ -n "$need" ] && [[ " $broken " == *" $need "* ]]; then
    echo "ci: $step FAILED (not run: $need failed)"
    failed=$((failed + 1))
    broken="$broken $step"
    continue
  fi
  echo "ci: $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    echo "ci: $step passed in $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    echo "ci: $step FAILED after $(( $(date +%s) - start )) s"
    failed=$((failed + 1))
    broken="$broken $step"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
