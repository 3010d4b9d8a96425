#!/usr/bin/env python3
"""DEF edits of the metal-only ECO: trimmed wiring, spliced routes and fill.

trim: drops the listed wiring lines of kept nets from the edited DEF.
splice: puts the routes of the listed nets from the scratch routing's DEF into
the patched DEF, and takes out the fill that comes too near their shapes.
"""
import argparse
import json
import re
import sys


def sections(text, names=("NETS", "FILLS", "VIAS")):
    """Offsets of the named sections."""
    found = {}
    for name in names:
        start = re.search(rf"^{name} \d+ ;\n", text, re.M)
        end = re.search(rf"^END {name}\n", text, re.M)
        if not start or not end:
            sys.exit(f"splice_def.py: no {name} section")
        found[name] = (start.end(), end.start())
    return found


def net_entries(body):
    """Each net's statement in a NETS section, by name."""
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = (match.start(), match.end())
    return entries


def unescape(name):
    return name.replace("\\", "")


def trim(args):
    with open(args.def_in) as handle:
        text = handle.read()
    start, end = sections(text, ("NETS",))["NETS"]
    body = text[start:end]
    entries = {unescape(name): span for name, span in net_entries(body).items()}
    cuts = []
    with open(args.trim) as handle:
        for line in handle:
            if not line.strip():
                continue
            net, shape = line.split(None, 1)
            shape = shape.strip()
            if net not in entries:
                sys.exit(f"splice_def.py: no net {net}")
            first, last = entries[net]
            lines = body[first:last].split("\n")
            hits = [index for index, item in enumerate(lines) if item.strip().rstrip(" ;") == shape]
            if len(hits) != 1:
                sys.exit(f"splice_def.py: {net} has {len(hits)} lines '{shape}'")
            cuts.append((net, shape))
    for net, shape in cuts:
        first, last = net_entries(body)[next(name for name in net_entries(body) if unescape(name) == net)]
        lines = body[first:last].split("\n")
        index = next(index for index, item in enumerate(lines) if item.strip().rstrip(" ;") == shape)
        ending = lines[index].rstrip().endswith(";")
        del lines[index]
        if ending:
            last_line = max(i for i, item in enumerate(lines) if item.strip())
            lines[last_line] = lines[last_line].rstrip() + " ;"
        body = body[:first] + "\n".join(lines) + body[last:]
        print(f"splice_def.py: {net} loses '{shape}'")
    with open(args.def_out, "w") as handle:
        handle.write(text[:start] + body + text[end:])


def splice(args):
    with open(args.def_in) as handle:
        text = handle.read()
    with open(args.routed) as handle:
        routed_text = handle.read()
    with open(args.nets) as handle:
        nets = [line.strip() for line in handle if line.strip()]
    with open(args.fill_rules) as handle:
        rules = json.load(handle)["layers"]

    spans = sections(text)
    start, end = spans["NETS"]
    body = text[start:end]
    routed_start, routed_end = sections(routed_text, ("NETS",))["NETS"]
    routed_body = routed_text[routed_start:routed_end]
    routed_entries = {unescape(name): span for name, span in net_entries(routed_body).items()}

    # Vias that the routes may use: the technology's and the DEF's own
    vias_start, vias_end = spans["VIAS"]
    known_vias = set(re.findall(r"^    - (\S+)", text[vias_start:vias_end], re.M))
    with open(args.tech_lef) as handle:
        known_vias |= set(re.findall(r"^VIA\s+(\S+)", handle.read(), re.M | re.I))

    for net in nets:
        if net not in routed_entries:
            sys.exit(f"splice_def.py: {net} is not in {args.routed}")
        first, last = routed_entries[net]
        statement = routed_body[first:last]
        if "+ ROUTED" not in statement:
            sys.exit(f"splice_def.py: {net} has no route in {args.routed}")
        for via in re.findall(r"\) (\w+)(?= |$)", statement, re.M):
            if via not in known_vias and not via.startswith("RECT"):
                sys.exit(f"splice_def.py: {net} uses via {via}, which the patched DEF does not define")
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            if layer not in ("Metal1", "Metal2", "Metal3"):
                sys.exit(f"splice_def.py: {net} is routed on {layer}")
        entries = {unescape(name): span for name, span in net_entries(body).items()}
        if net not in entries:
            sys.exit(f"splice_def.py: {net} is not in {args.def_in}")
        old_first, old_last = entries[net]
        if "+ ROUTED" in body[old_first:old_last]:
            sys.exit(f"splice_def.py: {net} is already routed in {args.def_in}")
        body = body[:old_first] + statement + body[old_last:]
        print(f"splice_def.py: {net} spliced, {statement.count(' NEW ') + 1} wiring items")
    text = text[:start] + body + text[end:]

    # Fill too near a new shape
    shapes = {}
    with open(args.shapes) as handle:
        for line in handle:
            layer, *box = line.split()
            shapes.setdefault(layer, []).append(tuple(int(value) for value in box))
    scale = args.dbu
    start, end = sections(text)["FILLS"]
    fills = text[start:end].split("\n")
    kept = []
    removed = {}
    pattern = re.compile(r"^    - LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
    for line in fills:
        if not line:
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"splice_def.py: fill line not read: {line}")
        layer = match.group(1)
        x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
        space = round(rules[layer]["non-opc"]["space_to_non_fill"] * scale) if layer in rules else 0
        near = any(x0 < bx1 + space and x1 > bx0 - space and y0 < by1 + space and y1 > by0 - space
                   for bx0, by0, bx1, by1 in shapes.get(layer, []))
        if near:
            removed[layer] = removed.get(layer, 0) + 1
        else:
            kept.append(line)
    text = text[:start] + "\n".join(kept) + "\n" + text[end:]
    text = re.sub(r"^FILLS \d+ ;$", f"FILLS {len(kept)} ;", text, count=1, flags=re.M)
    for layer, count in sorted(removed.items()):
        print(f"splice_def.py: fill on {layer}: {count} shapes taken out")
    print(f"splice_def.py: fill shapes {len(kept)}")
    with open(args.def_out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trimming = commands.add_parser("trim")
    trimming.add_argument("def_in")
    trimming.add_argument("def_out")
    trimming.add_argument("--trim", required=True, help="lines 'NET WIRING' to drop")
    splicing = commands.add_parser("splice")
    splicing.add_argument("def_in")
    splicing.add_argument("def_out")
    splicing.add_argument("--routed", required=True, help="DEF of the scratch routing")
    splicing.add_argument("--nets", required=True, help="the nets to splice, one a line")
    splicing.add_argument("--shapes", required=True, help="'LAYER X0 Y0 X1 Y1' of the new wiring")
    splicing.add_argument("--fill-rules", required=True)
    splicing.add_argument("--tech-lef", required=True, help="the technology LEF, for its vias")
    splicing.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()
    trim(args) if args.command == "trim" else splice(args)


if __name__ == "__main__":
    main()
