#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import hashlib
import math
import multiprocessing
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

NOMINAL_UM = 10.0
OUTLINE_LAYER = (235, 0)

# The deck's latch-up rule looks for a substrate tap up to 30 um away, far
# beyond the clip's margin, so the tap cells within that reach of a window are
# added to its clip whole. Their own markers lie outside the window and are
# dropped with the rest of the margin's.
TAP_REACH_UM = 30.0

layout = None
top = None
tap_instances = []
tap_names = set()
grid = None


def fail(message):
    print(f"drc-full: FAIL: {message}")
    print("DRC FULL FAIL")
    sys.exit(1)


class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(die.width() / NOMINAL_UM - 1e-9)
        self.rows = math.ceil(die.height() / NOMINAL_UM - 1e-9)
        self.pitch_x = die.width() / self.columns
        self.pitch_y = die.height() / self.rows

    def windows(self):
        for row in range(self.rows):
            for column in range(self.columns):
                yield column, row

    def box(self, column, row):
        left = self.die.left + column * self.pitch_x
        bottom = self.die.bottom + row * self.pitch_y
        return db.DBox(left, bottom, left + self.pitch_x, bottom + self.pitch_y)

    def owner(self, x, y):
        # markers beyond the die edge belong to the window at that edge
        column = int((x - self.die.left) // self.pitch_x)
        row = int((y - self.die.bottom) // self.pitch_y)
        return min(max(column, 0), self.columns - 1), min(max(row, 0), self.rows - 1)


def window_name(column, row):
    return f"x{column}y{row}"


def read_outline(cell):
    index = layout.find_layer(*OUTLINE_LAYER)
    if index is None:
        return None
    boxes = [shape.dbbox() for shape in cell.shapes(index).each()]
    if len(boxes) != 1:
        return None
    return boxes[0]


def read_macros(lef_files):
    sizes = {}
    for path in lef_files:
        if not path.is_file():
            fail(f"no LEF {path}")
        name = None
        block = False
        origin = (0.0, 0.0)
        size = None
        for line in path.read_text(errors="replace").splitlines():
            if match := re.match(r"MACRO\s+(\S+)", line):
                name, block, origin, size = match.group(1), False, (0.0, 0.0), None
            elif name is None:
                continue
            elif re.match(r"\s+CLASS\s+BLOCK\b", line):
                block = True
            elif match := re.match(r"\s+ORIGIN\s+(\S+)\s+(\S+)", line):
                origin = (float(match.group(1)), float(match.group(2)))
            elif match := re.match(r"\s+SIZE\s+(\S+)\s+BY\s+(\S+)", line):
                size = (float(match.group(1)), float(match.group(2)))
            elif re.match(rf"END\s+{re.escape(name)}\s*$", line):
                if block:
                    if size is None:
                        fail(f"{path}: macro {name} has no SIZE")
                    sizes[name] = db.DBox(-origin[0], -origin[1], size[0] - origin[0],
                                          size[1] - origin[1])
                name = None
    boxes = []
    for instance in top.each_inst():
        footprint = sizes.get(instance.cell.name)
        if footprint is not None:
            boxes.append((instance.cell.name, footprint.transformed(instance.dcplx_trans)))
    return boxes


def window_class(box, macros):
    centre = box.center()
    return "macro" if any(footprint.contains(centre) for _, footprint in macros) else "logic"


# A few of the deck's outputs have a blank name, with the rule in the
# description, and a few lack the comma between name and description, which
# run together as the rule name written twice.
def rule_name(category):
    text = category.name().strip() or category.description.strip()
    head = text.split(" : ")[0].strip()
    half = len(head) // 2
    if len(head) % 2 == 0 and head[:half] == head[half:]:
        head = head[:half]
    return head


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
    return box


def start_worker(cores, lock, taken):
    with lock:
        core = cores[taken.value]
        taken.value += 1
    os.sched_setaffinity(0, {core})


def write_clip(path, region):
    clip = db.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(top.name)
    reach = region.enlarged(TAP_REACH_UM, TAP_REACH_UM)
    taps = [instance for instance in tap_instances if instance.dbbox().overlaps(reach)]
    for index in layout.layer_indexes():
        shapes = cell.shapes(clip.layer(layout.get_info(index)))
        iterator = top.begin_shapes_rec_touching(index, region)
        while not iterator.at_end():
            shapes.insert(iterator.shape(), iterator.trans())
            iterator.next()
        for instance in taps:
            iterator = instance.cell.begin_shapes_rec(index)
            while not iterator.at_end():
                trans = instance.cplx_trans * iterator.trans()
                if not iterator.shape().bbox().transformed(trans).to_dtype(layout.dbu).touches(region):
                    shapes.insert(iterator.shape(), trans)
                iterator.next()
    clip.write(str(path))


def run_window(task):
    column, row, region, deck, folder, timeout, keep, resume = task
    name = window_name(column, row)
    clip = folder / "clips" / f"{name}.gds"
    report = folder / "reports" / f"{name}.lyrdb"
    log = folder / "logs" / f"{name}.log"
    done = folder / "done" / f"{name}.txt"
    if resume and done.is_file() and report.is_file():
        seconds = float(done.read_text())
        result = read_report(report, column, row)
        return (name, *result, seconds, True)
    report.unlink(missing_ok=True)
    start = time.monotonic()
    write_clip(clip, region)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"]
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, None, f"deck run timed out after {timeout} s", time.monotonic() - start, False
    seconds = time.monotonic() - start
    if run.returncode != 0:
        return name, None, f"deck run exited {run.returncode}, see {log}", seconds, False
    if not report.is_file():
        return name, None, f"deck run wrote no report {report}", seconds, False
    result = read_report(report, column, row)
    if result[0] is not None:
        done.write_text(f"{seconds:.1f}\n")
        if not keep:
            clip.unlink()
    return (name, *result, seconds, False)


def read_report(report, column, row):
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        return None, f"unreadable report {report}: {error}"
    rules = {rule_name(category) for category in database.each_category()}
    if not rules:
        return None, f"report {report} holds no rules"
    inside = []
    margin = 0
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        box = marker_box(item)
        if box.empty():
            return None, f"{report}: a marker of {rule} has no shape"
        if grid.owner(box.center().x, box.center().y) == (column, row):
            inside.append((rule, box))
        else:
            margin += 1
    return (rules, inside, margin), None


def read_stock(args):
    rules = set(args.stock_rule or [])
    for path in args.stock or []:
        if not path.is_file():
            fail(f"no stock list {path}")
        for line in path.read_text().splitlines():
            line = line.split("#")[0].strip()
            if line:
                rules.add(line)
    if not rules:
        fail("no stock rules given")
    return rules


def pick_windows(args):
    every = list(grid.windows())
    if not args.windows:
        return every
    names = {window_name(column, row): (column, row) for column, row in every}
    picked = []
    for name in args.windows.split(","):
        if name not in names:
            fail(f"no window {name} on the {grid.columns} x {grid.rows} grid")
        picked.append(names[name])
    return picked


def main():
    global layout, top, grid, tap_instances, tap_names
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--deck", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms/asap7/drc/asap7.lydrc")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--margin", type=float, default=0.6, help="um around each window")
    parser.add_argument("--stock", type=Path, action="append", help="file of stock rule names")
    parser.add_argument("--stock-rule", action="append", help="a stock rule name")
    parser.add_argument("--macro-lef", type=Path, action="append", default=[])
    parser.add_argument("--tap-cells", default="TAPCELL_*", help="name pattern of the tap cells")
    parser.add_argument("--windows", help="comma-separated windows such as x3y5, instead of all")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for one window")
    parser.add_argument("--keep-clips", action="store_true")
    parser.add_argument("--resume", action="store_true",
                        help="take the windows that an earlier run on the same inputs finished")
    args = parser.parse_args()

    stock = read_stock(args)
    if not args.deck.is_file():
        fail(f"no deck {args.deck}")
    if not args.gds.is_file():
        fail(f"no GDS {args.gds}")
    cores = sorted(os.sched_getaffinity(0))
    if not 1 <= args.jobs <= len(cores):
        fail(f"--jobs {args.jobs} on {len(cores)} cores")

    start = time.monotonic()
    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        fail(f"unreadable GDS {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    die = read_outline(top)
    if die is None:
        fail(f"{args.gds}: no single die outline on layer {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    grid = Grid(die)
    macros = read_macros(args.macro_lef)
    tap_names = {cell.name for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, args.tap_cells)}
    tap_instances = [instance for instance in top.each_inst() if instance.cell.name in tap_names]
    if not tap_instances:
        fail(f"{args.gds}: no tap cells named {args.tap_cells}")

    print(f"drc-full: {args.gds}: die {die.width():.3f} x {die.height():.3f} um, {grid.columns} x "
          f"{grid.rows} windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um, margin {args.margin} um")
    print(f"drc-full: deck {args.deck}, {args.jobs} jobs, {len(macros)} macros, {len(tap_instances)} tap cells")

    for folder in ("clips", "reports", "logs", "done"):
        (args.out / folder).mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    for path in (args.gds, args.deck):
        digest.update(path.read_bytes())
    digest.update(f"{args.margin} {TAP_REACH_UM} {args.tap_cells}".encode())
    inputs = args.out / "inputs.sha256"
    if args.resume and inputs.is_file() and inputs.read_text().strip() != digest.hexdigest():
        fail(f"{args.out} holds a run on other inputs, so --resume cannot take its windows")
    if not args.resume:
        for path in (args.out / "done").iterdir():
            path.unlink()
    inputs.write_text(digest.hexdigest() + "\n")
    windows = pick_windows(args)
    classes = {}
    tasks = []
    for column, row in windows:
        box = grid.box(column, row)
        classes[window_name(column, row)] = window_class(box, macros)
        tasks.append((column, row, box.enlarged(args.margin, args.margin), args.deck.resolve(),
                      args.out.resolve(), args.timeout, args.keep_clips, args.resume))

    # the workers inherit the layout read above, and each is held to one core
    context = multiprocessing.get_context("fork")
    lock = context.Lock()
    taken = context.Value("i", 0)
    counts = collections.Counter()
    by_class = collections.defaultdict(collections.Counter)
    windows_with = collections.defaultdict(set)
    deck_rules = set()
    margin_markers = 0
    problems = []
    timing = {}
    outside_stock = []
    taken_over = []
    with context.Pool(args.jobs, initializer=start_worker, initargs=(cores, lock, taken)) as pool:
        for done, (name, result, problem, seconds, reused) in enumerate(
                pool.imap_unordered(run_window, tasks), 1):
            timing[name] = seconds
            if reused:
                taken_over.append(name)
            if problem:
                problems.append(f"{name}: {problem}")
                print(f"drc-full: {name}: FAIL: {problem}", flush=True)
                continue
            rules, inside, margin = result
            deck_rules |= rules
            margin_markers += margin
            for rule, box in inside:
                counts[(name, rule)] += 1
                by_class[classes[name]][rule] += 1
                windows_with[rule].add(name)
                if rule not in stock:
                    outside_stock.append((name, rule, box))
            print(f"drc-full: {name} ({classes[name]}): {len(inside)} markers, {margin} in the margin, "
                  f"{seconds:.0f} s{', earlier run' if reused else ''} [{done}/{len(tasks)}]", flush=True)

    with open(args.out / "markers.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["window", "rule", "markers"])
        for (name, rule), count in sorted(counts.items()):
            writer.writerow([name, rule, count])
    with open(args.out / "windows.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["window", "class", "markers", "seconds", "status"])
        failed = {problem.split(":")[0] for problem in problems}
        for column, row in windows:
            name = window_name(column, row)
            total = sum(count for (window, _), count in counts.items() if window == name)
            writer.writerow([name, classes[name], total, f"{timing.get(name, 0):.1f}",
                             "fail" if name in failed else "ran"])
    with open(args.out / "outside_stock.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["window", "rule", "left", "bottom", "right", "top"])
        for name, rule, box in sorted(outside_stock, key=lambda marker: (marker[1], marker[0])):
            writer.writerow([name, rule, f"{box.left:.4f}", f"{box.bottom:.4f}", f"{box.right:.4f}",
                             f"{box.top:.4f}"])

    lines = []
    class_names = sorted({classes[name] for name in classes})
    class_windows = collections.Counter(classes.values())
    ran = len(tasks) - len(problems)
    lines.append(f"windows: {ran} of {len(tasks)} ran ({grid.columns * grid.rows} on the die); "
                 + ", ".join(f"{class_windows[name]} {name}" for name in class_names))
    if taken_over:
        lines.append(f"windows taken from an earlier run on the same inputs: {len(taken_over)}")
    lines.append(f"deck rules: {len(deck_rules)}; markers in the margin, counted by their own window: "
                 f"{margin_markers}")
    lines.append("")
    lines.append("rule\tstock\tmarkers\twindows\t" + "\t".join(class_names))
    for rule in sorted({rule for _, rule in counts}):
        total = sum(by_class[name][rule] for name in class_names)
        lines.append(f"{rule}\t{'yes' if rule in stock else 'no'}\t{total}\t{len(windows_with[rule])}\t"
                     + "\t".join(str(by_class[name][rule]) for name in class_names))
    total = sum(counts.values())
    lines.append(f"all\t\t{total}\t{len({name for name, _ in counts})}\t"
                 + "\t".join(str(sum(by_class[name].values())) for name in class_names))
    lines.append("")
    unknown = sorted(stock - deck_rules) if deck_rules else []
    if unknown:
        lines.append("stock rules that the deck does not name: " + " ".join(unknown))
    beyond = sorted({rule for _, rule, _ in outside_stock})
    for rule in beyond:
        lines.append(f"beyond the stock list: {rule}: {len(windows_with[rule])} windows: "
                     + " ".join(sorted(windows_with[rule])))
    lines.append(f"run time {time.monotonic() - start:.0f} s")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    for problem in problems:
        print(f"drc-full: FAIL: {problem}")
    for rule in beyond:
        print(f"drc-full: FAIL: {rule} is not a stock rule, "
              f"{sum(counter[rule] for counter in by_class.values())} markers")
    passed = not problems and not beyond
    print("DRC FULL PASS" if passed else "DRC FULL FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
