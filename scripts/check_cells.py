#!/usr/bin/env python3
"""Counts standard cells by threshold voltage in a DEF or a netlist and holds SLVT to its share."""

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text == "END COMPONENTS":
                break
            match = re.match(r"- (\S+) (\S+)( |;|$)", text)
            if match:
                masters.append(match.group(2))
            elif not text.startswith("+"):
                raise SystemExit(f"cells: {path}:{number}: unparsed line in COMPONENTS: {text[:80]}")
    if declared is None or not inside:
        raise SystemExit(f"cells: {path} has no COMPONENTS section")
    if len(masters) != declared:
        raise SystemExit(f"cells: {path} declares {declared} components and lists {len(masters)}")
    return masters


def netlist_masters(path, macros):
    masters = []
    statement = ""
    with open(path) as handle:
        for line in handle:
            statement += line
            if ";" not in line:
                continue
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", statement, flags=re.S).strip()
            statement = ""
            match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if not CELL.match(master) and master not in macros:
                raise SystemExit(f"cells: {path}: {master} is neither a kit cell nor a listed macro")
            masters.append(master)
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--macro", action="append", default=[], help="macro master, counted apart")
    options = parser.parse_args()

    path = Path(options.design)
    if not path.is_file():
        raise SystemExit(f"cells: missing {path}")
    if path.suffix == ".def":
        masters = def_masters(path)
    else:
        masters = netlist_masters(path, set(options.macro))

    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = macros = 0
    for master in masters:
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        elif master in options.macro:
            macros += 1
        else:
            raise SystemExit(f"cells: {master} is neither a kit cell nor a listed macro")

    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"cells: no standard cells in {path}")
    share = 100.0 * counts["SL"] / total
    for flavour, name in FLAVOURS.items():
        print(f"cells: {name} {counts[flavour]} ({100.0 * counts[flavour] / total:.2f}%)")
    print(f"cells: {total} standard cells, {physical} taps, fill and decaps apart, {macros} macros")
    print(f"cells: SLVT share {share:.2f}% against at most {SLVT_LIMIT_PCT:.0f}%")
    if share > SLVT_LIMIT_PCT:
        print("CELLS FAIL: SLVT share above the limit")
        return 1
    print("CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
