#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

RUN_SECONDS = 120


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(lines, returncode):
    verdicts = [line for line in lines if line.startswith(("BENCH ", "CONTRACTS "))]
    if returncode != 0:
        return f"exit code {returncode}"
    if any(line.startswith(("BENCH FAIL", "CONTRACTS FAIL", "%Error")) for line in lines):
        return next(line for line in lines if line.startswith(("BENCH FAIL", "CONTRACTS FAIL", "%Error")))
    if "BENCH PASS" not in verdicts:
        return "no BENCH PASS line"
    if not verdicts or verdicts[-1] != "CONTRACTS PASS":
        return "no CONTRACTS PASS line after the bench's verdict"
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Build attn_tile_contract_tb with Verilator and run it with every bench entry of the design's JSON file.")
    parser.add_argument("--build", default="build/contracts", help="build and log folder")
    parser.add_argument("--rtl-root", default=".", help="folder holding the RTL files that design.json names, such as a damaged copy")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--only", action="append", default=[], help="run only entries whose plusargs contain this text")
    parser.add_argument("--random-start", type=int, metavar="SEED",
                        help="start every register and memory from random values drawn with SEED; the RTL's own assertions are then off")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if some run fails with TEXT in its first error, as on a damaged input")
    args = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    cell_model = platform / "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    rtl_root = Path(args.rtl_root)
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    sources = sorted(str(path) for path in (rtl_root / "rtl/models").glob("*.sv"))
    sources += [str(rtl_root / name) for name in design["files"]]
    sources += bench["files"] + ["tb/contract_checks.sv", "tb/attn_tile_contract_tb.sv"]
    for name in [str(cell_model)] + sources:
        if not Path(name).is_file():
            print(f"contracts: {name} does not exist")
            return 1

    # build
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.jobs), "--top-module", "attn_tile_contract_tb", "-v", str(cell_model),
               *sources, "--Mdir", str(build / "obj"), "-o", "contract_tb"]
    (build / "build.cmd").write_text(shlex.join(command) + "\n")
    with open(build / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"contracts: the build failed, see {build / 'build.log'}")
        return 1
    binary = build / "obj/contract_tb"

    # runs
    entries = [entry for entry in bench["plusargs"] if all(text in entry for text in args.only)]
    if not entries:
        print("contracts: no bench entry selected")
        return 1
    start = []
    if args.random_start is not None:
        start = ["+verilator+rand+reset+2", f"+verilator+seed+{args.random_start}", "+verilator+noassert"]
    failures = {}
    for entry in entries:
        name = run_name(entry)
        command = [str(binary), *entry.split(), *start, f"+period_ns={period_ns}"]
        log_path = build / f"{name}.log"
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
            output = result.stdout + result.stderr
            reason = judge(output.splitlines(), result.returncode)
        except subprocess.TimeoutExpired as timeout:
            output = timeout.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            reason = f"no verdict after {RUN_SECONDS} s"
        log_path.write_text(shlex.join(command) + "\n" + output)
        print(f"contracts: {name}: {'PASS' if reason is None else 'FAIL ' + reason}")
        if reason is not None:
            failures[name] = reason

    if args.expect_fail is not None:
        named = [name for name, reason in failures.items() if args.expect_fail in reason]
        if not named:
            print(f"contracts: no run failed with '{args.expect_fail}' on a damaged input")
            return 1
        print(f"contracts: fails as expected, {len(named)} of {len(entries)} runs with '{args.expect_fail}'")
        return 0

    print(f"contracts: {len(entries) - len(failures)} of {len(entries)} runs passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
