#!/bin/bash
# Test of flow/stage_inputs.py, or of the copy given as the first argument

script=$(readlink -f "${1:-flow/stage_inputs.py}")
test -f "$script" || { echo "CHECK stage_inputs FAIL $script is missing"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
  local want=$1 what=$2
  shift 2
  "$@" > "$work/last.txt" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "ok: $what ($(head -1 "$work/last.txt"))"
  else
    echo "wrong: $what should $want, exit $status: $(head -1 "$work/last.txt")"
    failures=$((failures + 1))
  fi
}

# A stage with two inputs and one output
mkdir -p "$work/build/stage"
cd "$work"
printf 'set density 0.62\n' > settings.mk
printf 'place\n' > place.tcl
printf 'layout\n' > build/stage/result.odb
record=build/stage/result.odb.inputs
inputs="settings.mk place.tcl"

expect fail "no record yet" python3 "$script" unchanged --build build $record $inputs
expect pass "record" python3 "$script" record --build build --output build/stage/result.odb $record $inputs
expect pass "same inputs" python3 "$script" unchanged --build build $record $inputs
touch -d '2001-01-01' settings.mk place.tcl
expect pass "same inputs with old dates" python3 "$script" unchanged --build build $record $inputs
expect fail "an input more" python3 "$script" unchanged --build build $record $inputs build/stage/result.odb

# A copied build folder matches its own records
cp -r build build_copy
expect pass "copied build folder" python3 "$script" unchanged --build build_copy build_copy/stage/result.odb.inputs $inputs

# Edited input, with its date set back
printf '# placement\nplace\n' > place.tcl
touch -d '2001-01-01' place.tcl
expect fail "edited input" python3 "$script" unchanged --build build $record $inputs
printf 'place\n' > place.tcl
expect pass "input edited back" python3 "$script" unchanged --build build $record $inputs

# Missing input and missing output
mv settings.mk settings.saved
expect fail "missing input" python3 "$script" unchanged --build build $record $inputs
expect fail "record of a missing input" python3 "$script" record --build build $record.new $inputs
test ! -e $record.new || { echo "wrong: a record was written for a missing input"; failures=$((failures + 1)); }
mv settings.saved settings.mk
rm build/stage/result.odb
expect fail "missing output" python3 "$script" unchanged --build build $record $inputs

if [ $failures -eq 0 ]; then
  echo "CHECK stage_inputs PASS"
else
  echo "CHECK stage_inputs FAIL $failures wrong"
  exit 1
fi
