#!/usr/bin/env python3
"""Count the cells of a routed netlist by source and by unit, with the SLVT
cells among them, and print the tables as reStructuredText.

    scripts/cell_sources.py --final 7_final.v --synth attn_tile.v --name 1.2
        [--final 7_final.v --synth attn_tile.v --name 2.0 ...] --lef CELLS.lef ...

Each --final goes with the --synth netlist and the --name of its release, in
the order given; releases are printed side by side. The LEFs give the pin
directions and the SRAM macros.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL = ("TAPCELL_", "FILLER", "DECAP")
SEQUENTIAL = ("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL", "ICG")
SLVT = "_ASAP7_75t_SL"
PORT_BUFFER_SETTING = "BUFx6f_ASAP7_75t_SL"
CLOCK_GATE_SETTING = "ICGx1_ASAP7_75t_SL"

# names that the layout flow gives the cells that it adds
ADDED = [
    ("hold*", r"hold\d+$", "hold repair"),
    ("rebuffer*", r"rebuffer\d+$", "setup repair"),
    ("split*", r"split\d+$", "setup repair"),
    ("clone*", r"clone\d+$", "setup repair"),
    ("gate_clone*", r"gate_clone\d+$", "setup repair"),
    ("remap*", r"remap\d+$", "setup repair"),
    ("load_slew*", r"load_slew\d+$", "electrical repair"),
    ("clkbuf*", r"clkbuf", "clock tree"),
    ("clkload*", r"clkload", "clock tree"),
    ("cts*", r"cts", "clock tree"),
    ("sram_clock_*", r"sram_clock_(root|group|leaf)_", "clock tree"),
    ("port_buffer_*", r"port_buffer_\d+$", "port buffers"),
]
ADDED = [(rule, re.compile(pattern), source) for rule, pattern, source in ADDED]

# the electrical repair splits tie cells per load and names each after its load
TIE_RULE = "TIE* named <synthesized cell>_N"
TIE_NAME = re.compile(r"(.+)_\d+$")

SOURCES = ["synthesis", "hold repair", "setup repair", "electrical repair", "tie cells split per load",
           "clock tree", "port buffers"]

UNITS = [
    ("qk_lane", r"g_slice\[\d+\]\.u_qk\."),
    ("pv_lane", r"g_slice\[\d+\]\.u_pv\."),
    ("score_reduce", r"u_reduce\."),
    ("softmax_unit", r"u_softmax\."),
    ("kv_buffer", r"u_kv_buffer\."),
    ("q_buffer", r"u_q_buffer\."),
    ("tile_sched", r"u_sched\."),
    ("partial_out", r"u_partial\."),
    ("axil_regs", r"(u_regs|u_ctl_gate)\."),
]
UNITS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]
UNIT_ORDER = [unit for unit, _ in UNITS] + ["tile top", "ports", "clock tree", "no load"]

MASTER = re.compile(r"(?P<family>[A-Z0-9_]+?)x(?P<size>[0-9p]+[A-Za-z]*)_ASAP7_75t_(?P<flavour>R|L|SL)$")

TOKEN = re.compile(r"\s*(//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bodhBODH][0-9a-fA-F_xXzZ?]+|\d+|\S)",
                   re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")

LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)", re.M)
LEF_CLASS = re.compile(r"^\s*CLASS\s+(\w+)", re.M)

REGISTER = 0
COMBINATIONAL = 1
CLOCK = 2


def fail(message):
    sys.exit(f"cell_sources: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


class Library:
    def __init__(self, paths):
        self.directions = {}
        self.macros = set()
        for path in paths:
            found = 0
            for macro in LEF_MACRO.finditer(read_text(path)):
                master, body = macro.groups()
                pins = {}
                for pin in LEF_PIN.finditer(body):
                    direction = LEF_DIRECTION.search(pin.group(2))
                    pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = direction.group(1) if direction else None
                self.directions[master] = pins
                kind = LEF_CLASS.search(body.split("PIN", 1)[0])
                if kind and kind.group(1) == "BLOCK":
                    self.macros.add(master)
                found += 1
            if not found:
                fail(f"{path} holds no cell")

    def pins(self, master, instance, path):
        if master not in self.directions:
            fail(f"{path}: {instance} is a {master}, which no LEF gives")
        return self.directions[master]


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ranges = {}
        self.outputs = set()
        self.instances = []
        self.joined = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def net(self, bit):
        while bit in self.joined:
            bit = self.joined[bit]
        return bit


class Reader:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = TOKEN.finditer(text)
        self.token = None
        self.start = 0
        self.advance()

    def advance(self):
        for match in self.tokens:
            token = match.group(1)
            if token.startswith(("//", "/*")):
                continue
            self.token = token
            self.start = match.start(1)
            return
        self.token = None
        self.start = len(self.text)

    def line(self):
        return self.text.count("\n", 0, self.start) + 1

    def unexpected(self, expected):
        found = "the end of the file" if self.token is None else repr(self.token)
        fail(f"{self.path} line {self.line()}: expected {expected}, found {found}")

    def take(self, expected):
        if self.token != expected:
            self.unexpected(repr(expected))
        self.advance()

    def name(self):
        token = self.token
        if token is None or not (token[0] == "\\" or token[0] == "_" or token[0].isalpha()):
            self.unexpected("a name")
        self.advance()
        return token[1:] if token[0] == "\\" else token

    def number(self):
        token = self.token
        if token is None or not token.isdigit():
            self.unexpected("a number")
        self.advance()
        return int(token)

    def module(self):
        self.take("module")
        netlist = Netlist(self.path, self.name())
        if self.token == "(":
            self.advance()
            while self.token != ")":
                self.name()
                if self.token == ",":
                    self.advance()
            self.advance()
        self.take(";")
        while self.token != "endmodule":
            if self.token is None:
                self.unexpected("'endmodule'")
            if self.token in DECLARATIONS:
                self.declaration(netlist)
            elif self.token == "assign":
                self.assignment(netlist)
            else:
                self.instance(netlist)
        self.advance()
        if self.token is not None:
            self.unexpected("the end of the file after the one module")
        return netlist

    def declaration(self, netlist):
        kind = self.token
        self.advance()
        bounds = None
        if self.token == "[":
            self.advance()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.name()
            if bounds:
                netlist.ranges[name] = bounds
            if kind == "output":
                netlist.outputs.update(netlist.bits(name))
            if self.token != ",":
                break
            self.advance()
        self.take(";")

    def assignment(self, netlist):
        self.advance()
        left = self.expression(netlist)
        self.take("=")
        right = self.expression(netlist)
        self.take(";")
        if len(left) != len(right):
            fail(f"{self.path} line {self.line()}: assignment of {len(right)} bits to {len(left)}")
        for target, driver in zip(left, right):
            if target is None or driver is None:
                continue
            target = netlist.net(target)
            driver = netlist.net(driver)
            if target != driver:
                netlist.joined[target] = driver

    def expression(self, netlist):
        if self.token == "{":
            self.advance()
            bits = self.expression(netlist)
            while self.token == ",":
                self.advance()
                bits += self.expression(netlist)
            self.take("}")
            return bits
        if self.token is not None and (self.token[0].isdigit() or self.token[0] == "'"):
            constant = self.token
            self.advance()
            size, based, _ = constant.partition("'")
            return [None] * (int(size) if based and size else 1)
        name = self.name()
        if self.token != "[":
            return netlist.bits(name)
        self.advance()
        high = self.number()
        low = high
        if self.token == ":":
            self.advance()
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def instance(self, netlist):
        master = self.name()
        if self.token == "#":
            self.unexpected("an instance name; parameters are not read")
        name = self.name()
        self.take("(")
        pins = []
        while self.token != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = []
            if self.token != ")":
                bits = [bit for bit in self.expression(netlist) if bit is not None]
            self.take(")")
            pins.append((pin, bits))
            if self.token == ",":
                self.advance()
            elif self.token != ")":
                self.unexpected("',' or ')'")
        self.advance()
        self.take(";")
        netlist.instances.append((name, master, pins))


def read_netlist(path):
    netlist = Reader(path, read_text(path)).module()
    if not netlist.instances:
        fail(f"{path} holds no instance")
    return netlist


def added_source(instance, master, synthesized, path):
    for rule, pattern, source in ADDED:
        if pattern.match(instance):
            return source, rule
    tie = TIE_NAME.match(instance)
    if master.startswith("TIE") and tie and tie.group(1) in synthesized:
        return "tie cells split per load", TIE_RULE
    fail(f"{path}: {instance} ({master}) is not in the synthesized netlist and its name matches no rule")


def unit_of_name(instance, path):
    for unit, pattern in UNITS:
        if pattern.match(instance):
            return unit
    fail(f"{path}: no unit for {instance}")


def master_change(before, after):
    if before.startswith("DFF") and after.startswith("SDF"):
        return "of these, to the scan flop"
    old = MASTER.match(before)
    new = MASTER.match(after)
    if old and new and old["family"] == new["family"]:
        if old["size"] == new["size"]:
            return "of these, to another flavour only"
        return "of these, to another size"
    return "of these, to another family"


def classify(netlist, synthesized, library):
    path = netlist.path
    ports = {netlist.net(bit) for bit in netlist.outputs}

    # cells and their nets
    names = []
    masters = []
    outputs = []
    sinks = defaultdict(list)
    for instance, master, pins in netlist.instances:
        directions = library.pins(master, instance, path)
        if master.startswith(PHYSICAL):
            continue
        index = len(names)
        driven = []
        for pin, bits in pins:
            direction = directions.get(pin, "none")
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                fail(f"{path}: pin {pin} of {instance} has no direction in the LEF of {master}")
            for bit in bits:
                net = netlist.net(bit)
                if direction != "INPUT":
                    driven.append(net)
                if direction != "OUTPUT":
                    sinks[net].append(index)
        names.append(instance)
        masters.append(master)
        outputs.append(driven)

    # source and kind of each cell
    sources = []
    kinds = []
    units = []
    rules = Counter()
    for instance, master in zip(names, masters):
        source = "synthesis"
        if instance not in synthesized:
            source, rule = added_source(instance, master, synthesized, path)
            rules[rule] += 1
        unit = None
        if source == "clock tree":
            kind = CLOCK
            unit = "clock tree"
        elif master in library.macros or master.startswith(SEQUENTIAL):
            kind = REGISTER
        else:
            kind = COMBINATIONAL
        if unit is None and "." in instance:
            unit = unit_of_name(instance, path)
        elif unit is None and kind == REGISTER:
            unit = "tile top"
        sources.append(source)
        kinds.append(kind)
        units.append(unit)

    # fanout of the combinational cells
    walked = [index for index, kind in enumerate(kinds) if kind == COMBINATIONAL]
    waiting = {}
    fanin = defaultdict(set)
    for index in walked:
        following = {sink for net in outputs[index] for sink in sinks.get(net, ()) if kinds[sink] == COMBINATIONAL}
        waiting[index] = len(following)
        for sink in following:
            fanin[sink].add(index)

    # nearest register, from the loads back
    nearest = {}
    reaches_port = {}
    ready = [index for index in walked if waiting[index] == 0]
    while ready:
        index = ready.pop()
        best = None
        port = False
        for net in outputs[index]:
            if net in ports:
                port = True
            for sink in sinks.get(net, ()):
                if kinds[sink] == REGISTER:
                    candidate = (1, units[sink])
                elif kinds[sink] == COMBINATIONAL and nearest[sink] is not None:
                    candidate = (nearest[sink][0] + 1, nearest[sink][1])
                else:
                    candidate = None
                if kinds[sink] == COMBINATIONAL and reaches_port[sink]:
                    port = True
                if candidate is not None and (best is None or candidate < best):
                    best = candidate
        nearest[index] = best
        reaches_port[index] = port
        for driver in fanin[index]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    if len(nearest) < len(walked):
        looped = next(names[index] for index in walked if index not in nearest)
        fail(f"{path}: combinational loop through {looped}")
    for index in walked:
        if units[index] is not None:
            continue
        if nearest[index] is not None:
            units[index] = nearest[index][1]
        elif reaches_port[index]:
            units[index] = "ports"
        else:
            units[index] = "no load"
    return names, masters, sources, units, rules


def count(final_path, synth_path, library):
    synthesized = {instance: master for instance, master, _ in read_netlist(synth_path).instances}
    netlist = read_netlist(final_path)
    names, masters, sources, units, rules = classify(netlist, synthesized, library)

    # counts
    result = {"cells": Counter(), "slvt": Counter(), "rules": rules, "macros": 0}
    for index, (instance, master) in enumerate(zip(names, masters)):
        if master in library.macros:
            result["macros"] += 1
            continue
        slvt = master.endswith(SLVT)
        keys = [("source", sources[index]), ("unit", units[index]), ("total", "total")]
        before = synthesized.get(instance)
        if sources[index] == "synthesis" and before != master:
            keys.append(("swapped", "synthesized cells on another master"))
            keys.append(("swapped", master_change(before, master)))
        if sources[index] == "port buffers" and master == PORT_BUFFER_SETTING:
            keys.append(("swapped", "port buffer and clock gate settings"))
            keys.append(("swapped", "of these, port buffers"))
        gate = sources[index] == "synthesis" and before.startswith("ICG")
        if gate and master == CLOCK_GATE_SETTING and before != master:
            keys.append(("swapped", "port buffer and clock gate settings"))
            keys.append(("swapped", "of these, clock gates"))
        for key in keys:
            result["cells"][key] += 1
            if slvt:
                result["slvt"][key] += 1
    if not result["cells"]["total", "total"]:
        fail(f"{final_path} holds no cell outside the physical cells and macros")
    present = {instance for instance, _, _ in netlist.instances}
    result["removed"] = sum(1 for instance, master in synthesized.items()
                            if instance not in present and not master.startswith(PHYSICAL))
    return result


def table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "~" * len(title), "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out += [rule, ""]
    print("\n".join(out))


def columns(results, group, label):
    line = [label]
    for result in results.values():
        line += [result["cells"][group, label], result["slvt"][group, label]]
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--final", action="append", required=True)
    parser.add_argument("--synth", action="append", required=True)
    parser.add_argument("--name", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()
    if not len(options.final) == len(options.synth) == len(options.name):
        fail("give one --synth and one --name with each --final")
    if len(set(options.name)) < len(options.name):
        fail("give each release its own --name")

    library = Library(options.lef)
    results = {}
    for name, final, synth in zip(options.name, options.final, options.synth):
        results[name] = count(final, synth, library)

    print("Cells of the routed netlists, without tap, filler and decap cells: "
          + ", ".join(f"{name} {final}" for name, final in zip(options.name, options.final)) + "\n")
    counted = [heading for name in results for heading in (f"cells {name}", f"SLVT {name}")]

    lines = [columns(results, "source", source) for source in SOURCES]
    lines.append(columns(results, "total", "total"))
    lines.append(["SRAM macros, not in the total"] + [value for result in results.values() for value in (result["macros"], "-")])
    table("Cells by source", ["source"] + counted, lines)

    lines = []
    for rule, _, source in ADDED + [(TIE_RULE, None, "tie cells split per load")]:
        found = [result["rules"][rule] for result in results.values()]
        if any(found):
            lines.append([rule, source] + found)
    table("Names outside synthesis", ["name", "source"] + [f"cells {name}" for name in results], lines)

    changes = ["synthesized cells on another master", "of these, to the scan flop", "of these, to another flavour only",
               "of these, to another size", "of these, to another family", "port buffer and clock gate settings",
               "of these, port buffers", "of these, clock gates"]
    lines = [columns(results, "swapped", change) for change in changes]
    lines.append(["synthesized cells taken out"] + [value for result in results.values() for value in (result["removed"], "-")])
    table("Masters changed by the layout flow", ["cells"] + counted, lines)

    lines = [columns(results, "unit", unit) for unit in UNIT_ORDER]
    lines.append(columns(results, "total", "total"))
    table("Cells by unit: a flat name takes the unit of the nearest register in its fanout, "
          "the first by unit name among equally near ones", ["unit"] + counted, lines)

    totals = []
    for name, result in results.items():
        cells = result["cells"]["total", "total"]
        slvt = result["slvt"]["total", "total"]
        totals.append(f"{name} has {cells} cells, {slvt} SLVT ({100.0 * slvt / cells:.1f} %)")
    print("Total: " + "; ".join(totals) + ".")


if __name__ == "__main__":
    main()
