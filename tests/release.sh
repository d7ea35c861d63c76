#!/bin/bash
# Release build of the 850 MHz revisions, the 1 GHz speed grade and its ECO revision from a
# clean clone; writes runs/release-$RELEASE.rst.
# Every step runs even after a failure, so that the record shows all of them.

set -u
release=${RELEASE:?}
build=${BUILD_DIR:-build}
jobs=${SIGNOFF_JOBS:-4}
log_dir=$build/release
parallel=${RELEASE_SIGNOFF_PARALLEL:-2}

if [ "$parallel" != 2 ] && [ "$parallel" != 4 ]; then
  echo "release: RELEASE_SIGNOFF_PARALLEL is 2 or 4, not $parallel"
  exit 1
fi
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "release: the work tree has uncommitted changes"
  exit 1
fi
if [ -e "$build/layout" ] || [ -e "$build/synth" ] || [ -e "$build/eco" ]; then
  echo "release: $build already holds a build; a release starts from an empty build folder"
  exit 1
fi
commit=$(git rev-parse HEAD)
mkdir -p "$log_dir"
: > "$log_dir/steps.txt"
date +%s > "$log_dir/start.txt"

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name: $*"
  "$@" > "$log_dir/$name.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  printf '%s\t%s\t%s\t%s\n' "$name" "$status" "$seconds" "$*" >> "$log_dir/steps.txt"
  echo "=== $name: exit $status after $seconds s"
  tail -n 3 "$log_dir/$name.log"
}

# Layouts
# The 850 MHz revisions must come out as release 1.0's routed layouts before their grid
# repair, and as release 1.2's after it. Release 1.2's speed grade is replaced here, so its
# sum is not checked. The sums name the files from the build folder.
step layout make --no-print-directory gds check-power-sources
step eco-layout make --no-print-directory eco-gds
step layouts-1.0 bash -c "sed 's|  |  $build/|' runs/release-1.0_layouts.sha256 | sha256sum -c -"
step layouts-1.2 bash -c "grep -v speed_grade/ runs/release-1.2_layouts.sha256 | sed 's|  |  $build/|' | sha256sum -c -"
step eco-metal-frozen make --no-print-directory eco-metal-frozen
step speed-grade-layout make --no-print-directory speed-grade-gds speed-grade-check-power-sources
step speed-grade-eco-layout make --no-print-directory speed-grade-eco-gds
step unpack-cases make --no-print-directory unpack-cases

# Sign-off
# Each run has its own folder and log (about 10 GB each). The two 850 MHz runs go side by
# side, then the two 1 GHz ones, or all four at once with RELEASE_SIGNOFF_PARALLEL=4.
step signoff signoff run signoff/frangipani_pmu.toml --release -j "$jobs" \
  --out "$build/signoff/frangipani_pmu" &
step eco-signoff signoff run signoff/frangipani_pmu_eco.toml --release -j "$jobs" \
  --out "$build/signoff/frangipani_pmu_eco" &
if [ "$parallel" = 2 ]; then
  wait
fi
step speed-grade-signoff signoff run signoff/frangipani_pmu_1ghz.toml --release -D build="$build/speed_grade" \
  -j "$jobs" --out "$build/speed_grade/signoff/frangipani_pmu_1ghz" &
step speed-grade-eco-signoff signoff run signoff/frangipani_pmu_1ghz_eco.toml --release -D build="$build/speed_grade" \
  -j "$jobs" --out "$build/speed_grade/signoff/frangipani_pmu_1ghz_eco" &
wait

# Base revision
step own-checks make --no-print-directory own-checks
step equivalence-routed make --no-print-directory equivalence-routed
step handoff make --no-print-directory handoff
step paths bash -c "make --no-print-directory paths && cmp $build/layout/reports/worst_paths.txt runs/grid_paths.txt"

# ECO revision
step eco-equivalence make --no-print-directory eco-equivalence
step eco-own-checks make --no-print-directory eco-own-checks
step eco-handoff make --no-print-directory eco-handoff
step eco-paths bash -c "make --no-print-directory eco-paths && cmp $build/eco/layout/reports/worst_paths.txt runs/eco-grid_paths.txt"

# Speed grade
step speed-grade-own-checks make --no-print-directory speed-grade-own-checks
step speed-grade-equivalence-routed make --no-print-directory speed-grade-equivalence-routed
step speed-grade-spare-report bash -c "make --no-print-directory speed-grade-spare-report && git diff --exit-code runs/spare_cells.txt"
step speed-grade-handoff make --no-print-directory speed-grade-handoff
step speed-grade-paths bash -c "make --no-print-directory speed-grade-paths && cmp $build/speed_grade/layout/reports/worst_paths.txt runs/speed_grade_paths.txt"

# Speed grade ECO revision
# The committed trial excerpt is the summary below a header of its own, which ends at its
# first blank line.
step speed-grade-eco-equivalence make --no-print-directory speed-grade-eco-equivalence
step speed-grade-eco-own-checks make --no-print-directory speed-grade-eco-own-checks
step speed-grade-spare-trial bash -c "make --no-print-directory speed-grade-spare-trial speed-grade-spare-trial-calibrate && make --no-print-directory speed-grade-spare-trial-summary && sed '1,/^\$/d' runs/spare_trial.txt | cmp - $build/speed_grade/spare_trial/summary.txt"
step speed-grade-eco-handoff make --no-print-directory speed-grade-eco-handoff
step speed-grade-eco-paths bash -c "make --no-print-directory speed-grade-eco-paths && cmp $build/speed_grade/eco/layout/reports/worst_paths.txt runs/speed_grade_eco_paths.txt"

# Committed views of the layouts, which must come out the same
step interface-timing bash -c "make --no-print-directory interface-timing speed-grade-interface-timing speed-grade-eco-interface-timing && git diff --exit-code doc/integration.rst"
step pictures bash -c "touch -d 2000-01-01 doc/layout.png doc/layout_clock.png doc/layout_grid.png doc/layout_eco.png && make --no-print-directory picture eco-picture speed-grade-picture speed-grade-eco-picture && git diff --exit-code doc/layout.png doc/layout_clock.png doc/layout_grid.png doc/layout_eco.png doc/layout_speed_grade.png doc/layout_speed_grade_eco.png"

python3 tests/release_record.py --release "$release" --commit "$commit" --logs "$log_dir" \
  --report "$build/signoff/frangipani_pmu/report.json" --eco-report "$build/signoff/frangipani_pmu_eco/report.json" \
  --speed-grade-report "$build/speed_grade/signoff/frangipani_pmu_1ghz/report.json" \
  --speed-grade-eco-report "$build/speed_grade/signoff/frangipani_pmu_1ghz_eco/report.json" \
  --signoff-parallel "$parallel" --output "runs/release-$release.rst"
