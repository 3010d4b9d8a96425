"""Copy of the RTL in which one clock gate takes another enable."""

import argparse
import json
import os
import re
import shutil
import sys


def enable_span(text, start):
    """Start and end of the expression inside ".enable (...)" after start."""
    match = re.compile(r"\.enable\s*\(").search(text, start)
    if not match:
        return None
    depth = 1
    position = match.end()
    while position < len(text):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return match.end(), position
        position += 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder of the copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--module", required=True, help="module that holds the gate")
    parser.add_argument("--gate", required=True, help="instance name of the clock_gate")
    parser.add_argument("--occurrence", type=int, default=1,
                        help="which instance of that name in the module's file, from 1")
    parser.add_argument("--enable", required=True, help="the new enable expression")
    parser.add_argument("--list", required=True, help="file list of the copy to write")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        files = json.load(handle)["files"]
    source = [path for path in files if os.path.basename(path) == f"{arguments.module}.sv"]
    if len(source) != 1:
        raise SystemExit(f"no file {arguments.module}.sv in {arguments.design}")

    with open(source[0]) as handle:
        text = handle.read()
    instances = [match.end() for match in re.finditer(rf"\bclock_gate\s+{re.escape(arguments.gate)}\s*\(", text)]
    if len(instances) < arguments.occurrence:
        raise SystemExit(f"{source[0]}: {len(instances)} clock_gate {arguments.gate}, "
                         f"occurrence {arguments.occurrence} asked for")
    span = enable_span(text, instances[arguments.occurrence - 1])
    if span is None:
        raise SystemExit(f"{source[0]}: no enable on clock_gate {arguments.gate}")
    old = " ".join(text[span[0]:span[1]].split())
    text = text[:span[0]] + arguments.enable + text[span[1]:]

    if os.path.exists(arguments.output):
        shutil.rmtree(arguments.output)
    os.makedirs(arguments.output)
    copies = []
    for path in files:
        target = os.path.join(arguments.output, os.path.basename(path))
        if path == source[0]:
            with open(target, "w") as handle:
                handle.write(text)
        else:
            shutil.copyfile(path, target)
        copies.append(target)
    with open(arguments.list, "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print(f"{arguments.module}.{arguments.gate}: enable ({old}) replaced by ({arguments.enable}) "
          f"in {os.path.join(arguments.output, os.path.basename(source[0]))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
