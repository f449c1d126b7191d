#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
OUTPUTS = {"Q", "Q_N", "X", "Y"}
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x)}


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("integration_tables: the DEF has no %s section" % name)
    return match.group(1)


# PINS
def read_pins(text, scale):
    pins = []
    for item in re.split(r"^\s*-\s+", section(text, "PINS"), flags=re.M)[1:]:
        name = item.split()[0]
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        place = re.search(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        shapes = re.findall(r"\+\s*LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not place or not shapes:
            sys.exit("integration_tables: pin %s has no placed shape" % name)
        x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in shapes:
            a = ORIENT[orient](int(corners[0]), int(corners[1]))
            b = ORIENT[orient](int(corners[2]), int(corners[3]))
            box = [(x0 + min(a[0], b[0])) / scale, (y0 + min(a[1], b[1])) / scale,
                   (x0 + max(a[0], b[0])) / scale, (y0 + max(a[1], b[1])) / scale]
            pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layer": layer, "box": box})
    return pins


def edge(box, die):
    for side, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                          ("south", box[1] <= die[1]), ("north", box[3] >= die[3])):
        if touches:
            return side
    return "inside"


def runs(pins, die):
    # consecutive pins along an edge, of one bus with indices in steps of one and an even pitch
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "inside": 4}
    placed = []
    for pin in pins:
        side = edge(pin["box"], die)
        centre = ((pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2)
        along = centre[1] if side in ("west", "east") else centre[0]
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        placed.append((order[side], along, side, pin, centre, bus.group(1) if bus else pin["name"],
                       int(bus.group(2)) if bus else None))
    placed.sort(key=lambda entry: entry[:2])
    found = []
    for rank, along, side, pin, centre, base, index in placed:
        last = found[-1] if found else None
        if (last and last["side"] == side and last["layer"] == pin["layer"] and last["base"] == base
                and index is not None and last["last"] is not None and abs(index - last["last"]) == 1
                and (last["direction"] is None or index - last["last"] == last["direction"])
                and (last["step"] is None or abs(along - last["along"] - last["step"]) < 0.001)):
            last["direction"] = index - last["last"]
            last["step"] = along - last["along"]
            last["last"], last["along"], last["count"] = index, along, last["count"] + 1
            continue
        size = (pin["box"][2] - pin["box"][0], pin["box"][3] - pin["box"][1])
        found.append({"side": side, "layer": pin["layer"], "base": base, "first": index, "last": index,
                      "direction": None, "step": None, "along": along, "centre": centre, "size": size, "count": 1})
    return found


# SCAN CHAINS
def chain_lengths(text):
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS"), re.M))
    pin_net, drivers = {}, {}
    for item in re.split(r"^\s*-\s+", section(text, "NETS"), flags=re.M)[1:]:
        name = item.split()[0]
        head = item.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pin_net[(instance, pin)] = name
            if instance == "PIN" or pin in OUTPUTS:
                drivers.setdefault(name, []).append((instance, pin))
    lengths = []
    for index in range(len([1 for instance, pin in pin_net if instance == "PIN" and pin.startswith("scan_out[")])):
        net = pin_net.get(("PIN", "scan_out[%d]" % index))
        flops = 0
        while True:
            driver = [entry for entry in drivers.get(net, []) if not (entry[0] == "PIN" and entry[1].startswith("scan_out"))]
            if len(driver) != 1:
                sys.exit("integration_tables: chain %d: net %s has %d drivers" % (index, net, len(driver)))
            instance, pin = driver[0]
            if instance == "PIN":
                if pin != "scan_in[%d]" % index:
                    sys.exit("integration_tables: chain %d starts at %s" % (index, pin))
                break
            master = masters.get(instance, "")
            if SCAN_FLOP.fullmatch(master):
                flops += 1
                net = pin_net.get((instance, "SCD"))
            elif BUFFER.fullmatch(master) or INVERTER.fullmatch(master):
                net = pin_net.get((instance, "A"))
            else:
                sys.exit("integration_tables: chain %d passes through %s (%s)" % (index, instance, master))
        lengths.append(flops)
    return lengths


def number(value):
    return "{:,.2f}".format(value)


def main():
    parser = argparse.ArgumentParser(description="Pin, supply and chain tables of a routed DEF, in reStructuredText.")
    parser.add_argument("def_file")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = read_pins(text, scale)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    lengths = chain_lengths(text)

    lines = [".. Generated by 'make OUTLINE=%s integration' (flow/integration_tables.py) from %s. Do not edit."
             % (arguments.outline, arguments.def_file), ""]
    lines += [".. list-table:: Signal pins of the %s outline (%d pins, die %s x %s um)"
              % (arguments.outline, len(signals), number(die[2]).rstrip("0").rstrip("."), number(die[3]).rstrip("0").rstrip(".")),
              "   :header-rows: 1", "",
              "   * - ports", "     - edge", "     - layer", "     - first pin centre x, y (um)",
              "     - step (um)", "     - pins", "     - pin size (um)"]
    for run in runs(signals, die):
        if run["first"] is None:
            ports = run["base"]
        elif run["count"] == 1:
            ports = "%s[%d]" % (run["base"], run["first"])
        else:
            ports = "%s[%d:%d]" % (run["base"], run["first"], run["last"])
        lines += ["   * - ``%s``" % ports, "     - %s" % run["side"], "     - %s" % run["layer"],
                  "     - %s, %s" % (number(run["centre"][0]), number(run["centre"][1])),
                  ("     - %s" % number(run["step"])) if run["step"] is not None else "     -",
                  "     - %d" % run["count"], "     - %s x %s" % (number(run["size"][0]), number(run["size"][1]))]

    lines += ["", ".. list-table:: Supply pins of the %s outline" % arguments.outline, "   :header-rows: 1", "",
              "   * - net", "     - layer", "     - straps", "     - width (um)", "     - strap centres x (um)",
              "     - y (um)"]
    for name in sorted({pin["name"] for pin in supplies}):
        straps = sorted((pin for pin in supplies if pin["name"] == name), key=lambda pin: pin["box"][0])
        centres = [(pin["box"][0] + pin["box"][2]) / 2 for pin in straps]
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        spacing = ("%s to %s, every %s" % (number(centres[0]), number(centres[-1]), number(steps.pop()))
                   if len(steps) == 1 else ", ".join(number(centre) for centre in centres))
        lines += ["   * - %s" % name, "     - %s" % "/".join(sorted({pin["layer"] for pin in straps})),
                  "     - %d" % len(straps),
                  "     - %s" % "/".join(sorted({number(pin["box"][2] - pin["box"][0]) for pin in straps})),
                  "     - %s" % spacing,
                  "     - %s to %s" % (number(min(pin["box"][1] for pin in straps)), number(max(pin["box"][3] for pin in straps)))]

    lines += ["", ".. list-table:: Scan chains of the %s outline" % arguments.outline, "   :header-rows: 1", "",
              "   * - chain", "     - ports", "     - flip-flops"]
    for index, length in enumerate(lengths):
        lines += ["   * - %d" % index, "     - ``scan_in[%d]``, ``scan_out[%d]``" % (index, index), "     - %d" % length]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
