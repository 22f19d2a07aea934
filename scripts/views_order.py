#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_order.py : corner order of a partition's timing views
# ----------------------------------------------------------------------------
# A view written with another corner loaded takes that corner's delays, and
# a fast view with slow clock-to-output times hides hold misses at the top.
# Exit status 1 is a table out of order, 2 a view that can't be judged.

import argparse
import re
import sys

CORNERS = ("fast", "typical", "slow")
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational",
               "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}

TOKEN = re.compile(r"""
    (?P<open>[A-Za-z_]\w*)\s*\((?P<gargs>[^(){};]*)\)\s*\{      # group
  | (?P<close>\})
  | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>[^;{}]*?)\s*;      # name : value ;
  | (?P<complex>[A-Za-z_]\w*)\s*\((?P<cargs>(?:[^()";]|"[^"]*")*)\)\s*;?  # name(...) ;
  | (?P<skip>\s+|\\\n|/\*.*?\*/)
""", re.VERBOSE | re.DOTALL)


class ViewError(Exception):
    pass


def numbers(text):
    values = []
    for item in re.findall(r'"([^"]*)"', text):
        for field in item.split(","):
            field = field.strip()
            if field:
                try:
                    values.append(float(field))
                except ValueError:
                    raise ViewError(f"value '{field}' is not a number")
    if not values:
        raise ViewError("a values table is empty")
    return values


def read_view(path):
    """Returns {(pin, n, related_pin, timing_type, table): (min, max)}."""
    try:
        text = open(path, encoding="ascii").read()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path}: {error}")
    arcs = {}
    stack = []          # [kind, name, attributes, counter]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: unparsed text "
                            f"'{text[position:position + 40].splitlines()[0]}'")
        position = match.end()
        if match.group("skip") is not None:
            continue
        if match.group("open"):
            kind = match.group("open")
            name = match.group("gargs").strip().strip('"')
            stack.append([kind, name, {}, 0])
            if kind == "timing" and len(stack) >= 2 and stack[-2][0] == "pin":
                stack[-2][3] += 1
                stack[-1][3] = stack[-2][3]
        elif match.group("close") is not None:
            if not stack:
                line = text.count("\n", 0, position) + 1
                raise ViewError(f"{path}:{line}: '}}' closes no group")
            kind, name, attributes, _ = stack.pop()
            if kind in DELAY_TABLES and len(stack) >= 2 \
                    and stack[-1][0] == "timing" and stack[-2][0] == "pin":
                timing = stack[-1]
                timing_type = timing[2].get("timing_type", "combinational")
                if timing_type in DELAY_TYPES:
                    if "values" not in attributes:
                        raise ViewError(f"{path}: pin {stack[-2][1]}: {kind} has no values")
                    values = attributes["values"]
                    key = (stack[-2][1], timing[3], timing[2].get("related_pin", ""),
                           timing_type, kind)
                    arcs[key] = (min(values), max(values))
        elif match.group("simple"):
            if stack:
                stack[-1][2][match.group("simple")] = match.group("value").strip('"')
        elif match.group("complex"):
            if match.group("complex") == "values" and stack:
                stack[-1][2]["values"] = numbers(match.group("cargs"))
    if stack:
        raise ViewError(f"{path}: group {stack[-1][0]}({stack[-1][1]}) is not closed")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="corner order of a partition's timing views")
    parser.add_argument("--level", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="LIB")
    arguments = parser.parse_args()
    level = arguments.level

    views = {}
    try:
        for corner in CORNERS:
            views[corner] = read_view(getattr(arguments, corner))
    except ViewError as error:
        print(f"ERROR views_order: {level}: {error}")
        return 2

    keys = set(views["slow"])
    if not keys:
        print(f"ERROR views_order: {level}: the slow view has no delay arc")
        return 2
    for corner in CORNERS:
        if set(views[corner]) != keys:
            missing = sorted(keys ^ set(views[corner]))
            print(f"ERROR views_order: {level}: the {corner} view differs from the slow "
                  f"view in {len(missing)} arcs, first {missing[0]}")
            return 2

    # A table that is equal at every corner holds no cell delay: a wire
    # through the partition, or the clock tree of a placed view, whose
    # clock is still ideal. It is counted apart and passes; every other
    # table must rise strictly from corner to corner.
    misses = []
    flat = 0
    worst = None
    for key in sorted(keys):
        fast, typical, slow = (views[corner][key] for corner in CORNERS)
        if fast == typical == slow:
            flat += 1
            continue
        for bound in (0, 1):
            if not fast[bound] < typical[bound] < slow[bound]:
                misses.append((key, bound, fast[bound], typical[bound], slow[bound]))
        if slow[1] > 0:
            ratio = fast[1] / slow[1]
            if worst is None or ratio > worst[0]:
                worst = (ratio, key)

    pins = len({key[0] for key in keys})
    ordered = len(keys) - flat
    if worst is None:
        print(f"ERROR views_order: {level}: all {len(keys)} delay tables are equal at every "
              f"corner, so the views can't be told apart")
        return 2
    print(f"views_order: {level}: {len(keys)} delay tables on {pins} pins, {flat} equal at "
          f"every corner (no cell on the arc); largest fast to slow ratio of the others "
          f"{worst[0]:.3f} at {worst[1][0]} ({worst[1][3]})")
    for key, bound, fast, typical, slow in misses[:10]:
        name = "smallest" if bound == 0 else "largest"
        source = f" from {key[2]}" if key[2] else ""
        print(f"  {key[0]}{source} ({key[3]}, {key[4]}): {name} value "
              f"fast {fast:g}, typical {typical:g}, slow {slow:g}")
    if misses:
        print(f"FAIL views_order: {level}: {len(misses)} table bounds not below the "
              f"next corner's (fast < typical < slow)")
        return 1
    print(f"PASS views_order: {level}: every delay arc through a cell rises from fast to typical to slow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
