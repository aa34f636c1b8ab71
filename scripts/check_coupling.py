#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CASES = (("tile", "low"), ("quiet", "low"), ("switching", "low"), ("speedup", "low"),
         ("speedup_shift", "high"))
CHECKS = (("slow", "setup"), ("fast", "hold"))


def read_case(path, case, scan_en):
    if not path.is_file():
        return None, [f"no log {path}"]
    worst = {}
    failing = {}
    pattern_worst = re.compile(
        rf"^{case}, scan_en {scan_en}: (slow|fast) (setup|hold) worst slack (-?[0-9.]+) ps, total negative (-?[0-9.]+) ps$")
    pattern_count = re.compile(
        rf"^{case}, scan_en {scan_en}: (slow|fast) (setup|hold) ([0-9]+) endpoints with negative slack$")
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith(f"{case}, scan_en {scan_en}:"):
            if match := pattern_worst.match(line):
                worst[match.group(1, 2)] = float(match.group(3))
            elif match := pattern_count.match(line):
                failing[match.group(1, 2)] = int(match.group(3))
            else:
                return None, [f"{path}: unparsed line: {line}"]
    problems = []
    for key in CHECKS:
        if key not in worst:
            problems.append(f"{path}: no {key[0]} {key[1]} worst slack")
        if key not in failing:
            problems.append(f"{path}: no {key[0]} {key[1]} endpoint count")
    return (worst, failing), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    passed = True
    for case, scan_en in CASES:
        result, problems = read_case(args.folder / f"{case}.log", case, scan_en)
        for problem in problems:
            print(f"coupling: {case}: FAIL: {problem}")
            passed = False
        if problems:
            continue
        worst, failing = result
        for key in CHECKS:
            corner, side = key
            verdict = "PASS" if worst[key] >= 0 and failing[key] == 0 else "FAIL"
            passed = passed and verdict == "PASS"
            print(f"coupling: {case}: {side} at {corner}: worst slack {worst[key]:+.1f} ps, "
                  f"{failing[key]} endpoints below zero: {verdict}")

    print("COUPLING PASS" if passed else "COUPLING FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
