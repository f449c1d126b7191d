#!/usr/bin/env python3
import argparse
import collections
import re
import sys

UNITS = [
    ("lane_in", r"lane_in\."),
    ("tower_map", r"tower_map\."),
    ("split", r"split\."),
    ("stage_control", r"stage_control\."),
    ("crossbar", r"crossbar\."),
    ("accum_bank", r"banks\[\d+\]\.accum\."),
    ("sram_pair", r"banks\[\d+\]\.sram_pair\."),
    ("readout", r"readout\."),
    ("lane_out", r"lanes\[\d+\]\.lane_out\."),
    ("apb_regs", r"registers\."),
    ("reset_sync", r"(core|apb)_reset_sync\."),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLASSES = ["flip-flops", "clock tree, leaves", "clock tree, upper levels", "clock gates", "SRAMs",
           "data buffers and inverters", "other logic", "ties, antennas and fill"]


class Unreadable(Exception):
    pass


def cell_class(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAMs"
    if re.match(r"sg13g2_(s?df|dll|dlh)", master):
        return "flip-flops"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gates"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree, leaves"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "data buffers and inverters"
    if re.match(r"sg13g2_(tie|antenna|fill|decap)", master):
        return "ties, antennas and fill"
    return "other logic"


def named_unit(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise Unreadable("%s line %d: %d fields" % (path, number, len(fields)))
            try:
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:6]))
            except ValueError:
                raise Unreadable("%s line %d: a power that is not a number" % (path, number))
    if not rows:
        raise Unreadable("%s holds no instance" % path)
    return rows


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    masters = {}
    drives = collections.defaultdict(list)      # instance -> nets it drives
    loads = collections.defaultdict(list)       # net -> instances it feeds
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip().lstrip("\\")
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drives[name].append(net)
            else:
                loads[net].append(name)
    if not masters:
        raise Unreadable("%s: no instance read" % path)
    return masters, drives, loads


# Registers, clock gates and SRAMs carry their unit in their names. Synthesized logic and the
# cells that layout added do not, so each is shared out over the units of the named cells that it
# drives, directly or through other unnamed cells. The clock tree goes to the units it clocks.
def share_units(masters, drives, loads):
    shares = {}
    for name in masters:
        unit = named_unit(name)
        if unit:
            shares[name] = {unit: 1.0}

    def visit(name, stack):
        if name in shares:
            return shares[name]
        stack.add(name)
        total = collections.Counter()
        count = 0
        for net in drives.get(name, []):
            for load in loads.get(net, []):
                if load in stack:
                    continue
                for unit, part in visit(load, stack).items():
                    total[unit] += part
                count += 1
        stack.discard(name)
        if count == 0 or not total:
            result = {"top level": 1.0}
        else:
            weight = sum(total.values())
            result = {unit: part / weight for unit, part in total.items()}
        shares[name] = result
        return result

    sys.setrecursionlimit(1000000)
    for name in masters:
        visit(name, set())
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="sign-off's layout/final.v")
    parser.add_argument("--csv", help="write both tables as CSV too")
    options = parser.parse_args()

    try:
        rows = read_table(options.instances)
        masters, drives, loads = read_netlist(options.netlist)
        missing = [name for name, row in rows.items()
                   if name not in masters and cell_class(name, row[0]) != "ties, antennas and fill"]
        if len(missing) > 0.001 * len(rows):
            raise Unreadable("%d of %d instances of the power table are not in the netlist, such as %s"
                             % (len(missing), len(rows), missing[0]))
        shares = share_units(masters, drives, loads)
    except (OSError, Unreadable) as error:
        print("FAIL power groups: %s" % error)
        return 1

    # A tree cell that drives another tree cell is of the upper levels, the rest are leaves.
    def refine(name, master):
        group = cell_class(name, master)
        if group == "clock tree, leaves":
            for net in drives.get(name, []):
                if any(cell_class(load, masters.get(load, "")).startswith("clock tree")
                       for load in loads.get(net, [])):
                    return "clock tree, upper levels"
        return group

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    total = 0.0
    for name, (master, internal, switching, leakage, power) in rows.items():
        group = refine(name, master)
        entry = by_class[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += power
        total += power
        column = "clock tree" if group.startswith("clock tree") else group
        for unit, part in shares.get(name, {"top level": 1.0}).items():
            by_unit[unit][column] += part * power
            by_unit[unit]["total"] += part * power

    print("power by cell class (mW)")
    print("%-28s %7s %9s %9s %9s %9s %6s" % ("class", "cells", "internal", "switching", "leakage", "total", "share"))
    for group in CLASSES:
        count, internal, switching, leakage, power = by_class[group]
        print("%-28s %7d %9.3f %9.3f %9.4f %9.3f %5.1f%%" % (group, count, 1e3 * internal, 1e3 * switching,
                                                            1e3 * leakage, 1e3 * power, 100 * power / total))
    print("%-28s %7d %9s %9s %9s %9.3f" % ("all", len(rows), "", "", "", 1e3 * total))
    print()
    print("power by unit (mW); unnamed cells are shared out over the units that they drive")
    columns = ["flip-flops", "clock tree", "clock gates", "SRAMs", "data buffers and inverters", "other logic"]
    print("%-14s %9s %9s %9s %9s %9s %9s %9s" % ("unit", "flops", "tree", "gates", "srams", "buffers", "logic",
                                                 "total"))
    order = [unit for unit, _ in UNITS] + ["top level"]
    for unit in order:
        if unit not in by_unit:
            continue
        values = by_unit[unit]
        print("%-14s %s %9.3f" % (unit, " ".join("%9.3f" % (1e3 * values[group]) for group in columns),
                                   1e3 * values["total"]))
    if options.csv:
        with open(options.csv, "w") as out:
            out.write("table,group,cells,internal_mw,switching_mw,leakage_mw,total_mw\n")
            for group in CLASSES:
                count, internal, switching, leakage, power = by_class[group]
                out.write("class,%s,%d,%.4f,%.4f,%.5f,%.4f\n" % (group, count, 1e3 * internal, 1e3 * switching,
                                                                 1e3 * leakage, 1e3 * power))
            for unit in order:
                if unit in by_unit:
                    out.write("unit,%s,,,,,%.4f\n" % (unit, 1e3 * by_unit[unit]["total"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
