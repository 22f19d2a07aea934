# ----------------------------------------------------------------------------
# netlist.py : flat gate netlist reader for the ECO scripts
# ----------------------------------------------------------------------------

import re
import sys

CLOCK_PINS = {"CLK", "clk", "aclk"}
SCAN_PINS = {"SI", "SE"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


class NetlistError(Exception):
    pass


# ============================================================================
# LEF pin directions
# ============================================================================
def read_lef_pins(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


# ============================================================================
# Verilog
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unexpected text {gap.strip()[:40]!r}")
        result.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unexpected text at the end {text[position:].strip()[:40]!r}")
    return result


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(literal):
    width, value = literal.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    """One flat module: instances with their pin bits, ports, drivers and loads."""

    def __init__(self, path, top, masters):
        self.path = path
        self.masters = masters
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        with open(path) as handle:
            self._parse(tokens(handle.read()), top)
        self._index()

    # A bit is "name" for a scalar, "name[i]" for a bit of a declared bus,
    # or "const:0" / "const:1".
    def _bits(self, stream):
        word = stream.pop(0)
        if word == "{":
            bits = []
            while True:
                bits += self._bits(stream)
                separator = stream.pop(0)
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: bad concatenation near {separator}")
        if "'" in word:
            return constant_bits(word)
        name = plain(word)
        if stream and stream[0] == "[" and not word.startswith("\\"):
            stream.pop(0)
            index = int(stream.pop(0))
            if stream.pop(0) != "]":
                raise NetlistError(f"{self.path}: bad bit select of {name}")
            return [f"{name}[{index}]"]
        if name in self.ranges and self.ranges[name] is not None:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _parse(self, stream, top):
        while stream and stream[0] != "module":
            stream.pop(0)
        if not stream:
            raise NetlistError(f"{self.path}: no module")
        stream.pop(0)
        if plain(stream.pop(0)) != top:
            raise NetlistError(f"{self.path}: the first module is not {top}")
        while stream.pop(0) != ";":
            pass
        while stream:
            word = stream.pop(0)
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                declared = None
                if stream[0] == "[":
                    stream.pop(0)
                    msb = int(stream.pop(0))
                    stream.pop(0)
                    lsb = int(stream.pop(0))
                    stream.pop(0)
                    declared = (msb, lsb)
                while True:
                    name = plain(stream.pop(0))
                    self.ranges[name] = declared
                    if word != "wire":
                        self.ports[name] = word
                    separator = stream.pop(0)
                    if separator == ";":
                        break
            elif word == "assign":
                raise NetlistError(f"{self.path}: assign statements are not expected")
            else:
                master = plain(word)
                name = plain(stream.pop(0))
                if stream.pop(0) != "(":
                    raise NetlistError(f"{self.path}: instance {name} has no pin list")
                pins = {}
                while stream[0] != ")":
                    if stream.pop(0) != ".":
                        raise NetlistError(f"{self.path}: instance {name} has a pin not given by name")
                    pin = plain(stream.pop(0))
                    stream.pop(0)
                    bits = [] if stream[0] == ")" else self._bits(stream)
                    stream.pop(0)
                    pins[pin] = bits
                    if stream[0] == ",":
                        stream.pop(0)
                stream.pop(0)
                if stream.pop(0) != ";":
                    raise NetlistError(f"{self.path}: instance {name} does not end with ;")
                self.instances[name] = (master, self._expand(name, master, pins))
        raise NetlistError(f"{self.path}: no endmodule")

    # Bus pins of a macro become one pin a bit, MSB first as written
    def _expand(self, name, master, pins):
        if master not in self.masters:
            raise NetlistError(f"{self.path}: {name} is a {master}, which no LEF describes")
        known = self.masters[master]
        result = {}
        for pin, bits in pins.items():
            if pin in known:
                if len(bits) > 1:
                    raise NetlistError(f"{self.path}: {name}/{pin} takes {len(bits)} bits")
                if bits:
                    result[pin] = bits[0]
                continue
            members = sorted((int(key[len(pin) + 1:-1]) for key in known
                              if key.startswith(pin + "[") and key.endswith("]")), reverse=True)
            if len(members) != len(bits):
                raise NetlistError(f"{self.path}: {name}/{pin} has {len(bits)} bits for {len(members)} pins")
            for index, bit in zip(members, bits):
                result[f"{pin}[{index}]"] = bit
        return result

    def _index(self):
        self.driver = {}
        self.loads = {}
        for name, kind in self.ports.items():
            for bit in self._bits([name]) if self.ranges.get(name) else [name]:
                if kind == "input":
                    self.driver[bit] = ("port", bit)
        self.output_bits = [bit for name, kind in self.ports.items() if kind == "output"
                            for bit in (self._bits([name]) if self.ranges.get(name) else [name])]
        for name, (master, pins) in self.instances.items():
            for pin, bit in pins.items():
                direction = self.direction(master, pin)
                if direction == "OUTPUT":
                    if bit in self.driver:
                        raise NetlistError(f"{self.path}: {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))

    def direction(self, master, pin):
        direction = self.masters[master].get(pin)
        if direction is None:
            raise NetlistError(f"{self.path}: {master} has no pin {pin}")
        return direction

    def is_sequential(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "L", "SL", "SRAM")))

    # Compare points: every non-clock input of a register, clock gate or
    # macro, and every output port
    def points(self, scan=False):
        result = []
        for name, (master, pins) in self.instances.items():
            if not self.is_sequential(name):
                continue
            for pin, bit in pins.items():
                if self.direction(master, pin) == "OUTPUT" or pin in CLOCK_PINS:
                    continue
                if pin in SCAN_PINS and not scan:
                    continue
                result.append((name, pin))
        result += [("port", bit) for bit in self.output_bits]
        return result

    def point_bit(self, point):
        name, pin = point
        if name == "port":
            return pin
        return self.instances[name][1].get(pin)

    # Combinational cells behind a point, up to registers, macros and ports
    def cone(self, point):
        cells = set()
        stack = [self.point_bit(point)]
        while stack:
            bit = stack.pop()
            if bit is None or bit.startswith("const:"):
                continue
            source = self.driver.get(bit)
            if source is None:
                raise NetlistError(f"{self.path}: {bit} has no driver")
            name = source[0]
            if name == "port" or self.is_sequential(name) or name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for pin, input_bit in pins.items():
                if self.direction(master, pin) != "OUTPUT":
                    stack.append(input_bit)
        return cells


def fail(message):
    sys.exit(f"ERROR eco: {message}")
