#!/usr/bin/env python3
"""Write the design description of the patched copy that release 2.1 builds.

The copy's RTL and testbench lie under the copy's folder; the vectors, the
model and the specification stay where the project keeps them. The runs of
the testbench are those of the project's design description and the ones
that the testbench patch adds, named with --run.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design description")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--run", action="append", default=[], help="a run that the testbench patch adds")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    copy = args.copy.rstrip("/")

    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/"):
            return f"{copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    for run in args.run:
        plusarg = f"+test={run}"
        if plusarg in bench["plusargs"]:
            sys.exit(f"design_json.py: run {run} is already in {args.design}")
        bench["plusargs"].append(plusarg)
    unmoved = [path for path in design["files"] + bench["files"] if not path.startswith(copy)]
    if unmoved:
        sys.exit(f"design_json.py: files outside rtl/ and tb/: {unmoved}")

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json.py: {args.output} with {len(design['files'])} design files and "
          f"{len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
