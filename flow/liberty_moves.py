#!/usr/bin/env python3
"""Lists how far the timing arcs of one Liberty view moved against another: for each pin and arc,
the largest change of any table value (delays, transitions and constraints, in ns)."""
import argparse
import re
import sys


def arcs(path):
    text = open(path).read()
    found = {}
    templates = {}
    for template in re.finditer(r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}", text):
        templates[template.group(1)] = template.group(2)
    pins = list(re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text))
    if not pins:
        sys.exit("FAIL %s: no pin" % path)
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            for table in re.finditer(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*\{([^{}]*?)values\s*\(([^)]*)\)", block, re.S):
                numbers = lambda words: [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", words)]
                values = numbers(table.group(4))
                header = templates.get(table.group(2), "") + table.group(3)
                first = list(re.finditer(r"index_1\s*\(([^)]*)\)", header))
                second = list(re.finditer(r"index_2\s*\(([^)]*)\)", header))
                first = first[-1] if first else None
                second = second[-1] if second else None
                first = numbers(first.group(1)) if first else [0.0]
                second = numbers(second.group(1)) if second else [0.0]
                if len(first) * len(second) != len(values):
                    sys.exit("FAIL %s: a table of pin %s has %d values for %d indices" % (path, pin.group(1), len(values),
                                                                                    len(first) * len(second)))
                # values by their index points, rounded to 0.1 ps or 0.1 fF
                values = {(round(a, 4), round(b, 4)): values[i * len(second) + j]
                          for i, a in enumerate(first) for j, b in enumerate(second)}
                key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational",
                       table.group(1))
                found[key] = values
    if not found:
        sys.exit("FAIL %s: no timing table" % path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--over", type=float, default=0.02, help="list arcs that moved by more (ns)")
    args = parser.parse_args()
    before, after = arcs(args.before), arcs(args.after)
    if set(before) != set(after):
        print("FAIL arcs: %d only in %s, %d only in %s" % (len(set(before) - set(after)), args.before,
                                                         len(set(after) - set(before)), args.after))
        sys.exit(1)
    # Only index points that both tables hold are compared; tables whose points differ are counted.
    moves, reshaped = [], 0
    for key in before:
        common = set(before[key]) & set(after[key])
        if common != set(before[key]) or common != set(after[key]):
            reshaped += 1
        if not common:
            sys.exit("FAIL %s: no index point in common" % " ".join(key))
        moves.append((max(abs(before[key][point] - after[key][point]) for point in common), key))
    moves.sort(reverse=True)
    listed = [move for move in moves if move[0] > args.over]
    print("%d tables (%d with other index points), largest move %.4f ns (%s), %d over %.3f ns"
          % (len(moves), reshaped, moves[0][0], " ".join(moves[0][1]), len(listed), args.over))
    for move, key in listed:
        print("%.4f %s" % (move, " ".join(key)))


if __name__ == "__main__":
    main()
