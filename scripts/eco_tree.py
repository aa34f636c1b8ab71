#!/usr/bin/env python3
"""Copy the sources into a build folder, apply the ECO's patches in order, and
write the design description of the patched copy.

    scripts/eco_tree.py TREE DESIGN_JSON PATCH ... --copy PATH ...

The copy keeps the repository's layout, so a patch for patch -p1 applies to it
unchanged. The design description that it writes names the copy's files by
their path from the repository's root.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", type=Path)
    parser.add_argument("design", type=Path)
    parser.add_argument("patches", nargs="*", type=Path)
    parser.add_argument("--copy", action="append", type=Path, required=True)
    options = parser.parse_args()

    if options.tree.exists():
        shutil.rmtree(options.tree)
    options.tree.mkdir(parents=True)
    for path in options.copy:
        if not path.exists():
            sys.exit(f"eco: missing {path}")
        target = options.tree / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if path.is_dir():
            shutil.copytree(path, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(path, target)

    for patch in options.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", str(options.tree), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco: {patch} does not apply cleanly\n{result.stdout}{result.stderr}")
        print(f"eco: applied {patch}")

    design = json.loads((options.tree / "design.json").read_text())
    prefix = options.tree.as_posix()

    def moved(path):
        return f"{prefix}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    bench["data"] = [moved(path) for path in bench.get("data") or []]
    for key in ("spec", "model"):
        if design.get(key) and (options.tree / design[key]).exists():
            design[key] = moved(design[key])
    options.design.parent.mkdir(parents=True, exist_ok=True)
    options.design.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: {options.design} names {len(design['files'])} RTL files under {prefix}")


if __name__ == "__main__":
    main()
