#!/usr/bin/env python3
"""Write a hash of a stage's inputs, touching the file only when it changes.

A stage's target depends on its hash file, so make redoes the stage when the
content of an input changes, whatever the files' dates say.
"""

import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", help="hash file to write")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--design", help="design.json, whose sources count too")
    parser.add_argument("--text", action="append", default=[], help="settings that count")
    args = parser.parse_intermixed_args()

    files = list(args.inputs)
    if args.design:
        files.append(args.design)
        with open(args.design) as handle:
            design = json.load(handle)
        files.extend(design["files"])

    digest = hashlib.sha256()
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        with open(path, "rb") as handle:
            digest.update(path.encode() + b"\0" + handle.read() + b"\0")
    for text in args.text:
        digest.update(text.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == line:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(line)


if __name__ == "__main__":
    main()
