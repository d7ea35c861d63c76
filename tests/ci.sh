#!/bin/bash
# Checks of every landing, in lanes that run side by side, with each step's time and a pass/fail count
# Step names as arguments run only those, for example bash tests/ci.sh check-cases ci-flow

# Lanes
# The steps of a lane run one after another, because they build in the same folder: the base
# revision in build/ (synth, layout, equivalence, checks and signoff/function), the speed grade
# in build/speed_grade, the compact derivative in build/compact, where both early checks
# place the same base, and the 32-bit memory derivative in build/sram32. The early sign-off
# runs of every level write folders of their own under build/signoff. The model's checks
# write nothing under build/, so they take the lane that is shortest without them.
lanes=(
  "check-stage-inputs ci-flow eco-early-placed function"
  "speed-grade-early-placed speed-grade-eco-early-placed speed-grade-function"
  "model-test check-cases compact-early-placed compact-eco-early-placed"
  "sram32-early-placed sram32-eco-early-placed"
)

# Four threads a lane, about 16 in all on the 15 cores. The flow reads these with ?=, so a
# value in the caller's environment would otherwise get through. The early sign-off runs
# take no -j, but time each check on one thread.
export NUM_CORES=4 SYNTH_THREADS=4 SIMULATOR_THREADS=4 SIGNOFF_JOBS=4

log_dir=${BUILD_DIR:-build}/ci
mkdir -p "$log_dir"

# Steps to run
known=" ${lanes[*]} "
for step in "$@"; do
  if [[ $known != *" $step "* ]]; then
    echo "ci: no step $step; the steps are:${known% }"
    exit 2
  fi
done
chosen=()
for lane in "${lanes[@]}"; do
  for step in $lane; do
    if [ $# -eq 0 ] || [[ " $* " == *" $step "* ]]; then
      chosen+=("$step")
    fi
  done
done
for step in unpack-cases "${chosen[@]}"; do
  rm -f "$log_dir/$step.log" "$log_dir/$step.result"
done

# Lines of concurrent lanes go out one block at a time
say() {
  flock 9
  cat
} 9>> "$log_dir/print.lock"

run_step() {
  local step=$1 lane=$2
  local log=$log_dir/$step.log
  local start=$(date +%s)
  echo "=== $step started in lane $lane" | say
  make --no-print-directory "$step" > "$log" 2>&1 < /dev/null
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  echo "$status $seconds $lane" > "$log_dir/$step.result"
  if [ "$status" -eq 0 ]; then
    { echo "=== $step passed in $seconds s"; tail -n 8 "$log" | sed 's/^/  | /'; } | say
  else
    { echo "=== $step FAILED (exit $status) in $seconds s, log $log"; tail -n 60 "$log" | sed 's/^/  | /'; } | say
  fi
}

run_lane() {
  local lane=$1
  shift
  for step; do
    run_step "$step" "$lane"
  done
}

start=$(date +%s)

# Plain stimuli
# Both function runs unpack the long stimuli first, and on a clean clone each would rewrite
# a file that the other's bench may already be reading. One unpacking up front leaves
# them nothing to write.
run_step unpack-cases 0

# Each lane in a process group of its own, so that an interrupt can stop it with its tools
set -m
lane_pids=()
for index in "${!lanes[@]}"; do
  steps=()
  for step in ${lanes[$index]}; do
    if [[ " ${chosen[*]} " == *" $step "* ]]; then
      steps+=("$step")
    fi
  done
  if [ ${#steps[@]} -gt 0 ]; then
    echo "=== lane $((index + 1)): ${steps[*]}"
    run_lane $((index + 1)) "${steps[@]}" &
    lane_pids+=($!)
  fi
done

stop_lanes() {
  for pid in "${lane_pids[@]}"; do
    kill -TERM -- "-$pid" 2> /dev/null
  done
}
trap 'echo "ci: interrupted, stopping the lanes"; stop_lanes' INT TERM
for pid in "${lane_pids[@]}"; do
  while ! wait "$pid" && kill -0 "$pid" 2> /dev/null; do :; done
done
trap - INT TERM
wall=$(( $(date +%s) - start ))

# Summary
# A step without a result did not run to its end, and counts as failed.
passed=0
failed=0
failures=()
declare -A lane_seconds
printf '\n%-32s %4s %8s %8s\n' step lane result seconds
for step in unpack-cases "${chosen[@]}"; do
  if read -r status seconds lane 2> /dev/null < "$log_dir/$step.result"; then
    result=passed
    [ "$status" -eq 0 ] || result=FAILED
  else
    status=none seconds=- lane=-
    result="not run"
  fi
  printf '%-32s %4s %8s %8s\n' "$step" "$lane" "$result" "$seconds"
  if [ "$lane" != - ] && [ "$lane" != 0 ]; then
    lane_seconds[$lane]=$(( ${lane_seconds[$lane]:-0} + seconds ))
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
  fi
done
echo
for lane in $(printf '%s\n' "${!lane_seconds[@]}" | sort -n); do
  echo "lane $lane: ${lane_seconds[$lane]} s"
done
for step in "${failures[@]}"; do
  echo "failed: $step (log $log_dir/$step.log)"
done
echo "ci: wall time $wall s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
