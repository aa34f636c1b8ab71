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
ERROR_LINES_SHOWN = 25
ID_LINE = re.compile(r"(localparam\s+logic\s*\[31:0\]\s*ID_VALUE\s*=\s*)32'h([0-9A-Fa-f_]+)")
VALUE = re.compile(r"[0-9a-fxzXZ]+")
ERROR_LINE = re.compile(r"^ERROR at [^:]*: (.*)$", re.MULTILINE)

STREAMS = {"q_": ["q_data"], "kv_": ["kv_data"], "desc_": ["desc_data"], "fetch_": ["fetch_data"],
           "part_": ["part_data", "part_last"]}
AXI_CHANNELS = {"aw": ["s_axi_awaddr"], "w": ["s_axi_wdata", "s_axi_wstrb"], "b": ["s_axi_bresp"],
                "ar": ["s_axi_araddr"], "r": ["s_axi_rdata", "s_axi_rresp"]}
WRITE_CHANNELS = ("aw", "w", "b")

# STATUS, PERF_READS, PERF_WINDOW and PERF_SKIPS, whose reads follow the timing
TIMED_WORDS = {0x004, 0x005, 0x006, 0x008}
ID_WORD = 0x000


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
    errors = [match.group(1) for match in ERROR_LINE.finditer(output)]
    return reason, errors


def allowed_failure(reason, errors, pattern):
    if pattern is None or reason is None or not reason.startswith("BENCH FAIL "):
        return False
    if not errors or len(errors) >= ERROR_LINES_SHOWN:
        return False
    return all(pattern.search(message) for message in [reason[len("BENCH FAIL "):], *errors])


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


def cycle_differences(names, before, after, id_change):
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
    return first, differing, ports, id_cycles


# Transfers of each stream port and AXI channel, with a mark where its domain's
# reset starts, and each register read with the control resets and write
# responses before it.
def transfers(names, rows):
    column = {name: index for index, name in enumerate(names)}
    needed = ["rst_n", "ctl_rst_n", "ctl_phase"]
    needed += [f"{port}{signal}" for port in STREAMS for signal in ("valid", "ready")]
    needed += [name for data in [*STREAMS.values(), *AXI_CHANNELS.values()] for name in data]
    needed += [f"s_axi_{channel}{signal}" for channel in AXI_CHANNELS for signal in ("valid", "ready")]
    missing = [name for name in needed if name not in column]
    if missing:
        raise ValueError(f"the trace has no {' '.join(missing)}")

    moved = {name: [] for name in [*STREAMS, *AXI_CHANNELS]}
    reads = []
    requests = []
    core_reset = control_reset = False
    control_resets = 0
    answered = 0
    for row in rows:
        fields = row.split()

        def bit(name):
            value = fields[column[name]]
            if value not in ("0", "1"):
                raise ValueError(f"{name} is {value} in cycle {fields[0]}")
            return value == "1"

        def values(data):
            return " ".join(fields[column[name]] for name in data)

        for port, data in STREAMS.items():
            if bit(f"{port}valid") and bit(f"{port}ready"):
                moved[port].append(values(data))

        # The AXI port moves at clk_ctl edges, each of which follows a sample
        # with ctl_phase low, as the bench's own control sample does.
        if not bit("ctl_phase"):
            taken = {channel: bit(f"s_axi_{channel}valid") and bit(f"s_axi_{channel}ready")
                     for channel in AXI_CHANNELS}
            for channel, data in AXI_CHANNELS.items():
                if taken[channel]:
                    moved[channel].append(values(data))
            answered += taken["b"]
            if taken["r"]:
                if not requests:
                    raise ValueError(f"read response without a request in cycle {fields[0]}")
                reads.append((*requests.pop(0), fields[column["s_axi_rdata"]], fields[column["s_axi_rresp"]]))
            if taken["ar"]:
                try:
                    word = int(fields[column["s_axi_araddr"]], 16) >> 2
                except ValueError:
                    raise ValueError(f"s_axi_araddr is {fields[column['s_axi_araddr']]} in cycle {fields[0]}")
                requests.append((control_resets, answered, word))

            # The control reset is registered at clk_ctl edges, so the port
            # still moves at the first edge that takes it, and the mark
            # follows. A request taken there is never answered.
            if not bit("ctl_rst_n") and not control_reset:
                for channel in AXI_CHANNELS:
                    moved[channel].append("control reset")
                control_resets += 1
                requests.clear()
            control_reset = not bit("ctl_rst_n")

        # likewise the core reset at clk edges
        if not bit("rst_n") and not core_reset:
            for port in STREAMS:
                moved[port].append("core reset")
        core_reset = not bit("rst_n")
    return moved, reads


def first_change(before, after):
    for index, (value_before, value_after) in enumerate(zip(before, after)):
        if value_before != value_after:
            return index
    return min(len(before), len(after))


def compare_streams(moved_before, moved_after):
    reasons = []
    counts = []
    for port in STREAMS:
        before, after = moved_before[port], moved_after[port]
        count = sum(item != "core reset" for item in after)
        counts.append(f"{port} {count}")
        if before == after:
            continue
        index = first_change(before, after)
        shown = [side[index] if index < len(side) else "nothing" for side in (before, after)]
        reasons.append(f"stream transfers differ at {port}, item {index + 1}: before {shown[0]}, after {shown[1]} "
                       f"({len(before)} items before, {len(after)} after)")
    return reasons, ", ".join(counts)


def compare_writes(moved_before, moved_after, cut):
    reasons = []
    for channel in WRITE_CHANNELS:
        before, after = moved_before[channel], moved_after[channel]
        if before == after or (cut and after[:len(before)] == before):
            continue
        index = first_change(before, after)
        shown = [side[index] if index < len(side) else "nothing" for side in (before, after)]
        reasons.append(f"s_axi_ {channel} transfers differ at item {index + 1}: before {shown[0]}, after {shown[1]} "
                       f"({len(before)} items before, {len(after)} after)")
    count = sum(item != "control reset" for item in moved_before["b"])
    return reasons, count


def read_values(reads, id_value, old_id):
    values = {}
    for resets, answered, word, data, resp in reads:
        if word in TIMED_WORDS:
            value = (resp,)
        elif word == ID_WORD and id_value is not None and data == f"{id_value:08x}":
            value = (f"{old_id:08x}", resp)
        else:
            value = (data, resp)
        values.setdefault((resets, answered, word), set()).add(value)
    return values


def compare_reads(reads_before, reads_after, id_change):
    old_id, new_id = id_change if id_change else (None, None)
    before = read_values(reads_before, None, old_id)
    after = read_values(reads_after, new_id, old_id)
    common = sorted(set(before) & set(after))
    reasons = []
    if not common:
        reasons.append("no register read of the same address after the same writes on both sides")
    for key in common:
        if before[key] != after[key]:
            resets, answered, word = key
            reasons.append(f"s_axi_ read of {word << 2:03x} after {answered} write responses and {resets} control "
                           f"resets differs: before {sorted(before[key])}, after {sorted(after[key])}")
            break
    alone = len(set(before) ^ set(after))
    return reasons, f"s_axi_ reads equal at {len(common)} addresses and write counts, {alone} on one side only"


def compare(entry, sides, id_change, changed, allowed):
    name = run_name(entry)
    kind = "transfers, timing changed" if changed else "every cycle"
    reasons = []
    notes = []
    traces = {}
    cut = False
    for side, (folder, (reason, errors)) in sides.items():
        if reason is not None:
            if changed and side == "before" and allowed_failure(reason, errors, allowed):
                cut = True
                notes.append(f"before run failed as allowed, {reason}")
            else:
                reasons.append(f"{side} run {reason}")
        names, rows, problem = read_trace(folder / "traces" / f"{name}.trace")
        if problem is not None:
            reasons.append(f"{side} trace {problem}")
        else:
            traces[side] = (names, rows)
    if len(traces) < 2:
        return name, kind, reasons, notes

    (names, before), (after_names, after) = traces["before"], traces["after"]
    if names != after_names:
        reasons.append("the two traces name different ports")
        return name, kind, reasons, notes

    first, differing, ports, id_cycles = cycle_differences(names, before, after, id_change)
    if not changed:
        if first is not None:
            cycle, port, value_before, value_after = first
            reasons.append(f"first difference at {port} in cycle {cycle}, before {value_before}, after {value_after} "
                           f"({differing} cycles differ, in {' '.join(ports)})")
        if len(before) != len(after):
            common = "" if first is not None else f", equal over the first {min(len(before), len(after))}"
            reasons.append(f"trace lengths differ, before {len(before)} cycles, after {len(after)} cycles{common}")
        notes.append(f"{min(len(before), len(after))} cycles compared")
        if id_cycles:
            old_id, new_id = id_change
            notes.append(f"s_axi_rdata {old_id:08x} before and {new_id:08x} after in {id_cycles} cycles")
        return name, kind, reasons, notes

    if first is None and len(before) == len(after):
        reasons.append("listed as timing-changed, but equal in every port and cycle")
    try:
        moved_before, reads_before = transfers(names, before)
        moved_after, reads_after = transfers(names, after)
    except ValueError as error:
        reasons.append(f"trace not parsed: {error}")
        return name, kind, reasons, notes
    stream_reasons, stream_counts = compare_streams(moved_before, moved_after)
    write_reasons, writes = compare_writes(moved_before, moved_after, cut)
    read_reasons, read_counts = compare_reads(reads_before, reads_after, id_change)
    reasons += stream_reasons + write_reasons + read_reasons
    notes[:0] = [f"stream transfers equal ({stream_counts})",
                 f"s_axi_ writes equal ({writes}{' until the before run stopped' if cut else ''})",
                 read_counts,
                 f"before {len(before)} cycles, after {len(after)}"]
    return name, kind, reasons, notes


def main():
    parser = argparse.ArgumentParser(
        description="Run the bench of --after on the RTL of both trees with the port trace on, and compare "
                    "the traces of every bench entry cycle by cycle, or by the transfers of each port in the runs "
                    "listed as timing-changed.")
    parser.add_argument("--before", type=Path, required=True, help="older tree, whose bench entries, clock period and cases both runs use")
    parser.add_argument("--after", type=Path, required=True, help="tree whose bench, with the trace, is run on both")
    parser.add_argument("--build", type=Path, required=True, help="build, log and trace folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and runs at once")
    parser.add_argument("--only", action="append", default=[], help="run only entries whose plusargs contain this text")
    parser.add_argument("--id-change", type=id_pair, metavar="OLD:NEW",
                        help="ID of the before tree and of the after tree, allowed to differ in s_axi_rdata")
    parser.add_argument("--timing-changed", action="append", default=[], metavar="TEST",
                        help="bench run, by its +test name, whose ports may differ in time but not in their transfers")
    parser.add_argument("--allowed-failure", metavar="REGEX",
                        help="the one bench failure allowed on the before side of a timing-changed run")
    args = parser.parse_args()

    try:
        allowed = re.compile(args.allowed_failure) if args.allowed_failure else None
    except re.error as error:
        print(f"port_trace: --allowed-failure '{args.allowed_failure}' is not a pattern: {error}")
        return 1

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
    changed = set()
    for test in args.timing_changed:
        named = [entry for entry in bench["plusargs"] if f"+test={test}" in entry.split()]
        if len(named) != 1:
            print(f"port_trace: {len(named)} bench entries run +test={test}, listed as timing-changed")
            return 1
        changed.add(named[0])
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
    passed = {"every cycle": 0, "transfers, timing changed": 0}
    for entry in entries:
        sides = {side: (build / side, reasons[(side, entry)]) for side in ("before", "after")}
        name, kind, problems, notes = compare(entry, sides, args.id_change, entry in changed, allowed)
        for problem in problems:
            print(f"port_trace: {name}: {kind}: FAIL {problem}")
        if not problems:
            passed[kind] += 1
            print(f"port_trace: {name}: {kind}: PASS, {', '.join(notes)}")

    total = sum(passed.values())
    summary = f"port_trace: {total} of {len(entries)} runs pass, {passed['every cycle']} equal in every port and cycle"
    if changed:
        summary += (f" and {passed['transfers, timing changed']} of {len(changed & set(entries))} timing-changed "
                    f"with equal transfers")
    print(summary)
    return 0 if total == len(entries) else 1


if __name__ == "__main__":
    sys.exit(main())
