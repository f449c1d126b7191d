#!/usr/bin/env python3
"""Finds the nets of a final netlist that the release 1.3 change taps, by simulating the register
block's logic cones with the kit's cell functions."""
import argparse
import os
import random
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
VECTORS = 4096
MASK = (1 << VECTORS) - 1
SEED = 13


# NETLIST
def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit("FAIL netlist: no module %s in %s" % (top, path))
    cells = {}
    for item in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", match.group(1), re.S | re.M):
        master, name, body = item.groups()
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name.strip()] = (master, pins)
    if not cells:
        sys.exit("FAIL netlist: no cells read from %s" % path)
    return cells


# CELL FUNCTIONS
def read_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        index = cell.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[cell.end():index]
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", body):
            expression = pin.group(2).replace("!", "~").replace("+", "|").replace("*", "&")
            functions.setdefault(cell.group(1), {})[pin.group(1)] = compile("(%s)" % expression, pin.group(2), "eval")
    if "sg13g2_nand2_1" not in functions:
        sys.exit("FAIL liberty: no cell functions read from %s" % path)
    return functions


class Logic:
    def __init__(self, cells, functions):
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if master in functions and pin in functions[master] and "sdf" not in master:
                        self.driver[net] = (name, pin, functions[master][pin])
                    elif pin == "Q":
                        self.registers[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.random = random.Random(SEED)
        self.free = {}

    def value(self, net, memo, forced=None):
        if forced and net in forced:
            return forced[net]
        if net in memo:
            return memo[net]
        if net in self.free:
            return self.free[net]
        source = self.driver.get(net)
        if source is None:
            self.free[net] = self.random.getrandbits(VECTORS)
            return self.free[net]
        name, pin, code = source
        inputs = {p: self.value(n, memo, forced) for p, n in self.cells[name][1].items() if p not in OUTPUT_PINS}
        result = eval(code, {}, inputs) & MASK
        memo[net] = result
        return result

    def cone(self, net):
        nets, order = set(), []
        stack = [net]
        while stack:
            item = stack.pop()
            if item in nets:
                continue
            nets.add(item)
            order.append(item)
            source = self.driver.get(item)
            if source:
                stack.extend(n for p, n in self.cells[source[0]][1].items() if p not in OUTPUT_PINS)
        return order

    def depth(self, root, target):
        # gates between the target net and the root net
        level, frontier, seen = 0, [root], {root}
        while frontier:
            if target in frontier:
                return level
            following = []
            for net in frontier:
                source = self.driver.get(net)
                if source:
                    for p, n in self.cells[source[0]][1].items():
                        if p not in OUTPUT_PINS and n not in seen:
                            seen.add(n)
                            following.append(n)
            frontier, level = following, level + 1
        return None


# The layout database names an escaped Verilog name without its backslash and with its brackets
# escaped.
def database_name(word):
    if not word.startswith("\\"):
        return word
    return word[1:].replace("[", "\\[").replace("]", "\\]")


# NETS WITH WIRES ABOVE METAL4
# A net that loses a pin is routed again up to Metal4, so a net with Via4 or Metal5 wires in the
# released layout is no insertion point: its upper wires would change.
def upper_nets(path):
    nets = set()
    inside = False
    current = None
    with open(path) as file:
        for line in file:
            if not inside:
                inside = bool(re.match(r"^NETS\s+\d+\s*;", line))
                continue
            if line.startswith("END NETS"):
                return nets
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
            if current and re.search(r"\b(Metal5|TopMetal\d|Via4\w*|TopVia\d\w*)\b", line):
                nets.add(current)
    sys.exit("FAIL %s: no complete NETS section" % path)


def register_net(logic, name):
    for net in (name, "\\" + name):
        if net in logic.registers:
            return net
    sys.exit("FAIL register: no flop drives %s" % name)


def d_net(logic, name):
    flop = logic.registers[register_net(logic, name)]
    return logic.cells[flop][1]["D"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="akialoa_ctr")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--def", dest="layout", help="the final DEF, whose nets with wires above Metal4 are no insertion points")
    args = parser.parse_args()

    logic = Logic(read_netlist(args.netlist, args.top), read_functions(args.liberty))
    upper = upper_nets(args.layout) if args.layout else set()

    # REGISTER INPUTS
    # Each register output is a free variable. The held address is 0 and 8 in a quarter of the
    # vectors each, any of the first 16 words in a quarter, and any word in the rest.
    address = [register_net(logic, "registers.held_address[%d]" % bit) for bit in range(10)]
    rng = random.Random(SEED + 1)
    words = []
    for vector in range(VECTORS):
        choice = vector % 4
        words.append([0, 8, rng.randrange(16), rng.randrange(1024)][choice])
    for bit, net in enumerate(address):
        logic.free[net] = sum(((word >> bit) & 1) << vector for vector, word in enumerate(words))

    def reg(name):
        net = register_net(logic, name)
        logic.value(net, {})
        return logic.free.setdefault(net, logic.random.getrandbits(VECTORS))

    for name in ["registers.request_sync.stage_second", "registers.acknowledge", "registers.held_write",
                 "registers.held_strobe[0]", "registers.conflict", "registers.irq_enable", "registers.overrun"]:
        reg(name)
    stage, acknowledge, write = (reg("registers.request_sync.stage_second"), reg("registers.acknowledge"),
                                 reg("registers.held_write"))
    is_control = sum(1 << v for v, word in enumerate(words) if word == 0)
    is_param = sum(1 << v for v, word in enumerate(words) if word == 8)
    access = stage & ~acknowledge & MASK
    load = access & ~write & MASK
    ctrl_write = access & write & reg("registers.held_strobe[0]") & is_control

    found = {}
    options = []

    # NETS THAT CARRY A FUNCTION
    # Every tapped net gains a pin and is routed again up to Metal4, so a net with wires from Via4
    # up is never tapped. The true form of a function is preferred to its complement, and then the
    # net with the fewest loads. Where no single net carries a decode, two nets whose NOR it is are
    # taken instead, among the nets that depend on the held address alone.
    def search(role, roots, target, polarities=(1, 0), pair=False):
        memo = {}
        nets = sorted({n for root in roots for n in logic.cone(root)} - set(logic.registers))
        hits = []
        for polarity in polarities:
            wanted = target if polarity else ~target & MASK
            hits += [(1 - polarity, len(logic.loads.get(n, [])), n, polarity) for n in nets
                     if logic.value(n, memo) == wanted and database_name(n) not in upper]
        if hits:
            hits.sort()
            found[role] = "%s %d" % (hits[0][2], hits[0][3])
            print("%s: %s, %s form (%d candidates)" % (role, hits[0][2], "true" if hits[0][3] else "complement", len(hits)))
            return
        if not pair:
            sys.exit("FAIL %s: no net below Via4 carries it" % role)
        decode_options(role, nets, target, memo)

    # Where no single net carries a decode, it is made of two nets that depend on the held address
    # alone (or on a held address bit itself): their AND, or their NOR. All such pairs are listed,
    # those with the fewest loads first, and flow/metal_connect.tcl times them.
    def decode_options(role, nets, target, memo):
        saved = dict(logic.free)
        for net in logic.registers:
            if net not in address and net in logic.free:
                logic.free[net] = logic.random.getrandbits(VECTORS)
        other = {}
        inputs = [n for n in nets if logic.value(n, other) == logic.value(n, memo) and database_name(n) not in upper]
        logic.free = saved
        inputs += [n for n in address if database_name(n) not in upper]
        value = {n: logic.value(n, memo) for n in inputs}
        pairs = []
        for index, first in enumerate(inputs):
            for second in inputs[index + 1:]:
                loads = len(logic.loads.get(first, [])) + len(logic.loads.get(second, []))
                if value[first] & value[second] == target:
                    pairs.append((loads, "and", first, second))
                if ~(value[first] | value[second]) & MASK == target:
                    pairs.append((loads, "nor", first, second))
        if not pairs:
            sys.exit("FAIL %s: no net or pair of nets below Via4 carries it" % role)
        # A pair with a net in the fan-in of an earlier tap (CTRL's write enable or decode) would put
        # two new wires on one path, so such pairs are kept only where no other pair is left.
        earlier = set()
        for other in ("ctrl_write", "decode_control"):
            earlier |= set(logic.cone(found[other].split()[0]))
        apart = [pair for pair in pairs if not {pair[2], pair[3]} & earlier]
        if apart:
            pairs = apart
        pairs.sort()
        for loads, kind, first, second in pairs[:6]:
            options.append("%s_option %s %s %s" % (role, kind, first, second))
        print("%s: %d pairs of nets make it, the first %s of %s and %s" % (role, len(pairs), pairs[0][1], pairs[0][2],
                                                                         pairs[0][3]))

    enable_d = d_net(logic, "registers.irq_enable")
    read_d = [d_net(logic, "registers.held_read_data[%d]" % bit) for bit in range(9)]
    search("ctrl_write", [enable_d], ctrl_write)
    search("decode_control", [enable_d] + read_d, is_control, polarities=(1,))
    search("decode_param", read_d, is_param, polarities=(1,), pair=True)

    # INSERTION POINTS
    # A read data bit takes a new term where one net, with one load, can be forced to a value that
    # sets the bit whenever the register loads and changes nothing otherwise, or at the flop's D
    # input, where the term is gated by the load condition. Every such point is listed, nearest to
    # the flop first, and flow/metal_connect.tcl chooses among them by the wire that each adds.
    search("read_load", read_d, load, polarities=(1,))

    def insertion(role, bit):
        root = read_d[bit]
        old = logic.value(root, {})
        want = (old | load) & MASK
        found_points = []
        for net in logic.cone(root):
            if net == root or net in logic.registers or len(logic.loads.get(net, [])) != 1:
                continue
            if database_name(net) in upper:
                continue
            for force in (1, 0):
                value = MASK if force else 0
                if logic.value(root, {}, {net: value}) == want:
                    found_points.append((logic.depth(root, net), len(logic.cone(net)), net, force))
        found_points.sort()
        if len(logic.loads.get(root, [])) == 1 and database_name(root) not in upper:
            name, pin = logic.loads[root][0]
            options.append("%s_option %s %s %s gated" % (role, root, name, pin))
        for depth, size, net, force in found_points:
            name, pin = logic.loads[net][0]
            options.append("%s_option %s %s %s %d" % (role, net, name, pin, force))
        print("%s: %d insertion points" % (role, len(found_points) + 1))

    insertion("read_bit2", 2)
    insertion("read_bit4", 4)

    # INTERRUPT
    irq_d = d_net(logic, "registers.irq_core")
    expected = reg("registers.conflict") & reg("registers.irq_enable")
    if logic.value(irq_d, {}) != expected:
        sys.exit("FAIL irq_core: its D input is not CONFLICT and IRQ_ENABLE")
    if database_name(irq_d) in upper:
        sys.exit("FAIL irq_core: its D input net has wires from Via4 up")
    irq_flop = logic.registers[register_net(logic, "registers.irq_core")]
    found["irq_core_next"] = "%s %s D" % (irq_d, irq_flop)
    print("irq_core_next: %s into %s/D" % (irq_d, irq_flop))
    for role, name in (("overrun", "registers.overrun"), ("write_data2", "registers.held_data[2]")):
        found[role] = register_net(logic, name)
        if database_name(found[role]) in upper:
            sys.exit("FAIL %s: its net has wires from Via4 up" % role)

    # ADDRESS-DEPENDENT NETS
    # Of the nets that the change may tap, those that change with the held address lie on the
    # read and write paths from it, which every register access takes.
    saved = dict(logic.free)
    words = {w for line in found.values() for w in line.split()} | {w for option in options for w in option.split()[1:]}
    nets = sorted(w for w in words if w in logic.driver or w in logic.registers)
    memo = {}
    before = {net: logic.value(net, memo) for net in nets}
    for net in address:
        logic.free[net] = ~logic.free[net] & MASK
    memo = {}
    addressed = {net for net in nets if logic.value(net, memo) != before[net]}
    logic.free = saved

    with open(args.output, "w") as file:
        file.write("# Generated by flow/eco_taps.py from %s; do not edit.\n" % args.netlist)
        for role in sorted(found):
            file.write("%s %s\n" % (role, " ".join(database_name(word) for word in found[role].split())))
        for option in options:
            file.write("%s\n" % " ".join(database_name(word) for word in option.split()))
        for net in sorted(addressed):
            file.write("address_net %s\n" % database_name(net))


if __name__ == "__main__":
    main()
