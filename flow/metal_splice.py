#!/usr/bin/env python3
"""Puts the wires of the changed nets, routed in a scratch session, into the DEF of the connected
database, whose other nets keep their wires exactly as written."""
import argparse
import re
import sys


def net_blocks(lines, path):
    # index of the first and one past the last line of each net in the NETS section
    blocks = {}
    inside = False
    current = None
    for index, line in enumerate(lines):
        if not inside:
            if re.match(r"^NETS\s+\d+\s*;", line):
                inside = True
            continue
        if line.startswith("END NETS"):
            if current is not None:
                blocks[current][1] = index
            return blocks
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            if current is not None:
                blocks[current][1] = index
            current = match.group(1)
            blocks[current] = [index, None]
    sys.exit("FAIL %s: no complete NETS section" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("connected")
    parser.add_argument("routed")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changed = [line.split()[0] for line in open(args.changed) if line.strip()]
    connected = open(args.connected).readlines()
    routed = open(args.routed).readlines()
    target = net_blocks(connected, args.connected)
    source = net_blocks(routed, args.routed)

    replacements = {}
    for name in changed:
        if name not in target or name not in source:
            sys.exit("FAIL net %s: not in both DEFs" % name)
        first, last = source[name]
        text = routed[first:last]
        if not any("+ ROUTED" in line for line in text):
            sys.exit("FAIL net %s: the scratch route left it without wires" % name)
        # the pin list must be the connected database's
        head = lambda block: " ".join("".join(block).split("+ ROUTED")[0].replace(";", " ").split())
        if head(text) != head(connected[target[name][0]:target[name][1]]):
            sys.exit("FAIL net %s: its pins differ between the DEFs" % name)
        replacements[target[name][0]] = (target[name][1], text)

    output = []
    index = 0
    while index < len(connected):
        if index in replacements:
            end, text = replacements[index]
            output.extend(text)
            index = end
        else:
            output.append(connected[index])
            index += 1
    with open(args.output, "w") as file:
        file.writelines(output)
    print("spliced the wires of %d nets" % len(replacements))


if __name__ == "__main__":
    main()
