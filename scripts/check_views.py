#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, text):
        print(f"views: {name}: {text}: {'PASS' if ok else 'FAIL'}")
        if not ok:
            self.failed.append(name)


def expand(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def netlist_ports(path, top):
    text = path.read_text()
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), width):
                ports[bit] = direction
    return ports


def lef_pins(path, top):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no macro {top} in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if not direction:
            raise ValueError(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1).lower()
    return pins


def groups(text, start):
    """Yield (header, body) of each brace group that opens at or after start at one level."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "{":
            if depth == 0:
                header_start = text.rfind("\n", 0, index) + 1
                header = text[header_start:index].strip()
                body_start = index + 1
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                yield header, text[body_start:index]
            if depth < 0:
                return
        index += 1


def liberty_view(path, top):
    text = path.read_text()
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)\s*\{", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{top}\"?\s*\)\s*\{{", text, re.M)
    if not (library and voltage and cell):
        raise ValueError(f"{path}: no library name, nominal voltage or cell {top}")
    pins = {}
    clock_to_output = {}

    def read_pin(name, body):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        if not direction:
            raise ValueError(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1)
        for header, timing in groups(body, 0):
            if not header.startswith("timing"):
                continue
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?\s*;", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if not (related and kind and related.group(1) == "clk" and kind.group(1) == "rising_edge"):
                continue
            for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", timing, re.S):
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", " ".join(
                    re.findall(r"\"([^\"]*)\"", table.split("values", 1)[1])))]
                if values:
                    clock_to_output[name] = min(clock_to_output.get(name, values[0]), min(values))

    body = text[cell.end():]
    for header, content in groups(body, 0):
        if match := re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", header):
            read_pin(match.group(1), content)
        elif re.match(r"bus\s*\(", header):
            for inner_header, inner in groups(content, 0):
                if match := re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", inner_header):
                    read_pin(match.group(1), inner)
    return library.group(1), float(voltage.group(1)), pins, clock_to_output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--fast", type=Path, required=True)
    parser.add_argument("--slow-voltage", type=float, required=True)
    parser.add_argument("--fast-voltage", type=float, required=True)
    args = parser.parse_args()
    report = Report()

    try:
        ports = netlist_ports(args.netlist, args.top)
        pins = lef_pins(args.lef, args.top)
        slow = liberty_view(args.slow, args.top)
        fast = liberty_view(args.fast, args.top)
    except (OSError, ValueError, IndexError) as error:
        print(f"views: read: {error}: FAIL")
        print("VIEWS FAIL")
        return 1

    report.item("ports", len(ports) > 0, f"{len(ports)} signal ports in the netlist")
    for label, other in (("LEF", pins), ("SS Liberty", slow[2]), ("FF Liberty", fast[2])):
        missing = sorted(set(ports) - set(other))
        extra = sorted(set(other) - set(ports))
        turned = sorted(name for name in set(ports) & set(other) if other[name] != ports[name])
        text = f"{len(other)} pins, {len(missing)} missing, {len(extra)} extra, {len(turned)} of another direction"
        if missing or extra or turned:
            text += f" (first: {(missing + extra + turned)[0]})"
        report.item(f"pins/{label}", not (missing or extra or turned), text)

    for label, view, voltage in (("SS", slow, args.slow_voltage), ("FF", fast, args.fast_voltage)):
        report.item(f"corner/{label}", abs(view[1] - voltage) < 1e-6,
                    f"library {view[0]} at {view[1]} V, against {voltage} V")

    # Each view is written in a session of its own corner. A fast view written
    # with the slow corner loaded carries the slow clock-to-output times.
    outputs = sorted(name for name, direction in ports.items() if direction == "output")
    timed = [name for name in outputs if name in slow[3] and name in fast[3]]
    untimed = [name for name in outputs if name not in timed]
    report.item("clock_to_output/arcs", not untimed,
                f"{len(timed)} of {len(outputs)} outputs with a clk arc in both views"
                + (f" (first without: {untimed[0]})" if untimed else ""))
    not_faster = [name for name in timed if fast[3][name] >= slow[3][name]]
    if timed:
        ratio = max(fast[3][name] / slow[3][name] for name in timed)
        report.item("clock_to_output/corners", not not_faster,
                    f"{len(not_faster)} of {len(timed)} outputs no faster at FF than at SS, "
                    f"largest FF to SS ratio {ratio:.2f}"
                    + (f" (first: {not_faster[0]})" if not_faster else ""))

    print("VIEWS PASS" if not report.failed else "VIEWS FAIL")
    return 0 if not report.failed else 1


if __name__ == "__main__":
    sys.exit(main())
