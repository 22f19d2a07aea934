#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# selftest.sh : hand-off check against its bad cases
# ----------------------------------------------------------------------------

set -u

: "${HANDOFF_DIR:?HANDOFF_DIR must name the hand-off folder}"
: "${SIGNOFF_DIR:?SIGNOFF_DIR must name the sign-off output folder}"
: "${SELFTEST_DIR:?SELFTEST_DIR must name a work folder}"
: "${LIB_LISTS:?LIB_LISTS must give ROLE=FILE for slow, typical and fast}"

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/handoff
constraints=${CONSTRAINTS_DIR:-$root/constraints}
python=${PYTHON:-python3}
jobs=${JOBS:-4}

lib_arguments=()
for entry in $LIB_LISTS; do
  lib_arguments+=(--libs "$entry")
done

shopt -s nullglob
files=("$cases"/*.sed)
if [ ${#files[@]} -eq 0 ]; then
  echo "ERROR handoff_selftest: no case in $cases"
  exit 2
fi

# A case's settings are comment lines "# NAME: value".
field() {
  sed -n "s/^# $1: *//p" "$case_file"
}

# ============================================================================
# Runs
# ============================================================================
# Each case is the good hand-off of one level with one SDC edited by the
# case's sed script. A case with a from line writes the SDC from another of
# the level's files instead, and can so add a file. The check must fail and
# print the case's expected line.
misses=0
for case_file in "${files[@]}"; do
  name=$(basename "$case_file" .sed)
  level=$(field level)
  target=$(field file)
  modes=$(field modes)
  expect=$(field expect)
  from=$(field from)
  if [ -z "$level" ] || [ -z "$target" ] || [ -z "$modes" ] || [ -z "$expect" ]; then
    echo "ERROR handoff_selftest: $name lacks a level, file, modes or expect line"
    exit 2
  fi
  good=$HANDOFF_DIR/$level
  source_view=${from:-$target}
  if [ ! -f "$good/$source_view" ]; then
    echo "ERROR handoff_selftest: $good/$source_view does not exist"
    exit 2
  fi

  work=$SELFTEST_DIR/$name
  rm -rf "$work"
  mkdir -p "$work/handoff/$level"
  for path in "$good"/*; do
    ln -s "$path" "$work/handoff/$level/$(basename "$path")"
  done
  rm -f "$work/handoff/$level/$target"
  sed -f "$case_file" "$good/$source_view" > "$work/handoff/$level/$target"
  if cmp -s "$good/$target" "$work/handoff/$level/$target"; then
    echo "ERROR handoff_selftest: $name changes nothing in $target"
    exit 2
  fi

  # shellcheck disable=SC2086
  "$python" "$root/scripts/handoff/check.py" \
    --handoff "$work/handoff" --signoff "$SIGNOFF_DIR" --work "$work/logs" \
    --result "$work/result.txt" --constraints "$constraints" --levels "$level" --modes $modes --partial \
    "${lib_arguments[@]}" --jobs "$jobs" > "$work/check.log" 2>&1
  status=$?
  sed "s/^/  $name: /" "$work/check.log"
  if [ $status -ne 1 ]; then
    echo "FAIL handoff_selftest: $name: the check ended with status $status, not 1"
    misses=$((misses + 1))
  elif ! grep -Eq "$expect" "$work/check.log"; then
    echo "FAIL handoff_selftest: $name: no line matches '$expect'"
    misses=$((misses + 1))
  else
    echo "handoff_selftest: $name failed as expected"
  fi
done

if [ $misses -ne 0 ]; then
  echo "FAIL handoff_selftest: $misses of ${#files[@]} cases not caught"
  exit 1
fi
echo "PASS handoff_selftest: ${#files[@]} of ${#files[@]} cases caught"
exit 0
