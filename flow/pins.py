#!/usr/bin/env python3
"""Writes the tile's pin placement as place_pin commands.

Usage: pins.py FLOORPLAN_JSON PIN_TCL
"""

import json
import math
import re
import sys

# layer tracks from the die origin: (offset, pitch) in microns
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}

# pins stand at least this many tracks apart
SPACING = {"M4": 3, "M5": 4, "M6": 3}


def bit_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def spread(names, start, end):
    """Desired places for names, evenly from start to end, in list order."""
    if len(names) == 1:
        return {names[0]: (start + end) / 2}
    step = (end - start) / (len(names) - 1)
    return {name: start + i * step for i, name in enumerate(names)}


def legalize(desired, layer, low, high):
    """Puts each pin on its own track slot in [low, high], near its desired
    place and in the same order."""
    offset, pitch = TRACKS[layer]
    step = pitch * SPACING[layer]
    first = math.ceil((low - offset) / pitch)
    count = int((high - offset - first * pitch) // step) + 1
    names = sorted(desired, key=lambda name: desired[name])
    if len(names) > count:
        raise SystemExit(f"pins: {len(names)} pins do not fit on {layer} between {low} and {high}")
    slots = []
    for name in names:
        slot = round((desired[name] - offset - first * pitch) / step)
        slot = max(slot, slots[-1] + 1 if slots else 0)
        slots.append(slot)
    # push back from the far end where the slots ran over
    last = count - 1
    for i in range(len(slots) - 1, -1, -1):
        if slots[i] > last:
            slots[i] = last
        last = slots[i] - 1
    return {name: offset + first * pitch + slot * step for name, slot in zip(names, slots)}


def main():
    geometry_file, output_file = sys.argv[1:3]
    with open(geometry_file) as handle:
        geometry = json.load(handle)
    die_width, die_height = geometry["die"]
    core_x0, core_y0, core_x1, core_y1 = geometry["core"]
    band_x0, band_width, band_y0, band_y1 = geometry["lanes"]
    ports = geometry["ports"]
    macros = geometry["macros"]

    buses = {}
    for port in ports:
        base, bit = bit_of(port)
        buses.setdefault(base, []).append((bit, port))
    for base in buses:
        buses[base].sort()

    def bits(base):
        return [port for _, port in buses[base]]

    def group(prefix):
        return [port for base in sorted(buses) if base.startswith(prefix) for port in bits(base)]

    placed = {}
    commands = []

    def emit(positions, layer, edge):
        for name, place in sorted(positions.items(), key=lambda item: item[1]):
            if edge == "north":
                location = (place, die_height)
            elif edge == "south":
                location = (place, 0.0)
            elif edge == "west":
                location = (0.0, place)
            else:
                location = (die_width, place)
            commands.append(
                f"place_pin -pin_name {{{name}}} -layer {layer} "
                f"-location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary"
            )
            placed[name] = edge

    # north, M5: kv_data bytes over the macros that they fill, desc_ and fetch_
    # over the middle of the row, where tile_sched sits below the macros
    def kv_span(half, parity):
        boxes = [box for name, box in macros.items()
                 if (m := re.search(r"g_rank\[(\d)\][./]g_half\[(\d)\]", name))
                 and int(m.group(2)) == half and int(m.group(1)) % 2 == parity]
        return min(b[0] for b in boxes), max(b[2] for b in boxes)

    north = {}
    kv_data = bits("kv_data")
    for half in (0, 1):
        for parity in (0, 1):
            low, high = kv_span(half, parity)
            first = 128 * half + 256 * parity
            north.update(spread(kv_data[first:first + 128], low + 1.0, high - 1.0))
    middle = die_width / 2
    control = ["desc_valid", "desc_ready"] + bits("desc_data") + \
              ["fetch_valid", "fetch_ready"] + bits("fetch_data")
    north.update(spread(control, middle - 14.0, middle + 14.0))
    north.update({"kv_valid": middle - 15.0, "kv_ready": middle + 15.0})
    emit(legalize(north, "M5", core_x0, core_x1), "M5", "north")

    # west, M6 over the query macro for q_, M4 below it for s_axi_
    query = next(box for name, box in macros.items() if "u_q_buffer" in name)
    q_pins = ["q_valid", "q_ready"] + bits("q_data")
    west_q = spread(q_pins, query[1] + 1.0, query[3] - 1.0)
    emit(legalize(west_q, "M6", core_y0, query[3]), "M6", "west")
    axi = group("s_axi_")
    west_axi = spread(axi, core_y0 + 2.0, query[1] - 2.0)
    emit(legalize(west_axi, "M4", core_y0, query[1] - 0.5), "M4", "west")

    # east, part_ beside partial_out, on M4 and M6 by turns
    macro_y0 = min(box[1] for name, box in macros.items() if "u_kv_buffer" in name)
    part = ["part_valid", "part_ready", "part_last"] + bits("part_data")
    desired = spread(part, band_y0, band_y1)
    by_layer = {"M4": {}, "M6": {}}
    for i, name in enumerate(part):
        by_layer["M4" if i % 2 == 0 else "M6"][name] = desired[name]
    for layer, positions in by_layer.items():
        emit(legalize(positions, layer, core_y0, macro_y0 - 1.0), layer, "east")

    # south, M5: clock in the middle, resets, phase and scan enable beside it,
    # and each chain's scan_in and scan_out under its lane band
    south = {"clk": middle}
    for i, name in enumerate(["rst_n", "ctl_rst_n", "ctl_phase", "scan_en"]):
        south[name] = middle + (1.0 + 0.4 * (i // 2)) * (1 if i % 2 else -1)
    for i, (scan_in, scan_out) in enumerate(zip(bits("scan_in"), bits("scan_out"))):
        centre = band_x0 + (i + 0.5) * band_width
        south[scan_in] = centre - band_width / 4
        south[scan_out] = centre + band_width / 4
    emit(legalize(south, "M5", core_x0, core_x1), "M5", "south")

    missing = [port for port in ports if port not in placed]
    if missing:
        raise SystemExit(f"pins: no place for {', '.join(missing[:10])}")
    with open(output_file, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    counts = {}
    for edge in placed.values():
        counts[edge] = counts.get(edge, 0) + 1
    print("pins: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
