# ----------------------------------------------------------------------------
# logic.py : cell functions and cone truth tables
# ----------------------------------------------------------------------------

import gzip
import random
import re
import subprocess

from netlist import NetlistError

EXHAUSTIVE_LEAVES = 20
RANDOM_BITS = 256
RANDOM_MASK = (1 << RANDOM_BITS) - 1


# ============================================================================
# Liberty functions
# ============================================================================
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and cell and pin:
                    functions[(cell, pin)] = parse(match.group(1))
    return functions


# Expressions as nested tuples: ("var", name), ("not", x), ("and", x, y),
# ("or", x, y), ("xor", x, y), ("const", 0 or 1)
def parse(text):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "!":
            return ("not", primary())
        if word == "(":
            inner = expression()
            if take() != ")":
                raise NetlistError(f"bad function {text!r}")
            node = inner
        elif word in ("0", "1"):
            node = ("const", int(word))
        else:
            node = ("var", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(words):
        raise NetlistError(f"bad function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ============================================================================
# Cones
# ============================================================================
def leaf_key(netlist, bit):
    if bit is None:
        return ("open",)
    if bit.startswith("const:"):
        return ("const", int(bit[-1]))
    name, pin = netlist.driver[bit]
    if name == "port":
        return ("port", pin)
    if netlist.is_sequential(name):
        return ("state", name, pin)
    return None


def leaves(netlist, bit):
    found = set()
    seen = set()
    stack = [bit]
    while stack:
        bit = stack.pop()
        key = leaf_key(netlist, bit)
        if key is not None:
            if key[0] in ("port", "state"):
                found.add(key)
            continue
        if bit in seen:
            continue
        seen.add(bit)
        name, _ = netlist.driver[bit]
        master, pins = netlist.instances[name]
        for pin, input_bit in pins.items():
            if netlist.direction(master, pin) != "OUTPUT":
                stack.append(input_bit)
    return found


def table(netlist, functions, bit, values, mask, memo):
    """The cone's value at bit for the leaf values given as bit vectors."""
    if bit in memo:
        return memo[bit]
    key = leaf_key(netlist, bit)
    if key is not None:
        if key[0] == "open":
            raise NetlistError(f"{netlist.path}: an open input in a cone")
        if key[0] == "const":
            return mask if key[1] else 0
        return values[key]
    name, pin = netlist.driver[bit]
    master, pins = netlist.instances[name]
    function = functions.get((master, pin))
    if function is None:
        raise NetlistError(f"no function for {master}/{pin}")
    inputs = {input_pin: table(netlist, functions, input_bit, values, mask, memo)
              for input_pin, input_bit in pins.items()
              if netlist.direction(master, input_pin) != "OUTPUT"}
    memo[bit] = evaluate(function, inputs, mask)
    return memo[bit]


def exhaustive_values(keys):
    count = len(keys)
    size = 1 << count
    mask = (1 << size) - 1
    values = {}
    for index, key in enumerate(keys):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 1 << (index + 1)
        for start in range(1 << index, size, period):
            pattern |= block << start
        values[key] = pattern
    return values, mask


# ============================================================================
# SMT proof for cones with many leaves
# ============================================================================
def smt_term(netlist, functions, bit, names, lines, memo):
    if bit in memo:
        return memo[bit]
    key = leaf_key(netlist, bit)
    if key is not None:
        if key[0] == "const":
            return "true" if key[1] else "false"
        return names[key]
    name, pin = netlist.driver[bit]
    master, pins = netlist.instances[name]
    inputs = {input_pin: smt_term(netlist, functions, input_bit, names, lines, memo)
              for input_pin, input_bit in pins.items()
              if netlist.direction(master, input_pin) != "OUTPUT"}

    def render(tree):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {render(tree[1])})"
        operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
        return f"({operator} {render(tree[1])} {render(tree[2])})"

    term = f"t{len(lines)}_{len(memo)}"
    lines.append(f"(define-fun {term} () Bool {render(functions[(master, pin)])})")
    memo[bit] = term
    return term


def prove_equal(pairs, solver="z3"):
    """pairs: list of (netlist_a, bit_a, netlist_b, bit_b, leaf_keys, functions).
    Returns one answer a pair: 'equal', 'differs' or 'unknown'."""
    script = ["(set-option :produce-models false)"]
    for index, (first, first_bit, second, second_bit, keys, functions) in enumerate(pairs):
        names = {key: f"v{index}_{number}" for number, key in enumerate(sorted(keys))}
        script.append("(push 1)")
        script += [f"(declare-const {name} Bool)" for name in names.values()]
        lines = []
        left = smt_term(first, functions, first_bit, names, lines, {})
        right = smt_term(second, functions, second_bit, names, lines, {})
        script += lines
        script.append(f"(assert (not (= {left} {right})))")
        script.append("(check-sat)")
        script.append("(pop 1)")
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(script) + "\n",
                            capture_output=True, text=True, timeout=1800)
    answers = [word for word in result.stdout.split() if word in ("sat", "unsat", "unknown")]
    if len(answers) != len(pairs):
        raise NetlistError(f"the solver gave {len(answers)} answers for {len(pairs)} cones: "
                           f"{result.stderr.strip()[:200]}")
    return [{"unsat": "equal", "sat": "differs"}.get(answer, "unknown") for answer in answers]


# ============================================================================
# Random simulation and exact comparison of two nets
# ============================================================================
class RandomLeaves(dict):
    """Random values of the leaves, the same for a leaf in every netlist."""

    def __missing__(self, key):
        self[key] = random.Random(repr(key)).getrandbits(RANDOM_BITS)
        return self[key]


def equal(first, first_bit, second, second_bit, functions):
    keys = leaves(first, first_bit) | leaves(second, second_bit)
    if len(keys) <= EXHAUSTIVE_LEAVES:
        values, mask = exhaustive_values(sorted(keys))
        return table(first, functions, first_bit, values, mask, {}) == \
            table(second, functions, second_bit, values, mask, {})
    answer = prove_equal([(first, first_bit, second, second_bit, keys, functions)])[0]
    if answer == "unknown":
        raise NetlistError(f"the solver could not decide whether {first_bit} and {second_bit} are equal")
    return answer == "equal"
