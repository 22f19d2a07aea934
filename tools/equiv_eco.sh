#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv_eco.sh : eqcheck of the patched top against its synthesis
# ----------------------------------------------------------------------------

set -u

usage="usage: equiv_eco.sh MODULE FOLDER DESIGN_FILE DATABASE [--changed]"
level=${1:?$usage}
folder_name=${2:?$usage}
design=${3:?$usage}
odb=${4:?$usage}
changed=${5:-}
name=equiv-eco-$folder_name
[ -n "$changed" ] && name=equiv-eco-selftest

fail() {
  echo "ERROR $name: $*"
  exit 1
}

for variable in BUILD_DIR LAYPNR EQCHECK THREADS EQUIV_WALL; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$BUILD_DIR/$folder_name
for path in "$odb" "$build/synth/synth.v" "$build/synth/flow.vars" "$design"; do
  [ -e "$path" ] || fail "$path does not exist"
done

# ============================================================================
# Working folder
# ============================================================================
# eqcheck refuses paths through a symbolic link and inputs in the folder it
# runs in: it runs in the real folder, with every input in inputs/ below it.
folder=$build/eco/equiv
[ -n "$changed" ] && folder=$build/eco/equiv_selftest
mkdir -p "$folder" || fail "cannot make $folder"
work=$(cd "$folder" && pwd -P)
rm -rf "$work/inputs" "$work"/*.log "$work"/*.out "$work"/report.json "$work"/job.yaml
mkdir -p "$work/inputs"
start=$(date +%s)

# ============================================================================
# Netlists
# ============================================================================
# The scan outputs are driven by the chains in the patched netlist and tied
# off in the synthesis, so both sides leave them out.
DESIGN_ODB=$odb NETLIST=$work/inputs/patched_full.v NETLIST_COMPARED=$work/inputs/patched.v \
REMOVED_PORTS=scan_out \
  $LAYPNR -exit -no_init scripts/equiv_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -n 5 "$work/netlist.log"; fail "the netlist was not written, see $work/netlist.log"; }
[ -s "$work/inputs/patched.v" ] || fail "no netlist in $work/inputs"

python3 - "$build/synth/synth.v" "$work/inputs/synth.v" <<'PYTHON' || fail "the synthesis netlist has no scan_out port to leave out"
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
text, outputs = re.subn(r"\boutput(\s*\[\d+:\d+\]\s*)scan_out\s*;", r"wire\1scan_out;", text, count=1)
if ports != 1 or outputs != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
PYTHON

setting() {
  sed -n "s/^$1: *//p" "$build/synth/flow.vars"
}
libraries=()
for lib in $(setting SLOW_LIB_FILES); do
  real=$(readlink -f "$lib") && [ -f "$real" ] || fail "library $lib does not exist"
  libraries+=("$real")
done
[ ${#libraries[@]} -gt 0 ] || fail "$build/synth/flow.vars names no SLOW_LIB_FILES"
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design") \
  || fail "$design has no clock list"
[ -n "$clocks" ] || fail "$design lists no clock"

# ============================================================================
# Changed copy
# ============================================================================
# The first OAI22 of the patched netlist becomes an AOI22, a cell with the
# same pins and another function.
netlist=patched.v
if [ -n "$changed" ]; then
  netlist=patched_changed.v
  sed '0,/^\( *\)OAI22x1_ASAP7_75t_\([LRS]*\) /s//\1AOI22x1_ASAP7_75t_\2 /' \
    "$work/inputs/patched.v" > "$work/inputs/$netlist"
  differences=$(diff "$work/inputs/patched.v" "$work/inputs/$netlist" | grep -c '^<')
  [ "$differences" -eq 1 ] || fail "the copy differs in $differences lines, not one"
  diff "$work/inputs/patched.v" "$work/inputs/$netlist" | sed -n 's/^> */changed: /p'
fi

# ============================================================================
# Job and check
# ============================================================================
liberty=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@NETLIST@|$netlist|" -e "s|@TOP@|$level|g" \
    -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$EQUIV_WALL|" tools/equiv_eco.yaml > "$work/job.yaml"
grep -q '@[A-Z_]*@' "$work/job.yaml" && fail "job.yaml keeps a blank of the template"

(cd "$work" && $EQCHECK --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 -o 'Verdict: .*' "$work/eqcheck.out" | cut -c1-200)
echo "$name: ${verdict:-no verdict}"
echo "$name: exit $status after $seconds s, see $work"

if [ -n "$changed" ]; then
  [ "$status" -eq 1 ] || fail "the changed netlist gave exit $status, not 1 (not equivalent)"
  echo "$name: the changed netlist was found unequal"
  exit 0
fi
[ "$status" -eq 0 ] || fail "exit $status (0 is equivalent, 1 unequal, 2 no answer)"
exit 0
