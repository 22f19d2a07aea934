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
# Cases: name, outcome and the line it must print
# ============================================================================
# A refused edit ends with exit status 1 and leaves no table. A flipped edit
# keeps every chain whole and changes the inverts column of exactly one
# chain. An exempt edit leaves every chain entry as it was and lists the
# spare flop as a comment in the table.
table="
cut_link       refused does not reach scan_out
dropped_flop   refused scan_chains: 1 of
mixed_clock    refused holds flops clocked from clk and clk_b
missing_port   refused scan_out[2] is missing
shorted_ports  refused and on chain 3
inverter       flipped one chain flips
spare_flop     exempt  scan_chains: spare_0_flop0 exempt as a spare flop
spare_scan_en  refused spare_0_flop0 is on no chain and is not an exempt spare, because SE is on scan_en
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
  case $expected in
    refused)
      if [ $status -eq 1 ] && grep -q -F "$message" "$log" && [ ! -e "$chains" ]; then
        verdict="$(grep -m1 -F "$message" "$log")"
      fi ;;
    flipped)
      if [ $status -eq 0 ] && [ -s "$chains" ] \
         && [ "$(entries "$good")" = "$(entries "$chains")" ]; then
        flipped=$(diff <(inversion "$good") <(inversion "$chains") | grep -c '^>')
        if [ "$flipped" -eq 1 ]; then
          verdict="chain $(diff <(inversion "$good") <(inversion "$chains") | sed -n 's/^> //p') after the edit"
        fi
      fi ;;
    exempt)
      spare=$(echo "$message" | awk '{ print $2 }')
      if [ $status -eq 0 ] && [ -s "$chains" ] && grep -q -F "$message" "$log" \
         && [ "$(grep '^chain ' "$good")" = "$(grep '^chain ' "$chains")" ] \
         && grep -q "^# spare  $spare " "$chains"; then
        verdict="$(grep -m1 -F "$message" "$log")"
      fi ;;
  esac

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
