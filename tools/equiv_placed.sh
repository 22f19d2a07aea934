#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv_placed.sh : eqcheck of a placed level against its RTL
# ----------------------------------------------------------------------------

set -u

level=${1:?usage: equiv_placed.sh LEVEL [--changed]}
changed=${2:-}
name=equiv-placed-$level
[ -n "$changed" ] && name=equiv-placed-selftest

fail() {
  echo "ERROR $name: $*"
  exit 1
}

for variable in BUILD_DIR GATESYN LAYPNR EQCHECK THREADS EQUIV_WALL; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
removed_ports=${REMOVED_PORTS-scan_out}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$BUILD_DIR/$level
odb=${PLACED_ODB:-$build/results/3_place.odb}
design=designs/$level.json
for path in "$odb" "$build/synth/flow.vars" "$build/synth/stages" "$design"; do
  [ -e "$path" ] || fail "$path does not exist"
done

# ============================================================================
# Working folder
# ============================================================================
# eqcheck refuses paths through a symbolic link and inputs in the folder it
# runs in, and build/ is a link: it runs in the real folder, with every
# input in inputs/ below it.
folder=$build/equiv_placed
[ -n "$changed" ] && folder=$build/equiv_placed_selftest
mkdir -p "$folder" || fail "cannot make $folder"
work=$(cd "$folder" && pwd -P)
rm -rf "$work/inputs" "$work"/*.log "$work"/*.out "$work"/report.json "$work"/job.yaml
mkdir -p "$work/inputs"
start=$(date +%s)

# ============================================================================
# Netlist
# ============================================================================
DESIGN_ODB=$odb NETLIST=$work/inputs/placed_full.v NETLIST_COMPARED=$work/inputs/placed.v \
REMOVED_PORTS=$removed_ports \
  $LAYPNR -exit -no_init scripts/equiv_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -n 5 "$work/netlist.log"; fail "the netlist was not written, see $work/netlist.log"; }
[ -s "$work/inputs/placed.v" ] || fail "no netlist in $work/inputs"

# ============================================================================
# Reference
# ============================================================================
# Written as synthesis writes ref.v, from the same sources, libraries and
# black boxes, but without the ports that only the layout drives.
setting() {
  sed -n "s/^$1: *//p" "$build/synth/flow.vars"
}

libraries=()
for lib in $(setting SLOW_LIB_FILES); do
  real=$(readlink -f "$lib") && [ -f "$real" ] || fail "library $lib does not exist"
  libraries+=("$real")
done
[ ${#libraries[@]} -gt 0 ] || fail "$build/synth/flow.vars names no SLOW_LIB_FILES"

sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design has no file list"
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design") \
  || fail "$design has no clock list"
[ -n "$clocks" ] || fail "$design lists no clock"

options=(--top "$level")
for lib in "${libraries[@]}"; do options+=(--lib "$lib"); done
for box in $(setting SYNTH_BLACKBOXES); do options+=(--blackbox "$box"); done
for port in $removed_ports; do options+=(--remove-port "$port"); done

# shellcheck disable=SC2086
$GATESYN ref "${options[@]}" --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" \
  --threads "$THREADS" $sources > "$work/reference.log" 2>&1 \
  || { tail -n 5 "$work/reference.log"; fail "the reference was not written, see $work/reference.log"; }
[ -f "$work/inputs/ref.v.boxes" ] || fail "the reference has no box list"

cp -r "$build/synth/stages" "$work/inputs/stages" || fail "cannot copy the synthesis stages"

# ============================================================================
# Changed copy
# ============================================================================
# The first XOR2 of the netlist becomes an XNOR2, a cell with the same pins
# and the opposite output.
netlist=placed.v
if [ -n "$changed" ]; then
  netlist=placed_changed.v
  sed '0,/^\( *\)XOR2x2_ASAP7_75t_\([LRS]*\) /s//\1XNOR2x2_ASAP7_75t_\2 /' \
    "$work/inputs/placed.v" > "$work/inputs/$netlist"
  differences=$(diff "$work/inputs/placed.v" "$work/inputs/$netlist" | grep -c '^<')
  [ "$differences" -eq 1 ] || fail "the copy differs in $differences lines, not one"
  diff "$work/inputs/placed.v" "$work/inputs/$netlist" | sed -n 's/^> */changed: /p'
fi

# ============================================================================
# Job
# ============================================================================
liberty=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " $clocks)
control_rule=on
[ "$(echo $clocks | wc -w)" -gt 1 ] && control_rule=off

sed -e "s|@NETLIST@|$netlist|" -e "s|@TOP@|$level|g" \
    -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@THREADS@|$THREADS|" \
    -e "s|@WALL@|$EQUIV_WALL|" tools/equiv_placed.yaml > "$work/job.yaml"
grep -q '@[A-Z_]*@' "$work/job.yaml" && fail "job.yaml keeps a blank of the template"

# ============================================================================
# Check
# ============================================================================
(cd "$work" && $EQCHECK --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 -o 'Verdict: .*' "$work/eqcheck.out" | cut -c1-160)
echo "$name: ${verdict:-no verdict}"
echo "$name: exit $status after $seconds s, see $work"

if [ -n "$changed" ]; then
  [ "$status" -eq 1 ] || fail "the changed netlist gave exit $status, not 1 (not equivalent)"
  echo "$name: the changed netlist was found unequal"
  exit 0
fi
[ "$status" -eq 0 ] || fail "exit $status (0 is equivalent, 1 unequal, 2 no answer)"
exit 0
