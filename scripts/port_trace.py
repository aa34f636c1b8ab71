#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TRACE_MODULE = Path(__file__).resolve().parent / "port_trace.sv"

RUN_SECONDS = 120
ID_LINE = re.compile(r"(localparam\s+logic\s*\[31:0\]\s*ID_VALUE\s*=\s*)32'h([0-9A-Fa-f_]+)")
VALUE = re.compile(r"[0-9a-fxzXZ]+")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def id_pair(text):
    try:
        old, new = (int(part, 0) for part in text.split(":"))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not OLD:NEW, such as 0x41540320:0x41540420")
    return old, new


def copy_bench(after, folder, expected_id, written_id):
    tb = folder / "tb"
    shutil.rmtree(tb, ignore_errors=True)
    shutil.copytree(after / "tb", tb)
    if expected_id is None:
        return None

    matches = [(path, match) for path in sorted(tb.glob("*.sv"))
               for match in ID_LINE.finditer(path.read_text())]
    if len(matches) != 1:
        return f"{len(matches)} ID_VALUE lines in the bench of {after}, where one was expected"
    path, match = matches[0]
    found = int(match.group(2).replace("_", ""), 16)
    if found != expected_id:
        return f"the bench of {after} expects ID {found:08x}, not {expected_id:08x}"
    if written_id != expected_id:
        text = path.read_text()
        value = f"{written_id >> 16:04x}_{written_id & 0xFFFF:04x}"
        path.write_text(text[:match.start(2)] + value + text[match.end(2):])
    return None


def build_bench(tree, folder, design, bench, cell_model, jobs):
    sources = sorted(str(path) for path in (tree / "rtl/models").glob("*.sv"))
    sources += [str(tree / name) for name in design["files"]]
    sources += [str(folder / name) for name in bench["files"]]
    sources += [str(TRACE_MODULE)]
    for name in [str(cell_model)] + sources:
        if not Path(name).is_file():
            return f"{name} does not exist"

    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(jobs), "--top-module", bench["top"], "-v", str(cell_model),
               *sources, "--Mdir", str(folder / "obj"), "-o", "bench"]
    (folder / "build.cmd").write_text(shlex.join(command) + "\n")
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return f"the build failed, see {folder / 'build.log'}"
    return None


def run_bench(binary, entry, period_ns, cases_root, trace, log_path):
    trace.unlink(missing_ok=True)
    command = [str(binary), *entry.split(), f"+period_ns={period_ns}", f"+trace={trace}"]
    try:
        result = subprocess.run(command, cwd=cases_root, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        lines = output.splitlines()
        failed = next((line for line in lines if line.startswith(("BENCH FAIL", "%Error"))), None)
        if result.returncode != 0:
            reason = f"exit code {result.returncode}" + (f", {failed}" if failed else "")
        elif failed:
            reason = failed
        elif "BENCH PASS" not in lines:
            reason = "no BENCH PASS line"
        else:
            reason = None
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        reason = f"no verdict after {RUN_SECONDS} s"
    log_path.write_text(shlex.join(command) + "\n" + output)
    return reason


def read_trace(path):
    if not path.is_file():
        return None, None, "no trace"
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("cycle "):
        return None, None, "no line of port names at the top of the trace"
    names = lines[0].split()
    rows = []
    previous = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if fields[:1] == ["end"] and number == len(lines):
            if len(fields) == 2 and fields[1].isdigit():
                return names, rows, None
            return None, None, f"line {number} not parsed: {line[:80]}"
        if (len(fields) != len(names) or not fields[0].isdigit()
                or not all(VALUE.fullmatch(field) for field in fields[1:])):
            return None, None, f"line {number} not parsed: {line[:80]}"
        if previous is not None and int(fields[0]) != previous + 1:
            return None, None, f"line {number} is cycle {fields[0]} after cycle {previous}"
        previous = int(fields[0])
        rows.append(line)
    return None, None, f"no end line after {len(rows)} cycles, so the run did not finish"


def is_id_change(port, before, after, id_change):
    if port != "s_axi_rdata" or id_change is None:
        return False
    try:
        return (int(before, 16), int(after, 16)) == id_change
    except ValueError:
        return False


def compare(entry, sides, id_change):
    name = run_name(entry)
    reasons = []
    traces = {}
    for side, (folder, reason) in sides.items():
        if reason is not None:
            reasons.append(f"{side} run {reason}")
        names, rows, problem = read_trace(folder / "traces" / f"{name}.trace")
        if problem is not None:
            reasons.append(f"{side} trace {problem}")
        else:
            traces[side] = (names, rows)
    if len(traces) < 2:
        return name, reasons, 0, 0

    (names, before), (after_names, after) = traces["before"], traces["after"]
    if names != after_names:
        reasons.append("the two traces name different ports")
        return name, reasons, 0, 0

    first = None
    differing = 0
    ports = []
    id_cycles = 0
    for line_before, line_after in zip(before, after):
        if line_before == line_after:
            continue
        fields_before = line_before.split()
        fields_after = line_after.split()
        found = False
        for port, value_before, value_after in zip(names, fields_before, fields_after):
            if value_before == value_after:
                continue
            if is_id_change(port, value_before, value_after, id_change):
                id_cycles += 1
                continue
            found = True
            if port not in ports:
                ports.append(port)
            if first is None:
                first = (fields_before[0], port, value_before, value_after)
        differing += found
    if first is not None:
        cycle, port, value_before, value_after = first
        reasons.append(f"first difference at {port} in cycle {cycle}, before {value_before}, after {value_after} "
                       f"({differing} cycles differ, in {' '.join(ports)})")
    if len(before) != len(after):
        common = "" if first is not None else f", equal over the first {min(len(before), len(after))}"
        reasons.append(f"trace lengths differ, before {len(before)} cycles, after {len(after)} cycles{common}")
    return name, reasons, min(len(before), len(after)), id_cycles


def main():
    parser = argparse.ArgumentParser(
        description="Run the bench of --after on the RTL of both trees with the port trace on, and compare "
                    "the traces of every bench entry cycle by cycle.")
    parser.add_argument("--before", type=Path, required=True, help="older tree, whose bench entries, clock period and cases both runs use")
    parser.add_argument("--after", type=Path, required=True, help="tree whose bench, with the trace, is run on both")
    parser.add_argument("--build", type=Path, required=True, help="build, log and trace folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and runs at once")
    parser.add_argument("--only", action="append", default=[], help="run only entries whose plusargs contain this text")
    parser.add_argument("--id-change", type=id_pair, metavar="OLD:NEW",
                        help="ID of the before tree and of the after tree, allowed to differ in s_axi_rdata")
    args = parser.parse_args()

    before = args.before.resolve()
    after = args.after.resolve()
    build = args.build.resolve()
    designs = {}
    for side, tree in (("before", before), ("after", after)):
        path = tree / "design.json"
        if not path.is_file():
            print(f"port_trace: {path} does not exist")
            return 1
        designs[side] = json.loads(path.read_text())
    design = designs["before"]
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    if designs["after"]["bench"]["plusargs"] != bench["plusargs"]:
        print(f"port_trace: the bench entries of {after} differ from those of {before}, which are run")
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    cell_model = platform / "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

    # benches
    old_id, new_id = args.id_change if args.id_change else (None, None)
    trees = {"before": before, "after": after}
    for side, written_id in (("before", old_id), ("after", new_id)):
        folder = build / side
        (folder / "traces").mkdir(parents=True, exist_ok=True)
        (folder / "logs").mkdir(parents=True, exist_ok=True)
        problem = copy_bench(after, folder, new_id, written_id)
        if problem is None:
            problem = build_bench(trees[side], folder, designs[side], bench, cell_model, args.jobs)
        if problem is not None:
            print(f"port_trace: {side}: {problem}")
            return 1
        print(f"port_trace: {side}: bench built on the RTL of {trees[side]}")

    # The bench reads its case files from tests/cases under its working
    # folder, so both runs start in a folder that links the before tree's.
    cases_root = build / "cases"
    (cases_root / "tests").mkdir(parents=True, exist_ok=True)
    link = cases_root / "tests/cases"
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(before / "tests/cases")

    # runs
    entries = [entry for entry in bench["plusargs"] if all(text in entry for text in args.only)]
    if not entries:
        print("port_trace: no bench entry selected")
        return 1
    jobs = [(side, entry) for entry in entries for side in ("before", "after")]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(
            lambda job: run_bench(build / job[0] / "obj/bench", job[1], period_ns, cases_root,
                                  build / job[0] / "traces" / f"{run_name(job[1])}.trace",
                                  build / job[0] / "logs" / f"{run_name(job[1])}.log"),
            jobs))
    reasons = dict(zip(jobs, results))

    # compare
    equal = 0
    for entry in entries:
        sides = {side: (build / side, reasons[(side, entry)]) for side in ("before", "after")}
        name, problems, cycles, id_cycles = compare(entry, sides, args.id_change)
        if problems:
            for problem in problems:
                print(f"port_trace: {name}: FAIL {problem}")
            continue
        equal += 1
        note = ""
        if id_cycles:
            note = f", s_axi_rdata {old_id:08x} before and {new_id:08x} after in {id_cycles} cycles"
        print(f"port_trace: {name}: PASS, {cycles} cycles compared{note}")

    print(f"port_trace: {equal} of {len(entries)} runs equal in every port and cycle")
    return 0 if equal == len(entries) else 1


if __name__ == "__main__":
    sys.exit(main())
