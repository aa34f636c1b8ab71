#!/usr/bin/env python3
"""Writes a stitched netlist from a DEF and the length and polarity of each scan chain.

Runs in OpenROAD's Python:
    openroad -python -no_init -no_splash -exit scripts/scan_chain_table.py DEF CHAINS_CSV NETLIST TABLE --lef FILE ...
"""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_floorplan import CHAIN_COUNT, clean, key, source_of  # noqa: E402
from openroad import Design, Tech  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()
    for path in [options.def_file, options.chains, *options.lef]:
        if not Path(path).is_file():
            raise SystemExit(f"scan: missing {path}")

    tech = Tech()
    for lef in options.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(options.def_file)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"scan: no design read from {options.def_file}")

    chains = {}
    with open(options.chains, newline="") as handle:
        for row in csv.DictReader(handle):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"]))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise SystemExit(f"scan: {len(chains)} chains in {options.chains}, not {CHAIN_COUNT}")

    # Each SDFH inverts, and so does every inverter on the way, so the
    # polarity is the parity of their count.
    insts = {clean(inst.getName()): inst for inst in block.getInsts()}
    lines = []
    for chain in range(CHAIN_COUNT):
        previous = block.findBTerm(f"scan_in[{chain}]")
        stages = 0
        for _, name in sorted(chains[chain]):
            inst = insts.get(name)
            if inst is None:
                raise SystemExit(f"scan: chain {chain}: {name} is not in the DEF")
            source, inversions = source_of(inst.findITerm("SI").getNet())
            if key(source) != key(previous):
                raise SystemExit(f"scan: chain {chain}: SI of {name} is not driven from the chain before it")
            stages += inversions + 1
            previous = inst
        out = block.findBTerm(f"scan_out[{chain}]")
        source, inversions = source_of(out.getNet())
        if key(source) != key(previous):
            raise SystemExit(f"scan: chain {chain}: scan_out[{chain}] is not driven from its last flop")
        polarity = (stages + inversions) % 2
        lines.append(f"{polarity << 16 | len(chains[chain]):08x}")
        print(f"scan: chain {chain}: {len(chains[chain])} flops, {'inverting' if polarity else 'true'}")
    Path(options.table).write_text("\n".join(lines) + "\n")

    # taps and other cells without function stay out of the netlist
    design.evalTclString(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {options.netlist}")


if __name__ == "__main__":
    main()
