#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# PATH CLASSES
# The first rule that matches a path's start and end point names its class.
RULES = [
    ("scan", lambda s, e: s.startswith("scan_") or e.startswith("scan_") or e.endswith(("/SCD", "/SCE"))),
    ("SRAM read", lambda s, e: "/A_DOUT" in s),
    ("SRAM write", lambda s, e: ".memory.macro/" in e),
    ("read-word wire", lambda s, e: ".read_word[" in s),
    ("accumulation loop", lambda s, e: ".accum.towers[" in s and ".accum.towers[" in e),
    ("crossbar", lambda s, e: s.startswith(("split.", "crossbar.")) and ("crossbar." in e or ".accum." in e)),
    ("lane inputs", lambda s, e: s.startswith(("in_valid", "in_data"))),
    ("lane outputs and status", lambda s, e: e.startswith(("out_valid", "out_data", "status_"))),
    ("APB reads and crossings", lambda s, e: s.startswith(("registers.held", "registers.request", "registers.acknowledge", "apb_"))
        or e.startswith(("registers.held", "apb_", "irq_"))),
    ("resets and gate enables", lambda s, e: s.startswith(("core_reset_sync", "apb_reset_sync", "core_rst_n", "apb_rst_n"))),
]


def path_class(start, end):
    for name, rule in RULES:
        if rule(start, end):
            return name
    return "other"


def read_slacks(path, kind):
    slacks = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 7:
                raise SystemExit("unparsed slack line in %s: %s" % (path, line.strip()))
            slacks.append((float(fields[4]), fields[5], fields[6]))
    if not slacks:
        raise SystemExit("no %s slack lines in %s" % (kind, path))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Worst slack by path class from a sign-off timing folder.")
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    args = parser.parse_args()

    scenes = [("setup", "func", "slow", "max"), ("setup", "shift", "slow", "max"),
              ("hold", "func", "fast", "min"), ("hold", "shift", "fast", "min")]
    for check, mode, corner, kind in scenes:
        found = glob.glob(os.path.join(args.timing, mode, corner + "_*", "sta.tsv"))
        if len(found) != 1:
            raise SystemExit("expected one %s %s table under %s, found %d" % (mode, corner, args.timing, len(found)))
        worst = {}
        for slack, end, start in read_slacks(found[0], kind):
            name = path_class(start, end)
            if name not in worst or slack < worst[name][0]:
                worst[name] = [slack, start, end, 0]
            if slack < 0:
                worst[name][3] += 1
        print("%s %s %s" % (check, mode, corner))
        for name, (slack, start, end, missing) in sorted(worst.items(), key=lambda item: item[1][0]):
            print("  %-26s %8.3f ns %5d missing  %s -> %s" % (name, slack, missing, start, end))


if __name__ == "__main__":
    sys.exit(main())
