#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design.py : design file of a speed grade
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the released function")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_PS")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Every clock of the design must get the grade's period.
    periods = {}
    for item in args.clock:
        port, _, period = item.partition("=")
        periods[port] = round(float(period) / 1000.0, 6)
    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(ports) != sorted(periods):
        sys.exit(f"ERROR grade_design: the design's clocks are {ports}, given {sorted(periods)}")
    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    clocks = ", ".join(f"{port} {period} ns" for port, period in periods.items())
    print(f"grade_design: {args.out} from {args.design} with {clocks}")


if __name__ == "__main__":
    main()
