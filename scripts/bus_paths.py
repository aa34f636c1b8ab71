#!/usr/bin/env python3
"""Worst paths of the lines that the chip's bus makes fail, and where the bus
takes their time, on the grade's layout and on release 1.2's."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from speed_grade import groups, port_of, read_table, summary  # noqa: E402

CASES = ("tile", "quiet", "switching")
BUS_PREFIX = "reserved_m7_"
HEADER_ENDS = {"cap": 6, "slew": 14, "delay": 22, "time": 30}
NUMBER = re.compile(r"-?\d+\.\d+")
PIN = re.compile(r"^([\^v]) (\S+) \((\S+)\)$")
NAMED = ("clock clk (rise edge)", "clock network delay (propagated)", "input external delay",
         "output external delay", "clock uncertainty", "clock reconvergence pessimism", "library setup time",
         "data arrival time", "data required time")
DRIVE = re.compile(r"x(\d+)(p\d+)?f?_ASAP7")
INTERFACE_COLUMNS = ["interface", "edge", "direction", "budget_ps", "mode", "setup_ss_ps", "hold_ff_ps",
                     "worst_endpoint"]


def fail(message):
    sys.exit(f"bus_paths: {message}")


def read_interfaces(path):
    if not Path(path).is_file():
        fail(f"no interface table {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != INTERFACE_COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}, expected {INTERFACE_COLUMNS}")
        rows = list(reader)
    failing = []
    for number, row in enumerate(rows, start=2):
        try:
            setup = float(row["setup_ss_ps"])
        except ValueError:
            fail(f"{path} line {number} does not parse: {row}")
        if row["mode"] == "func" and row["direction"] in ("in", "out") and setup < 0:
            failing.append((row["interface"], row["direction"]))
    if not rows:
        fail(f"{path} holds no interfaces")
    return failing


def select(options):
    if not Path(options.table).is_file():
        fail(f"no timing table {options.table}")
    rows = read_table(options.table)
    by_stage = groups(rows)[0]
    chosen = []
    for label, members in by_stage.items():
        if members and summary(members)[1]:
            chosen.append((label, summary(members)[2]))

    # each failing port row of the interface run, by its worst path in the table
    for interface, direction in read_interfaces(options.interfaces):
        side = "startpoint" if direction == "in" else "endpoint"
        members = [row for row in rows if port_of(row) and "/" not in row[side]
                   and row[side].startswith(interface)]
        if not members:
            fail(f"no path of the table {'starts' if direction == 'in' else 'ends'} at a port of {interface}")
        worst = min(members, key=lambda row: row["slack_ps"])
        port = re.sub(r"\[\d+\]$", "", worst[side])
        chosen.append((f"{port} {direction}", worst))

    merged = {}
    for label, row in chosen:
        key = (row["startpoint"], row["endpoint"])
        merged.setdefault(key, []).append(label)
    print("label\tstartpoint\tendpoint")
    for (start, end), labels in merged.items():
        print(f"{', '.join(labels)}\t{start}\t{end}")


def plain(name):
    return name.replace("\\", "")


def report_line(text, where):
    """Split a line of a path report into its columns and its description."""
    values = {}
    position = 0
    for match in NUMBER.finditer(text):
        if text[position:match.start()].strip():
            break
        column = min(HEADER_ENDS, key=lambda key: abs(HEADER_ENDS[key] - (match.end() - 1)))
        if column in values or abs(HEADER_ENDS[column] - (match.end() - 1)) > 2:
            fail(f"{where}: column of '{match.group()}' unknown in '{text}'")
        values[column] = float(match.group())
        position = match.end()
    description = text[position:].strip()
    return values, description


def read_report(path):
    """Paths of a report by label: stages, clocks and slack, times in ps."""
    if not Path(path).is_file():
        fail(f"no path report {path}")
    paths = {}
    current = None
    for number, text in enumerate(Path(path).read_text().splitlines(), start=1):
        where = f"{path} line {number}"
        stripped = text.strip()
        if text.startswith("bus_paths: path "):
            current = {"pins": [], "section": "data", "label": text[len("bus_paths: path "):]}
            paths[current["label"]] = current
            continue
        if not stripped or set(stripped) == {"-"} or stripped.split()[:2] == ["Cap", "Slew"]:
            continue
        if current is None:
            fail(f"{where}: '{stripped}' comes before any path")
        if re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): ", stripped) or re.match(r"^\(.*\)$", stripped):
            continue
        values, description = report_line(text, where)
        if description.endswith(" (net)") and not values:
            if not current["pins"]:
                fail(f"{where}: net before any pin")
            current["pins"][-1]["net"] = plain(description[:-len(" (net)")])
            continue
        pin = PIN.match(description)
        if pin and "time" in values:
            name, master = pin.group(2), pin.group(3)
            current["pins"].append({"pin": plain(name), "master": master, "section": current["section"], **values})
            continue
        description = re.sub(r"^[\^v] (?=(input|output) external delay$)", "", description)
        if description in ("slack (MET)", "slack (VIOLATED)"):
            if "time" not in values:
                fail(f"{where}: slack without a value")
            current["slack"] = values["time"]
            continue
        if description not in NAMED or "time" not in values:
            fail(f"{where}: unparsed line '{stripped}'")
        if description == "data arrival time":
            current["section"] = "required"
            continue
        if description == "data required time":
            continue
        key = (current["section"], description)
        if key not in current and "delay" in values:
            current[key] = values["delay"]
    for label, entry in paths.items():
        for key in [("data", "clock network delay (propagated)"), ("required", "clock network delay (propagated)"),
                    ("required", "clock reconvergence pessimism"), "slack"]:
            if key not in entry:
                fail(f"{path}: path {label} has no {key[1] if isinstance(key, tuple) else key}")
    return paths


def path_delays(entry):
    """Cell and wire delay of the data path and its driving stages, as the table of the grade counts them."""
    data = [pin for pin in entry["pins"] if pin["section"] == "data"]
    if len(data) < 2:
        fail(f"path {entry['label']} has no data path")
    cell = wire = 0.0
    stages = []
    if data[0]["master"] == "in":
        stages.append({"pin": data[0]["pin"], "master": "port", "cap": data[0].get("cap", 0.0), "cell": 0.0,
                       "slew_in": 0.0, "net": data[0].get("net"), "wire": 0.0})
    for index, pin in enumerate(data[1:], start=1):
        output = "cap" in pin and not pin["master"] == "out"
        if output:
            cell += pin["delay"]
            previous = data[index - 1]
            source = previous if previous["pin"].rsplit("/", 1)[0] == pin["pin"].rsplit("/", 1)[0] else None
            stages.append({"pin": pin["pin"], "master": pin["master"], "cap": pin["cap"], "cell": pin["delay"],
                           "slew_in": source["slew"] if source else 0.0, "net": pin.get("net"), "wire": 0.0})
        else:
            wire += pin["delay"]
            if stages:
                stages[-1]["wire"] += pin["delay"]
    for stage in stages:
        if stage["net"] is None:
            fail(f"path {entry['label']}: no net after {stage['pin']}")
    clock = (entry[("data", "clock network delay (propagated)")]
             - entry[("required", "clock network delay (propagated)")]
             - entry[("required", "clock reconvergence pessimism")])
    return {"cell": cell, "wire": wire, "clock": clock, "stages": stages, "slack": entry["slack"]}


def read_tsv(path, columns):
    if not Path(path).is_file():
        fail(f"no table {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames[:len(columns)] != columns:
            fail(f"{path} has columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def bus_couplings(path):
    """Coupling of each net to the bus wires, in fF, from the extraction that lists them."""
    if not Path(path).is_file():
        fail(f"no listed extraction {path}")
    names = {}
    bus = set()
    couplings = {}
    section = None
    net = None
    with open(path) as handle:
        for text in handle:
            line = text.rstrip("\n")
            if line == "*NAME_MAP":
                section = "map"
                continue
            if section == "map":
                if not line:
                    section = None
                    continue
                index, name = line.split(" ", 1)
                name = plain(name)
                if name.startswith(BUS_PREFIX):
                    bus.add(index)
                else:
                    names[index] = name
                continue
            if line.startswith("*D_NET "):
                index = line.split()[1]
                net = names.get(index)
                section = None
                continue
            if net is None:
                continue
            if line == "*CAP":
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    ends = {fields[1].split(":")[0], fields[2].split(":")[0]}
                    if ends & bus:
                        couplings[net] = couplings.get(net, 0.0) + float(fields[3]) * 1000
    if not bus:
        fail(f"{path} has no nets named {BUS_PREFIX}*")
    if not couplings:
        fail(f"{path} lists no coupling to the bus")
    return couplings


def drive(master):
    match = DRIVE.search(master)
    return int(match.group(1)) if match else None


def load_release(folder, name, couplings):
    rows = read_tsv(Path(folder) / f"{name}.paths.tsv", ["case", "label", "startpoint", "endpoint", "slack_ps", "pins"])
    reports = {case: read_report(Path(folder) / f"{name}.{case}.rpt") for case in CASES}
    net_rows = read_tsv(Path(folder) / f"{name}.nets.tsv", ["net", "driver", "total_um"])
    nets = {plain(row["net"]): row for row in net_rows}
    labels = [row["label"] for row in rows if row["case"] == "switching"]
    release = {}
    for label in labels:
        entry = {}
        for case in CASES:
            if label not in reports[case]:
                fail(f"{name}.{case}.rpt has no path {label}")
            entry[case] = path_delays(reports[case][label])
            if [stage["pin"] for stage in entry[case]["stages"]] != [stage["pin"] for stage in entry["tile"]["stages"]]:
                fail(f"{name}: path {label} takes other cells in the {case} case than with the tile alone")
        quiet = {stage["pin"]: stage for stage in entry["quiet"]["stages"]}
        for stage in entry["switching"]["stages"]:
            if stage["net"] not in nets:
                fail(f"{name}.nets.tsv has no net {stage['net']}")
            stage["bus_ff"] = couplings.get(stage["net"], 0.0)
            stage["lengths"] = nets[stage["net"]]

            # The switching bus counts each coupling twice, where the quiet
            # one counts it once as ground.
            added = stage["cap"] - quiet[stage["pin"]]["cap"]
            if abs(added - stage["bus_ff"]) > 0.5:
                fail(f"{name}: {stage['net']} couples {stage['bus_ff']:.2f} fF to the bus in the listed extraction, "
                     f"but its load rises by {added:.2f} fF with the bus switching")
        release[label] = entry
    return release


def short(master):
    return re.sub(r"_ASAP7_75t_", "_", master)


def path_summary(entry):
    """Where the bus takes a path's time: its coupled nets, their drivers and the loss."""
    bus = entry["switching"]
    tile_stages = {stage["pin"]: stage for stage in entry["tile"]["stages"]}
    coupled = [stage for stage in bus["stages"] if stage["bus_ff"] > 0]
    coupling = sum(stage["bus_ff"] for stage in coupled)
    m7 = sum(float(stage["lengths"]["M7_um"]) for stage in bus["stages"])
    longest = max(bus["stages"], key=lambda stage: float(stage["lengths"]["total_um"]))
    layers = {key[:-3]: float(value) for key, value in longest["lengths"].items()
              if re.match(r"M\d+_um$", key)}
    layer = max(layers, key=layers.get)
    data = (bus["cell"] + bus["wire"]) - (entry["tile"]["cell"] + entry["tile"]["wire"])
    most = max(coupled, key=lambda stage: stage["bus_ff"]) if coupled else None
    return {
        "loss": entry["tile"]["slack"] - bus["slack"],
        "data": data,
        "clock": bus["clock"] - entry["tile"]["clock"],
        "nets": len(coupled),
        "coupling": coupling,
        "m7": m7,
        "per_ff": data / coupling if coupling >= 1.0 else None,
        "longest": float(longest["lengths"]["total_um"]),
        "layer": f"{layer} ({layers[layer]:.0f})",
        "driver": short(most["master"]) if most else "-",
        "driver_slew": tile_stages[most["pin"]]["slew_in"] if most else None,
    }


def layout_counts(folder, name, couplings):
    rows = read_tsv(Path(folder) / f"{name}.layout.tsv", ["net", "driver", "total_um", "M7_um"])
    nets = {plain(row["net"]): row for row in rows}
    coupled = [(net, value) for net, value in couplings.items() if net in nets]
    strong = [(net, value) for net, value in coupled if value >= 4.0]
    weak = [net for net, value in strong if (drive(nets[net]["driver"]) or 99) <= 2]
    return {
        "M7 wire (mm)": f"{sum(float(row['M7_um']) for row in rows) / 1000:.1f}",
        "signal nets with M7 wire": f"{sum(1 for row in rows if float(row['M7_um']) > 0):,}",
        "signal nets beside a bus track": f"{len(coupled):,}",
        "their coupling to the bus (pF)": f"{sum(value for _, value in coupled) / 1000:.2f}",
        "nets with 4 fF or more": f"{len(strong):,}",
        "of these, driven by an x1 or x2 cell": f"{len(weak):,}",
        "M7 wire per coupled net (um)": f"{sum(float(nets[net]['M7_um']) for net, _ in coupled) / len(coupled):.1f}",
    }


def table(title, header, lines):
    print(f"{title}\n{'~' * len(title)}\n")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out += [rule, ""]
    print("\n".join(out))


def pair(first, second, form="{:.1f}"):
    text = [form.format(value) if value is not None else "-" for value in (first, second)]
    return " / ".join(text)


def display(name):
    return re.sub(r"_(\d+)_(\d+)$", r" \1.\2", name)


# A line is put down to M7 wire where its path couples half as much again to
# the bus as at the earlier release, and to its drivers where each fF of it
# costs half as much again.
def cause(first, second, before):
    wire = first["coupling"] < 1.0 <= second["coupling"] or (
        first["coupling"] >= 1.0 and second["coupling"] >= 1.5 * first["coupling"])
    driver = bool(first["per_ff"] and second["per_ff"] and second["per_ff"] >= 1.5 * first["per_ff"])
    if wire and driver:
        return "M7 wire and drivers"
    if wire:
        return "M7 wire"
    if driver:
        return "drivers"
    return f"as at {before}"


def tables(options):
    releases = {}
    for item in options.release:
        name, _, coupling_dir = item.partition("=")
        if not coupling_dir:
            fail(f"--release takes NAME=COUPLING_DIR, not '{item}'")
        couplings = bus_couplings(Path(coupling_dir) / "bus_listed.spef")
        releases[name] = (load_release(options.folder, name, couplings), couplings)
    if len(releases) != 2:
        fail("two releases are compared, the earlier first")
    (before, (old, old_couplings)), (after, (new, new_couplings)) = releases.items()
    if list(old) != list(new):
        fail(f"{before} and {after} time other lines")

    lines = []
    for label, entry in new.items():
        found = path_summary(entry)
        lines.append([label, *(f"{entry[case]['slack']:.1f}" for case in CASES),
                      f"{entry['quiet']['cell']:.1f}", f"{entry['switching']['cell']:.1f}",
                      f"{entry['quiet']['wire']:.1f}", f"{entry['switching']['wire']:.1f}", f"{found['clock']:.1f}",
                      found["nets"], f"{found['coupling']:.1f}", f"{found['longest']:.0f}", found["layer"]])
    table(f"Worst path of each failing line, {display(after)}, ps",
          ["line", "tile", "quiet", "bus", "cell quiet", "cell bus", "wire quiet", "wire bus", "clock",
           "coupled nets", "coupling (fF)", "longest net (um)", "its main layer (um)"], lines)

    lines = []
    for label in new:
        first, second = path_summary(old[label]), path_summary(new[label])
        lines.append([label, pair(old[label]["switching"]["slack"], new[label]["switching"]["slack"]),
                      pair(first["loss"], second["loss"]), pair(first["clock"], second["clock"]),
                      pair(first["coupling"], second["coupling"]), pair(first["m7"], second["m7"], "{:.0f}"),
                      pair(first["per_ff"], second["per_ff"]), f"{first['driver']} / {second['driver']}",
                      pair(first["driver_slew"], second["driver_slew"], "{:.0f}"),
                      cause(first, second, display(before))])
    table(f"Same endpoints, {display(before)} / {display(after)}",
          ["line", "bus slack (ps)", "loss (ps)", "of it clock (ps)", "coupling (fF)", "M7 wire (um)", "ps per fF",
           "most coupled driver", "its input slew (ps)", "cause"], lines)

    counts = [layout_counts(options.folder, before, old_couplings), layout_counts(options.folder, after, new_couplings)]
    table("Nets beside the bus", ["", display(before), display(after)],
          [[key, counts[0][key], counts[1][key]] for key in counts[0]])

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select", help="the paths to time, from the bus table and the interface run")
    chooser.add_argument("table")
    chooser.add_argument("interfaces")
    writer = commands.add_parser("tables", help="the tables, from the runs of flow/bus_paths.tcl")
    writer.add_argument("folder")
    writer.add_argument("--release", action="append", default=[], help="NAME=COUPLING_DIR, the earlier first")
    options = parser.parse_args()
    if options.command == "select":
        select(options)
    else:
        tables(options)


if __name__ == "__main__":
    main()
