#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# rebase.sh : grade patches and hash list rewritten against the tree
# ----------------------------------------------------------------------------
# Applies each patch of the grade to a fresh copy of rtl/, tb/ and model/,
# taking offsets, then writes the patch again from the difference, so that it
# applies to the tree exactly, and the list of the patched rtl/ files.

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/a" "$work/b"
(cd "$root" && cp -r rtl tb model "$work/a/" && cp -r rtl tb model "$work/b/")

for name in rtl test; do
  patch_file="$here/$name.patch"
  patch -p1 --forward --batch --no-backup-if-mismatch -d "$work/b" -i "$patch_file" > "$work/$name.log" \
    || { cat "$work/$name.log"; echo "ERROR rebase: $name.patch does not apply"; exit 1; }
  # Only the files that the patch names are compared.
  {
    sed -n '1,/^diff --git/p' "$patch_file" | sed '$d'
    for file in $(sed -n 's|^diff --git a/\([^ ]*\) .*|\1|p' "$patch_file"); do
      (cd "$work" && git diff --no-index --no-color "a/$file" "b/$file" || true) \
        | sed -e "s|^diff --git a/a/|diff --git a/|" -e "s| b/b/| b/|" -e "s|^--- a/a/|--- a/|" -e "s|^+++ b/b/|+++ b/|"
    done
  } > "$work/$name.new"
  mv "$work/$name.new" "$patch_file"
done

{
  echo "# rtl.sha256 : SHA-256 of every file under rtl/ in the 1,125 MHz grade's patched copy,"
  echo "# written by designs/grade_1125/rebase.sh"
  (cd "$work/b" && find rtl -type f | LC_ALL=C sort | xargs sha256sum)
} > "$here/rtl.sha256"

echo "rebase: $(grep -c '^diff --git' "$here/rtl.patch") RTL files and $(grep -c '^diff --git' "$here/test.patch") test files patched, $(grep -vc '^#' "$here/rtl.sha256") files listed"
