"""Copy of the RTL in which one clock gate takes another enable, or one line of
a module is written otherwise."""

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


def new_enable(text, path, arguments):
    """The text with the gate's enable replaced, and a line saying what changed."""
    instances = [match.end() for match in re.finditer(rf"\bclock_gate\s+{re.escape(arguments.gate)}\s*\(", text)]
    if len(instances) < arguments.occurrence:
        raise SystemExit(f"{path}: {len(instances)} clock_gate {arguments.gate}, "
                         f"occurrence {arguments.occurrence} asked for")
    span = enable_span(text, instances[arguments.occurrence - 1])
    if span is None:
        raise SystemExit(f"{path}: no enable on clock_gate {arguments.gate}")
    old = " ".join(text[span[0]:span[1]].split())
    text = text[:span[0]] + arguments.enable + text[span[1]:]
    return text, f"{arguments.gate}: enable ({old}) replaced by ({arguments.enable})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder of the copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--module", required=True, help="module that holds the gate")
    parser.add_argument("--gate", help="instance name of the clock_gate")
    parser.add_argument("--occurrence", type=int, default=1,
                        help="which instance of that name in the module's file, from 1")
    parser.add_argument("--enable", help="the new enable expression")
    parser.add_argument("--replace", nargs=2, metavar=("OLD", "NEW"),
                        help="text of the module's file to write otherwise, found exactly once")
    parser.add_argument("--list", required=True, help="file list of the copy to write")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        files = json.load(handle)["files"]
    source = [path for path in files if os.path.basename(path) == f"{arguments.module}.sv"]
    if len(source) != 1:
        raise SystemExit(f"no file {arguments.module}.sv in {arguments.design}")

    with open(source[0]) as handle:
        text = handle.read()
    if arguments.replace:
        old_text, new_text = arguments.replace
        if text.count(old_text) != 1:
            raise SystemExit(f"{source[0]}: '{old_text}' found {text.count(old_text)} times, not once")
        text = text.replace(old_text, new_text)
        change = f"'{old_text}' written as '{new_text}'"
    elif arguments.gate and arguments.enable:
        text, change = new_enable(text, source[0], arguments)
    else:
        raise SystemExit("either --gate with --enable, or --replace")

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
    print(f"{arguments.module}: {change} in {os.path.join(arguments.output, os.path.basename(source[0]))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
