#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_chains_selftest.sh : chain tracer against edited copies of a level
# ----------------------------------------------------------------------------

set -u

: "${OPENROAD_EXE:?OPENROAD_EXE must name the layout tool}"
: "${DESIGN_ODB:?DESIGN_ODB must name a stitched database}"
: "${SELFTEST_DIR:?SELFTEST_DIR must name a work folder}"

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/scan
tracer=$root/scripts/scan_chains.tcl

if [ ! -f "$DESIGN_ODB" ]; then
  echo "ERROR scan_chains selftest: $DESIGN_ODB does not exist"
  exit 2
fi
rm -rf "$SELFTEST_DIR"
mkdir -p "$SELFTEST_DIR"

# $1 database, $2 table, $3 log
trace() {
  DESIGN_ODB=$1 CHAINS=$2 "$OPENROAD_EXE" -exit -no_init "$tracer" > "$3" 2>&1
}

# Chain entries of a table without the inverts column, and that column alone
entries()   { grep '^chain ' "$1" | awk '{ $5 = ""; print }'; }
inversion() { grep '^chain ' "$1" | awk '{ print $2, $5 }'; }

# ============================================================================
# Unedited database
# ============================================================================
good=$SELFTEST_DIR/good.txt
trace "$DESIGN_ODB" "$good" "$SELFTEST_DIR/good.log"
status=$?
if [ $status -ne 0 ] || [ ! -s "$good" ]; then
  echo "ERROR scan_chains selftest: the unedited database does not trace (exit $status), see $SELFTEST_DIR/good.log"
  exit 2
fi
printf 'pass  %-14s %s\n' good "$(grep -c '^chain ' "$good") chains traced"

# ============================================================================
# Cases: name, expected exit status and the line it must print
# ============================================================================
# An edit that keeps every chain whole must change the inverts column of
# exactly one chain and nothing else.
table="
cut_link       1 does not reach scan_out
dropped_flop   1 scan_chains: 1 of
mixed_clock    1 holds flops clocked from clk and clk_b
missing_port   1 scan_out[2] is missing
shorted_ports  1 and on chain 3
inverter       0 one chain flips
"

runs=1
misses=0
while read -r name expected message; do
  [ -z "$name" ] && continue
  runs=$((runs + 1))
  database=$SELFTEST_DIR/$name.odb
  chains=$SELFTEST_DIR/$name.txt
  log=$SELFTEST_DIR/$name.log

  if ! DESIGN_ODB=$DESIGN_ODB CASE_ODB=$database \
       "$OPENROAD_EXE" -exit -no_init "$cases/$name.tcl" > "$SELFTEST_DIR/$name.edit.log" 2>&1 \
     || [ ! -f "$database" ]; then
    printf 'MISS  %-14s the edit did not run, see %s\n' "$name" "$SELFTEST_DIR/$name.edit.log"
    misses=$((misses + 1))
    continue
  fi
  trace "$database" "$chains" "$log"
  status=$?

  verdict=miss
  if [ "$expected" = 1 ]; then
    if [ $status -eq 1 ] && grep -q -F "$message" "$log" && [ ! -e "$chains" ]; then
      verdict="$(grep -m1 -F "$message" "$log")"
    fi
  elif [ $status -eq 0 ] && [ -s "$chains" ] \
       && [ "$(entries "$good")" = "$(entries "$chains")" ]; then
    flipped=$(diff <(inversion "$good") <(inversion "$chains") | grep -c '^>')
    if [ "$flipped" -eq 1 ]; then
      verdict="chain $(diff <(inversion "$good") <(inversion "$chains") | sed -n 's/^> //p') after the edit"
    fi
  fi

  if [ "$verdict" != miss ]; then
    printf 'pass  %-14s %s\n' "$name" "$verdict"
  else
    printf 'MISS  %-14s exit %s, expected %s with "%s", see %s\n' "$name" "$status" "$expected" "$message" "$log"
    misses=$((misses + 1))
  fi
  rm -f "$database"
done <<< "$table"

echo "scan_chains selftest: $runs runs, $misses missed"
[ "$misses" -eq 0 ]
