#!/usr/bin/env python3
import argparse
import re
import sys

TB = "akialoa_ctr_tb"
DUT = TB + ".dut"


class Unreadable(Exception):
    pass


# REGISTER GROUPS
# name, unit label, members: (path pattern, low bit, width) for each unit, in the dut
def bank_slices(path, width, banks=8):
    return [[(path, width * bank, width)] for bank in range(banks)]


def port_slices(path, width):
    return [[(path, width * port, width)] for port in range(24)]


def contribution_slices(paths, contributions):
    units = []
    for index in range(contributions):
        units.append([(path, width * index, width) for path, width in paths])
    return units


def tower_units(name):
    return [[(r"banks\[%d\]\.accum\.towers\[%d\]\.%s" % (bank, eta, name), 0, None)]
            for bank in range(8) for eta in range(4)]


def groups(contributions):
    return [
        ("lane input codes", "lane", [[(r"lane_in\.codes_s1", 14 * lane, 14)] for lane in range(8)]),
        ("lane input valids", "block", [[(r"lane_in\.valid_s1", 0, None)]]),
        ("split energies", "contribution",
         contribution_slices([(r"split\.contribution_energies", 18)], contributions)),
        ("split etas", "contribution", contribution_slices([(r"split\.contribution_etas", 2)], contributions)),
        ("split requests", "contribution", contribution_slices([(r"split\.contribution_banks", 8)], contributions)),
        ("crossbar port energies and etas", "port",
         [[(r"crossbar\.port_energies", 18 * port, 18), (r"crossbar\.port_etas", 2 * port, 2)]
          for port in range(24)]),
        ("crossbar port valids", "bank", bank_slices(r"crossbar\.port_valid", 3)),
        ("crossbar request counts", "bank",
         [[(r"crossbar\.banks\[%d\]\.lower_count" % bank, 0, None),
           (r"crossbar\.banks\[%d\]\.upper_count" % bank, 0, None)] for bank in range(8)]),
        ("crossbar drop counts", "bank", bank_slices(r"crossbar\.drop_counts", 5)),
        ("tower pre-sums", "tower", tower_units("presum")),
        ("tower sums", "tower", tower_units("sum")),
        ("lane buffers", "lane", [[(r"lanes\[%d\]\.lane_out\.buffer" % lane, 0, None)] for lane in range(6)]),
        ("stage control", "block",
         [[(r"stage_control\.(counted_s2|cycle_s2|crossing_s2|load_s3|complete_s3|crossing_s3|load|complete_s4|"
            r"crossing_s4|complete|crossing_s5|write|write_address)", 0, None)]]),
    ]


# VCD READER
def read_header(stream):
    scopes = []
    variables = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            code, name = words[3], words[4]
            width = int(words[2])
            path = ".".join(scopes + [name])
            variables.setdefault(path, (code, width))
        elif words[0] == "$enddefinitions":
            return variables
    raise Unreadable("no $enddefinitions in the VCD")


def to_int(bits):
    if any(bit not in "01" for bit in bits):
        return None
    return int(bits, 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--contributions", type=int, default=20, help="16 + SPLIT_CAPABLE")
    parser.add_argument("--csv", help="write the table as CSV too")
    options = parser.parse_args()

    try:
        stream = open(options.vcd)
    except OSError as error:
        print("FAIL capture duty: %s" % error)
        return 1

    try:
        variables = read_header(stream)
        clock = variables.get(TB + ".core_clk")
        valid = variables.get(TB + ".in_valid")
        if clock is None or valid is None:
            raise Unreadable("core_clk or in_valid not in the VCD")

        # resolve every member to a signal code
        table = []
        codes = {clock[0], valid[0]}
        for name, unit_label, units in groups(options.contributions):
            resolved_units = []
            for unit in units:
                resolved = []
                for pattern, low, width in unit:
                    matches = [(path, info) for path, info in variables.items()
                               if re.fullmatch(re.escape(DUT) + r"\." + pattern, path)]
                    if not matches:
                        raise Unreadable("group %s: no register matches %s" % (name, pattern))
                    for path, (code, size) in matches:
                        resolved.append((code, size, low, size if width is None else width))
                        codes.add(code)
                resolved_units.append(resolved)
            table.append((name, unit_label, resolved_units))
        gates = sorted(path for path in variables if path.startswith(DUT + ".") and path.endswith(".gate_enable"))
        for path in gates:
            codes.add(variables[path][0])

        # follow the run edge by edge
        values = {}
        previous = None
        clock_value = "0"
        rose = False
        samples = []
        time = 0

        def close_step():
            nonlocal previous
            if not rose:
                return
            snapshot = {code: values.get(code) for code in codes}
            samples.append((time, snapshot))

        for line in stream:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                close_step()
                rose = False
                time = int(line[1:])
                continue
            if head in "bBrR":
                bits, code = line[1:].split()
            else:
                bits, code = head, line[1:].strip()
            if code not in codes:
                continue
            values[code] = bits
            if code == clock[0]:
                if bits == "1" and clock_value != "1":
                    rose = True
                clock_value = bits
        close_step()
        if len(samples) < 3:
            raise Unreadable("fewer than three core_clk edges in the VCD")

        # The traffic window runs from the first to the last edge with every lane valid. A
        # register captures at an edge when its value after the edge differs from the one before.
        full = [index for index, (_, snapshot) in enumerate(samples)
                if to_int(snapshot.get(valid[0]) or "x") == 0xFF]
        if not full:
            raise Unreadable("in_valid is never all ones")
        first, last = full[0], full[-1]
        edges = last - first + 1

        def field(snapshot, code, size, low, width):
            bits = snapshot.get(code)
            if bits is None:
                return None
            bits = bits.rjust(size, bits[0] if bits[0] in "xz" else "0")
            return bits[size - low - width:size - low]

        rows = []
        for name, unit_label, units in table:
            flops = sum(width for unit in units for (_, _, _, width) in unit)
            unit_captures = [0] * len(units)
            any_captures = 0
            for index in range(first + 1, last + 2):
                if index >= len(samples):
                    break
                before = samples[index - 1][1]
                after = samples[index][1]
                captured_any = False
                for number, unit in enumerate(units):
                    if any(field(before, *member) != field(after, *member) for member in unit):
                        unit_captures[number] += 1
                        captured_any = True
                any_captures += captured_any
            unit_duty = sum(unit_captures) / (len(units) * edges)
            rows.append((name, flops, len(units), unit_label, unit_duty, any_captures / edges))

        gate_rows = []
        for path in gates:
            code = variables[path][0]
            high = sum(1 for index in range(first, last + 1) if samples[index][1].get(code) == "1")
            gate_rows.append((path[len(DUT) + 1:-len(".gate_enable")], high / edges))
    except Unreadable as error:
        print("FAIL capture duty: %s" % error)
        return 1

    start_ns = samples[first][0] / 1000.0
    end_ns = samples[last][0] / 1000.0
    print("traffic window: %d core_clk edges, %.3f ns to %.3f ns" % (edges, start_ns, end_ns))
    print()
    print("%-34s %6s %6s %-12s %10s %10s" % ("group", "flops", "units", "unit", "unit duty", "any duty"))
    for name, flops, count, unit_label, unit_duty, any_duty in rows:
        print("%-34s %6d %6d %-12s %9.1f%% %9.1f%%" % (name, flops, count, unit_label, 100 * unit_duty,
                                                         100 * any_duty))
    if gate_rows:
        print()
        print("clock gates, share of edges with the enable high (by module)")
        by_module = {}
        for path, duty in gate_rows:
            module = re.sub(r"\[\d+\]", "[*]", path)
            by_module.setdefault(module, []).append(duty)
        for module, duties in sorted(by_module.items()):
            print("%-60s %4d gates %8.1f%%" % (module, len(duties), 100 * sum(duties) / len(duties)))
    if options.csv:
        with open(options.csv, "w") as out:
            out.write("group,flops,units,unit,unit_duty_pct,any_duty_pct\n")
            for name, flops, count, unit_label, unit_duty, any_duty in rows:
                out.write("%s,%d,%d,%s,%.1f,%.1f\n" % (name, flops, count, unit_label, 100 * unit_duty,
                                                       100 * any_duty))
    return 0


if __name__ == "__main__":
    sys.exit(main())
