#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_order_selftest.sh : the views' corner-order check against bad cases
# ----------------------------------------------------------------------------
# Each case in tests/cases/views names, for one partition, which of its
# built views stands in for each corner. The check must end with the case's
# status (1 unless the case gives another) and print its expected line.

set -u

: "${BUILD_DIR:?BUILD_DIR must name the build folder}"

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/views
python=${PYTHON:-python3}

shopt -s nullglob
files=("$cases"/*.case)
if [ ${#files[@]} -eq 0 ]; then
  echo "ERROR views_order_selftest: no case in $cases"
  exit 2
fi

# A case's settings are comment lines "# NAME: value".
field() {
  sed -n "s/^# $1: *//p" "$case_file"
}

misses=0
for case_file in "${files[@]}"; do
  name=$(basename "$case_file" .case)
  level=$(field level)
  expect=$(field expect)
  want=$(field status)
  want=${want:-1}
  arguments=()
  for corner in fast typical slow; do
    view=$(field "$corner")
    lib=$BUILD_DIR/$level/abstract/${level}_$view.lib
    if [ -z "$level" ] || [ -z "$view" ] || [ -z "$expect" ] || [ ! -f "$lib" ]; then
      echo "ERROR views_order_selftest: $name: no level, view or expect line, or no $lib"
      exit 2
    fi
    arguments+=("--$corner" "$lib")
  done
  output=$("$python" "$root/scripts/views_order.py" --level "$level" "${arguments[@]}" 2>&1)
  status=$?
  echo "$output" | sed "s/^/  $name: /"
  if [ $status -ne "$want" ]; then
    echo "FAIL views_order_selftest: $name: the check ended with status $status, not $want"
    misses=$((misses + 1))
  elif ! echo "$output" | grep -Eq "$expect"; then
    echo "FAIL views_order_selftest: $name: no line matches '$expect'"
    misses=$((misses + 1))
  else
    echo "views_order_selftest: $name failed as expected"
  fi
done

if [ $misses -ne 0 ]; then
  echo "FAIL views_order_selftest: $misses of ${#files[@]} cases not caught"
  exit 1
fi
echo "PASS views_order_selftest: ${#files[@]} of ${#files[@]} cases caught"
exit 0
