#!/usr/bin/env python3
"""Write the top, sources and include folders of design.json as Tcl variables."""

import json
import sys


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def main():
    design_json, output = sys.argv[1], sys.argv[2]
    with open(design_json) as handle:
        design = json.load(handle)
    lines = [
        f"set design_top {{{design['top']}}}",
        f"set design_files [list {tcl_list(design['files'])}]",
        f"set design_includes [list {tcl_list(design.get('inc') or [])}]",
        f"set design_defines [list {tcl_list(design.get('defines') or [])}]",
    ]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
