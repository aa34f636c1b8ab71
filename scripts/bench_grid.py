#!/usr/bin/env python3
"""Run a built bench over the grid of extra plusargs: every scenario of the
design's list over seeds 1 to 5, +stall=0 and 20, fill pauses off and on, and
the scenario's own fetch latency and 300.

    scripts/bench_grid.py list
    scripts/bench_grid.py run BENCH --logs DIR [--jobs 3] [--only TEXT]

A run passes only when it exits 0 and its last BENCH line is BENCH PASS. A
time-out, a crash or a log without that line fails it.
"""

import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SEEDS = (1, 2, 3, 4, 5)
STALLS = (0, 20)
PAUSES = {"off": "+pause=0 +pause_last=0", "on": "+pause=3 +pause_last=700"}
OTHER_LATENCY = 300
PERIOD = "+period_ns=0.833"


def scenarios(design):
    for entry in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        words = entry.split()
        kept = [w for w in words if not w.startswith(("+seed=", "+stall=", "+pause=", "+pause_last=", "+latency="))]
        latency = next((int(w.split("=")[1]) for w in words if w.startswith("+latency=")), None)
        if latency is None:
            latency = 256 if "+test=workload" in words else 64
        yield kept, latency


def grid(design):
    for kept, latency in scenarios(design):
        for seed in SEEDS:
            for stall in STALLS:
                for pause in PAUSES.values():
                    for fetch in (latency, OTHER_LATENCY):
                        yield " ".join(kept + [f"+seed={seed}", f"+stall={stall}", pause, f"+latency={fetch}"])


def run_one(bench, logs, plusargs, seconds):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = logs / f"{name}.log"
    try:
        result = subprocess.run([str(bench), *plusargs.split(), PERIOD], capture_output=True, text=True,
                                timeout=seconds)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as timeout:
        text = (timeout.stdout or b"").decode(errors="replace") + f"\ntime-out after {seconds} s\n"
        code = -1
    log.write_text(text)
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    passed = code == 0 and bool(verdicts) and verdicts[-1] == "BENCH PASS"
    first = next((line for line in text.splitlines() if line.startswith(("ERROR", "BENCH FAIL"))), "")
    if not passed and not first:
        first = f"exit {code}, no BENCH line"
    return plusargs, passed, first


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=("list", "run"))
    parser.add_argument("bench", nargs="?", type=Path)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", type=Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", default="")
    parser.add_argument("--seconds", type=int, default=300)
    options = parser.parse_args()

    runs = [r for r in grid(options.design) if options.only in r]
    if options.command == "list":
        print("\n".join(runs))
        return 0
    if options.bench is None or options.logs is None:
        parser.error("run needs BENCH and --logs")
    if not options.bench.is_file():
        sys.exit(f"bench_grid: no bench at {options.bench}")
    if not runs:
        sys.exit("bench_grid: no run matches")
    options.logs.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda r: run_one(options.bench, options.logs, r, options.seconds), runs))
    failed = [(r, first) for r, passed, first in results if not passed]
    for plusargs, first in failed:
        print(f"FAIL {plusargs} | {first}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
