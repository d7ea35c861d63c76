#!/bin/bash
# Release build of eight levels from a clean clone: frangipani_pmu and frangipani_pmu_eco at
# 850 MHz, the 1 GHz speed grade frangipani_pmu_1ghz and frangipani_pmu_1ghz_eco, the compact
# derivative frangipani_pmu_compact and frangipani_pmu_compact_eco at 850 MHz, and the
# derivative with 32-bit counter memories frangipani_pmu_sram32 and frangipani_pmu_sram32_eco
# at 850 MHz. The record goes to runs/release-$RELEASE.rst.
# Every step runs even after a failure, so that the record shows all of them.

set -u
release=${RELEASE:?}
build=${BUILD_DIR:-build}
jobs=${SIGNOFF_JOBS:-4}
log_dir=$build/release
parallel=${RELEASE_SIGNOFF_PARALLEL:-2}

if [ "$parallel" != 2 ] && [ "$parallel" != 3 ]; then
  echo "release: RELEASE_SIGNOFF_PARALLEL is 2 or 3, not $parallel"
  exit 1
fi
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "release: the work tree has uncommitted changes"
  exit 1
fi
if [ -e "$build/layout" ] || [ -e "$build/synth" ] || [ -e "$build/eco" ] || [ -e "$build/compact" ] \
  || [ -e "$build/sram32" ]; then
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
# The 850 MHz base must come out as release 1.0's routed layout before its grid repair, and
# as release 1.2's after it, the compact base as release 1.5's and the base with 32-bit
# counter memories as release 1.6's. The ECO revisions that send a bank's critical event
# ahead of its normal ones, and the speed grade base with the spare cluster that their
# metal-only patch needs, are held to runs/critical_order_layouts.sha256 instead. The sums
# name the files from the build folder.
step layout make --no-print-directory gds check-power-sources
step eco-layout make --no-print-directory eco-gds
step layouts-1.0 bash -c "grep -v eco/ runs/release-1.0_layouts.sha256 | sed 's|  |  $build/|' | sha256sum -c -"
step layouts-1.2 bash -c "grep -v -e speed_grade/ -e eco/ runs/release-1.2_layouts.sha256 | sed 's|  |  $build/|' | sha256sum -c -"
step eco-metal-frozen make --no-print-directory eco-metal-frozen
step speed-grade-layout make --no-print-directory speed-grade-gds speed-grade-check-power-sources
step speed-grade-eco-layout make --no-print-directory speed-grade-eco-gds
step compact-layout make --no-print-directory compact-gds compact-check-power-sources
step compact-eco-layout make --no-print-directory compact-eco-gds
step layouts-1.5 bash -c "grep -v eco/ runs/release-1.5_layouts.sha256 | sed 's|  |  $build/|' | sha256sum -c -"
step sram32-layout make --no-print-directory sram32-gds sram32-check-power-sources
step sram32-eco-layout make --no-print-directory sram32-eco-gds
step layouts-1.6 bash -c "grep -v eco/ runs/release-1.6_layouts.sha256 | sed 's|  |  $build/|' | sha256sum -c -"
step layouts-critical-order bash -c "sed 's|  |  $build/|' runs/critical_order_layouts.sha256 | sha256sum -c -"
step unpack-cases make --no-print-directory unpack-cases
step entry-probe make --no-print-directory entry-probe
step eco-entry-probe make --no-print-directory entry-probe DESIGN_JSON=eco/design.json PROBE_CASES=tests/cases/eco \
  PROBE_TESTS=critical_entries

# Sign-off
# Each run has its own folder and log, and takes about 35 to 45 minutes when two go side by
# side and up to about 20 GB. They go two at a time, the 850 MHz pair, the 1 GHz pair, the
# compact pair and then the 32-bit memory pair, or three at a time with
# RELEASE_SIGNOFF_PARALLEL=3, the four base revisions and then the four ECO revisions. Three at
# a time needs about 60 GB of memory.
signoff_step() {
  case $1 in
    signoff)
      step signoff signoff run signoff/frangipani_pmu.toml --release -j "$jobs" \
        --out "$build/signoff/frangipani_pmu" ;;
    eco-signoff)
      step eco-signoff signoff run signoff/frangipani_pmu_eco.toml --release -j "$jobs" \
        --out "$build/signoff/frangipani_pmu_eco" ;;
    speed-grade-signoff)
      step speed-grade-signoff signoff run signoff/frangipani_pmu_1ghz.toml --release -D build="$build/speed_grade" \
        -j "$jobs" --out "$build/speed_grade/signoff/frangipani_pmu_1ghz" ;;
    speed-grade-eco-signoff)
      step speed-grade-eco-signoff signoff run signoff/frangipani_pmu_1ghz_eco.toml --release -D build="$build/speed_grade" \
        -j "$jobs" --out "$build/speed_grade/signoff/frangipani_pmu_1ghz_eco" ;;
    compact-signoff)
      step compact-signoff signoff run signoff/frangipani_pmu_compact.toml --release -D build="$build/compact" \
        -j "$jobs" --out "$build/compact/signoff/frangipani_pmu_compact" ;;
    compact-eco-signoff)
      step compact-eco-signoff signoff run signoff/frangipani_pmu_compact_eco.toml --release -D build="$build/compact" \
        -j "$jobs" --out "$build/compact/signoff/frangipani_pmu_compact_eco" ;;
    sram32-signoff)
      step sram32-signoff signoff run signoff/frangipani_pmu_sram32.toml --release -D build="$build/sram32" \
        -j "$jobs" --out "$build/sram32/signoff/frangipani_pmu_sram32" ;;
    sram32-eco-signoff)
      step sram32-eco-signoff signoff run signoff/frangipani_pmu_sram32_eco.toml --release -D build="$build/sram32" \
        -j "$jobs" --out "$build/sram32/signoff/frangipani_pmu_sram32_eco" ;;
  esac
}

if [ "$parallel" = 2 ]; then
  signoff_order=(signoff eco-signoff speed-grade-signoff speed-grade-eco-signoff compact-signoff compact-eco-signoff
    sram32-signoff sram32-eco-signoff)
else
  signoff_order=(signoff speed-grade-signoff compact-signoff sram32-signoff
    eco-signoff speed-grade-eco-signoff compact-eco-signoff sram32-eco-signoff)
fi
started=0
for name in "${signoff_order[@]}"; do
  signoff_step "$name" &
  started=$((started + 1))
  if [ $((started % parallel)) = 0 ]; then
    wait
  fi
done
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

# Compact derivative
step compact-own-checks make --no-print-directory compact-own-checks
step compact-equivalence-routed make --no-print-directory compact-equivalence-routed
step compact-handoff make --no-print-directory compact-handoff
step compact-paths bash -c "make --no-print-directory compact-paths && cmp $build/compact/layout/reports/worst_paths.txt runs/compact_paths.txt"

# Compact derivative ECO revision
step compact-eco-equivalence make --no-print-directory compact-eco-equivalence
step compact-eco-own-checks make --no-print-directory compact-eco-own-checks
step compact-eco-handoff make --no-print-directory compact-eco-handoff
step compact-eco-paths bash -c "make --no-print-directory compact-eco-paths && cmp $build/compact/eco/layout/reports/worst_paths.txt runs/compact_eco_paths.txt"

# Derivative with 32-bit counter memories
step sram32-own-checks make --no-print-directory sram32-own-checks
step sram32-equivalence-routed make --no-print-directory sram32-equivalence-routed
step sram32-handoff make --no-print-directory sram32-handoff
step sram32-paths bash -c "make --no-print-directory sram32-paths && cmp $build/sram32/layout/reports/worst_paths.txt runs/sram32_paths.txt"

# Derivative with 32-bit counter memories, ECO revision
step sram32-eco-equivalence make --no-print-directory sram32-eco-equivalence
step sram32-eco-own-checks make --no-print-directory sram32-eco-own-checks
step sram32-eco-handoff make --no-print-directory sram32-eco-handoff
step sram32-eco-paths bash -c "make --no-print-directory sram32-eco-paths && cmp $build/sram32/eco/layout/reports/worst_paths.txt runs/sram32_eco_paths.txt"

# Committed views of the layouts, which must come out the same
# git diff passes on a file that git does not track, so the pictures and tables must be
# tracked first.
pictures="doc/layout.png doc/layout_clock.png doc/layout_grid.png doc/layout_eco.png doc/layout_speed_grade.png doc/layout_speed_grade_eco.png doc/layout_compact.png doc/layout_compact_eco.png doc/layout_compact_placed.png doc/layout_sram32.png doc/layout_sram32_eco.png doc/layout_sram32_placed.png"
step interface-timing bash -c "make --no-print-directory interface-timing speed-grade-interface-timing speed-grade-eco-interface-timing compact-interface-timing sram32-interface-timing && git diff --exit-code doc/integration.rst"
step pictures bash -c "git ls-files --error-unmatch $pictures > /dev/null && touch -d 2000-01-01 doc/layout.png doc/layout_clock.png doc/layout_grid.png doc/layout_eco.png doc/layout_compact.png doc/layout_compact_eco.png doc/layout_sram32.png doc/layout_sram32_eco.png && make --no-print-directory picture eco-picture speed-grade-picture speed-grade-eco-picture compact-picture compact-eco-picture compact-placed-picture sram32-picture sram32-eco-picture sram32-placed-picture && git diff --exit-code $pictures"
step compact-floorplan-table bash -c "git ls-files --error-unmatch doc/compact_floorplan_table.rst > /dev/null && make --no-print-directory compact-floorplan-table && git diff --exit-code doc/compact_floorplan_table.rst"
step sram32-floorplan-table bash -c "git ls-files --error-unmatch doc/sram32_floorplan_table.rst > /dev/null && make --no-print-directory sram32-floorplan-table && git diff --exit-code doc/sram32_floorplan_table.rst"

python3 tests/release_record.py --release "$release" --commit "$commit" --logs "$log_dir" \
  --report "$build/signoff/frangipani_pmu/report.json" --eco-report "$build/signoff/frangipani_pmu_eco/report.json" \
  --speed-grade-report "$build/speed_grade/signoff/frangipani_pmu_1ghz/report.json" \
  --speed-grade-eco-report "$build/speed_grade/signoff/frangipani_pmu_1ghz_eco/report.json" \
  --compact-report "$build/compact/signoff/frangipani_pmu_compact/report.json" \
  --compact-eco-report "$build/compact/signoff/frangipani_pmu_compact_eco/report.json" \
  --sram32-report "$build/sram32/signoff/frangipani_pmu_sram32/report.json" \
  --sram32-eco-report "$build/sram32/signoff/frangipani_pmu_sram32_eco/report.json" \
  --signoff-parallel "$parallel" --output "runs/release-$release.rst"
