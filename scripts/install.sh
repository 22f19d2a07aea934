#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# install.sh : install and check the tools the build needs
# ----------------------------------------------------------------------------
set -euo pipefail

# Debian packages, by the command that needs them
debian_packages=(
  "python3 python3"
  "tclsh tcl"
  "make make"
  "git git"
  "sha256sum coreutils"
  "patch patch"
)

missing=()
for entry in "${debian_packages[@]}"; do
  read -r command package <<< "$entry"
  if ! command -v "$command" > /dev/null; then
    missing+=("$package")
  fi
done

if [ ${#missing[@]} -gt 0 ]; then
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${missing[@]}"
fi

# Tools of the machine image, which no registry serves
image_tools=(signoff verilator yosys openroad sta klayout)
for tool in "${image_tools[@]}"; do
  if ! command -v "$tool" > /dev/null; then
    echo "ERROR: $tool is not installed; it comes with the chip machine image" >&2
    exit 1
  fi
done

make --no-print-directory check-tools
