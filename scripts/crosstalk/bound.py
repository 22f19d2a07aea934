#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bound.py : static crosstalk bound of one level, reported
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

CHECKS = {
    "setup": {"libs": "slow", "spef": "SS", "signoff": "SS"},
    "hold": {"libs": "fast", "spef": "FF", "signoff": "FF"},
}
LATE_FACTOR = 2
EARLY_FACTOR = 0
WORST = 100
CLASSES = ("clock branches", "top buses", "partition nets", "others")
# Tolerances of the method's own consistency checks, in ps and fF
SLACK_TOLERANCE = 0.05
FACTOR_TOLERANCE = 0.002


class BoundError(Exception):
    pass


# ============================================================================
# Parasitics
# ============================================================================

def scan_spef(path):
    """Total and coupling capacitance of every net of a SPEF, in fF."""
    if not os.path.isfile(path):
        raise BoundError(f"{path} does not exist")
    names = {}
    unit = None
    nets = {}
    net = None
    section = None
    couplings = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                    continue
                section = None
            if line.startswith("*D_NET"):
                if unit is None:
                    raise BoundError(f"{path}: no *C_UNIT before the first net")
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * unit, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "cap":
                parts = line.split()
                if len(parts) == 4:
                    nets[net][1] += float(parts[3]) * unit
                    couplings += 1
                elif len(parts) != 3:
                    raise BoundError(f"{path}: unparsed capacitance line '{line.strip()}'")
    if not nets:
        raise BoundError(f"{path} holds no net")
    if couplings == 0:
        raise BoundError(f"{path} holds no coupling capacitance")
    return {"nets": nets, "couplings": couplings}


def test_net(spef):
    """The plain-named net with the largest coupling, for the factor test."""
    best = None
    for name, (total, coupling) in spef["nets"].items():
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) and (best is None or coupling > best[1]):
            best = (name, coupling)
    if best is None or best[1] <= 0.0:
        raise BoundError("no coupled net with a plain name")
    return best[0]


# ============================================================================
# Sessions
# ============================================================================

def run_session(args, label, environment):
    out = environment["OUT"]
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "session.log")
    with open(os.path.join(out, "session.env"), "w") as handle:
        for key, value in sorted(environment.items()):
            handle.write(f"{key}='{value}'\n")
    env = dict(os.environ)
    env.update(environment)
    with open(log, "w") as handle:
        status = subprocess.run([args.sta, "-no_init", "-exit", args.session], env=env,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "crosstalk_session: done" not in text:
        tail = "\n".join(line for line in text.splitlines()[-8:])
        raise BoundError(f"session {label} did not finish (status {status}, log {log}):\n{tail}")
    return out


def read_table(path, columns):
    if not os.path.isfile(path):
        raise BoundError(f"{path} was not written")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != columns:
                raise BoundError(f"{path}:{number}: unparsed line '{line.strip()}'")
            rows.append(parts)
    return rows


def read_session(out):
    summary = {key: float(value) for key, value in read_table(os.path.join(out, "summary.tsv"), 2)}
    endpoints = {}
    for slack, start, start_clock, end, end_clock, kind in read_table(os.path.join(out, "endpoints.tsv"), 6):
        endpoints[end] = {"slack": float(slack), "start": start, "start_clock": start_clock,
                          "end_clock": end_clock, "kind": kind}
    clock = {}
    for pin, parent, kind, late, early, net in read_table(os.path.join(out, "clock.tsv"), 6):
        clock[pin] = {"parent": parent, "kind": kind, "late": float(late), "early": float(early), "net": net}
    if not clock:
        raise BoundError(f"{out}: no clock network was traced")
    tests = {net: (float(low), float(high)) for net, low, high in read_table(os.path.join(out, "test_nets.tsv"), 3)}
    references = read_references(os.path.join(out, "effective.sdc"))
    return {"summary": summary, "endpoints": endpoints, "clock": clock, "tests": tests,
            "references": references}


def read_references(path):
    """Port to reference register pin, from the constraints as the timer holds them."""
    references = {}
    pattern = re.compile(r"^set_(input|output)_delay .*-reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{(.+?)\}\]")
    with open(path) as handle:
        for line in handle:
            if "-reference_pin" not in line:
                continue
            match = pattern.match(line)
            if not match:
                raise BoundError(f"{path}: unparsed delay line '{line.strip()}'")
            direction, pin, port = match.groups()
            known = references.get(port)
            if known and known[1] != pin:
                raise BoundError(f"{path}: port {port} has two reference registers")
            references[port] = (direction, pin)
    return references


def read_paths(path):
    """Full reports of the pairs, keyed by start and end."""
    if not os.path.isfile(path):
        raise BoundError(f"{path} was not written")
    paths = {}
    with open(path) as handle:
        blocks = handle.read().split("#pair\t")[1:]
    for block in blocks:
        header, _, body = block.partition("\n")
        start, end = header.split("\t")
        text, _, nets = body.partition("#nets\n")
        try:
            checks = json.loads(nets.strip())["checks"]
        except (ValueError, KeyError):
            raise BoundError(f"{path}: no net list for the pair {start} to {end}")
        if not checks:
            raise BoundError(f"{path}: no path from {start} to {end}")
        paths[(start, end)] = parse_report(text, checks[0], f"{path}, {start} to {end}")
    return paths


ROW = re.compile(r"^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(?:[\^v]\s+)?(.*?)\s*$")
TIME = re.compile(r"^\s*(-?[0-9]+\.[0-9]+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
HEADER = ("Startpoint:", "Endpoint:", "Path Group:", "Path Type:", "Delay", "---", "(")


def parse_report(text, nets, where):
    """Times of one path in ps from the timer's full report: launch and
    capture clock arrival, data path rows, uncertainty, credit, check time,
    required time and slack."""
    pin_nets = {}
    points = nets.get("source_path", [])
    for index, point in enumerate(points):
        net = point.get("net")
        if not net and index + 1 < len(points):
            net = points[index + 1].get("net", "")
        pin_nets[point["pin"]] = net or ""
    startpoint = nets["startpoint"]
    launch_rows, capture_rows = [], []
    rows = launch_rows
    times = {}
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith(HEADER):
            continue
        match = TIME.match(line)
        if match:
            # The summary repeats arrival and required time, the arrival negated.
            times.setdefault(match.group(2).split(" (")[0], float(match.group(1)))
            if match.group(2) == "data arrival time":
                rows = capture_rows
            continue
        match = ROW.match(line)
        if not match:
            raise BoundError(f"{where}: unparsed report line '{stripped}'")
        rows.append((float(match.group(1)), float(match.group(2)), match.group(3)))
    for key in ("data arrival time", "data required time", "slack"):
        if key not in times:
            raise BoundError(f"{where}: the report has no {key}")

    def pin_of(description):
        return description.rsplit(" (", 1)[0] if description.endswith(")") else description

    # Launch: the clock pin row before the startpoint, or before the input
    # delay of a port, whose reference register it is
    start_index = None
    for index, (_, _, description) in enumerate(launch_rows):
        if description == "input external delay" or pin_of(description) == startpoint:
            start_index = index
            break
    if start_index is None:
        raise BoundError(f"{where}: no start of the data path in the report")
    port = launch_rows[start_index][2] == "input external delay"
    if start_index == 0 and not port:
        raise BoundError(f"{where}: no launch clock before the startpoint")
    # A path under set_max_delay or set_min_delay has no launch clock.
    launch = launch_rows[start_index - 1][1] if start_index > 0 else 0.0
    base = launch_rows[start_index][1] if port else launch
    data_rows = launch_rows[start_index + (1 if port else 0):]
    steps = [(pin_of(description), delay) for delay, _, description in data_rows]
    if port and steps:
        first_delay = data_rows[0][0]
        steps[0] = (steps[0][0], first_delay)

    # Capture: the edge, the clock pin, then the adjustments
    edge = None
    capture = None
    adjust = {"uncertainty": 0.0, "credit": 0.0, "check": 0.0}
    for delay, time, description in capture_rows:
        if (description.startswith("clock ") and description.endswith("edge)")) or description in ("max_delay", "min_delay"):
            edge = time
        elif description == "clock source latency" or description == "clock network delay (propagated)":
            capture = time
        elif description == "clock uncertainty":
            adjust["uncertainty"] += delay
        elif description == "clock reconvergence pessimism":
            adjust["credit"] += delay
        elif description.startswith("library ") or description in ("output external delay", "check_delay"):
            adjust["check"] += delay
        elif description.endswith(")"):
            capture = time
        else:
            raise BoundError(f"{where}: unknown capture row '{description}'")
    if edge is None:
        raise BoundError(f"{where}: no capture edge in the report")
    if capture is None:
        capture = edge
    required = edge + (capture - edge) + adjust["uncertainty"] + adjust["credit"] + adjust["check"]
    if abs(required - times["data required time"]) > 0.002:
        raise BoundError(f"{where}: required time {times['data required time']} does not add up")
    return {"launch": launch, "base": base, "data": times["data arrival time"] - base, "steps": steps,
            "capture": capture - edge, "credit": adjust["credit"], "check": adjust["check"],
            "uncertainty": adjust["uncertainty"], "slack": times["slack"], "port": port,
            "nets": pin_nets, "regfile": "fakeregfile" in text}


# ============================================================================
# Clock credit and reference registers
# ============================================================================

def ancestors(clock, pin):
    chain = []
    while pin:
        if pin not in clock:
            raise BoundError(f"clock pin {pin} is not on the traced network")
        chain.append(pin)
        pin = clock[pin]["parent"]
    return chain


def common_pin(clock, first, second):
    """The last pin that two clock paths share."""
    seen = set(ancestors(clock, first))
    for pin in ancestors(clock, second):
        if pin in seen:
            return pin
    # Registers of two clocks share no pin and get no credit.
    return None


def credit(clock, pin):
    return 0.0 if pin is None else clock[pin]["late"] - clock[pin]["early"]


def reference_arrival(session, check, port, end_side):
    """Arrival at a port's reference register on the side the check uses."""
    pin = session["references"][port][1]
    if pin not in session["clock"]:
        raise BoundError(f"reference register {pin} is not on the traced clock network")
    # The timer takes the reference register's arrival of the check's own side
    # for input and output delays alike: late for setup, early for hold.
    late = check == "setup"
    return pin, session["clock"][pin]["late" if late else "early"]


# ============================================================================
# Endpoint slack under the bound
# ============================================================================

def port_ends(row, session):
    """Whether a path starts or ends at a port budgeted from a reference
    register. A path under set_max_delay or set_min_delay counts from no clock."""
    if row["kind"] == "path_delay":
        return False, False
    start_port = row["start_clock"] == "" and row["start"] in session["references"]
    end_port = row["end"] in session["references"]
    return start_port, end_port


def corrected(check, row, bound, reference):
    """Bound slack of an endpoint with the setup credit held at factor 1 and
    port paths counted from the reference register's factor-1 arrival."""
    slack = row["slack"]
    start, end = row["start"], row["end"]
    start_port, end_port = port_ends(row, bound)
    if check == "setup" and not start_port and not end_port and row["start_clock"] and row["end_clock"]:
        slack += credit(reference["clock"], common_pin(reference["clock"], row["start_clock"], row["end_clock"]))
    sign = 1.0 if check == "setup" else -1.0
    if start_port:
        _, late_bound = reference_arrival(bound, check, start, False)
        _, late_reference = reference_arrival(reference, check, start, False)
        slack += sign * (late_bound - late_reference)
    if end_port:
        _, bound_arrival = reference_arrival(bound, check, end, True)
        _, reference_arrival_ = reference_arrival(reference, check, end, True)
        slack -= sign * (bound_arrival - reference_arrival_)
    return slack


def totals(slacks):
    negative = [value for value in slacks if value < 0.0]
    return min(slacks) if slacks else float("nan"), sum(negative), len(negative)


# ============================================================================
# Split of the loss
# ============================================================================

def split_pair(check, reference, bound, bound_credit, net_class):
    """Loss of one pair by data path, launch clock, capture clock and credit,
    with the data path's loss by net class. Times are in ps; a positive loss
    lowers the slack. The check's own time counts with the data path."""
    sign = 1.0 if check == "setup" else -1.0
    # Credit enters setup with a plus and hold with a minus in the report.
    credit_change = sign * (bound_credit - reference["credit"])
    launch = sign * (bound["launch"] - reference["launch"])
    capture = -sign * (bound["capture"] - reference["capture"])
    data = sign * (bound["data"] - reference["data"]) - sign * (bound["check"] - reference["check"])
    by_class = {name: 0.0 for name in CLASSES}
    changes = {}
    for pin, delay in bound["steps"]:
        changes[pin] = changes.get(pin, 0.0) + delay
    for pin, delay in reference["steps"]:
        changes[pin] = changes.get(pin, 0.0) - delay
    nets = dict(reference["nets"])
    nets.update(bound["nets"])
    for pin, change in changes.items():
        by_class[net_class(nets.get(pin, ""))] += sign * change
    end_pin = bound["steps"][-1][0] if bound["steps"] else ""
    by_class[net_class(nets.get(end_pin, ""))] -= sign * (bound["check"] - reference["check"])
    by_class["clock branches"] += launch + capture - credit_change
    return {"data": data, "launch": launch, "capture": capture, "credit": -credit_change,
            "classes": by_class, "regfile": bound["regfile"] or reference["regfile"]}


# ============================================================================
# Level
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="label of the level in the report")
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--spef", action="append", required=True,
                        help="PATH=FOLDER of sign-off's parasitics, PATH empty at the top")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=FILE listing Liberty files")
    parser.add_argument("--view", action="append", default=[], help="CORNER=LIB of a partition's timing view")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--signoff", help="sign-off's report.json of the level")
    parser.add_argument("--flat-log", action="append", default=[], help="CORNER=LOG of the flat-timing check")
    parser.add_argument("--bus", action="append", default=[], help="NAME=PIN_PATTERN of a top bus")
    parser.add_argument("--bus-nets", help="bus_nets.tsv of the top level, for a flat run")
    parser.add_argument("--partitions", nargs="*", default=[], help="instance names of partitions in a flat run")
    parser.add_argument("--partition-level", action="store_true", help="every net is a partition net")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--session", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "bound.tcl"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        report = bound_level(args)
    except (BoundError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL crosstalk {args.name}: {error}")
        sys.exit(1)
    for line in report:
        print(line)


def bound_level(args):
    os.makedirs(args.out, exist_ok=True)
    libs = {}
    for entry in args.libs:
        corner, path = entry.split("=", 1)
        with open(path) as handle:
            libs[corner] = handle.read().split()
        if not libs[corner]:
            raise BoundError(f"{path} lists no Liberty file")
    views = {}
    for entry in args.view:
        corner, path = entry.split("=", 1)
        views.setdefault(corner, []).append(path)

    # Parasitics of every read, counted, and one coupled net of each
    spefs = {}
    report = []
    for check, setting in CHECKS.items():
        for entry in args.spef:
            path, folder = entry.split("=", 1)
            file = os.path.join(folder, f"{setting['spef']}.spef")
            if file not in spefs:
                spefs[file] = scan_spef(file)
                spefs[file]["test"] = test_net(spefs[file])
                report.append(f"crosstalk {args.name}: {file} holds {len(spefs[file]['nets'])} nets and "
                              f"{spefs[file]['couplings']} coupling capacitances")

    def session_environment(check, mode, factor, pairs=None):
        setting = CHECKS[check]
        reads = []
        tests = []
        for entry in args.spef:
            path, folder = entry.split("=", 1)
            file = os.path.join(folder, f"{setting['spef']}.spef")
            reads.append(f"{path}={file}")
            tests.append(f"{path}/{spefs[file]['test']}" if path else spefs[file]["test"])
        environment = {
            "LEVEL": args.module,
            "LIBS": " ".join(libs[setting["libs"]] + views.get(setting["libs"], [])),
            "NETLISTS": " ".join(args.netlist),
            "SPEFS": " ".join(reads),
            "TEST_NETS": " ".join(tests),
            "SDC": args.sdc,
            "MODE": mode,
            "CHECK": check,
            "CLK_PERIOD": args.period,
            "LATE_FACTOR": str(LATE_FACTOR if factor == "bound" else 1),
            "EARLY_FACTOR": str(EARLY_FACTOR if factor == "bound" else 1),
            # The setup bound takes the credit at factor 1, added afterwards.
            "CRPR": "0" if (factor == "bound" and check == "setup") else "1",
            "SLACK_LIMIT": "1e9",
            "OUT": os.path.join(args.out, mode, check, factor + ("_paths" if pairs else "")),
        }
        if pairs:
            environment["PAIRS"] = pairs
        if args.bus and check == "setup" and mode == "func" and factor == "reference":
            environment["BUS_PINS"] = " ".join(part for entry in args.bus for part in entry.split("=", 1))
        return environment

    combinations = [(mode, check, factor) for mode in args.modes for check in CHECKS for factor in ("reference", "bound")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_session, args, "/".join(key), session_environment(key[1], key[0], key[2]))
                   for key in combinations}
        sessions = {key: read_session(future.result()) for key, future in futures.items()}

    # Factor test on every read: the step from 1 to 2 equals the step from
    # 0 to 1 and is above zero.
    for mode in args.modes:
        for check in CHECKS:
            reference = sessions[(mode, check, "reference")]["tests"]
            bound = sessions[(mode, check, "bound")]["tests"]
            if not bound:
                raise BoundError(f"{mode} {check}: no test net was measured")
            for net, (low, high) in bound.items():
                if net not in reference:
                    raise BoundError(f"{mode} {check}: {net} was not measured at factor 1")
                one_low, one_high = reference[net]
                if abs(one_high - one_low) > FACTOR_TOLERANCE:
                    raise BoundError(f"{mode} {check}: {net} reads {one_low} and {one_high} fF at factor 1")
                lower_step = one_low - low
                upper_step = high - one_low
                if lower_step <= FACTOR_TOLERANCE or abs(upper_step - lower_step) > FACTOR_TOLERANCE + 0.001 * upper_step:
                    raise BoundError(f"{mode} {check}: the factor does not act on {net}: "
                                     f"{low} / {one_low} / {high} fF at 0 / 1 / 2")
                if mode == args.modes[0]:
                    report.append(f"crosstalk {args.name}: factor test {check} {net}: wire {low:.4f} / "
                                  f"{one_low:.4f} / {high:.4f} fF at 0 / 1 / 2, steps {lower_step:.4f} and "
                                  f"{upper_step:.4f} fF")

    # Net classes
    bus_nets = {}
    if args.bus:
        rows = read_table(os.path.join(args.out, args.modes[0], "setup", "reference", "bus_nets.tsv"), 2)
        bus_nets = {net: bus for bus, net in rows}
        if not bus_nets:
            raise BoundError("no net of the top's buses was found")
        with open(os.path.join(args.out, "bus_nets.tsv"), "w") as handle:
            for net, bus in sorted(bus_nets.items()):
                handle.write(f"{bus}\t{net}\n")
    elif args.bus_nets:
        bus_nets = {net: bus for bus, net in read_table(args.bus_nets, 2)}

    def net_class(net):
        if args.partition_level:
            return "partition nets"
        if any(net.startswith(instance + "/") for instance in args.partitions):
            return "partition nets"
        if net in bus_nets:
            return "top buses"
        return "others"

    results = {"level": args.name, "checks": []}
    pair_jobs = {}
    for mode in args.modes:
        for check in CHECKS:
            reference = sessions[(mode, check, "reference")]
            bound = sessions[(mode, check, "bound")]
            if set(reference["endpoints"]) != set(bound["endpoints"]):
                raise BoundError(f"{mode} {check}: the two runs time different endpoints")
            slacks_reference = [row["slack"] for row in reference["endpoints"].values()]
            worst_reference = min(slacks_reference)
            if abs(worst_reference - reference["summary"]["worst"]) > SLACK_TOLERANCE:
                raise BoundError(f"{mode} {check}: endpoint list and worst slack disagree")
            bound_slacks = {}
            for end, row in bound["endpoints"].items():
                bound_slacks[end] = corrected(check, dict(row, end=end), bound, reference)
            ranked = sorted(bound_slacks, key=bound_slacks.get)[:WORST]
            pairs_file = os.path.join(args.out, mode, check, "pairs.tsv")
            with open(pairs_file, "w") as handle:
                for end in ranked:
                    handle.write(f"{bound['endpoints'][end]['start']}\t{end}\n")
            results["checks"].append({"mode": mode, "check": check, "ranked": ranked,
                                      "bound_slacks": bound_slacks, "reference": slacks_reference})
            for factor in ("reference", "bound"):
                pair_jobs[(mode, check, factor)] = pairs_file

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_session, args, "/".join(key) + " paths",
                                    session_environment(key[1], key[0], key[2], pairs))
                   for key, pairs in pair_jobs.items()}
        path_reports = {key: read_paths(os.path.join(future.result(), "paths.txt")) for key, future in futures.items()}

    signoff = {}
    if args.signoff:
        with open(args.signoff) as handle:
            signoff = json.load(handle)["figures"]
    flat_logs = dict(entry.split("=", 1) for entry in args.flat_log)

    for item in results["checks"]:
        mode, check = item["mode"], item["check"]
        reference = sessions[(mode, check, "reference")]
        bound = sessions[(mode, check, "bound")]
        reference_paths = path_reports[(mode, check, "reference")]
        bound_paths = path_reports[(mode, check, "bound")]
        worst_f1, total_f1, failing_f1 = totals(item["reference"])
        worst_bound, total_bound, failing_bound = totals(list(item["bound_slacks"].values()))

        # Reference against sign-off or the flat-timing check
        signoff_slack = None
        if signoff:
            key = f"{check}_slack_{mode}_{CHECKS[check]['signoff']}_ns"
            if key not in signoff:
                raise BoundError(f"sign-off's report has no {key}")
            signoff_slack = signoff[key] * 1e3
        elif flat_logs and mode == "func":
            corner = CHECKS[check]["libs"]
            signoff_slack = flat_wns(flat_logs[corner], check)

        # Split of the worst endpoints
        terms = {"data": 0.0, "launch": 0.0, "capture": 0.0, "credit": 0.0}
        classes = {name: 0.0 for name in CLASSES}
        held = 0.0
        estimates = 0
        for end in item["ranked"]:
            start = bound["endpoints"][end]["start"]
            key = (start, end)
            if key not in reference_paths or key not in bound_paths:
                raise BoundError(f"{mode} {check}: no full report for {start} to {end}")
            reference_path, bound_path = reference_paths[key], bound_paths[key]
            row = dict(bound["endpoints"][end], end=end)
            start_port, end_port = port_ends(row, bound)
            if check == "setup" and row["start_clock"] and row["end_clock"] and not start_port and not end_port:
                pin = common_pin(reference["clock"], row["start_clock"], row["end_clock"])
                bound_credit = credit(reference["clock"], pin)
                if abs(bound_credit - reference_path["credit"]) > SLACK_TOLERANCE:
                    raise BoundError(f"{mode} {check}: credit at {pin} is {bound_credit:.3f} ps from the arrivals "
                                     f"and {reference_path['credit']:.3f} ps in the report, {start} to {end}")
                held += credit(bound["clock"], pin) - bound_credit
            elif check == "setup":
                bound_credit = reference_path["credit"]
            else:
                bound_credit = bound_path["credit"]
            parts = split_pair(check, reference_path, bound_path, bound_credit, net_class)
            # Port paths count from the reference register's factor-1 arrival.
            if start_port:
                parts["classes"]["clock branches"] -= parts["launch"]
                parts["launch"] = 0.0
            if end_port:
                parts["classes"]["clock branches"] -= parts["capture"]
                parts["capture"] = 0.0
            loss = reference_path["slack"] - (bound_path["slack"] + (
                bound_credit - bound_path["credit"] if check == "setup" else 0.0))
            port_shift = 0.0
            sign = 1.0 if check == "setup" else -1.0
            if start_port:
                port_shift += sign * (reference_arrival(bound, check, start, False)[1]
                                      - reference_arrival(reference, check, start, False)[1])
            if end_port:
                port_shift -= sign * (reference_arrival(bound, check, end, True)[1]
                                      - reference_arrival(reference, check, end, True)[1])
            loss -= port_shift
            parts_sum = parts["data"] + parts["launch"] + parts["capture"] + parts["credit"]
            if abs(parts_sum - loss) > SLACK_TOLERANCE + 0.001 * abs(loss):
                raise BoundError(f"{mode} {check}: split of {start} to {end} adds to {parts_sum:.3f} ps, "
                                 f"not its loss of {loss:.3f} ps")
            for name in terms:
                terms[name] += parts[name]
            class_sum = sum(parts["classes"].values())
            for name in CLASSES:
                classes[name] += parts["classes"][name]
            if abs(class_sum - parts_sum) > SLACK_TOLERANCE + 0.001 * abs(loss):
                raise BoundError(f"{mode} {check}: classes of {start} to {end} add to {class_sum:.3f} ps, "
                                 f"not {parts_sum:.3f} ps")
            estimates += 1 if parts["regfile"] else 0

        # Change at the reference registers
        registers = []
        seen = {}
        for port, (direction, pin) in reference["references"].items():
            seen.setdefault(pin, port)
        for pin, port in sorted(seen.items()):
            bound_pin = bound["references"][port][1]
            registers.append({
                "reference": pin, "bound": bound_pin,
                "late": bound["clock"][bound_pin]["late"] - reference["clock"][pin]["late"],
                "early": bound["clock"][bound_pin]["early"] - reference["clock"][pin]["early"],
                "arrival_late": reference["clock"][pin]["late"],
                "arrival_early": reference["clock"][pin]["early"]})

        count = len(item["ranked"])
        total_loss = sum(terms.values())
        line = (f"crosstalk {args.name} {mode} {check}: factor 1 WNS {worst_f1:.2f} ps, TNS {total_f1:.2f} ps, "
                f"{failing_f1} failing; bound WNS {worst_bound:.2f} ps, TNS {total_bound:.2f} ps, "
                f"{failing_bound} failing of {len(item['bound_slacks'])} endpoints")
        report.append(line)
        if signoff_slack is not None:
            report.append(f"crosstalk {args.name} {mode} {check}: reference WNS {worst_f1:.2f} ps against "
                          f"{'sign-off' if signoff else 'flat timing'} {signoff_slack:.2f} ps, difference "
                          f"{worst_f1 - signoff_slack:+.2f} ps")
        else:
            report.append(f"crosstalk {args.name} {mode} {check}: reference WNS {worst_f1:.2f} ps, "
                          f"no sign-off figure of this mode to compare")
        report.append(f"crosstalk {args.name} {mode} {check}: worst {count} loss {total_loss:.1f} ps = data "
                      f"{terms['data']:.1f} + launch {terms['launch']:.1f} + capture {terms['capture']:.1f} + "
                      f"credit {terms['credit']:.1f}" + (f"; setup credit held back {held:.1f} ps" if check == "setup" else ""))
        shares = ", ".join(f"{name} {value:.1f} ps ({100.0 * value / total_loss if total_loss else 0.0:.0f}%)"
                           for name, value in classes.items())
        report.append(f"crosstalk {args.name} {mode} {check}: by class {shares}; {estimates} of {count} "
                      f"paths touch a register file (estimates)")
        for register in registers:
            report.append(f"crosstalk {args.name} {mode} {check}: reference register {register['reference']} "
                          f"at {register['arrival_late']:.2f} / {register['arrival_early']:.2f} ps late / early; "
                          f"under the bound {register['bound']} moves {register['late']:+.2f} / "
                          f"{register['early']:+.2f} ps, outside the classes")
        item.update({"worst_f1": worst_f1, "total_f1": total_f1, "failing_f1": failing_f1,
                     "worst_bound": worst_bound, "total_bound": total_bound, "failing_bound": failing_bound,
                     "signoff": signoff_slack, "terms": terms, "classes": classes, "held": held,
                     "estimates": estimates, "registers": registers, "count": count})
        del item["bound_slacks"], item["reference"], item["ranked"]

    # Coupling share of the clock nets by tree level and of the buses
    session = sessions[(args.modes[0], "setup", "reference")]
    spef_nets = {}
    for entry in args.spef:
        path, folder = entry.split("=", 1)
        file = os.path.join(folder, "SS.spef")
        for name, values in spefs[file]["nets"].items():
            spef_nets[f"{path}/{name}" if path else name] = values
    levels = clock_levels(session["clock"])
    shares = {}
    for net, level in levels.items():
        if net not in spef_nets:
            continue
        owner = "partition" if (args.partition_level or any(net.startswith(p + "/") for p in args.partitions)) else "top"
        total, coupling = spef_nets[net]
        entry = shares.setdefault((owner, level), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += total
        entry[2] += coupling
    if not shares:
        raise BoundError("no clock net was found in the parasitics")
    for (owner, level), (count, total, coupling) in sorted(shares.items()):
        report.append(f"crosstalk {args.name}: clock nets of the {owner} at level {level}: {count} nets, "
                      f"{total:.1f} fF, coupling {coupling:.1f} fF ({100.0 * coupling / total:.1f}%)")
    results["clock_shares"] = [{"owner": owner, "level": level, "nets": value[0], "total": value[1],
                                "coupling": value[2]} for (owner, level), value in sorted(shares.items())]
    if args.bus:
        buses = {}
        unrouted = {}
        for net, bus in bus_nets.items():
            # An outer bank's fwd_out drives nothing and has no wire.
            if net not in spef_nets:
                unrouted[bus] = unrouted.get(bus, 0) + 1
                continue
            entry = buses.setdefault(bus, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += spef_nets[net][0]
            entry[2] += spef_nets[net][1]
        for bus, (count, total, coupling) in sorted(buses.items()):
            report.append(f"crosstalk {args.name}: {bus.replace('_', ' ')}: {count} nets, {total:.1f} fF, "
                          f"coupling {coupling:.1f} fF ({100.0 * coupling / total:.1f}%), "
                          f"{unrouted.get(bus, 0)} nets without a wire")
        results["bus_shares"] = {bus: {"nets": value[0], "total": value[1], "coupling": value[2]}
                                 for bus, value in buses.items()}

    with open(os.path.join(args.out, "bound.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    report.append(f"crosstalk {args.name}: report complete, a bound and not a sign-off figure")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return report


def clock_levels(clock):
    """Tree level of every net that a clock source or clock cell drives."""
    levels = {}
    for pin, entry in clock.items():
        if not entry["net"]:
            continue
        level = 0
        walk = entry["parent"]
        while walk:
            if clock[walk]["net"]:
                level += 1
            walk = clock[walk]["parent"]
        levels.setdefault(entry["net"], level)
    return levels


def flat_wns(log, check):
    pattern = re.compile(r"^flat_timing \S+: setup WNS ([-0-9.]+) ps, TNS [-0-9.]+ ps; hold WNS ([-0-9.]+) ps")
    if not os.path.isfile(log):
        raise BoundError(f"{log} does not exist")
    with open(log) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return float(match.group(1 if check == "setup" else 2))
    raise BoundError(f"{log} has no flat-timing summary")


if __name__ == "__main__":
    main()
