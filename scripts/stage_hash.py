#!/usr/bin/env python3
"""Write a stage's input digest to its stamp file, touching it only when the digest changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def add_file(digest, path):
    digest.update(b"file\0" + str(path).encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def add_path(digest, path):
    if path.is_dir():
        members = sorted(item for item in path.rglob("*") if item.is_file())
        if not members:
            raise FileNotFoundError(f"{path} holds no files")
        for member in members:
            add_file(digest, member)
    else:
        add_file(digest, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--text", action="append", default=[],
                        help="settings or command lines that the stage depends on")
    options = parser.parse_args()

    digest = hashlib.sha256()
    for text in options.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    try:
        for path in options.inputs:
            add_path(digest, path)
    except OSError as error:
        sys.exit(f"stage_hash: {options.stamp.stem}: {error}")

    line = digest.hexdigest() + "\n"
    stamp = options.stamp
    if stamp.exists() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stage_hash: {stamp.stem} inputs changed")


if __name__ == "__main__":
    main()
