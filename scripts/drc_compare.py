#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

NOMINAL_UM = 10.0
WINDOW = re.compile(r"x(\d+)y(\d+)$")


def fail(message):
    print(f"drc-compare: FAIL: {message}")
    print("DRC COMPARE FAIL")
    sys.exit(1)


def read_clip_windows(path):
    windows = set()
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 2 and fields[0].endswith(".gds"):
            if not WINDOW.match(fields[1]):
                fail(f"{path}: unparsed window in line: {line}")
            windows.add(fields[1])
    if not windows:
        fail(f"{path} lists no clips")
    return windows


def read_violations(path, die, windows):
    columns = math.ceil(die[0] / NOMINAL_UM - 1e-9)
    rows = math.ceil(die[1] / NOMINAL_UM - 1e-9)
    pitch_x, pitch_y = die[0] / columns, die[1] / rows
    counts = collections.Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            left, bottom, right, top = map(float, fields[1:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        column = min(max(int((left + right) / 2 // pitch_x), 0), columns - 1)
        row = min(max(int((bottom + top) / 2 // pitch_y), 0), rows - 1)
        name = f"x{column}y{row}"
        counts[(name, fields[0])] += 1
    return counts


def read_markers(path, windows):
    counts = collections.Counter()
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["window", "rule", "markers"]:
            fail(f"{path}: columns {reader.fieldnames}")
        for row in reader:
            if row["window"] in windows:
                counts[(row["window"], row["rule"])] += int(row["markers"])
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("markers", type=Path, help="markers.csv of the whole-die run")
    parser.add_argument("violations", type=Path, help="violations.txt of the sampled run")
    parser.add_argument("--clips", type=Path, required=True, help="clip and window list of the sampled run")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    for path in (args.markers, args.violations, args.clips):
        if not path.is_file():
            fail(f"no file {path}")
    windows = read_clip_windows(args.clips)
    sampled = read_violations(args.violations, args.die, windows)
    # A sampled marker that overlaps a clip's window with its centre in an
    # unsampled neighbour is listed by the sampled run but owned by that
    # neighbour here, so it is counted apart.
    strays = collections.Counter()
    for key in [key for key in sampled if key[0] not in windows]:
        strays[key[1]] += sampled.pop(key)
    whole = read_markers(args.markers, windows)
    ran = {window for window, _ in whole}
    if not ran >= windows:
        fail(f"{len(windows - ran)} of the {len(windows)} windows have no markers in {args.markers}")

    print(f"drc-compare: {len(windows)} windows")
    print(f"drc-compare: {sum(strays.values())} sampled markers have their centres outside the clips' "
          f"windows: " + ", ".join(f"{rule} {count}" for rule, count in strays.most_common()))
    print("rule\tsampled\twhole-die\tdifference")
    rules = sorted({rule for _, rule in sampled} | {rule for _, rule in whole})
    for rule in rules:
        a = sum(count for (_, name), count in sampled.items() if name == rule)
        b = sum(count for (_, name), count in whole.items() if name == rule)
        print(f"{rule}\t{a}\t{b}\t{b - a:+d}")
    total_a, total_b = sum(sampled.values()), sum(whole.values())
    print(f"all\t{total_a}\t{total_b}\t{total_b - total_a:+d}")

    differences = sorted(key for key in set(sampled) | set(whole) if sampled[key] != whole[key])
    for window, rule in differences:
        print(f"drc-compare: {window}: {rule}: sampled {sampled[(window, rule)]}, "
              f"whole-die {whole[(window, rule)]}")
    print(f"drc-compare: {len(differences)} window and rule pairs differ")
    print("DRC COMPARE AGREE" if not differences else "DRC COMPARE DIFFER")
    return 0 if not differences else 1


if __name__ == "__main__":
    sys.exit(main())
