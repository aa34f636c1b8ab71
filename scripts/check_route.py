#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD", "VSS"}
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
SIDES = ("setup", "hold")

NETS = re.compile(r"^route_check: nets: (\d+) signal nets with two or more pins, (\d+) without wires, "
                  r"connected: (yes|no)$")
BARE = re.compile(r"^route_check: nets: without wires: (\S+)$")
LIBERTY = re.compile(r"^route_check: (\w+) (\w+): liberty (\S*), (\d+) cell libraries and (\d+) others$")
SLACK = re.compile(r"^route_check: (\w+) (\w+): (setup|hold) worst slack ([-+]\d+\.\d) ps at (\S+), "
                   r"total negative (-?\d+\.\d) ps$")

VIOLATION = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\tsrcs:((?: [a-z]+:\S*)*) ?$")
BOX = re.compile(r"^\tbbox = (\([-0-9., ]+\) - \([-0-9., ]+\)) on Layer (\S+)$")


class Unreadable(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    return path.read_text(errors="replace").splitlines()


def read_drc(path):
    violations = []
    for number, line in enumerate(read_lines(path), 1):
        if match := VIOLATION.match(line):
            violations.append({"type": match.group(1), "line": number})
        elif not violations:
            raise Unreadable(f"{path}:{number}: no violation type before: {line}")
        elif match := SOURCES.match(line):
            if "sources" in violations[-1]:
                raise Unreadable(f"{path}:{number}: second source list: {line}")
            violations[-1]["sources"] = match.group(1).split()
        elif match := BOX.match(line):
            if "box" in violations[-1]:
                raise Unreadable(f"{path}:{number}: second bbox: {line}")
            violations[-1]["box"] = f"{match.group(1)} on {match.group(2)}"
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    for violation in violations:
        for field, word in (("sources", "srcs"), ("box", "bbox")):
            if field not in violation:
                raise Unreadable(f"{path}:{violation['line']}: violation without {word}")
    return violations


def read_nets(path):
    found = None
    bare = []
    for line in read_lines(path):
        if match := NETS.match(line):
            if found:
                raise Unreadable(f"{path}: second nets line: {line}")
            found = (int(match.group(1)), int(match.group(2)), match.group(3) == "yes")
        elif match := BARE.match(line):
            bare.append(match.group(1))
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    if not found:
        raise Unreadable(f"{path}: no nets line")
    return found, bare


def read_timing(path, mode, corner):
    liberty = None
    slacks = {}
    for line in read_lines(path):
        if match := LIBERTY.match(line):
            words = match.groups()
        elif match := SLACK.match(line):
            words = match.groups()
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
        if words[:2] != (mode, corner):
            raise Unreadable(f"{path}: line of {words[0]} {words[1]}: {line}")
        if len(words) == 5:
            if liberty:
                raise Unreadable(f"{path}: second liberty line: {line}")
            liberty = (words[2], int(words[3]))
        else:
            if words[2] in slacks:
                raise Unreadable(f"{path}: second {words[2]} line: {line}")
            slacks[words[2]] = words[3:]
    if not liberty:
        raise Unreadable(f"{path}: no liberty line")
    for side in SIDES:
        if side not in slacks:
            raise Unreadable(f"{path}: no {side} line")
    return liberty, slacks


def read_pending(path):
    rows = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        match = re.match(r"^(\S+) {2,}(\S.*)$", line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        rows[match.group(1)] = match.group(2)
    return rows


def drc_gate(path):
    violations = read_drc(path)
    signal = [violation for violation in violations
              if any(source.startswith("net:") and source[4:] not in SUPPLIES
                     for source in violation["sources"])]
    summary = (f"{len(signal)} router violations on signal nets, {len(violations) - len(signal)} "
               f"on supply nets and obstructions alone")
    details = [f"{violation['type']} at {violation['box']}, {' '.join(violation['sources'])}"
               for violation in signal[:10]]
    return not signal, summary, details


def unrouted_gate(path):
    (counted, bare, connected), names = read_nets(path)
    if len(names) != min(bare, 10):
        raise Unreadable(f"{path}: {len(names)} nets named for {bare} without wires")
    summary = (f"{bare} of {counted} signal nets with two or more pins without wires, "
               f"{'all connected' if connected else 'opens or unrouted nets'} by the connectivity check")
    details = [f"without wires: {name}" for name in names]
    if not connected:
        details.append(f"the nets are named in {path.with_suffix('.log')}")
    return bare == 0 and connected, summary, details


def timing_gates(path, mode, corner, label):
    (corners, cells), slacks = read_timing(path, mode, corner)
    if corners != label or cells == 0:
        raise Unreadable(f"{path}: {corner} corner timed with cell libraries at '{corners}', not {label}")
    gates = []
    for side in SIDES:
        slack, endpoint, total = slacks[side]
        gates.append((not slack.startswith("-"), f"worst slack {slack} ps at {endpoint}, total negative {total} ps"))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="reports of the router's check sessions")
    parser.add_argument("--drc", type=Path, required=True, help="the route stage's DRC report")
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--suffix", default="", help="end of this build's keys in the pending list")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
    except Unreadable as problem:
        print(f"route: pending: FAIL: {problem}")
        print("ROUTE FAIL")
        return 1

    # gate, key and either the result or why it could not be read
    results = []
    for gate, read in (("drc", lambda: drc_gate(args.drc)),
                       ("unrouted", lambda: unrouted_gate(args.folder / "nets.rpt"))):
        try:
            results.append((gate, gate, read()))
        except Unreadable as problem:
            results.append((gate, gate, problem))
    for mode in MODES:
        for corner, label in CORNERS:
            keys = [(f"{side} {mode} {label.lower()}", f"{side}_{mode}_{label.lower()}") for side in SIDES]
            try:
                gates = timing_gates(args.folder / f"{mode}_{corner}.rpt", mode, corner, label)
            except Unreadable as problem:
                results.extend((gate, key, problem) for gate, key in keys)
                continue
            for (gate, key), (met, summary) in zip(keys, gates):
                results.append((gate, key, (met, summary, [])))

    failed = False
    listed = 0
    for gate, key, result in results:
        key = f"route_{key}{args.suffix}"
        if isinstance(result, Unreadable):
            print(f"route: {gate}: FAIL: {result}")
            failed = True
            continue
        met, summary, details = result
        if met and key in pending:
            verdict = f"FAIL: met, but listed as {key} in {args.pending}"
            failed = True
        elif met:
            verdict = "PASS"
        elif key in pending:
            verdict = f"LISTED as {key}: {pending[key]}"
            listed += 1
        else:
            verdict = "FAIL"
            failed = True
        print(f"route: {gate}: {summary}: {verdict}")
        for detail in details:
            print(f"route: {gate}: {detail}")

    if failed:
        print("ROUTE FAIL")
        return 1
    print(f"ROUTE OPEN, {listed} listed in {args.pending}" if listed else "ROUTE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
