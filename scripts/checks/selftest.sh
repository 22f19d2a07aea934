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
bank_good            floorplan 0 floorplan: every rule passed
top_good             floorplan 0 floorplan: every rule passed
bank_good            vt_share  0 vt_share: every rule passed
bank_utilization     floorplan 1 FAIL utilization:
bank_keepout         floorplan 1 FAIL keepout:
bank_pin_side        floorplan 1 FAIL pin_side:
bank_pin_facing      floorplan 1 FAIL pin_facing:
bank_orientation     floorplan 1 FAIL macro_orientation:
bank_routing_layer   floorplan 1 FAIL routing_layer:
bank_chain_cover     floorplan 1 FAIL chain_cover:
bank_chain_balance   floorplan 1 FAIL chain_balance:
bank_chain_list      floorplan 1 FAIL chain_list:
bank_chain_inversion floorplan 1 FAIL chain_list:
bank_chain_inverter  floorplan 0 floorplan: every rule passed
bank_spare_flop      floorplan 0 floorplan: spare_0_flop0 exempt from chain_cover as a spare flop
bank_spare_scan_en   floorplan 1 FAIL chain_cover: spare_0_flop0 is on no chain and is not an exempt spare, because SE is on scan_en
bank_settings_line   floorplan 2 ERROR floorplan:
final_good           floorplan 0 PASS utilization: placed 52.9% plus 12 spare cells of 1.3 um2 gives 53.2%
final_spare_band     floorplan 1 FAIL utilization: placed 55.9% plus 12 spare cells of 1.3 um2 gives 56.1%
final_spare_names    floorplan 2 ERROR floorplan: no spare cell of
final_placed_line    floorplan 2 ERROR floorplan:
final_no_placed      floorplan 2 ERROR floorplan: tue_bank holds fill cells
bank_good            utilization 0 utilization: placed 52.9%
final_good           utilization 2 ERROR utilization: tue_bank holds fill cells
top_channel          floorplan 1 FAIL channel:
top_orientation      floorplan 1 FAIL macro_orientation:
top_chain_domain     floorplan 1 FAIL chain_domain:
vt_slvt              vt_share  1 FAIL slvt_share:
vt_spares            vt_share  1 FAIL slvt_share:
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

  # A final database's case brings its placed area and spare list.
  placed=
  spares=
  [ -f "$folder/placed_utilization.txt" ] && placed=$folder/placed_utilization.txt
  [ -f "$folder/spares.txt" ] && spares=$folder/spares.txt

  DESIGN_DEF=$folder/design.def LEF_FILES=$lefs \
  FLOW_SETTINGS=$folder/settings.txt SCAN_CHAINS=$folder/chains.txt \
  PLACED_UTILIZATION=$placed SPARE_LIST=$spares UTILIZATION_REPORT=$work/$name.placed_utilization.txt \
    "$OPENROAD_EXE" -exit -no_init "$root/scripts/checks/$check.tcl" > "$log" 2>&1
  status=$?

  # A good case must pass every rule. A bad one must fail only the rule it
  # breaks, so that a case cannot pass on an unrelated failure.
  others=$(grep -c '^FAIL ' "$log")
  if [ "$expected" = 1 ]; then
    others=$(grep '^FAIL ' "$log" | grep -vc -F "$message")
  fi
  if [ "$status" -eq "$expected" ] && grep -q -F "$message" "$log" && [ "$others" -eq 0 ]; then
    printf 'pass  %-20s %-11s %s\n' "$name" "$check" "$(grep -m1 -F "$message" "$log")"
  else
    printf 'MISS  %-20s %-11s exit %s, expected %s with "%s", see %s\n' \
      "$name" "$check" "$status" "$expected" "$message" "$log"
    misses=$((misses + 1))
  fi
done <<< "$table"

# ============================================================================
# Placed cases: name, expected exit status and the rules that must fail
# ============================================================================
# A case without a layout of its own takes that of placed_good. The
# libraries and constraints are added to the case's settings at run time.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
placed_libs="$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
$lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib/fakeregfile_128x64.lib"
placed_lefs="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef \
$lef/fakeregfile_128x64.lef"

placed_table="
placed_good           0 -
placed_sdc_name       1 sdc_match
placed_unconstrained  1 unconstrained
placed_macro_overlap  1 macro_overlap,placement
placed_supply_pin     1 supply_pins
placed_macro_core     1 macro_core
placed_macro_placed   1 macro_placed,placement
placed_power_grid     1 power_grid
"

while read -r name expected rules; do
  [ -z "$name" ] && continue
  runs=$((runs + 1))
  folder=$cases/$name
  layout=$folder/design.def
  [ -f "$layout" ] || layout=$cases/placed_good/design.def
  log=$work/$name.placed.log
  settings=$work/$name.settings.txt
  { cat "$folder/settings.txt"
    echo "SDC_FILE: $folder/constraints.sdc"
    echo "SLOW_LIB_FILES: $(echo $placed_libs)"; } > "$settings"

  DESIGN_DEF=$layout LEF_FILES=$placed_lefs FLOW_SETTINGS=$settings \
    "$OPENROAD_EXE" -exit -no_init "$root/scripts/checks/placed.tcl" > "$log" 2>&1
  status=$?

  # Exactly the listed rules fail, and the check reaches its verdict.
  failed=$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$log" | sort -u | paste -sd, -)
  wanted=$(echo "$rules" | tr ',' '\n' | grep -v '^-$' | sort -u | paste -sd, -)
  closing=$(grep -c '^placed: ' "$log")
  if [ "$status" -eq "$expected" ] && [ "$failed" = "$wanted" ] && [ "$closing" -eq 1 ]; then
    printf 'pass  %-20s %-10s %s\n' "$name" placed "$(grep -m1 "^FAIL ${rules%%,*}:\|^placed: " "$log")"
  else
    printf 'MISS  %-20s %-10s exit %s, expected %s, failed "%s", expected "%s", see %s\n' \
      "$name" placed "$status" "$expected" "$failed" "$wanted" "$log"
    misses=$((misses + 1))
  fi
done <<< "$placed_table"

echo "selftest: $runs runs, $misses missed"
[ "$misses" -eq 0 ]
