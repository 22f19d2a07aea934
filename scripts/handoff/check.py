#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check.py : hand-off SDC timing against the sign-off figures
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TIMING_SCRIPT = Path(__file__).resolve().parent / "check_timing.tcl"

# Sign-off names the ASAP7 corners after the kit's Liberty files.
ROLES = {"SS": "slow", "WC": "slow", "TT": "typical", "TC": "typical", "FF": "fast", "BC": "fast"}
CORNERS = ["slow", "typical", "fast"]

VIEWS = ["{level}.gds", "{level}.lef", "{level}_slow.lib", "{level}_typical.lib", "{level}_fast.lib",
         "{level}.v", "{level}.spef"]

# A hand-off SDC reads no other file and names no installed path.
FORBIDDEN = [
    (re.compile(r"^\s*(source|include|read_sdc|open|exec|load|package|cd|glob|file)\b"), "reads or runs something"),
    (re.compile(r"\benv\s*\("), "reads the environment"),
    (re.compile(r"(^|[\s{\[\"])/[A-Za-z_.]"), "names a path outside the hand-off folder"),
]

REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]*)\}\][^\n]*-reference_pin \[get_pins \{([^}]*)\}\]")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time each hand-off SDC and compare with sign-off.")
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder, one subfolder a level")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder, one subfolder a level")
    parser.add_argument("--work", required=True, type=Path, help="folder for the timing logs")
    parser.add_argument("--result", required=True, type=Path)
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints",
                        help="folder of the constraints that the SDCs were written from")
    parser.add_argument("--levels", required=True, nargs="+")
    parser.add_argument("--partitions", nargs="*", default=[], help="levels that the top reads as macros")
    parser.add_argument("--top", default="tue_top")
    parser.add_argument("--signoff-name", action="append", default=[], metavar="LEVEL=NAME",
                        help="sign-off configuration whose run judged a level, where it has another name")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes with a hand-off SDC")
    parser.add_argument("--partial", action="store_true",
                        help="leave out the modes that sign-off reports beyond --modes (self-test only)")
    parser.add_argument("--libs", action="append", default=[], metavar="ROLE=FILE",
                        help="file listing the kit's Liberty files of a corner role")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one timing run")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def kit_libraries(entries):
    libraries = {}
    for entry in entries:
        role, _, path = entry.partition("=")
        files = Path(path).read_text().split()
        if role not in ("slow", "typical", "fast") or not files:
            raise ValueError(f"--libs {entry}: no Liberty list for a slow, typical or fast role")
        libraries[role] = files
    for role in ("slow", "typical", "fast"):
        if role not in libraries:
            raise ValueError(f"no Liberty list for the {role} corner")
    return libraries


def scan_sdc(path):
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in FORBIDDEN:
            if pattern.search(line):
                problems.append(f"{path.name} line {number} {what}: {line.strip()[:100]}")
    return problems


def references(path):
    """Register that each clock's port budgets count from, as the SDC names it."""
    found = {}
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("#"):
            continue
        for clock, pin in REFERENCE.findall(line):
            found.setdefault(clock, set()).add(pin)
    return found


def compare_references(handoff_sdc, signoff_sdc, corner):
    """Every way in which the hand-off SDC counts its budgets from other registers than sign-off."""
    ours = references(handoff_sdc)
    theirs = references(signoff_sdc)
    if not theirs:
        return [f"{signoff_sdc} names no reference register"]
    problems = []
    for clock in sorted(set(ours) | set(theirs)):
        mine = sorted(ours.get(clock, ()))
        signoff = sorted(theirs.get(clock, ()))
        if mine != signoff:
            problems.append(f"{handoff_sdc.name} counts {clock} from {' '.join(mine) or 'no register'}, "
                            f"sign-off's {corner} constraints from {' '.join(signoff) or 'no register'}")
    return problems


def signoff_figures(report_path, modes, partial):
    """Pairs of (mode, corner) with their sign-off setup and hold slack in ps."""
    report = json.loads(report_path.read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ValueError(f"{report_path} has no figures")
    reported = {match.group(1) for key in figures if (match := re.fullmatch(r"setup_slack_(.+)_[A-Za-z0-9]+_ns", key))}
    unchecked = sorted(reported - set(modes))
    if unchecked and not partial:
        raise ValueError(f"{report_path} reports mode {' '.join(unchecked)}, which has no hand-off SDC")
    pairs = []
    for mode in modes:
        corners = sorted(match.group(1) for key in figures
                         if (match := re.fullmatch(rf"setup_slack_{mode}_(\w+)_ns", key)))
        if not corners:
            raise ValueError(f"{report_path} has no setup_slack_{mode}_CORNER_ns figure")
        for corner in corners:
            hold_key = f"hold_slack_{mode}_{corner}_ns"
            if hold_key not in figures:
                raise ValueError(f"{report_path} has no {hold_key}")
            setup = figures[f"setup_slack_{mode}_{corner}_ns"]
            hold = figures[hold_key]
            if not all(isinstance(value, (int, float)) for value in (setup, hold)):
                raise ValueError(f"{report_path}: {mode} {corner} slack is not a number")
            pairs.append((mode, corner, setup * 1000.0, hold * 1000.0))
    return report, pairs


def time_level(arguments, level, mode, corner, role, libraries):
    """Worst setup and hold slack in ps under the hand-off SDC alone, or an error."""
    folder = arguments.handoff / level
    log = arguments.work / level / f"{mode}_{corner}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       LEVEL=level,
                       NETLIST=str(folder / f"{level}.v"),
                       SPEF=str(folder / f"{level}.spef"),
                       SDC=str(folder / f"{level}_{mode}_{role}.sdc"),
                       LIBS=" ".join(libraries))
    environment.pop("SIGNOFF_MODE", None)
    command = [arguments.sta, "-no_init", "-no_splash", "-exit", str(TIMING_SCRIPT)]
    try:
        run = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return None, f"timing run stopped after {arguments.timeout} s"
    except OSError as error:
        return None, f"timing run could not start: {error}"
    log.write_text(run.stdout)

    failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL handoff_timing:")]
    if failures:
        return None, failures[0][len("FAIL handoff_timing: "):]
    results = re.findall(r"^handoff_timing setup (\S+) hold (\S+)$", run.stdout, re.MULTILINE)
    if run.returncode != 0:
        return None, f"timing run ended with status {run.returncode}, see {log}"
    if len(results) != 1:
        return None, f"no single result line in {log}"
    try:
        setup, hold = (float(value) for value in results[0])
    except ValueError:
        return None, f"unreadable result line in {log}: {results[0]}"
    return (setup, hold), None


def main():
    arguments = parse_arguments()
    arguments.work.mkdir(parents=True, exist_ok=True)
    lines = []
    errors = []

    try:
        kit = kit_libraries(arguments.libs)
    except (OSError, ValueError) as error:
        kit = None
        errors.append(f"handoff_check error=\"{error}\"")

    signoff_names = {}
    for pair in arguments.signoff_name:
        level, _, name = pair.partition("=")
        if not level or not name:
            errors.append(f"handoff_check error=\"--signoff-name {pair} is not LEVEL=NAME\"")
        signoff_names[level] = name

    # Runs of every level, mode and corner that sign-off reports
    runs = []
    for level in arguments.levels:
        folder = arguments.handoff / level
        sdcs = [f"{level}_{mode}_{corner}.sdc" for mode in arguments.modes for corner in CORNERS]
        names = [name.format(level=level) for name in VIEWS] + sdcs
        missing = [name for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
        if missing:
            errors.append(f"handoff_check level={level} error=\"missing or empty: {' '.join(missing)}\"")
            continue

        problems = []
        for name in sdcs:
            problems += scan_sdc(folder / name)
        for problem in problems:
            errors.append(f"handoff_check level={level} error=\"{problem}\"")

        judged = signoff_names.get(level, level)
        report_path = arguments.signoff / judged / "report.json"
        try:
            report, pairs = signoff_figures(report_path, arguments.modes, arguments.partial)
        except (OSError, ValueError) as error:
            errors.append(f"handoff_check level={level} error=\"{error}\"")
            continue

        # The figures hold only for the constraints that sign-off read.
        constraints = f"constraints/{level}.sdc"
        read = report.get("inputs", {}).get(constraints)
        if read is None:
            errors.append(f"handoff_check level={level} error=\"{report_path} lists no {constraints}\"")
            continue
        if read != sha256(arguments.constraints / f"{level}.sdc"):
            errors.append(f"handoff_check level={level} error=\"sign-off read another {constraints}\"")
            continue

        # An SDC of another name would be taken for a view of this delivery.
        reported = {match.group(1) for key in report["figures"]
                    if (match := re.fullmatch(r"setup_slack_(.+)_[A-Za-z0-9]+_ns", key))}
        known = {f"{level}_{mode}_{corner}.sdc" for mode in set(arguments.modes) | reported for corner in CORNERS}
        for path in sorted(folder.glob("*.sdc")):
            if path.name not in known:
                errors.append(f"handoff_check level={level} error=\"{path.name} serves no mode and corner\"")

        served = {}
        for mode, corner, setup, hold in pairs:
            role = ROLES.get(corner)
            label = f"handoff_check level={level} mode={mode} corner={corner}"
            if role is None:
                errors.append(f"{label} error=\"corner {corner} has no known role\"")
                continue
            served.setdefault(mode, []).append(role)
            signoff_sdc = arguments.signoff / judged / "timing" / mode / corner / "effective.sdc"
            try:
                mismatches = compare_references(folder / f"{level}_{mode}_{role}.sdc", signoff_sdc, corner)
            except OSError as error:
                mismatches = [str(error)]
            for mismatch in mismatches:
                errors.append(f"{label} error=\"{mismatch}\"")
            runs.append((level, mode, corner, role, setup, hold))
        for mode, roles in sorted(served.items()):
            for role in CORNERS:
                if roles.count(role) != 1:
                    errors.append(f"handoff_check level={level} mode={mode} error=\"sign-off reports "
                                  f"{roles.count(role)} corners for {level}_{mode}_{role}.sdc, not 1\"")

    if kit is not None and runs:
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = {}
            for run in runs:
                level, mode, corner, role, _, _ = run
                libraries = list(kit[role])
                if level == arguments.top:
                    libraries += [str(arguments.handoff / block / f"{block}_{role}.lib")
                                  for block in arguments.partitions]
                futures[run] = pool.submit(time_level, arguments, level, mode, corner, role, libraries)

            for run in runs:
                level, mode, corner, role, signoff_setup, signoff_hold = run
                label = f"handoff_check level={level} mode={mode} corner={corner}"
                try:
                    timed, error = futures[run].result()
                except Exception as crash:
                    timed, error = None, f"the check itself failed: {crash!r}"
                if error:
                    errors.append(f"{label} error=\"{error}\"")
                    continue
                setup, hold = timed
                setup_diff = setup - signoff_setup
                hold_diff = hold - signoff_hold
                within = abs(setup_diff) <= arguments.tolerance_ps and abs(hold_diff) <= arguments.tolerance_ps
                line = (f"{label}"
                        f" setup_signoff_ps={signoff_setup:.3f} setup_handoff_ps={setup:.3f} setup_diff_ps={setup_diff:+.3f}"
                        f" hold_signoff_ps={signoff_hold:.3f} hold_handoff_ps={hold:.3f} hold_diff_ps={hold_diff:+.3f}"
                        f" {'ok' if within else 'off'}")
                lines.append(line)
                if not within:
                    errors.append(f"{label} error=\"slack differs by more than {arguments.tolerance_ps:g} ps\"")

    compared = len(lines)
    off = sum(line.endswith(" off") for line in lines)
    if errors or not compared:
        verdict = (f"FAIL handoff_check: {compared - off} of {compared} level, mode and corner results within "
                   f"{arguments.tolerance_ps:g} ps; {len(errors)} errors")
    else:
        verdict = (f"PASS handoff_check: {compared} of {compared} level, mode and corner results within "
                   f"{arguments.tolerance_ps:g} ps")
    text = "\n".join(lines + errors + [verdict]) + "\n"
    arguments.result.parent.mkdir(parents=True, exist_ok=True)
    arguments.result.write_text(text)
    sys.stdout.write(text)
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
