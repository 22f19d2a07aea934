#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py : changed compare points and the functional patch
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, read_lef_pins, fail  # noqa: E402
import logic  # noqa: E402

BUFFERS = ("BUF", "HB")


# ============================================================================
# Structural signatures
# ============================================================================
# Two points match when their cones are the same cells, wired the same way,
# down to registers, macros, ports and constants of the same names. A
# restructured but equal cone counts as changed, so the patch can only grow.
class Signatures:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of_bit(self, netlist, bit, memo):
        if bit is None:
            return self.intern(("open",))
        if bit.startswith("const:"):
            return self.intern(("const", bit))
        if bit in memo:
            return memo[bit]
        source = netlist.driver.get(bit)
        if source is None:
            raise NetlistError(f"{netlist.path}: {bit} has no driver")
        name, pin = source
        if name == "port":
            key = ("port", pin)
        elif netlist.is_sequential(name):
            key = ("state", name, pin)
        elif netlist.instances[name][0].startswith(BUFFERS):
            master, pins = netlist.instances[name]
            memo[bit] = self.of_bit(netlist, pins["A"], memo)
            return memo[bit]
        else:
            master, pins = netlist.instances[name]
            inputs = tuple(sorted((input_pin, self.of_bit(netlist, input_bit, memo))
                                  for input_pin, input_bit in pins.items()
                                  if netlist.direction(master, input_pin) != "OUTPUT"))
            key = ("cell", function_family(master), pin, inputs)
        memo[bit] = self.intern(key)
        return memo[bit]


# Drive strength and threshold flavour do not change a cell's function.
def function_family(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_(R|L|SL)$", "", master)


def point_name(point):
    name, pin = point
    return pin if name == "port" else f"{name}/{pin}"


# ============================================================================
# Patch
# ============================================================================
def leaf_reference(new, layout, bit, added_registers):
    """Where a new cone's input comes from in the routed database."""
    if bit.startswith("const:"):
        return ("const", bit[-1])
    name, pin = new.driver[bit]
    if name == "port":
        loads = layout.loads.get(bit, [])
        if len(loads) == 1 and layout.instances[loads[0][0]][0].startswith(BUFFERS):
            return ("pin", loads[0][0], "Y")
        return ("port", bit)
    if name in added_registers:
        return ("pin", name, pin)
    if name not in layout.instances:
        fail(f"{name}, an input of the new logic, is not in the routed base")
    return ("pin", name, pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--base-layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef_pins(args.lef)
    try:
        base = Netlist(args.base_synth, args.top, masters)
        new = Netlist(args.new_synth, args.top, masters)
        layout = Netlist(args.base_layout, args.top, masters)
    except NetlistError as error:
        fail(str(error))
    sys.setrecursionlimit(100000)

    # Compare points of the two syntheses
    signatures = Signatures()
    base_memo, new_memo = {}, {}
    base_points = set(base.points())
    new_points = set(new.points())
    changed = []
    restructured = []
    for point in sorted(new_points | base_points):
        if point not in base_points:
            changed.append((point, "new"))
        elif point not in new_points:
            changed.append((point, "removed"))
        elif signatures.of_bit(base, base.point_bit(point), base_memo) != \
                signatures.of_bit(new, new.point_bit(point), new_memo):
            restructured.append(point)

    # Cones that synthesis built differently are compared by function: by
    # truth table up to 20 inputs, else by the solver.
    functions = logic.read_functions(args.liberty)
    base_state_names = {name for name in base.instances if base.is_sequential(name)}
    to_prove = []
    equal_by_table = 0
    for point in restructured:
        base_bit, new_bit = base.point_bit(point), new.point_bit(point)
        keys = logic.leaves(base, base_bit) | logic.leaves(new, new_bit)
        if any(key[0] == "state" and key[1] not in base_state_names for key in keys):
            changed.append((point, "differs"))
            continue
        if len(keys) <= logic.EXHAUSTIVE_LEAVES:
            values, mask = logic.exhaustive_values(sorted(keys))
            if logic.table(base, functions, base_bit, values, mask, {}) == \
                    logic.table(new, functions, new_bit, values, mask, {}):
                equal_by_table += 1
            else:
                changed.append((point, "differs"))
            continue
        to_prove.append((point, keys))
    answers = logic.prove_equal([(base, base.point_bit(point), new, new.point_bit(point), keys, functions)
                                 for point, keys in to_prove]) if to_prove else []
    for (point, _), answer in zip(to_prove, answers):
        if answer == "unknown":
            fail(f"the solver could not decide {point_name(point)}")
        if answer == "differs":
            changed.append((point, "differs"))
    changed.sort()
    changed_points = {point for point, _ in changed}
    print(f"eco compare: {len(restructured)} points built differently, {equal_by_table} equal by truth table, "
          f"{sum(1 for answer in answers if answer == 'equal')} of {len(to_prove)} equal by the solver")

    base_state = {name for name in base.instances if base.is_sequential(name)}
    new_state = {name for name in new.instances if new.is_sequential(name)}
    removed_registers = sorted(base_state - new_state)
    if removed_registers:
        fail(f"the new logic drops {len(removed_registers)} registers ({removed_registers[0]} first), "
             "which this patch does not handle")
    added_registers = sorted(new_state - base_state)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "points.txt"), "w") as handle:
        handle.write("# points.txt : compare points that differ, written by compare.py\n")
        for point, reason in changed:
            handle.write(f"{reason:8s} {point_name(point)}\n")
    for point, reason in changed:
        if point[0] == "port":
            fail(f"output port {point[1]} changes, which this patch does not handle")

    # Cells of the routed base behind the changed points, less those that an
    # unchanged point also reads
    layout_points = layout.points(scan=True)
    for point, reason in changed:
        if reason != "new" and point not in set(layout_points):
            fail(f"{point_name(point)} is not in the routed base")
    changed_cells, kept_cells = set(), set()
    for point in layout_points:
        cells = layout.cone(point)
        if point in changed_points:
            changed_cells |= cells
        else:
            kept_cells |= cells
    removed = sorted(changed_cells - kept_cells)

    # Cells of the new synthesis behind the changed points. Where a net of
    # the new cone has the function of a net that a kept cell of the routed
    # base drives, that net is read instead: a net of the same structure at
    # once, one of equal random simulation once its function is proved equal.
    removed_set = set(removed)
    layout_memo = {}
    existing = {}
    simulated = {}
    values = logic.RandomLeaves()
    layout_values = {}
    for name, (master, pins) in sorted(layout.instances.items()):
        if name in removed_set or layout.is_sequential(name) or master.startswith(BUFFERS):
            continue
        for pin, bit in sorted(pins.items()):
            if layout.direction(master, pin) != "OUTPUT":
                continue
            existing.setdefault(signatures.of_bit(layout, bit, layout_memo), (name, pin))
            try:
                value = logic.table(layout, functions, bit, values, logic.RANDOM_MASK, layout_values)
            except NetlistError:
                continue
            simulated.setdefault(value, (name, pin, bit))
    reused = {}
    added = set()
    proved = 0
    new_values = {}
    stack = [new.point_bit(point) for point in changed_points if point in new_points]
    while stack:
        bit = stack.pop()
        if bit is None or bit.startswith("const:") or bit in reused:
            continue
        name, pin = new.driver[bit]
        if name == "port" or new.is_sequential(name) or name in added:
            continue
        match = existing.get(signatures.of_bit(new, bit, new_memo))
        if match is None:
            candidate = simulated.get(logic.table(new, functions, bit, values, logic.RANDOM_MASK, new_values))
            if candidate is not None and logic.equal(layout, candidate[2], new, bit, functions):
                match = candidate[:2]
                proved += 1
        if match is not None:
            reused[bit] = match
            continue
        added.add(name)
        master, pins = new.instances[name]
        stack += [input_bit for input_pin, input_bit in pins.items()
                  if new.direction(master, input_pin) != "OUTPUT"]

    # New nets and connections
    net_of_bit = {}
    nets = []
    instances = []
    connections = []

    def new_net(bit):
        if bit not in net_of_bit:
            net_of_bit[bit] = f"eco_net_{len(net_of_bit)}"
            nets.append(net_of_bit[bit])
        return ("net", net_of_bit[bit])

    def reference(bit):
        if bit in net_of_bit:
            return ("net", net_of_bit[bit])
        if bit in reused:
            return ("pin",) + reused[bit]
        source = new.driver.get(bit) if not bit.startswith("const:") else None
        if source and source[0] != "port" and (source[0] in added or source[0] in added_registers):
            return new_net(bit)
        return leaf_reference(new, layout, bit, added_registers)

    names = {}
    for index, name in enumerate(sorted(added)):
        names[name] = f"eco_cell_{index}"
    for name in sorted(added) + added_registers:
        master, pins = new.instances[name]
        placed_name = names.get(name, name)
        if name in added_registers:
            master = "SDFHx1_ASAP7_75t_R"
            if not new.instances[name][0].startswith("DFFHQN"):
                fail(f"new register {name} is a {new.instances[name][0]}, not a DFFHQN")
        instances.append((placed_name, master))
        for pin, bit in sorted(pins.items()):
            if pin in ("CLK",) and name in added_registers:
                continue
            connections.append((placed_name, pin) + reference(bit))

    reconnections = []
    for point in sorted(changed_points & new_points):
        name, pin = point
        bit = new.point_bit(point)
        if name in added_registers:
            continue
        reconnections.append((name, pin) + (reference(bit) if bit is not None else ("open",)))

    # Files for the patch, the sign-off configuration and the record
    def tcl_list(rows):
        return "\n".join("  {" + " ".join("{" + str(word) + "}" for word in row) + "}" for row in rows)

    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        handle.write("# patch.tcl : functional patch, written by compare.py\n")
        handle.write("set eco_remove {\n" + "\n".join("  {" + name + "}" for name in removed) + "\n}\n")
        handle.write("set eco_nets {\n" + "\n".join("  " + net for net in nets) + "\n}\n")
        handle.write("set eco_instances {\n" + tcl_list(instances) + "\n}\n")
        handle.write("set eco_registers {\n" + "\n".join("  {" + name + "}" for name in added_registers) + "\n}\n")
        handle.write("set eco_connections {\n" + tcl_list(connections) + "\n}\n")
        handle.write("set eco_reconnections {\n" + tcl_list(reconnections) + "\n}\n")

    with open(os.path.join(args.out, "cells_removed.txt"), "w") as handle:
        handle.write("# cells_removed.txt : routed base cells of the replaced cones, written by compare.py\n")
        for name in removed:
            handle.write(name + "\n")

    counts = {reason: sum(1 for _, why in changed if why == reason) for reason in ("new", "differs", "removed")}
    print(f"eco compare: {len(base_points)} points in the base, {len(new_points)} in the new synthesis")
    print(f"eco compare: {counts['differs']} differ, {counts['new']} new, {counts['removed']} removed")
    print(f"eco compare: {len(removed)} routed cells to remove, {len(added)} cells and "
          f"{len(added_registers)} registers to add, {len(reused)} nets of kept cells read "
          f"({proved} by proof), "
          f"{len(reconnections)} pins to reconnect")


if __name__ == "__main__":
    main()
