#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# patched_copy.sh : frozen sources copied and patched for an ECO
# ----------------------------------------------------------------------------

set -u

out=${1:?usage: patched_copy.sh OUT_DIR HASH_LIST DESIGN_NAME PATCH...}
hashes=${2:?usage: patched_copy.sh OUT_DIR HASH_LIST DESIGN_NAME PATCH...}
name=${3:?usage: patched_copy.sh OUT_DIR HASH_LIST DESIGN_NAME PATCH...}
shift 3
[ $# -gt 0 ] || { echo "ERROR patched_copy: no patch given"; exit 1; }

fail() {
  echo "ERROR patched_copy: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
[ -f "$hashes" ] || fail "$hashes does not exist"

# ============================================================================
# Copy
# ============================================================================
# Always made afresh, so that no earlier copy or patch survives.
rm -rf "$out"
mkdir -p "$out/designs" || fail "cannot make $out"
cp -r rtl tb model "$out/" || fail "cannot copy the sources"
cp designs/tue_top.json "$out/designs/" || fail "cannot copy the design file"

# ============================================================================
# Patches
# ============================================================================
# Each patch must apply exactly: a hunk that needs an offset or fuzz, or
# that is already applied, means that the patch no longer matches the
# frozen sources.
for patch_file in "$@"; do
  [ -f "$patch_file" ] || fail "$patch_file does not exist"
  log=$(patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
          -d "$out" -i "$root/$patch_file" 2>&1)
  status=$?
  echo "$log" | sed "s|^|$(basename "$patch_file"): |"
  [ $status -eq 0 ] || fail "$patch_file does not apply (exit $status)"
  if echo "$log" | grep -Eiq 'offset|fuzz|reject|failed|reversed|ignoring'; then
    fail "$patch_file applies only with an offset, fuzz or reject"
  fi
done
leftovers=$(find "$out" -name '*.rej' -o -name '*.orig' | head -n 5)
[ -z "$leftovers" ] || fail "patch left $leftovers"

# ============================================================================
# Result
# ============================================================================
# rtl/ must hold exactly the listed files with the listed content.
listed=$(grep -v '^#' "$hashes" | grep -c .)
present=$(cd "$out" && find rtl -type f | wc -l)
[ "$listed" -gt 0 ] || fail "$hashes lists no file"
[ "$listed" -eq "$present" ] || fail "rtl/ holds $present files, $hashes lists $listed"
grep -v '^#' "$hashes" | (cd "$out" && sha256sum --strict --quiet -c -) \
  || fail "the patched rtl/ differs from $hashes"

# The design file for sign-off names the copy from the project's root.
python3 - "$out/designs/tue_top.json" "$out/designs/$name.json" "$out" <<'PYTHON' \
  || fail "cannot write $out/designs/$name.json"
import json, sys
source, target, prefix = sys.argv[1], sys.argv[2], sys.argv[3].rstrip("/")
design = json.load(open(source))
moved = lambda path: f"{prefix}/{path}"
for key in ("files", "inc"):
    design[key] = [moved(path) for path in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
PYTHON

echo "patched_copy: $# patches applied, rtl/ equals the $listed files of $hashes, design file $out/designs/$name.json"
