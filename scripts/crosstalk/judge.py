#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# judge.py : hold rows of the crosstalk bound held at zero
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ROW = re.compile(r"^crosstalk (\S+) (func|shift) hold: factor 1 WNS (-?[0-9.]+) ps, .*?; "
                 r"bound WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps, ([0-9]+) failing of ([0-9]+) endpoints$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    failed = False
    for path in args.report:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"FAIL judge: {path} can't be read: {error}")
            return 1
        if not any(line.endswith("report complete, a bound and not a sign-off figure") for line in lines):
            print(f"FAIL judge: {path} is not a complete report")
            return 1
        rows = {}
        for line in lines:
            if " hold: factor 1 WNS " not in line:
                continue
            match = ROW.match(line)
            if not match:
                print(f"FAIL judge: {path}: unparsed hold row: {line}")
                return 1
            rows[match.group(2)] = match
        for mode in args.modes:
            if mode not in rows:
                print(f"FAIL judge: {path} has no {mode} hold row")
                return 1
            match = rows[mode]
            name, bound, failing = match.group(1), float(match.group(4)), int(match.group(6))
            verdict = "PASS" if bound >= 0 and failing == 0 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} judge: {name} {mode} hold under the bound WNS {bound:.2f} ps, "
                  f"{failing} failing of {match.group(7)} endpoints (factor 1 {float(match.group(3)):.2f} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
