#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# selftest.sh : layout checks against their good and bad cases
# ----------------------------------------------------------------------------

set -u

: "${OPENROAD_EXE:?OPENROAD_EXE must name the layout tool}"
: "${FLOW_HOME:?FLOW_HOME must name the flow folder}"

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/checks
work=${SELFTEST_DIR:-$root/build/checks/selftest}
lef=$FLOW_HOME/platforms/asap7/lef
base_lefs="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef \
$lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
$lef/fakeregfile_128x64.lef"

for path in $base_lefs "$cases/partitions.lef"; do
  if [ ! -f "$path" ]; then
    echo "ERROR selftest: $path does not exist"
    exit 2
  fi
done
mkdir -p "$work"

# ============================================================================
# Cases: name, check, expected exit status and the line it must print
# ============================================================================
table="
bank_good           floorplan 0 floorplan: every rule passed
top_good            floorplan 0 floorplan: every rule passed
bank_good           vt_share  0 vt_share: every rule passed
bank_utilization    floorplan 1 FAIL utilization:
bank_keepout        floorplan 1 FAIL keepout:
bank_pin_side       floorplan 1 FAIL pin_side:
bank_pin_facing     floorplan 1 FAIL pin_facing:
bank_orientation    floorplan 1 FAIL macro_orientation:
bank_routing_layer  floorplan 1 FAIL routing_layer:
bank_chain_cover    floorplan 1 FAIL chain_cover:
bank_chain_balance  floorplan 1 FAIL chain_balance:
bank_chain_list     floorplan 1 FAIL chain_list:
bank_settings_line  floorplan 2 ERROR floorplan:
top_channel         floorplan 1 FAIL channel:
top_orientation     floorplan 1 FAIL macro_orientation:
top_chain_domain    floorplan 1 FAIL chain_domain:
vt_slvt             vt_share  1 FAIL slvt_share:
"

# ============================================================================
# Runs
# ============================================================================
misses=0
runs=0
while read -r name check expected message; do
  [ -z "$name" ] && continue
  runs=$((runs + 1))
  folder=$cases/$name
  lefs=$base_lefs
  case $name in top_*) lefs="$lefs $cases/partitions.lef" ;; esac
  log=$work/$name.$check.log

  DESIGN_DEF=$folder/design.def LEF_FILES=$lefs \
  FLOW_SETTINGS=$folder/settings.txt SCAN_CHAINS=$folder/chains.txt \
    "$OPENROAD_EXE" -exit -no_init "$root/scripts/checks/$check.tcl" > "$log" 2>&1
  status=$?

  # A good case must pass every rule. A bad one must fail only the rule it
  # breaks, so that a case cannot pass on an unrelated failure.
  others=$(grep -c '^FAIL ' "$log")
  if [ "$expected" = 1 ]; then
    others=$(grep '^FAIL ' "$log" | grep -vc -F "$message")
  fi
  if [ "$status" -eq "$expected" ] && grep -q -F "$message" "$log" && [ "$others" -eq 0 ]; then
    printf 'pass  %-20s %-10s %s\n' "$name" "$check" "$(grep -m1 -F "$message" "$log")"
  else
    printf 'MISS  %-20s %-10s exit %s, expected %s with "%s", see %s\n' \
      "$name" "$check" "$status" "$expected" "$message" "$log"
    misses=$((misses + 1))
  fi
done <<< "$table"

echo "selftest: $runs runs, $misses missed"
[ "$misses" -eq 0 ]
