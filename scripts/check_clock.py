#!/usr/bin/env python3
"""Reports clock insertion delay and skew at every register and macro clock pin of a DEF.

Runs in OpenROAD's Python:
    openroad -python -no_init -no_splash -exit scripts/check_clock.py DEF --lef FILE ... --liberty FILE ...
        --sdc FILE --rc FILE [--spef FILE]
"""

import argparse
import re
import sys
from pathlib import Path

from openroad import Design, Tech, Timing

CLOCKS = ("clk", "clk_ctl")
CONTROL_GATE = "u_ctl_gate"
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
PRINTED = 10


def clock_of(pin, fanouts, limit=64):
    """The clock that reaches a clock pin through buffers, inverters and gates, or None."""
    clock = "clk"
    net = pin.getNet()
    for _ in range(limit):
        if net is None:
            return None
        fanouts[net.getName()] = len(net.getITerms())
        ports = [term.getName() for term in net.getBTerms()]
        if ports == ["clk"]:
            return clock
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            if CONTROL_GATE in inst.getName():
                clock = "clk_ctl"
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|CKBUF|HB\d|INV|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def statistics(values):
    return min(values), sum(values) / len(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="the kit's layer RC script")
    parser.add_argument("--spef", help="extracted parasitics of the DEF, in place of placement estimates")
    options = parser.parse_args()
    for path in [options.def_file, options.sdc, options.rc, *options.lef, *options.liberty,
                 *([options.spef] if options.spef else [])]:
        if not Path(path).is_file():
            raise SystemExit(f"clock: missing {path}")

    tech = Tech()
    for lef in options.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.evalTclString("suppress_message STA 1212")
    for liberty in options.liberty:
        tech.readLiberty(liberty)
    design.readDef(options.def_file)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"clock: no design read from {options.def_file}")
    design.evalTclString(f"read_sdc {options.sdc}")
    design.evalTclString(f"source {options.rc}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    if options.spef:
        design.evalTclString(f"read_spef {options.spef}")
        wires = f"parasitics from {options.spef}"
    else:
        design.evalTclString("estimate_parasitics -placement")
        wires = "placement parasitics"
    timing = Timing(design)

    # clock pins of registers and macros, by the clock that reaches them
    sinks = {clock: {"registers": [], "macros": []} for clock in CLOCKS}
    unclocked = []
    fanouts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind, pin = "macros", inst.findITerm("clk")
        elif REGISTER.match(master.getName()):
            kind, pin = "registers", inst.findITerm("CLK")
        else:
            continue
        clock = clock_of(pin, fanouts) if pin is not None else None
        if clock is None:
            unclocked.append(inst.getName().replace("\\", ""))
            continue
        arrival = timing.getPinArrival(pin, Timing.Rise, Timing.Max)
        if timing.isTimeInf(arrival):
            unclocked.append(inst.getName().replace("\\", ""))
            continue
        sinks[clock][kind].append(arrival)

    print(f"clock: {options.def_file}, propagated clocks, {wires}, slow corner")
    print(f"clock: {len(fanouts)} clock nets, the largest with {max(fanouts.values(), default=0)} pins")
    failed = False
    for clock in CLOCKS:
        for kind in ("registers", "macros", "all"):
            values = sinks[clock]["registers"] + sinks[clock]["macros"] if kind == "all" else sinks[clock][kind]
            if not values:
                print(f"clock: {clock} {kind}: none")
                failed |= kind != "macros"
                continue
            low, mean, high = statistics(values)
            print(f"clock: {clock} {kind}: {len(values)} pins, insertion delay min {1e12 * low:.1f} "
                  f"mean {1e12 * mean:.1f} max {1e12 * high:.1f} ps, skew {1e12 * (high - low):.1f} ps")
    for name in unclocked[:PRINTED]:
        print(f"clock: no clk or clk_ctl at {name}")
    if unclocked:
        print(f"clock: {len(unclocked)} clock pins reached by neither clock")
        failed = True
    print("CLOCK FAIL" if failed else "CLOCK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
