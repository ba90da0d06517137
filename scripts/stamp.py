#!/usr/bin/env python3
"""Content-hash stamp for make: rewrite the stamp only when its inputs change."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that belongs to the inputs")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    # Leave the date alone when nothing changed, so make sees no new input
    if args.stamp.is_file() and args.stamp.read_text() == line:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)


if __name__ == "__main__":
    main()
