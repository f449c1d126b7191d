#!/usr/bin/env python3
"""Compares the routed wires of two DEFs net by net: nets outside the changed list must keep their
wires, and changed nets their wires from Metal5 and Via4 up."""
import argparse
import re
import sys


def read_nets(path, section):
    nets = {}
    inside = False
    current = None
    lines = []
    with open(path) as file:
        for line in file:
            if not inside:
                if re.match(r"^%s\s+\d+\s*;" % section, line):
                    inside = True
                continue
            if line.startswith("END %s" % section):
                break
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
                lines = [line]
                nets[current] = lines
            elif current is not None:
                lines.append(line)
    if not inside:
        sys.exit("FAIL %s: no %s section" % (path, section))
    return {name: "".join(text) for name, text in nets.items()}


def routing(text):
    # the wires only, without the net's pin list
    index = text.find("+ ROUTED")
    if index < 0:
        index = text.find("+ FIXED")
    return " ".join(text[index:].split()) if index >= 0 else ""


def layers(text):
    found = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", text))
    found |= set(re.findall(r"\)\s+(Via\w+|\w+_\w+)\s", text))
    return found


UPPER = re.compile(r"^(Metal5|TopMetal\d)$")
UPPER_VIA = re.compile(r"^(Via4|TopVia\d)")


def upper_shapes(text):
    # wires on Metal5 and above as merged intervals along their lines, and vias from Via4 up
    index = text.find("+ ROUTED")
    pieces = re.split(r"\+ ROUTED|\bNEW\b", text[index:]) if index >= 0 else []
    lines, vias = {}, set()
    for piece in pieces:
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
        via = [word for word in words[1:] if re.match(r"^[A-Za-z]", word) and word not in ("RECT", "MASK", "VIRTUAL")]
        if via and UPPER_VIA.match(via[-1]) and points:
            vias.add((via[-1], points[-1][0], points[-1][1]))
        if not UPPER.match(layer) or len(points) < 2 or "RECT" in words:
            continue
        x = y = None
        resolved = []
        for px, py in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            resolved.append((x, y))
        for (x1, y1), (x2, y2) in zip(resolved, resolved[1:]):
            key = (layer, "h", y1) if y1 == y2 else (layer, "v", x1)
            low, high = (min(x1, x2), max(x1, x2)) if y1 == y2 else (min(y1, y2), max(y1, y2))
            lines.setdefault(key, []).append((low, high))
    merged = set()
    for key, spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                merged.add((key, start, end))
                start, end = low, high
        merged.add((key, start, end))
    return merged, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", required=True, help="the nets whose pins changed, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changed = {line.split()[0] for line in open(args.changed) if line.strip()}
    before = read_nets(args.before, "NETS")
    after = read_nets(args.after, "NETS")
    special_before = read_nets(args.before, "SPECIALNETS")
    special_after = read_nets(args.after, "SPECIALNETS")

    moved = sorted(name for name in set(before) | set(after)
                   if name not in changed and routing(before.get(name, "")) != routing(after.get(name, "")))
    special = sorted(name for name in set(special_before) | set(special_after)
                     if special_before.get(name) != special_after.get(name))
    missing = sorted(changed - set(after))
    upper = sorted(name for name in changed if upper_shapes(before.get(name, "")) != upper_shapes(after.get(name, "")))
    with open(args.output, "w") as file:
        file.write("nets %d, changed %d, other nets with moved wires %d, special nets changed %d, "
                   "changed nets with other wires from Metal5 or Via4 up %d\n"
                   % (len(after), len(changed), len(moved), len(special), len(upper)))
        for name in sorted(changed & set(after)):
            file.write("changed %s layers %s\n" % (name, " ".join(sorted(layers(after[name]))) or "-"))
        for name in moved:
            file.write("moved %s\n" % name)
        for name in special:
            file.write("special %s\n" % name)
        for name in missing:
            file.write("missing %s\n" % name)
        for name in upper:
            file.write("upper %s\n" % name)
    print(open(args.output).readline().strip())
    if moved or special or missing or upper:
        sys.exit(1)


if __name__ == "__main__":
    main()
