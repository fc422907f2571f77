#!/usr/bin/env bash
# CI steps, side by side within a budget of cores; a step that fails skips the
# steps that need its results
set -uo pipefail
cd "$(dirname "$0")/.."

# Pin the threads of every run, so that the steps that run together fit the
# budget. Every make call gets the same synthesis and layout threads, because
# these are part of the stage stamps and another value would redo the stage.
budget=${CI_CORES:-$(nproc)}
synth_threads=8
layout_threads=8
pins=(SYNTH_THREADS=$synth_threads LAYOUT_THREADS=$layout_threads)

declare -A need cores knob state started result
steps=()

# Add a step: name, step it needs, cores it holds, setting that takes them
step() {
  steps+=("$1")
  need[$1]=$2
  cores[$1]=$3
  knob[$1]=${4:-}
  state[$1]=waiting
}

step lint "" 1
step vt-share-selftest "" 1
step bench "" 5 BENCH_JOBS
step synth "" $synth_threads
step equivalence synth 4 EQUIVALENCE_THREADS
step equivalence-selftest synth 2 EQUIVALENCE_THREADS
step early-synth synth 2 EARLY_JOBS
step place synth $layout_threads
step check-floorplan place 1
step check-floorplan-selftest place 1
step vt-share place 1
step equivalence-placed place 4 EQUIVALENCE_THREADS
step early place 6 EARLY_JOBS
step eco-bench-ci "" 3 BENCH_JOBS

# Start the longest chain first (synthesis, placement, the early sign-off),
# then the short checks, then the longest steps beside them
first=(synth place early check-floorplan check-floorplan-selftest vt-share lint vt-share-selftest
       bench eco-bench-ci equivalence-selftest early-synth equivalence-placed equivalence)

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
free=$budget
running=0
passed=0
failed=0
declare -A step_of
ci_start=$(date +%s)
echo "ci: ${#steps[@]} steps on $budget cores, load $(cut -d ' ' -f 1-3 /proc/loadavg)"

# Stop the running steps, each a process group of its own, when CI is stopped
trap 'for pid in "${!step_of[@]}"; do kill -- "-$pid" 2>/dev/null; done; exit 1' INT TERM

# Cores a step holds, never more than the whole budget
hold() {
  local count=${cores[$1]}
  echo $(( count < budget ? count : budget ))
}

launch() {
  local name=$1
  local settings=("${pins[@]}")
  [ -n "${knob[$name]}" ] && settings+=("${knob[$name]}=${cores[$name]}")
  echo "ci: $name started, $(hold "$name") of $free free cores, log $logs/$name.log"
  started[$name]=$(date +%s)
  setsid make --no-print-directory "$name" "${settings[@]}" > "$logs/$name.log" 2>&1 &
  step_of[$!]=$name
  state[$name]=running
  free=$(( free - $(hold "$name") ))
  running=$(( running + 1 ))
}

# Print a finished step's log in one piece, so that parallel steps never mix
report() {
  local name=$1 status=$2
  local seconds=$(( $(date +%s) - ${started[$name]} ))
  local lines
  lines=$(wc -l < "$logs/$name.log")
  echo "ci: ---- $name ($logs/$name.log)"
  if [ "$lines" -gt 200 ]; then
    echo "ci: last 200 of $lines lines"
    tail -n 200 "$logs/$name.log"
  else
    cat "$logs/$name.log"
  fi
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed in $seconds s"
    state[$name]=passed
    result[$name]="passed in $seconds s"
    passed=$(( passed + 1 ))
  else
    echo "ci: $name FAILED after $seconds s"
    state[$name]=failed
    result[$name]="FAILED after $seconds s"
    failed=$(( failed + 1 ))
  fi
}

while :; do
  # Skip the steps whose needed step failed, start those that fit
  for name in "${first[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    needed=${need[$name]}
    if [ -n "$needed" ]; then
      case ${state[$needed]} in
        failed|skipped)
          echo "ci: $name FAILED (not run: $needed failed)"
          state[$name]=skipped
          result[$name]="FAILED (not run: $needed failed)"
          failed=$(( failed + 1 ))
          continue
          ;;
        passed) ;;
        *) continue ;;
      esac
    fi
    if [ "$(hold "$name")" -le "$free" ]; then
      launch "$name"
    fi
  done

  [ "$running" -eq 0 ] && break

  # Wait for the next step to end
  wait -n -p pid
  status=$?
  name=${step_of[$pid]}
  unset "step_of[$pid]"
  running=$(( running - 1 ))
  free=$(( free + $(hold "$name") ))
  report "$name" "$status"
done

echo "ci: ---- summary, $(( $(date +%s) - ci_start )) s in all"
for name in "${steps[@]}"; do
  printf 'ci: %-26s %s\n' "$name" "${result[$name]}"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
