#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and scan plan.

Runs in OpenROAD's Python:
    openroad -python -no_init -no_splash -exit scripts/check_floorplan.py DEF --lef FILE ... [options]
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

# targets of the specification
TARGET_UTILIZATION = 0.63
CHAIN_COUNT = 32
LANES = 32
TOP_SIGNAL_LAYER = 7

# A placed core above 75% holds a fifth more area than the outline was sized
# for, which is a change of design and no longer placement noise.
UTILIZATION_LIMIT = 0.75

# clk lies within one south pin slot (four M5 tracks) of the centre
CLOCK_CENTRE_UM = 0.2

PIN_PLAN = [
    (r"(kv|desc|fetch)_", "north", {"M5"}),
    (r"(q|s_axi)_", "west", {"M4", "M6"}),
    (r"part_", "east", {"M4", "M6"}),
    (r"(clk|rst_n|ctl_rst_n|ctl_phase|scan_en|scan_in|scan_out)(\[|$)", "south", {"M5"}),
]

KV_MACRO = "fakeram_256x128"
QUERY_MACRO = "fakeram7_64x256"
PRINTED = 10


class Report:
    def __init__(self):
        self.errors = {}

    def section(self, name):
        self.errors.setdefault(name, [])
        self.current = name

    def info(self, text):
        print(f"floorplan: {self.current}: {text}")

    def fail(self, text):
        found = self.errors[self.current]
        found.append(text)
        if len(found) <= PRINTED:
            print(f"floorplan: {self.current}: FAIL {text}")

    def close(self):
        failed = []
        for name, found in self.errors.items():
            if len(found) > PRINTED:
                print(f"floorplan: {name}: {len(found) - PRINTED} more failures not printed")
            if found:
                failed.append(f"{name} ({len(found)})")
        if failed:
            print("FLOORPLAN FAIL: " + ", ".join(failed))
            return 1
        print("FLOORPLAN PASS: " + ", ".join(self.errors))
        return 0


def clean(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) (.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name):
    if name not in settings:
        raise SystemExit(f"floorplan: no 'set {name}' in the flow settings")
    return settings[name]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(item):
    return (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def key(item):
    return (type(item).__name__, item.getName()) if item is not None else None


def source_of(net, limit=64):
    """Driver of a net behind buffers and inverters: (inst or bterm, inverting stages)."""
    inversions = 0
    for _ in range(limit):
        if net is None:
            return None, inversions
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        ports = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if len(drivers) + len(ports) != 1:
            return None, inversions
        if ports:
            return ports[0], inversions
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"(BUF|HB\d)", master):
            net = inst.findITerm("A").getNet()
        elif re.match(r"(CK)?INV", master):
            net = inst.findITerm("A").getNet()
            inversions += 1
        else:
            return inst, inversions
    return None, inversions


def check_outline(report, block, dbu, settings, plan):
    report.section("outline")
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    report.info(f"die {width / dbu:.3f} x {height / dbu:.3f} um")
    if width != 2 * height:
        report.fail(f"die is {width / height:.4f}:1, not 2:1")
    frozen = setting(settings, "die_size").strip("{}").split()
    if frozen:
        expected = [round(float(value) * dbu) for value in frozen]
        source = "the frozen outline in the flow settings"
    else:
        expected = [round(value * dbu) for value in plan["die"]]
        source = "the floorplan record (the outline is not frozen yet)"
    if [width, height] != expected or die.xMin() != 0 or die.yMin() != 0:
        report.fail(f"die differs from {source}: {expected[0] / dbu:.3f} x {expected[1] / dbu:.3f} um")
    else:
        report.info(f"die equals {source}")


def check_utilization(report, block, dbu, settings, core):
    report.section("utilization")
    planned = float(setting(settings, "utilization"))
    if abs(planned - TARGET_UTILIZATION) > 1e-9:
        report.fail(f"the flow sizes the outline at {planned:.2f}, not {TARGET_UTILIZATION:.2f}")
    cells = taps = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        kind = master.getType()
        if master.isBlock():
            macros += area
        elif kind == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            taps += area
        elif kind != "CORE_SPACER" and not master.getName().startswith(("FILLER", "DECAP")):
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = (cells + taps + macros) / core_area
    report.info(f"cells {cells / dbu**2:.1f} um2, taps {taps / dbu**2:.1f} um2, macros "
                f"{macros / dbu**2:.1f} um2, core {core_area / dbu**2:.1f} um2")
    report.info(f"utilization {100 * share:.2f}% against the {100 * TARGET_UTILIZATION:.0f}% start")
    if share > UTILIZATION_LIMIT:
        report.fail(f"utilization {100 * share:.2f}% is above {100 * UTILIZATION_LIMIT:.0f}%")


def check_macros(report, block, dbu, settings, core):
    report.section("macros")
    halo = round(float(setting(settings, "macro_halo")) * dbu)
    west_end = round(float(setting(settings, "west_end_width")) * dbu)
    site = round(float(setting(settings, "site_width")) * dbu)
    centre = (core[0] + core[2]) / 2
    kv = {}
    query = []
    for inst in block.getInsts():
        if not inst.isBlock():
            continue
        name = clean(inst.getName())
        master = inst.getMaster().getName()
        if not inst.isFixed():
            report.fail(f"{name} is not fixed")
        match = re.search(r"g_rank\[(\d)\][./]g_half\[(\d)\][./]u_([kv])[./]", name)
        if master == KV_MACRO and match:
            kv[(int(match.group(1)), int(match.group(2)), match.group(3))] = inst
        elif master == QUERY_MACRO and "u_q_buffer" in name:
            query.append(inst)
        else:
            report.fail(f"{name} ({master}) is no macro of the plan")
    if len(kv) != 16 or len(query) != 1:
        report.fail(f"{len(kv)} KV macros and {len(query)} query macros, not 16 and 1")

    # KV pairs facing a shared channel, in the north band
    for rank in range(4):
        for half in range(2):
            key, value = kv.get((rank, half, "k")), kv.get((rank, half, "v"))
            if key is None or value is None:
                continue
            pair = f"rank {rank} half {'AB'[half]}"
            if key.getOrient() != "MY" or value.getOrient() != "R0":
                report.fail(f"{pair}: K is {key.getOrient()} and V {value.getOrient()}, not MY and R0")
            k_box, v_box = box_of(key.getBBox()), box_of(value.getBBox())
            if k_box[2] > v_box[0]:
                report.fail(f"{pair}: K is not west of V, so their pins do not face one channel")
            channel = (k_box[2], max(k_box[1], v_box[1]), v_box[0], min(k_box[3], v_box[3]))
            for other in kv.values():
                if other not in (key, value) and overlaps(channel, box_of(other.getBBox())):
                    report.fail(f"{pair}: {clean(other.getName())} stands in the pair's channel")
            for inst, box in ((key, k_box), (value, v_box)):
                if not core[3] - halo <= box[3] <= core[3]:
                    report.fail(f"{clean(inst.getName())} is not in the north band (top at {box[3] / dbu:.3f} um)")
                if half == 0 and box[2] > centre + site or half == 1 and box[0] < centre - site:
                    report.fail(f"{clean(inst.getName())} is not over the {'west' if half == 0 else 'east'} half")

    # query macro at the west end, pins facing east, under the KV row
    kv_floor = min((box_of(inst.getBBox())[1] for inst in kv.values()), default=core[3])
    for inst in query:
        box = box_of(inst.getBBox())
        name = clean(inst.getName())
        if inst.getOrient() != "MY":
            report.fail(f"{name} is {inst.getOrient()}, not MY with its pins facing east")
        if box[0] > core[0] + halo or box[2] > core[0] + west_end:
            report.fail(f"{name} is not at the west end")
        if box[3] > kv_floor:
            report.fail(f"{name} reaches into the KV row")
    report.info(f"{len(kv)} KV macros in {len(kv) // 2} facing pairs, {len(query)} query macro")

    # keep-out around every macro
    report.section("keep-out")
    zones = [(clean(inst.getName()), (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
             for inst in block.getInsts() if inst.isBlock() for box in [box_of(inst.getBBox())]]
    intruders = 0
    for inst in block.getInsts():
        if inst.isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                intruders += 1
                report.fail(f"{clean(inst.getName())} lies within {halo / dbu:.3f} um of {name}")
    report.info(f"{intruders} cells inside the {halo / dbu:.3f} um keep-out of {len(zones)} macros")


def check_pins(report, block, dbu):
    report.section("pins")
    die = box_of(block.getDieArea())
    counts = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        plan = next(((edge, layers) for pattern, edge, layers in PIN_PLAN if re.match(pattern, name)), None)
        if plan is None:
            report.fail(f"{name} has no planned edge")
            continue
        edge, layers = plan
        pins = term.getBPins()
        if not pins:
            report.fail(f"{name} has no pin")
        for pin in pins:
            if pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                report.fail(f"{name} is not placed")
            for shape in pin.getBoxes():
                box = box_of(shape)
                layer = shape.getTechLayer().getName()
                sides = [side for side, touch in (("west", box[0] == die[0]), ("south", box[1] == die[1]),
                                                  ("east", box[2] == die[2]), ("north", box[3] == die[3]))
                         if touch]
                if sides != [edge] or layer not in layers:
                    report.fail(f"{name} is on {'/'.join(sides) or 'no edge'} {layer}, "
                                f"planned {edge} {'/'.join(sorted(layers))}")
                else:
                    counts[edge] = counts.get(edge, 0) + 1
                if name == "clk":
                    offset = (box[0] + box[2]) / 2 - (die[0] + die[2]) / 2
                    report.info(f"clk {offset / dbu:+.3f} um from the centre of the south edge")
                    if abs(offset) > CLOCK_CENTRE_UM * dbu:
                        report.fail(f"clk is {offset / dbu:+.3f} um from the centre of the south edge")
    report.info(", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())) + " pins as planned")


def check_layers(report, settings):
    report.section("layers")
    for name in ("signal_layers", "clock_layers"):
        value = setting(settings, name)
        match = re.fullmatch(r"M(\d)-M(\d)", value)
        if not match:
            report.fail(f"{name} '{value}' is not a range M<n>-M<m>")
        elif int(match.group(2)) > TOP_SIGNAL_LAYER:
            report.fail(f"{name} {value} reaches above M{TOP_SIGNAL_LAYER}")
        else:
            report.info(f"{name} {value}")


def via_boxes(via, x, y, layer):
    boxes = via.getBoxes() if via is not None else []
    return [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in boxes if box.getTechLayer() == layer]


def m7_shapes(block, m7):
    """Every M7 wire, via pad and pin of the design: (owner, box)."""
    for net in block.getNets():
        name = clean(net.getName())
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() or box.getBlockVia()
                    for pad in via_boxes(via, x, y, m7):
                        yield name, pad
                elif box.getTechLayer() == m7:
                    yield name, box_of(box)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() or shape.getVia()
                    for pad in via_boxes(via, x, y, m7):
                        yield name, pad
                elif shape.getTechLayer() == m7:
                    yield name, box_of(shape)
    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer() == m7:
                    yield term.getName(), box_of(shape)


def check_reserved_tracks(report, block, dbu):
    report.section("reserved tracks")
    tech = block.getDb().getTech()
    m7 = tech.findLayer("M7")
    pitch = m7.getPitch()
    grid = block.findTrackGrid(m7)
    patterns = [grid.getGridPatternX(k) for k in range(grid.getNumGridPatternsX())] if grid else []
    phases = {origin % (3 * pitch) for origin, _, _ in patterns}
    bases = {origin % pitch for origin, _, _ in patterns}
    if len(patterns) != 2 or {step for _, _, step in patterns} != {3 * pitch} or len(phases) != 2 or len(bases) != 1:
        report.fail(f"the M7 grid {patterns} does not keep two tracks in three of pitch {pitch}")
        return
    base = bases.pop()
    reserved = next(phase for phase in (base + k * pitch for k in range(3)) if phase not in phases)
    half_width = m7.getWidth() / 2
    report.info(f"reserved M7 tracks at x = {reserved / dbu:.3f} + {3 * pitch / dbu:.3f} k um, "
                f"wire width {2 * half_width / dbu:.3f} um")

    step = 3 * pitch
    shapes = hits = 0
    for owner, box in m7_shapes(block, m7):
        shapes += 1
        first = -(-(box[0] - half_width - reserved) // step)
        track = reserved + first * step
        if track - half_width < box[2] and box[0] < track + half_width:
            hits += 1
            report.fail(f"{owner}: M7 shape ({box[0] / dbu:.3f} {box[1] / dbu:.3f}) "
                        f"({box[2] / dbu:.3f} {box[3] / dbu:.3f}) on the reserved track x = {track / dbu:.3f}")
    report.info(f"{shapes} M7 wires, via pads and pins, {hits} on reserved tracks")


def check_scan(report, block, chains_file):
    report.section("scan chains")
    chains = {}
    with open(chains_file, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        try:
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"]))
        except (KeyError, TypeError, ValueError):
            raise SystemExit(f"floorplan: unreadable line in {chains_file}: {row}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        report.fail(f"{len(chains)} chains in {chains_file}, not {CHAIN_COUNT} numbered 0 to {CHAIN_COUNT - 1}")

    flops = {clean(inst.getName()): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF")}
    for inst in block.getInsts():
        if re.match(r"(DFF|DHL|DLL|ASYNC|SDFL)", inst.getMaster().getName()):
            report.fail(f"{clean(inst.getName())} ({inst.getMaster().getName()}) is not a scan flop")
    listed = set()
    inverting = 0
    lengths = []
    for chain in sorted(chains):
        order = sorted(chains[chain])
        if [position for position, _ in order] != list(range(len(order))):
            report.fail(f"chain {chain}: positions are not 0 to {len(order) - 1}")
        lengths.append(len(order))
        previous = block.findBTerm(f"scan_in[{chain}]")
        stages = 0
        for _, name in order:
            inst = flops.get(name)
            if inst is None or name in listed:
                report.fail(f"chain {chain}: {name} is {'listed twice' if inst else 'no scan flop of the DEF'}")
                previous = None
                continue
            listed.add(name)
            source, inversions = source_of(inst.findITerm("SI").getNet())
            if previous is None or key(source) != key(previous):
                report.fail(f"chain {chain}: SI of {name} is not driven from "
                            f"{clean(previous.getName()) if previous else 'the previous flop'}")
            stages += inversions + 1
            previous = inst
        out = block.findBTerm(f"scan_out[{chain}]")
        source, inversions = source_of(out.getNet() if out else None)
        if previous is None or key(source) != key(previous):
            report.fail(f"chain {chain}: scan_out[{chain}] is not driven from the last flop")
        inverting += (stages + inversions) % 2

    for name in sorted(set(flops) - listed):
        report.fail(f"{name} is in no chain")
    enable = block.findBTerm("scan_en")
    unbound = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(("SDF", "ICG")):
            source, inversions = source_of(inst.findITerm("SE").getNet())
            if key(source) != key(enable) or inversions % 2:
                unbound += 1
                report.fail(f"SE of {clean(inst.getName())} is not scan_en")
    if lengths:
        report.info(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} scan "
                    f"flops in the DEF, {inverting} chains invert from scan_in to scan_out")
    report.info(f"{unbound} scan enables not on scan_en")


def check_lane_registers(report, block, dbu, registers_file, lanes):
    report.section("lane registers")
    band_x0, band_width, band_y0, band_y1 = lanes
    insts = {clean(inst.getName()): inst for inst in block.getInsts()}
    listed = set()
    with open(registers_file, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        try:
            name = row["instance"]
            lane = int(row["lane"])
            place = (round(float(row["x_um"]) * dbu), round(float(row["y_um"]) * dbu))
            orient = row["orient"]
        except (KeyError, TypeError, ValueError):
            raise SystemExit(f"floorplan: unreadable line in {registers_file}: {row}")
        listed.add(name)
        inst = insts.get(name)
        if inst is None:
            report.fail(f"{name} is not in the DEF")
            continue
        found = list(inst.getLocation())
        if found != list(place) or inst.getOrient() != orient:
            report.fail(f"{name} moved: ({found[0] / dbu:.3f} {found[1] / dbu:.3f}) {inst.getOrient()}, "
                        f"placed at ({place[0] / dbu:.3f} {place[1] / dbu:.3f}) {orient}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            report.fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        left = round((band_x0 + lane * band_width) * dbu)
        band = (left, round(band_y0 * dbu), left + round(band_width * dbu), round(band_y1 * dbu))
        box = box_of(inst.getBBox())
        if not (band[0] <= box[0] and box[2] <= band[2] and band[1] <= box[1] and box[3] <= band[3]):
            report.fail(f"{name} lies outside band {lane}")

    lanes_seen = set()
    for name, inst in insts.items():
        match = re.match(r"g_slice\[(\d+)\][./]u_(qk|pv)[./]", name)
        if match and inst.getMaster().getName().startswith("SDF"):
            lanes_seen.add(int(match.group(1)))
            if name not in listed:
                report.fail(f"{name} is a lane register with no scripted place")
    if lanes_seen != set(range(LANES)):
        report.fail(f"lane registers found in {len(lanes_seen)} lanes, not {LANES}")
    report.info(f"{len(rows)} lane registers in {len(lanes_seen)} bands of {band_width:.3f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", required=True, help="floorplan record (JSON)")
    parser.add_argument("--scan-chains", required=True, help="scan chain order (CSV)")
    parser.add_argument("--lane-registers", required=True, help="lane register places (CSV)")
    options = parser.parse_args()

    for path in [options.def_file, options.settings, options.floorplan, options.scan_chains,
                 options.lane_registers, *options.lef]:
        if not Path(path).is_file():
            raise SystemExit(f"floorplan: missing {path}")
    settings = read_settings(options.settings)
    plan = json.loads(Path(options.floorplan).read_text())

    tech = Tech()
    for lef in options.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(options.def_file)
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise SystemExit(f"floorplan: no design read from {options.def_file}")
    dbu = block.getDbUnitsPerMicron()
    core = [round(value * dbu) for value in plan["core"]]

    report = Report()
    check_outline(report, block, dbu, settings, plan)
    check_utilization(report, block, dbu, settings, core)
    check_macros(report, block, dbu, settings, core)
    check_pins(report, block, dbu)
    check_layers(report, settings)
    check_reserved_tracks(report, block, dbu)
    check_scan(report, block, options.scan_chains)
    check_lane_registers(report, block, dbu, options.lane_registers, plan["lanes"])
    sys.exit(report.close())


if __name__ == "__main__":
    main()
