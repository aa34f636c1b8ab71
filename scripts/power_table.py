#!/usr/bin/env python3
"""Power of the routed tile by unit and by class, from a table of instance power.

    scripts/power_table.py --instances instances.tsv --netlist 7_final.v --lef FILE ... \\
        --liberty SEQ_TT.lib ... --liberty SRAM.lib ... --activity activity.csv [--csv DIR]

The instance table has the columns instance, cell, internal_w, switching_w,
leakage_w and total_w. The Liberty files are the typical ones of the
registers, clock gates and SRAMs, and the activity is the monitor's CSV of the
same workload. Tables are printed as reStructuredText, and written as CSV with
--csv.
"""

import argparse
import csv
import gzip
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ["u_kv_buffer", "u_q_buffer", "g_slice[*].u_qk", "g_slice[*].u_pv", "u_reduce", "u_softmax", "u_partial",
         "u_sched", "u_regs", "top", "SRAMs", "clock tree"]
CLASSES = ["clock tree buffers and clock gates", "register clock pins", "register data", "combinational logic",
           "hold and repair buffers", "SRAM clock pins", "SRAM access", "SRAM allowance", "leakage"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
SLICE = re.compile(r"^g_slice\[\d+\]")
BIT_RANGE = re.compile(r"^(.+)\[(\d+):(\d+)\]$")


def fail(message):
    print(f"power: {message}", file=sys.stderr)
    sys.exit(1)


def opener(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# instance power

def read_instances(path):
    power = {}
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: the header is not {' '.join(COLUMNS)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{line_number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{line_number}: a power that is not a number")
            # Liberty's internal energy can be slightly negative on some arcs.
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{line_number}: a power that is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                fail(f"{path}:{line_number}: internal, switching and leakage do not add up to the total")
            if fields[0] in power:
                fail(f"{path}:{line_number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], internal, switching, leakage)
    if not power:
        fail(f"{path}: no instances")
    return power


# cell views

def read_lef(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with opener(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = cells.setdefault(words[1], {"class": "", "pins": {}})
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    cell["pins"][pin] = words[1].lower()
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    cell["pins"].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin.split("[")[0]:
                    pin = None
    return cells


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(opener(path).read())
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attributes[name] = value.strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = args
        else:
            fail(f"{path}: cannot read the Liberty near '{name} {following}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if not libraries:
        fail(f"{path}: no library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, slew):
    values = numbers("".join(table.attributes.get("values", ["0"])))
    if len(values) == 1:
        return values[0]
    index = numbers("".join(table.attributes.get("index_1", [""])))
    if len(index) != len(values):
        fail(f"a power table of {len(values)} values has {len(index)} indices")
    if slew <= index[0]:
        return values[0]
    for low, high, below, above in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return below + (above - below) * (slew - low) / (high - low)
    return values[-1]


WHEN_WORD = re.compile(r"[A-Za-z_]\w*|[!*+&|()]|\S")


def when_holds(expression, values):
    words = []
    for word in WHEN_WORD.findall(expression):
        if word in ("*", "&"):
            words.append(" and ")
        elif word in ("+", "|"):
            words.append(" or ")
        elif word == "!":
            words.append(" not ")
        elif word in "()":
            words.append(word)
        elif word in values:
            words.append(str(values[word]))
        else:
            fail(f"cannot evaluate the condition '{expression}'")
    return eval("".join(words))


class Library:
    """The cells of the typical Liberty files that the split needs."""

    def __init__(self, paths, slew_ps):
        self.flops = {}
        self.gates = {}
        self.macros = {}
        for path in paths:
            library = parse_liberty(path)
            energy_unit = self.energy_unit(library, path)
            time_unit = {"1ps": 1.0, "1ns": 1000.0}.get(library.attributes.get("time_unit"))
            if time_unit is None:
                fail(f"{path}: time unit {library.attributes.get('time_unit')} is not 1ps or 1ns")
            slew = slew_ps / time_unit
            for cell in library.find("cell"):
                name = cell.args[0]
                pins = {pin.args[0]: pin for pin in cell.find("pin")}
                if cell.attributes.get("clock_gating_integrated_cell"):
                    clock = [pin for pin, group in pins.items() if group.attributes.get("clock_gate_clock_pin") == "true"]
                    output = [pin for pin, group in pins.items() if group.attributes.get("clock_gate_out_pin") == "true"]
                    self.gates[name] = (clock[0], output[0])
                elif cell.find("ff"):
                    clock = [pin for pin, group in pins.items() if group.attributes.get("clock") == "true"]
                    if len(clock) != 1:
                        fail(f"{path}: {name} has {len(clock)} clock pins")
                    self.flops[name] = (clock[0], (name, pins, clock[0], slew, energy_unit))
                elif cell.find("memory"):
                    clock = [pin for pin, group in pins.items() if group.attributes.get("clock") == "true"]
                    if len(clock) != 1:
                        fail(f"{path}: {name} has {len(clock)} clock pins")
                    power = pins[clock[0]].find("internal_power")
                    if not power:
                        fail(f"{path}: {name}.{clock[0]} has no internal power")
                    energy = sum(table_value(table, slew) for group in power for table in group.groups
                                 if table.kind in ("rise_power", "fall_power"))
                    self.macros[name] = (clock[0], energy * energy_unit)

    def flop_energies(self, cell):
        clock, energies = self.flops[cell]
        if isinstance(energies, tuple):
            energies = self.flop_energy(*energies)
            self.flops[cell] = (clock, energies)
        return energies

    @staticmethod
    def energy_unit(library, path):
        capacitance = library.attributes.get("capacitive_load_unit")
        voltage = library.attributes.get("voltage_unit")
        scale = {"ff": 1e-15, "pf": 1e-12}
        if not capacitance or capacitance[1].lower() not in scale or voltage not in ("1V", "1v"):
            fail(f"{path}: units of capacitance {capacitance} and voltage {voltage} not understood")
        return float(capacitance[0]) * scale[capacitance[1].lower()]

    @staticmethod
    def flop_energy(name, pins, clock, slew, energy_unit):
        """Energy of the clock pin over one clock cycle, rise and fall on both
        rails, for a flop that holds its value and for one that takes a new
        value, with the scan enable low and either scan input."""
        groups = pins[clock].find("internal_power")
        if not groups:
            fail(f"{name}.{clock} has no internal power")
        inputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "input" and pin != clock]
        outputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "output"]
        if sorted(inputs) != ["D", "SE", "SI"] or outputs != ["QN"]:
            fail(f"{name}: pins {inputs} and {outputs}, not D, SE, SI and QN")
        energies = []
        for changes in (False, True):
            total = 0.0
            for data in (0, 1):
                for scan_in in (0, 1):
                    values = {"D": bool(data), "SE": False, "SI": bool(scan_in),
                              "QN": bool(data) if changes else not data}
                    matched = Counter()
                    for group in groups:
                        when = group.attributes.get("when")
                        if when is None or when_holds(when, values):
                            rail = group.attributes.get("related_pg_pin", "")
                            matched[rail] += 1
                            total += sum(table_value(table, slew) for table in group.groups
                                         if table.kind in ("rise_power", "fall_power")) / 4
                    if any(count != 1 for count in matched.values()) or not matched:
                        fail(f"{name}.{clock}: the conditions of its internal power are not one per rail")
            energies.append(total * energy_unit)
        return energies


# netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|\S")


def read_netlist(path):
    tokens = NETLIST_TOKEN.findall(Path(path).read_text())
    clean = lambda token: token[1:] if token.startswith("\\") else token  # noqa: E731
    if not tokens or tokens[0] != "module":
        fail(f"{path}: no module")
    position = tokens.index(";") + 1
    ports = {}
    instances = []

    def net_list(position):
        """Nets of one connection, from the token after '(' to its ')'."""
        nets = []
        depth = 0
        while True:
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    return nets, position + 1
                depth -= 1
            elif token == "[" and nets:
                nets[-1] += "[" + tokens[position + 1] + "]"
                position += 2
            elif token not in ("{", "}", ","):
                nets.append(clean(token) if not re.match(r"\d+'", token) else None)
            position += 1

    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            return ports, instances
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            if token != "wire":
                words = tokens[position + 1:end]
                bits = [None]
                if words[0] == "[":
                    high, low = int(words[1]), int(words[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    words = words[5:]
                for word in words:
                    if word != ",":
                        for bit in bits:
                            ports[clean(word) if bit is None else f"{clean(word)}[{bit}]"] = token
            position = end + 1
            continue
        if token == "assign":
            fail(f"{path}: assign statements are not read")
        cell, name = token, clean(tokens[position + 1])
        if tokens[position + 2] != "(":
            fail(f"{path}: cannot read the instance {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{path}: cannot read the connections of {name}")
            pin = tokens[position + 1]
            nets, position = net_list(position + 3)
            pins[pin] = [net for net in nets if net is not None]
        if tokens[position + 1] != ";":
            fail(f"{path}: no ';' after {name}")
        position += 2
        instances.append((name, cell, pins))
    fail(f"{path}: no endmodule")


# names

def unit_of(name):
    parts = SLICE.sub("g_slice[*]", name).split(".")
    if parts[0] == "g_slice[*]":
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 and parts[0] in UNITS else "top"


def register_group(name, ranges):
    base = re.sub(r"\$.*$", "", name)
    bit = re.search(r"(?<!\])\[(\d+)\]$", base)
    base = SLICE.sub("g_slice[*]", re.sub(r"(\[\d+\])+$", "", base))
    if bit:
        for high, low, group in ranges.get(base, []):
            if low <= int(bit.group(1)) <= high:
                return group
    return base


def gate_group(name):
    return SLICE.sub("g_slice[*]", re.sub(r"\.[^.]+$", "", name))


# activity

def read_activity(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"group", "kind", "instances", "bits", "cycles", "clocked", "active", "reads", "writes", "toggles"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path}: not an activity table (columns {reader.fieldnames})")
        for row in reader:
            for key in ("instances", "bits", "cycles", "clocked", "active"):
                row[key] = int(row[key])
            for key in ("reads", "writes", "toggles"):
                row[key] = int(row[key]) if row[key] else None
            rows[(row["kind"], row["group"])] = row
    if not rows:
        fail(f"{path}: no activity rows")
    return rows


# the split

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-slew-ps", type=float, default=15.0)
    parser.add_argument("--limits", help="sign-off limits, whose [power] macro_mw is added to each SRAM")
    parser.add_argument("--repair", default=r"^(hold|rebuffer|split|load_slew|port_buffer_?)\d+$")
    parser.add_argument("--groups", type=int, default=30)
    parser.add_argument("--csv", metavar="DIR")
    options = parser.parse_args()
    for path in [options.instances, options.netlist, options.activity, *options.lef, *options.liberty,
                 *([options.limits] if options.limits else [])]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    power = read_instances(options.instances)
    views = read_lef(options.lef)
    library = Library(options.liberty, options.clock_slew_ps)
    activity = read_activity(options.activity)
    ports, instances = read_netlist(options.netlist)
    allowance = {}
    if options.limits:
        with open(options.limits, "rb") as handle:
            limits = tomllib.load(handle)
        allowance = {cell: value * 1e-3 for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}
    frequency = 1e9 / options.period_ns
    repair = re.compile(options.repair)

    # every cell with a function has a power line, and every line a cell
    names = set()
    kinds = {}
    for index, (name, cell, pins) in enumerate(instances):
        view = views.get(cell)
        if view is None:
            fail(f"{options.netlist}: {name} is a {cell}, which no LEF describes")
        names.add(name)
        if name in power and power[name][0] != cell:
            fail(f"{name} is a {cell} in the netlist and a {power[name][0]} in {options.instances}")
        if cell in library.flops:
            kinds[index] = "flop"
        elif cell in library.gates:
            kinds[index] = "gate"
        elif cell in library.macros:
            kinds[index] = "macro"
        elif set(view["class"].split()) & PHYSICAL_CLASSES and not pins:
            kinds[index] = "physical"
        elif view["class"].startswith("BLOCK"):
            fail(f"{name}: macro {cell} has no Liberty among --liberty")
        else:
            kinds[index] = "logic"
    missing = [name for index, (name, _, _) in enumerate(instances)
               if kinds[index] != "physical" and name not in power]
    if missing:
        fail(f"{options.instances} lacks {len(missing)} instances of the netlist, among them {missing[0]}")
    extra = [name for name in power if name not in names]
    if extra:
        fail(f"{options.instances} has {len(extra)} instances that the netlist lacks, among them {extra[0]}")

    # connectivity
    drivers = {}
    sinks = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        elif direction == "output":
            sinks[name].append(("port", name))
    for index, (name, cell, pins) in enumerate(instances):
        directions = views[cell]["pins"]
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                fail(f"{name}: pin {pin} of {cell} is not in its LEF")
            for net in nets:
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (index, pin)
                else:
                    sinks[net].append((index, pin))

    def single_stage(index):
        cell = instances[index][1]
        directions = list(views[cell]["pins"].values())
        return kinds[index] == "logic" and sorted(directions) == ["input", "output"]

    # clock tree: from the clock port through buffers, inverters and gates
    clock_root = {}
    tree = set()
    gate_parent = {}
    if options.clock not in ports:
        fail(f"{options.netlist}: no port {options.clock}")
    pending = [(options.clock, None)]
    while pending:
        net, gate = pending.pop()
        for index, pin in sinks[net]:
            if index == "port":
                continue
            kind = kinds[index]
            name, cell, pins = instances[index]
            if kind == "flop" and pin == library.flops[cell][0]:
                clock_root[index] = gate
            elif kind == "macro" and pin == library.macros[cell][0]:
                clock_root[index] = gate
            elif kind == "gate" and pin == library.gates[cell][0]:
                tree.add(index)
                gate_parent[index] = gate
                pending.extend((out, index) for out in pins[library.gates[cell][1]])
            elif single_stage(index) and index not in tree:
                tree.add(index)
                outputs = [pin for pin, direction in views[cell]["pins"].items() if direction == "output"]
                pending.extend((out, gate) for out in pins.get(outputs[0], []))
            elif index not in tree:
                fail(f"the clock reaches pin {pin} of {name}, which is neither a clock pin nor a buffer")
    unclocked = [instances[index][0] for index in kinds if kinds[index] in ("flop", "macro") and index not in clock_root]
    if unclocked:
        fail(f"{len(unclocked)} registers or macros get no clock from {options.clock}, among them {unclocked[0]}")

    def gate_duty(index):
        name = instances[index][0]
        row = activity.get(("gate", gate_group(name)))
        if row is None:
            fail(f"{options.activity} has no enable count for the clock gate {name}")
        duty = row["clocked"] / (row["cycles"] * row["instances"])
        parent = gate_parent[index]
        return duty * (gate_duty(parent) if parent is not None else 1.0)

    duties = {}
    for index, gate in clock_root.items():
        duties[index] = 1.0 if gate is None else gate_duty(gate)

    # A group that the monitor counts by a range of a vector's bits, such as
    # one accumulator entry of a lane, takes the registers of those bits.
    ranges = defaultdict(list)
    for kind, group in activity:
        match = BIT_RANGE.match(group)
        if kind != "registers" or not match:
            continue
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        if high < low:
            fail(f"{options.activity}: {group} is not a range from the high bit to the low one")
        if high - low + 1 != activity[(kind, group)]["bits"]:
            fail(f"{options.activity}: {group} is counted over {activity[(kind, group)]['bits']} bits")
        if ("registers", base) in activity:
            fail(f"{options.activity}: {base} is counted both whole and as {group}")
        for other_high, other_low, other in ranges[base]:
            if low <= other_high and other_low <= high:
                fail(f"{options.activity}: {group} overlaps {other}")
        ranges[base].append((high, low, group))

    # register groups against the monitor
    group_of = {}
    groups = defaultdict(list)
    for index, kind in kinds.items():
        if kind == "flop":
            group_of[index] = register_group(instances[index][0], ranges)
            groups[group_of[index]].append(index)
    measured = {}
    trimmed = []
    for group, members in groups.items():
        row = activity.get(("registers", group))
        if row is None:
            continue
        if len(members) > row["bits"] * row["instances"]:
            fail(f"{group}: {len(members)} registers in the netlist, more than the {row['bits']} bits in "
                 f"{row['instances']} instances that {options.activity} counts")
        if len(members) < row["bits"] * row["instances"]:
            trimmed.append(f"{group} ({len(members)} of {row['bits'] * row['instances']})")
        counted = row["clocked"] / (row["cycles"] * row["instances"])
        traced = sum(duties[index] for index in members) / len(members)
        if abs(counted - traced) > 1e-6:
            fail(f"{group}: clocked in {counted:.2%} of cycles by the monitor, but {traced:.2%} by the gates "
                 f"that the netlist puts before it")
        measured[group] = row
    for (kind, group) in activity:
        if kind == "registers" and group not in groups:
            fail(f"{options.activity}: {group} has no registers in the netlist")

    # the split of every line
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(Counter)
    register_power = defaultdict(lambda: defaultdict(float))
    macro_power = {}

    def add(unit, kind, watts, index=None):
        table[unit][kind] += watts
        if index is not None:
            counts[kind][index] += 1

    logic = []
    bounds = [0.0, 0.0]
    behind = defaultdict(list)
    for index, (name, cell, pins) in enumerate(instances):
        kind = kinds[index]
        if kind == "physical" and name not in power:
            continue
        _, internal, switching, leakage = power[name]
        dynamic = internal + switching
        if kind == "flop":
            unit = unit_of(name)
            group = group_of[index]
            hold, load = library.flop_energies(cell)
            rate = frequency * duties[index]
            clock_pin = (hold + load) / 2 * rate
            bounds[0] += hold * rate
            bounds[1] += load * rate
            add(unit, "register clock pins", clock_pin, index)
            add(unit, "register data", dynamic - clock_pin)
            add(unit, "leakage", leakage)
            register_power[group]["clock"] += clock_pin
            gated = clock_root[index]
            behind[gate_group(instances[gated][0]) if gated is not None else "none"].append(clock_pin)
            register_power[group]["data"] += dynamic - clock_pin
            register_power[group]["leakage"] += leakage
        elif kind == "macro":
            clock_pin = library.macros[cell][1] * frequency * duties[index]
            add("SRAMs", "SRAM clock pins", clock_pin, index)
            add("SRAMs", "SRAM access", dynamic - clock_pin)
            add("SRAMs", "SRAM allowance", allowance.get(cell, 0.0))
            add("SRAMs", "leakage", leakage)
            macro_power[index] = (clock_pin, dynamic - clock_pin, leakage, allowance.get(cell, 0.0))
        elif kind == "gate" or index in tree:
            add("clock tree", "clock tree buffers and clock gates", dynamic, index)
            add("clock tree", "leakage", leakage)
        elif kind == "physical":
            add("top", "combinational logic", dynamic)
            add("top", "leakage", leakage)
        else:
            logic.append(index)

    # Combinational cells carry no hierarchy. Each is shared among the units in
    # proportion to the chance that a walk forward from its outputs, taking
    # every fanout pin with equal weight, ends at an input of a register, clock
    # gate or SRAM of that unit. The share of walks that end at an output port
    # goes by the same walk backward, to the registers that drive the cell.
    def endpoint_unit(index):
        kind = kinds[index]
        name = instances[index][0]
        if kind == "macro":
            return unit_of(name)
        if kind == "gate":
            return unit_of(re.sub(r"\.[^.]+$", "", name))
        return unit_of(name)

    logic_set = set(logic)
    fanout = {}
    fanin = {}
    for index in logic:
        name, cell, pins = instances[index]
        outputs, inputs = [], []
        for pin, nets in pins.items():
            for net in nets:
                if views[cell]["pins"][pin] == "output":
                    outputs.extend(sinks[net])
                else:
                    driver = drivers.get(net)
                    if driver is not None:
                        inputs.append(driver)
        fanout[index] = outputs
        fanin[index] = inputs

    order = topological(logic, fanout, logic_set)

    forward = {}
    for index in reversed(order):
        share = defaultdict(float)
        ends = fanout[index]
        for sink, pin in ends:
            if sink == "port":
                share["port"] += 1
            elif sink in logic_set:
                for unit, weight in forward[sink].items():
                    share[unit] += weight
            elif sink in tree:
                share["clock tree"] += 1
            else:
                share[endpoint_unit(sink)] += 1
        total = sum(share.values())
        forward[index] = {unit: weight / total for unit, weight in share.items()} if total else {}

    backward = {}
    for index in order:
        share = defaultdict(float)
        for driver, pin in fanin[index]:
            if driver == "port":
                share["top"] += 1
            elif driver in logic_set:
                for unit, weight in backward[driver].items():
                    share[unit] += weight
            else:
                share[endpoint_unit(driver)] += 1
        total = sum(share.values())
        backward[index] = {unit: weight / total for unit, weight in share.items()} if total else {}

    for index in logic:
        name = instances[index][0]
        share = dict(forward[index])
        through = share.pop("port", 0.0)
        if not share and not through:
            through = 1.0
        if through:
            for unit, weight in (backward[index] or {"top": 1.0}).items():
                share[unit] = share.get(unit, 0.0) + through * weight
        _, internal, switching, leakage = power[name]
        kind = "hold and repair buffers" if repair.match(name) else "combinational logic"
        counts[kind][index] += 1
        for unit, weight in share.items():
            add(unit, kind, (internal + switching) * weight)
            add(unit, "leakage", leakage * weight)

    # totals
    listed = sum(line[1] + line[2] + line[3] for line in power.values())
    split = sum(sum(row.values()) for row in table.values()) - sum(allowance.get(instances[index][1], 0.0)
                                                                     for index in macro_power)
    if abs(listed - split) > 1e-9 + 1e-6 * listed:
        fail(f"the split adds up to {split * 1e3:.3f} mW, the table to {listed * 1e3:.3f} mW")
    negative = sorted((register_power[group]["data"], group) for group in register_power
                      if register_power[group]["data"] < 0)

    report(options, table, counts, register_power, groups, measured, duties, macro_power, instances, activity,
           negative, behind)
    print(f"power: {len(power)} instances, {milliwatts(listed)} mW in {options.instances} and "
          f"{milliwatts(sum(part[3] for part in macro_power.values()))} mW added to the SRAMs, "
          f"{options.period_ns} ns, clock slew {options.clock_slew_ps:g} ps")
    print(f"note: register clock pins at the holding flop's energy {milliwatts(bounds[0])} mW, "
          f"at the loading flop's {milliwatts(bounds[1])} mW")
    if trimmed:
        print(f"note: synthesis kept fewer registers than the RTL has bits in {', '.join(trimmed)}")


def topological(nodes, fanout, members):
    incoming = Counter()
    for index in nodes:
        for sink, _ in fanout[index]:
            if sink in members:
                incoming[sink] += 1
    ready = [index for index in nodes if incoming[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for sink, _ in fanout[index]:
            if sink in members:
                incoming[sink] -= 1
                if incoming[sink] == 0:
                    ready.append(sink)
    if len(order) != len(nodes):
        fail(f"{len(nodes) - len(order)} combinational cells lie on loops")
    return order


# output

def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else ""


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for number, row in enumerate([header, *rows]):
        name = f"``{row[0]}``" if number and re.fullmatch(r"[\w\[\]*.:]*_[\w\[\]*.:]*", row[0]) else row[0]
        lines.append(f"   * - {name}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def report(options, table, counts, register_power, groups, measured, duties, macro_power, instances, activity,
           negative, behind):
    total = sum(sum(row.values()) for row in table.values())
    units = [unit for unit in UNITS if unit in table] + sorted(unit for unit in table if unit not in UNITS)
    tables = {}

    header = ["unit", *CLASSES, "total mW", "share %"]
    rows = []
    for unit in units:
        row = table[unit]
        line = sum(row.values())
        rows.append([unit, *(milliwatts(row.get(kind, 0.0)) for kind in CLASSES), milliwatts(line),
                     percent(line, total)])
    rows.append(["total", *(milliwatts(sum(table[unit].get(kind, 0.0) for unit in units)) for kind in CLASSES),
                 milliwatts(total), "100.0"])
    tables["units"] = (f"Power by unit (mW), {Path(options.instances).name}", header, rows)

    header = ["class", "instances", "power mW", "share %"]
    rows = []
    for kind in CLASSES:
        watts = sum(table[unit].get(kind, 0.0) for unit in units)
        rows.append([kind, str(len(counts[kind])) if counts[kind] else "", milliwatts(watts), percent(watts, total)])
    rows.append(["total", "", milliwatts(total), "100.0"])
    tables["classes"] = (f"Power by class (mW), {Path(options.instances).name}", header, rows)

    header = ["register group", "registers", "power mW", "clock pins mW", "data mW", "clocked %", "loaded %",
              "bits changed %"]
    ranked = sorted(register_power, key=lambda group: -sum(register_power[group].values()))
    rows = []
    for group in ranked[:options.groups]:
        watts = register_power[group]
        row = measured.get(group)
        members = groups[group]
        clocked = sum(duties[index] for index in members) / len(members)
        if row:
            cycles = row["cycles"] * row["instances"]
            loaded = percent(row["active"], cycles)
            changed = percent(row["toggles"], row["bits"] * row["clocked"]) if row["clocked"] else "0.0"
        else:
            loaded = changed = "not counted"
        rows.append([group, str(len(members)), milliwatts(sum(watts.values())), milliwatts(watts["clock"]),
                     milliwatts(watts["data"]), f"{100 * clocked:.1f}", loaded, changed])
    rest = ranked[options.groups:]
    if rest:
        rows.append([f"{len(rest)} other groups", str(sum(len(groups[group]) for group in rest)),
                     milliwatts(sum(sum(register_power[group].values()) for group in rest)),
                     milliwatts(sum(register_power[group]["clock"] for group in rest)),
                     milliwatts(sum(register_power[group]["data"] for group in rest)), "", "", ""])
    tables["registers"] = ("Registers by group", header, rows)

    header = ["SRAM", "macros", "clocked %", "read %", "written %", "clock pins mW", "access mW", "allowance mW",
              "leakage mW"]
    rows = []
    sram_groups = defaultdict(list)
    for index in macro_power:
        scope = re.sub(r"\.[^.]+$", "", instances[index][0])
        sram_groups[re.sub(r"g_rank\[\d+\]\.g_half\[\d+\]", "g_rank[*].g_half[*]", scope)].append((index, scope))
    for name, members in sorted(sram_groups.items()):
        rows_of = [activity.get(("sram", scope)) for _, scope in members]
        if any(row is None for row in rows_of):
            fail(f"{options.activity} has no access count for the SRAMs of {name}")
        cycles = sum(row["cycles"] for row in rows_of)
        parts = [sum(macro_power[index][part] for index, _ in members) for part in range(4)]
        rows.append([name, str(len(members)), percent(sum(row["clocked"] for row in rows_of), cycles),
                     percent(sum(row["reads"] for row in rows_of), cycles),
                     percent(sum(row["writes"] for row in rows_of), cycles),
                     milliwatts(parts[0]), milliwatts(parts[1]), milliwatts(parts[3]), milliwatts(parts[2])])
    tables["srams"] = ("SRAMs", header, rows)

    header = ["clock gate", "gates", "enabled %", "registers", "clock pins mW"]
    rows = []
    for name, pins in sorted(behind.items(), key=lambda item: -sum(item[1])):
        row = activity.get(("gate", name))
        enabled = percent(row["clocked"], row["cycles"] * row["instances"]) if row else "100.0"
        rows.append([name if row else "ungated", str(row["instances"]) if row else "", enabled, str(len(pins)),
                     milliwatts(sum(pins))])
    tables["gates"] = ("Registers by clock gate", header, rows)

    for name, (title, header, rows) in tables.items():
        print(list_table(title, header, rows))
    if negative:
        print(f"note: in {len(negative)} register groups the clock pins take more than the table gives the "
              f"registers, most in {negative[0][1]} ({negative[0][0] * 1e6:.1f} uW)")
    if options.csv:
        folder = Path(options.csv)
        folder.mkdir(parents=True, exist_ok=True)
        for name, (_, header, rows) in tables.items():
            with open(folder / f"{name}.csv", "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(header)
                writer.writerows(rows)


if __name__ == "__main__":
    main()
