#!/usr/bin/env python3
"""Maps the window clips of sampled design rule runs to the die's window grid.

Needs the klayout module: $PYTHON_EXE scripts/drc_windows.py RUN_FOLDER ...
"""

import argparse
import itertools
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy

NOMINAL_UM = 10.0
TOLERANCE_UM = 0.01

# every clip holds each shape that touches its window or a 0.6 um margin
# around it, uncut, and often one tap cell a few microns further out
MARGIN_UM = 0.6
STRAY_UM = 1.0

# windows over the macros hold little metal, and the die edge none, so the
# shapes need only reach this close to each side of the window
REACH_UM = 2.0

CLIP = re.compile(r"window(\d+)\.gds$")
EXACT_LIMIT = 200000


def fail(message):
    raise SystemExit(f"drc_windows: {message}")


def clip_files(folder):
    if (folder / "drc").is_dir():
        folder = folder / "drc"
    if not folder.is_dir():
        fail(f"{folder} is not a folder")
    clips = []
    for path in folder.iterdir():
        match = CLIP.match(path.name)
        if match:
            clips.append((int(match.group(1)), path))
    if not clips:
        fail(f"{folder} holds no window clips")
    return [path for _, path in sorted(clips)]


def read_clip(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path}: unreadable clip: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    top = tops[0]

    flat = top.child_instances() == 0
    boxes = []
    for layer in layout.layer_indexes():
        if flat:
            for shape in top.shapes(layer).each():
                box = shape.bbox()
                boxes.append((box.left, box.bottom, box.right, box.top))
            continue
        shapes = layout.begin_shapes(top, layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    boxes = numpy.array(boxes, dtype=float).reshape(-1, 4) * layout.dbu

    # the largest box is taken as the die outline, which belongs to no window
    if len(boxes) == 0:
        fail(f"{path}: no shapes")
    areas = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
    die = boxes[numpy.argmax(areas)]
    is_outline = numpy.all(numpy.abs(boxes - die) < layout.dbu / 2, axis=1)
    boxes = boxes[~is_outline]
    if len(boxes) == 0:
        fail(f"{path}: no shapes inside the die outline")
    beyond = ((boxes[:, 0] < die[0] - TOLERANCE_UM) | (boxes[:, 1] < die[1] - TOLERANCE_UM)
              | (boxes[:, 2] > die[2] + TOLERANCE_UM) | (boxes[:, 3] > die[3] + TOLERANCE_UM))
    if beyond.any():
        fail(f"{path}: {int(beyond.sum())} shapes lie outside the die outline")
    return tuple(round(float(edge), 6) for edge in die), boxes


class Grid:
    def __init__(self, die):
        self.die = die
        self.width = die[2] - die[0]
        self.height = die[3] - die[1]
        self.columns = math.ceil(self.width / NOMINAL_UM - 1e-9)
        self.rows = math.ceil(self.height / NOMINAL_UM - 1e-9)
        self.pitch_x = self.width / self.columns
        self.pitch_y = self.height / self.rows

    @property
    def count(self):
        return self.columns * self.rows

    def name(self, window):
        return f"x{window % self.columns}y{window // self.columns}"


def fit_axis(low, high, origin, pitch, count, end):
    """The index whose window, with its margin, leaves out fewest shapes."""
    misses = []
    for index in range(count):
        start = origin + index * pitch - MARGIN_UM - TOLERANCE_UM
        stop = origin + (index + 1) * pitch + MARGIN_UM + TOLERANCE_UM
        misses.append(numpy.count_nonzero((high < start) | (low > stop)))
    order = sorted(range(count), key=misses.__getitem__)
    if count > 1 and misses[order[0]] == misses[order[1]]:
        return None, None
    index = order[0]
    start = origin + index * pitch
    stop = min(origin + (index + 1) * pitch, end)
    return index, (start, stop)


def place_clip(path, grid, boxes):
    column, span_x = fit_axis(boxes[:, 0], boxes[:, 2], grid.die[0], grid.pitch_x, grid.columns,
                              grid.die[2])
    row, span_y = fit_axis(boxes[:, 1], boxes[:, 3], grid.die[1], grid.pitch_y, grid.rows,
                           grid.die[3])
    if column is None or row is None:
        fail(f"{path}: off the grid, no single window fits its shapes")

    outside = ((boxes[:, 2] < span_x[0] - MARGIN_UM - TOLERANCE_UM)
               | (boxes[:, 0] > span_x[1] + MARGIN_UM + TOLERANCE_UM)
               | (boxes[:, 3] < span_y[0] - MARGIN_UM - TOLERANCE_UM)
               | (boxes[:, 1] > span_y[1] + MARGIN_UM + TOLERANCE_UM))
    if outside.any():
        stray = boxes[outside]
        size = max(stray[:, 2].max() - stray[:, 0].min(), stray[:, 3].max() - stray[:, 1].min())
        if size > STRAY_UM:
            fail(f"{path}: off the grid, {int(outside.sum())} shapes over {size:.3f} um lie "
                 f"outside window {grid.name(row * grid.columns + column)} and its margin")

    inside = boxes[~outside]
    gaps = (inside[:, 2].min() - span_x[0], span_x[1] - inside[:, 0].max(),
            inside[:, 3].min() - span_y[0], span_y[1] - inside[:, 1].max())
    if max(gaps) > REACH_UM:
        fail(f"{path}: off the grid, its shapes stop {max(gaps):.3f} um short of a side of "
             f"window {grid.name(row * grid.columns + column)}")
    return row * grid.columns + column


def read_draw(folder, grid, listing):
    windows = {}
    for path in clip_files(folder):
        die, boxes = read_clip(path)
        if grid[0] is None:
            grid[0] = Grid(die)
        elif die != grid[0].die:
            fail(f"{path}: die {die} differs from {grid[0].die}")
        window = place_clip(path, grid[0], boxes)
        if window in windows:
            fail(f"{path} and {windows[window]} both map to window {grid[0].name(window)}")
        windows[window] = path
        listing.append((path, grid[0].name(window)))
    return set(windows)


def greedy_cover(draws, total):
    left = set(range(total))
    chosen = []
    while left:
        label, windows = max(draws.items(), key=lambda item: len(item[1] & left))
        added = len(windows & left)
        if added == 0:
            break
        chosen.append((label, added))
        left -= windows
    return chosen, left


def smallest_cover(draws, total, longest):
    labels = list(draws)
    everything = set(range(total))
    tried = 0
    for size in range(1, longest + 1):
        for subset in itertools.combinations(labels, size):
            tried += 1
            if tried > EXACT_LIMIT:
                return None, tried
            union = set().union(*(draws[label] for label in subset))
            if union == everything:
                return subset, tried
    return None, tried


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path)
    parser.add_argument("--expect", type=int, help="clips each draw must hold")
    parser.add_argument("--clips", action="store_true", help="print each clip's window")
    parser.add_argument("--cover", action="store_true",
                        help="fail unless the draws together cover every window")
    args = parser.parse_args()

    grid = [None]
    draws = {}
    listing = []
    for folder in args.folders:
        label = folder.parent.name if folder.name == "drc" else folder.name
        if label in draws:
            fail(f"two draws are named {label}")
        draws[label] = read_draw(folder, grid, listing)
        clips = len(draws[label])
        if args.expect is not None and clips != args.expect:
            fail(f"{folder} holds {clips} clips, not {args.expect}")
    grid = grid[0]

    print(f"die {grid.width:.3f} x {grid.height:.3f} um, {grid.columns} x {grid.rows} windows of "
          f"{grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")
    if args.clips:
        print()
        print("clip\twindow")
        for path, name in listing:
            print(f"{path}\t{name}")
    print()
    print("draw\twindows\tnew to the draws before it")
    seen = set()
    for label, windows in draws.items():
        print(f"{label}\t{len(windows)}\t{len(windows - seen)}")
        seen |= windows
    print()
    print("window\tdraws")
    for window in range(grid.count):
        holders = [label for label, windows in draws.items() if window in windows]
        print(f"{grid.name(window)}\t{','.join(holders) if holders else '-'}")
    print()
    print(f"union: {len(seen)} of {grid.count} windows")

    chosen, left = greedy_cover(draws, grid.count)
    print("greedy cover: " + ", ".join(f"{label} (+{added})" for label, added in chosen))
    if left:
        print(f"uncovered: {len(left)} windows: "
              + " ".join(grid.name(window) for window in sorted(left)))
    else:
        subset, tried = smallest_cover(draws, grid.count, len(chosen))
        if subset is None:
            print(f"smallest cover: not decided after {tried} subsets; the greedy one stands")
        else:
            picked, _ = greedy_cover({label: draws[label] for label in subset}, grid.count)
            print(f"smallest cover: {len(subset)} draws, "
                  + ", ".join(f"{label} (+{added})" for label, added in picked))

    if args.cover and left:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
