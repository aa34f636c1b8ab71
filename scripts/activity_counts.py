#!/usr/bin/env python3
"""Collects the counts of the activity monitor from a simulation log into a CSV.

    scripts/activity_counts.py LOG --monitor scripts/activity_monitor.sv scripts/activity_pv_lane.sv \\
        --out activity.csv

The monitor can be split over several files, which together bind each group
of a module once. Each bind must have reported from at least one scope, every
lane group from every slice, and the bench must have passed. Lane groups are
summed over the slices, with the least and the most active slice beside the sum.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

BIND = re.compile(r'^bind\s+(\w+)\s+(activity_counter|sram_counter)\s*#\(\.SCOPE\("(\w+)"\)(?:,\s*\.GROUP\("([\w\[\].:]+)"\))?')
LINE = re.compile(r"^activity: (\S+) (\w+) ([\w\[\].:]+) (registers|gate|sram) (\d+(?: \d+)*)$")
NUMBERS = {"registers": 5, "gate": 5, "sram": 4}
SLICE = re.compile(r"^g_slice\[(\d+)\]\.")
COLUMNS = ["group", "kind", "instances", "bits", "cycles", "clocked", "active", "reads", "writes", "toggles",
           "active_min", "active_max"]


def fail(message):
    print(f"activity: {message}", file=sys.stderr)
    sys.exit(1)


def expected_binds(monitors):
    binds = {}
    for monitor in monitors:
        found = 0
        for number, line in enumerate(Path(monitor).read_text().splitlines(), 1):
            if not line.startswith("bind "):
                continue
            match = BIND.match(line)
            if not match:
                fail(f"{monitor}:{number}: a bind that this script cannot read")
            target, counter, scope, group = match.groups()
            if scope != target:
                fail(f"{monitor}:{number}: SCOPE {scope} names another module than the bind's {target}")
            key = (target, group or "macro")
            if key in binds:
                fail(f"{monitor}:{number}: {key[1]} of {target} is bound already at {binds[key]}")
            binds[key] = f"{monitor}:{number}"
            found += 1
        if not found:
            fail(f"{monitor}: no bind statements")
    return binds


def read_counts(log, prefix):
    counts = []
    passed = False
    for line_number, line in enumerate(Path(log).read_text(errors="replace").splitlines(), 1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("activity:"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{log}:{line_number}: unreadable count line: {line}")
        path, scope, group, kind, numbers = match.groups()
        numbers = [int(value) for value in numbers.split()]
        if len(numbers) != NUMBERS[kind]:
            fail(f"{log}:{line_number}: {len(numbers)} numbers in a {kind} line: {line}")
        if not path.startswith(prefix):
            fail(f"{log}:{line_number}: {path} is not under {prefix}")
        where = path[len(prefix):].rsplit(".", 1)[0]
        if kind == "sram":
            bits, cycles, reads, writes = numbers
            row = dict(where=where, scope=scope, group=group, kind=kind, bits=bits, cycles=cycles, clocked=cycles,
                       active=reads + writes, reads=reads, writes=writes, toggles=None)
        else:
            bits, cycles, clocked, loads, toggles = numbers
            row = dict(where=where, scope=scope, group=group, kind=kind, bits=bits, cycles=cycles, clocked=clocked,
                       active=loads if kind == "registers" else clocked, reads=None, writes=None, toggles=toggles)
        if row["clocked"] > row["cycles"] or row["active"] > row["cycles"]:
            fail(f"{log}:{line_number}: more counted cycles than cycles")
        counts.append(row)
    if not passed:
        fail(f"{log}: the bench did not pass (no BENCH PASS line)")
    if not counts:
        fail(f"{log}: no count lines; the monitor was not compiled in")
    return counts


def group_name(row):
    where = SLICE.sub("g_slice[*].", row["where"])
    return where if row["kind"] in ("gate", "sram") else f"{where}.{row['group']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("log")
    parser.add_argument("--monitor", required=True, nargs="+", action="extend")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="attn_tile_tb.dut.")
    parser.add_argument("--slices", type=int, default=32)
    parser.add_argument("--compare", type=int, nargs=2, default=[0, 31], metavar="SLICE")
    options = parser.parse_args()

    binds = expected_binds(options.monitor)
    counts = read_counts(options.log, options.prefix)

    # every bind reported, from every instance of its module
    scopes = defaultdict(set)
    for row in counts:
        scopes[(row["scope"], row["group"])].add(row["where"])
    for scope, group in sorted(binds):
        if not scopes[(scope, group)]:
            fail(f"bind of {group} into {scope} gave no counts: no instance of {scope} in the design")
    for scope, group in sorted(scopes):
        if (scope, group) not in binds:
            fail(f"counts of {group} from {scope}, which the monitor does not bind")
        others = [scopes[key] for key in binds if key[0] == scope]
        if any(other != scopes[(scope, group)] for other in others):
            fail(f"the groups bound into {scope} were not all counted in the same scopes")

    cycles = {row["cycles"] - (row["kind"] == "sram") for row in counts}
    if len(cycles) != 1:
        fail(f"counters saw different numbers of cycles: {sorted(cycles)}")

    groups = defaultdict(list)
    for row in counts:
        groups[group_name(row)].append(row)

    slices_seen = set()
    for name, rows in groups.items():
        indices = sorted(int(SLICE.match(row["where"]).group(1)) for row in rows if SLICE.match(row["where"]))
        if indices and indices != list(range(options.slices)):
            fail(f"{name}: counted in {len(indices)} slices, not {options.slices}")
        slices_seen.update(indices)

    with open(options.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS)
        writer.writeheader()
        for name, rows in groups.items():
            first = rows[0]
            total = lambda key: None if first[key] is None else sum(row[key] for row in rows)  # noqa: E731
            writer.writerow(dict(group=name, kind=first["kind"], instances=len(rows), bits=first["bits"],
                                 cycles=first["cycles"], clocked=total("clocked"), active=total("active"),
                                 reads=total("reads"), writes=total("writes"), toggles=total("toggles"),
                                 active_min=min(row["active"] for row in rows),
                                 active_max=max(row["active"] for row in rows)))

    # two slices side by side
    for name, rows in groups.items():
        if not name.startswith("g_slice[*]."):
            continue
        by_slice = {int(SLICE.match(row["where"]).group(1)): row for row in rows}
        a, b = (by_slice[index] for index in options.compare)
        print(f"activity: {name}: slice {options.compare[0]} clocked {a['clocked']} active {a['active']}, "
              f"slice {options.compare[1]} clocked {b['clocked']} active {b['active']}")
    print(f"activity: {len(counts)} counters in {len(groups)} groups over {cycles.pop()} cycles, "
          f"{len(slices_seen)} slices, written to {options.out}")


if __name__ == "__main__":
    main()
