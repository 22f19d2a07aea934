#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_list.py : removed cells against the sign-off except list
# ----------------------------------------------------------------------------

import argparse
import sys
import tomllib


def names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    removed = names(args.removed)
    with open(args.config, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen")
    if frozen is None or "except" not in frozen:
        sys.exit(f"ERROR frozen_list: {args.config} has no [frozen] except list")
    listed = set(frozen["except"])
    missing = sorted(removed - listed)
    extra = sorted(listed - removed)
    if missing or extra:
        sys.exit(f"ERROR frozen_list: [frozen] except in {args.config} does not match {args.removed}: "
                 f"{len(missing)} removed cells not listed ({' '.join(missing[:5])}), "
                 f"{len(extra)} listed cells not removed ({' '.join(extra[:5])})")
    print(f"frozen_list: [frozen] except in {args.config} lists exactly the {len(removed)} removed cells")


if __name__ == "__main__":
    main()
