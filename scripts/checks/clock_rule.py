#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_rule.py : spacing rule on every traced clock net
# ----------------------------------------------------------------------------
# Exit status 1 is a clock net without a sufficient rule, 2 a check that
# can't run.

import argparse
import re
import sys
from collections import deque

CHECK = "clock_rule"
SPACING_FACTOR = 2
SHOWN_NETS = 10

# Clock pins by cell name: inputs that pass the clock on to every output of
# the cell, and inputs that end the tree.
PASS_PINS = [
    (re.compile(r"^(BUF|HB|INV|CKINV)"), {"A"}),
    (re.compile(r"^ICG"), {"CLK"}),
]
SINK_PINS = [
    (re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)"), {"CLK"}),
    (re.compile(r"^fakeregfile_"), {"wclk", "rclk"}),
    (re.compile(r"^tue_(bank|norm)$"), {"clk"}),
]

# A clock that reaches another input of a register or clock gate is data
# there. On any other cell it could be gated or muxed into more clock nets
# that the trace would miss, so such a load fails the check.
DATA_CELLS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeregfile_|tue_(bank|norm)$)")


class CheckError(Exception):
    pass


def pin_role(cell, pin):
    for pattern, pins in PASS_PINS:
        if pattern.match(cell):
            return "pass" if pin in pins else None
    for pattern, pins in SINK_PINS:
        if pattern.match(cell):
            return "sink" if pin in pins else None
    return None


# ============================================================================
# Tokens
# ============================================================================
# Both formats are read as whitespace-separated tokens, so that a statement
# may wrap over any number of lines. A quoted LEF string stays one token,
# also where it spans lines, and a comment runs to the end of its line.
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"]+')


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def tokens_of(text):
    result = []
    for token in TOKEN.findall(text):
        if token.startswith("#"):
            continue
        if len(token) > 1 and token.endswith(";") and not token.endswith("\\;"):
            result.extend((token[:-1], ";"))
        else:
            result.append(token)
    return result


def statement(tokens, start):
    end = start
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise CheckError(f"statement '{' '.join(tokens[start:start + 6])}' has no ';'")
    return tokens[start:end], end + 1


def block_end(tokens, start, name):
    index = start
    while index + 1 < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise CheckError(f"block {name} has no END {name}")


# ============================================================================
# LEF
# ============================================================================
LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")


def lef_blocks(path):
    tokens = tokens_of(read_text(path))
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword in LEF_BLOCKS and index + 1 < len(tokens):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            yield keyword, name, tokens[index + 2:end - 2]
            index = end
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(tokens, index + 1, keyword)
        elif keyword == "BEGINEXT":
            index = tokens.index("ENDEXT", index) + 1
        elif keyword == "END":
            index += 2
        else:
            index = statement(tokens, index)[1]


def read_macros(path, macros):
    for keyword, name, body in lef_blocks(path):
        if keyword != "MACRO":
            continue
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == "PIN":
                pin = body[index + 1]
                end = block_end(body, index + 2, pin)
                words = body[index + 2:end]
                if "DIRECTION" not in words:
                    raise CheckError(f"{path}: pin {pin} of {name} has no DIRECTION")
                pins[pin] = words[words.index("DIRECTION") + 1]
                index = end
            elif body[index] == "OBS":
                index = body.index("END", index) + 1
            else:
                index += 1
        macros[name] = pins


def micron(value, where):
    try:
        return float(value)
    except ValueError:
        raise CheckError(f"{where}: '{value}' is not a number")


# Minimum spacing of a routing layer is its plain SPACING statement, or the
# first entry of its parallel run length table where it has none (M8, M9).
def read_layers(path):
    layers = {}
    for keyword, name, body in lef_blocks(path):
        if keyword != "LAYER":
            continue
        routing = False
        width = None
        spacings = []
        table = None
        index = 0
        while index < len(body):
            words, index = statement(body, index)
            where = f"{path} layer {name}"
            if words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif len(words) == 2 and words[0] == "WIDTH":
                width = micron(words[1], where)
            elif len(words) == 2 and words[0] == "SPACING":
                spacings.append(micron(words[1], where))
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and "WIDTH" in words:
                table = micron(words[words.index("WIDTH") + 2], where)
        if routing:
            layers[name] = {"width": width, "spacing": min(spacings) if spacings else table}
    if not layers:
        raise CheckError(f"{path} defines no routing layer")
    return layers


# ============================================================================
# DEF
# ============================================================================
# A section is a statement of its name and count, up to END and its name.
def def_sections(tokens):
    sections = {}
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "END":
            index += 2
        elif index + 2 < len(tokens) and tokens[index + 1].isdigit() and tokens[index + 2] == ";":
            end = block_end(tokens, index + 3, keyword)
            sections[keyword] = tokens[index + 3:end - 2]
            index = end
        else:
            words, index = statement(tokens, index)
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
                sections["UNITS"] = words[3]
    return sections


def items(body):
    index = 0
    while index < len(body):
        if body[index] != "-":
            raise CheckError(f"unexpected '{' '.join(body[index:index + 6])}'")
        words, index = statement(body, index + 1)
        yield words


def read_rules(body, scale):
    rules = {}
    for words in items(body):
        layers = {}
        index = 1
        while index < len(words):
            if words[index:index + 2] == ["+", "LAYER"]:
                layer = words[index + 2]
                entry = {}
                index += 3
                while index < len(words) and words[index] != "+":
                    if words[index] in ("WIDTH", "SPACING"):
                        entry[words[index]] = micron(words[index + 1], f"rule {words[0]} layer {layer}") / scale
                        index += 2
                    else:
                        index += 1
                layers[layer] = entry
            else:
                index += 1
        rules[words[0]] = layers
    return rules


# Layers of a net's wires and vias, each segment's first word after ROUTED
# or NEW. Tapered segments count as well, because a rule given to a routed
# net leaves its older wires tapered.
def routed_layers(options):
    layers = set()
    in_routing = False
    for index, word in enumerate(options[:-1]):
        if word == "+":
            in_routing = options[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
        elif in_routing and word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layers.add(options[index + 1])
    return layers


def read_nets(body):
    nets = {}
    for words in items(body):
        name = words[0]
        pins = []
        index = 1
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            if close - index < 3:
                raise CheckError(f"net {name}: connection '{' '.join(words[index:close + 1])}' can't be read")
            pins.append((words[index + 1], words[index + 2]))
            index = close + 1
        options = words[index:]
        if options and options[0] != "+":
            raise CheckError(f"net {name}: unexpected '{' '.join(options[:6])}'")
        rule = None
        use = None
        for position in range(len(options) - 2):
            if options[position] == "+" and options[position + 1] == "NONDEFAULTRULE":
                rule = options[position + 2]
            elif options[position] == "+" and options[position + 1] == "USE":
                use = options[position + 2]
        nets[name] = {"pins": pins, "rule": rule, "use": use, "options": options}
    return nets


def read_def(path):
    sections = def_sections(tokens_of(read_text(path)))
    if "UNITS" not in sections:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    scale = micron(sections["UNITS"], f"{path} UNITS")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise CheckError(f"{path} has no {name} section")

    cells = {words[0]: words[1] for words in items(sections["COMPONENTS"])}
    ports = {words[0] for words in items(sections["PINS"])}
    rules = read_rules(sections.get("NONDEFAULTRULES", []), scale)
    return cells, ports, rules, read_nets(sections["NETS"])


# ============================================================================
# Trace from the clock ports
# ============================================================================
def trace(cells, nets, macros, ports):
    net_of = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            net_of[pin] = name

    pending = deque()
    for port in ports:
        if ("PIN", port) not in net_of:
            raise CheckError(f"clock port {port} is on no net")
        pending.append(net_of[("PIN", port)])

    clock_nets = set()
    sinks = 0
    data_loads = 0
    while pending:
        name = pending.popleft()
        if name in clock_nets:
            continue
        clock_nets.add(name)
        for instance, pin in nets[name]["pins"]:
            if instance == "PIN":
                continue
            cell = cells.get(instance)
            if cell is None:
                raise CheckError(f"net {name}: instance {instance} is not in COMPONENTS")
            if cell not in macros:
                raise CheckError(f"cell {cell} of {instance} is in no LEF given")
            direction = macros[cell].get(pin)
            if direction is None:
                raise CheckError(f"cell {cell} has no pin {pin} ({instance}, net {name})")
            if direction == "OUTPUT":
                continue

            role = pin_role(cell, pin)
            if role == "pass":
                for output, output_direction in macros[cell].items():
                    if output_direction == "OUTPUT" and (instance, output) in net_of:
                        pending.append(net_of[(instance, output)])
            elif role == "sink":
                sinks += 1
            elif DATA_CELLS.match(cell):
                data_loads += 1
            else:
                raise CheckError(f"clock net {name} reaches {cell} pin {pin} ({instance}), "
                                 f"which the trace can't classify")
    return clock_nets, sinks, data_loads


# ============================================================================
# Rules against the technology
# ============================================================================
def judge_rule(name, rule, used_layers, layers):
    problems = []
    notes = []
    widened = []
    for layer in [layer for layer in layers if layer in used_layers] + sorted(used_layers - set(layers)):
        if layer not in layers:
            problems.append(f"{layer} is no routing layer of the technology LEF")
            continue
        minimum = layers[layer]["spacing"]
        if minimum is None:
            problems.append(f"{layer} has no minimum spacing in the technology LEF")
            continue
        entry = rule.get(layer)
        if entry is None or "SPACING" not in entry:
            problems.append(f"{layer} carries clock wires but has no spacing in {name}")
            continue
        spacing = entry["SPACING"]
        ratio = spacing / minimum
        notes.append(f"{layer} {spacing * 1000:g}/{minimum * 1000:g} nm")
        if spacing < SPACING_FACTOR * minimum - 1e-9:
            problems.append(f"{layer} spacing {spacing * 1000:g} nm is {ratio:.2f} times the minimum "
                            f"{minimum * 1000:g} nm, below {SPACING_FACTOR}")
        width = entry.get("WIDTH")
        if width is not None and layers[layer]["width"] is not None and width > layers[layer]["width"] + 1e-9:
            widened.append(layer)
    unused = [layer for layer in rule if layer not in used_layers]
    return problems, notes, widened, unused


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-port", action="append", required=True)
    parser.add_argument("--name", default="")
    args = parser.parse_args()
    label = f"{CHECK} {args.name}".strip()

    try:
        layers = read_layers(args.tech_lef)
        macros = {}
        for path in args.lef:
            read_macros(path, macros)
        cells, ports, rules, nets = read_def(args.def_file)

        for port in args.clock_port:
            if port not in ports:
                raise CheckError(f"no clock port {port} in PINS of {args.def_file}")
        clock_nets, sinks, data_loads = trace(cells, nets, macros, args.clock_port)
        if sinks == 0:
            raise CheckError(f"the trace from {' '.join(args.clock_port)} reached no clock sink")

        without = sorted(name for name in clock_nets if nets[name]["rule"] is None)
        by_rule = {}
        for name in clock_nets:
            if nets[name]["rule"] is not None:
                by_rule.setdefault(nets[name]["rule"], []).append(name)

        failures = []
        rule_notes = []
        wide_nets = 0
        for rule_name, members in sorted(by_rule.items()):
            if rule_name not in rules:
                failures.append(f"rule {rule_name} of {len(members)} clock nets is not in NONDEFAULTRULES")
                continue
            used_layers = set()
            for name in members:
                used_layers |= routed_layers(nets[name]["options"])
            if not used_layers:
                failures.append(f"the {len(members)} clock nets with rule {rule_name} have no routed wire")
                continue
            problems, notes, widened, unused = judge_rule(rule_name, rules[rule_name], used_layers, layers)
            failures.extend(f"rule {rule_name}: {problem}" for problem in problems)
            if widened:
                wide_nets += len(members)
            rule_notes.append(f"{rule_name} on {len(members)} nets, spacing/minimum {', '.join(notes)}"
                              f"{', wider on ' + ' '.join(widened) if widened else ''}"
                              f"{', not judged on unused ' + ' '.join(unused) if unused else ''}")
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 2
    except Exception as error:
        print(f"FAIL {label}: stopped by {type(error).__name__}: {error}")
        return 2

    carried = len(clock_nets) - len(without)
    marked = {name for name, net in nets.items() if net["use"] == "CLOCK"}
    print(f"{label}: {len(clock_nets)} clock nets from {' '.join(args.clock_port)} to {sinks} sinks, "
          f"{carried} with a rule, {wide_nets} wider than minimum, {data_loads} data loads, "
          f"{len(clock_nets - marked)} not marked USE CLOCK, {len(marked - clock_nets)} marked outside the trace; "
          f"{'; '.join(rule_notes) if rule_notes else 'no rule on any clock net'}")

    if without:
        shown = " ".join(without[:SHOWN_NETS])
        more = f" and {len(without) - SHOWN_NETS} more" if len(without) > SHOWN_NETS else ""
        failures.append(f"{len(without)} of {len(clock_nets)} clock nets carry no rule: {shown}{more}")
    if failures:
        for failure in failures:
            print(f"FAIL {label}: {failure}")
        return 1
    print(f"PASS {label}: every one of {len(clock_nets)} clock nets carries a rule of at least "
          f"{SPACING_FACTOR} times the minimum spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
