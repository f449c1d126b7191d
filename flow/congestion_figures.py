#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

KINDS = {
    "clock": "clock",
    "read_word": "SRAM read words",
    "write_word": "SRAM write words",
    "sram_control": "SRAM address and control",
    "other": "other",
}
WORST_EDGES = 10                # edges whose nets are listed
NAMES_SHOWN = 6                 # source nets named per kind
TILE = 10                       # gcells per side of a hot-spot tile
HOT_SPOTS = 6


class Unreadable(Exception):
    pass


def numbers(tokens, place):
    try:
        return [int(token) for token in tokens]
    except ValueError:
        raise Unreadable("%s: number expected in '%s'" % (place, " ".join(tokens[:8])))


# ROUTER DATA
def read_grid(path):
    grid = {"layers": {}, "macros": [], "header": None}
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            place = "%s:%d" % (path, number)
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "#":
                grid["header"] = grid["header"] or line[1:].strip()
            elif tokens[0] == "route" and len(tokens) == 2:
                grid["route"] = tokens[1]
            elif tokens[0] == "units" and len(tokens) == 2:
                grid["units"] = numbers(tokens[1:], place)[0]
            elif tokens[0] == "die" and len(tokens) == 5:
                grid["die"] = numbers(tokens[1:], place)
            elif tokens[0] in ("x", "y") and len(tokens) > 2:
                grid[tokens[0]] = np.array(numbers(tokens[1:], place))
            elif tokens[0] == "layer" and len(tokens) == 3 and tokens[2] in ("horizontal", "vertical"):
                layer = {"direction": tokens[2], "capacity": {}, "usage": {}}
                grid["layers"][tokens[1]] = layer
            elif tokens[0] in ("capacity", "usage") and layer is not None and len(tokens) > 2:
                values = numbers(tokens[1:], place)
                layer[tokens[0]][values[0]] = values[1:]
            elif tokens[0] == "macro" and len(tokens) == 6:
                grid["macros"].append((tokens[1], numbers(tokens[2:], place)))
            else:
                raise Unreadable("%s: line not read: %s" % (place, line.strip()[:80]))
    for key in ("route", "units", "die", "x", "y"):
        if key not in grid:
            raise Unreadable("%s: no '%s' line" % (path, key))
    shape = (len(grid["y"]), len(grid["x"]))
    routing = {}
    for name, layer in grid["layers"].items():
        for key in ("capacity", "usage"):
            rows = layer[key]
            if sorted(rows) != list(range(shape[0])) or any(len(row) != shape[1] for row in rows.values()):
                raise Unreadable("%s: %s of %s is not a %d x %d grid" % (path, key, name, shape[1], shape[0]))
            layer[key] = np.array([rows[row] for row in range(shape[0])])
        if layer["capacity"].any():
            routing[name] = layer
    if not routing:
        raise Unreadable("%s: no layer has capacity" % path)
    if not grid["macros"]:
        raise Unreadable("%s: no SRAM outlines" % path)
    grid["blocked_layers"] = set(grid["layers"]) - set(routing)
    grid["layers"] = routing
    return grid


def read_wires(path):
    nets = []
    routed = None
    route = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            place = "%s:%d" % (path, number)
            tokens = line.split()
            if not tokens or tokens[0] == "#":
                continue
            if tokens[0] == "route" and len(tokens) == 2:
                route = tokens[1]
            elif tokens[0] == "net" and len(tokens) == 4 and tokens[2] in KINDS:
                nets.append({"name": tokens[1], "kind": tokens[2], "source": tokens[3], "wires": []})
            elif tokens[0] == "wire" and len(tokens) == 6 and nets:
                nets[-1]["wires"].append((tokens[1], *numbers(tokens[2:], place)))
            elif tokens[:2] == ["routed", "nets"] and len(tokens) == 3:
                routed = numbers(tokens[2:], place)[0]
            else:
                raise Unreadable("%s: line not read: %s" % (place, line.strip()[:80]))
    if routed is None:
        raise Unreadable("%s: ends without the count of routed nets" % path)
    if not nets:
        raise Unreadable("%s: no routed wires" % path)
    return nets, routed, route


def read_adjustments(path):
    adjustments = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)\s*$", line)
            if match:
                adjustments[match.group(1)] = float(match.group(2))
    if not adjustments:
        raise Unreadable("%s: no set_global_routing_layer_adjustment" % path)
    return adjustments


# EDGES
# Entry (x, y) of a horizontal layer is the edge from gcell (x, y) to (x + 1, y), and of a
# vertical layer the edge to (x, y + 1). A net counts once on each edge that its wires cross.
def net_edges(grid, nets):
    def index(lines, value):
        return int(np.searchsorted(lines, value, side="right")) - 1

    for net in nets:
        edges = set()
        for layer, x0, y0, x1, y1 in net["wires"]:
            if layer in grid["blocked_layers"]:
                continue
            if layer not in grid["layers"]:
                raise Unreadable("net %s has a wire on %s, which the grid lacks" % (net["name"], layer))
            column0, column1 = index(grid["x"], x0), index(grid["x"], x1 - 1)
            row0, row1 = index(grid["y"], y0), index(grid["y"], y1 - 1)
            if grid["layers"][layer]["direction"] == "horizontal":
                edges.update((layer, row, column) for row in range(row0, row1 + 1) for column in range(column0, column1))
            else:
                edges.update((layer, row, column) for column in range(column0, column1 + 1) for row in range(row0, row1))
        net["edges"] = edges


def adjustment_share(capacity, adjustment):
    # tracks that the adjustment takes from an edge of this capacity
    return capacity - np.floor(capacity * (1.0 - adjustment) + 1e-9)


def microns(grid, value):
    return value / grid["units"]


def gcell_box(grid, column, row):
    x = list(grid["x"]) + [grid["die"][2]]
    y = list(grid["y"]) + [grid["die"][3]]
    return [microns(grid, value) for value in (x[column], y[row], x[column + 1], y[row + 1])]


def place_name(grid, column, row):
    # Where a gcell lies: in a bank's channel, over an SRAM, or how far from the nearest one.
    x0, y0, x1, y1 = gcell_box(grid, column, row)
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    pairs = defaultdict(dict)
    best = None
    for name, box in grid["macros"]:
        left, bottom, right, top = [microns(grid, value) for value in box]
        match = re.match(r"banks\[(\d+)\]\.sram_pair\.srams\[(\d)\]", name)
        if match:
            pairs[match.group(1)][match.group(2)] = (left, bottom, right, top)
        dx = max(left - x, 0, x - right)
        dy = max(bottom - y, 0, y - top)
        distance = (dx * dx + dy * dy) ** 0.5
        if best is None or distance < best[0]:
            best = (distance, re.sub(r"\.memory\.macro$", "", name))
    for bank, pair in pairs.items():
        if len(pair) == 2:
            low, high = sorted(pair.values(), key=lambda box: box[1])
            if max(low[0], high[0]) <= x <= min(low[2], high[2]) and low[3] <= y <= high[1]:
                return "in the channel of bank %s" % bank
    return "over %s" % best[1] if best[0] == 0 else "%.0f um from %s" % (best[0], best[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--adjustments", required=True, help="the global-route script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--map", required=True, help="per-gcell worst ratio for the picture")
    parser.add_argument("--merge", type=int, default=2, help="gcells merged along each side in the map")
    arguments = parser.parse_args()

    try:
        grid = read_grid(arguments.grid)
        nets, routed, route = read_wires(arguments.wires)
        if route != grid["route"]:
            raise Unreadable("%s and %s come from different routes" % (arguments.grid, arguments.wires))
        adjustments = read_adjustments(arguments.adjustments)
        missing = [name for name in grid["layers"] if name not in adjustments]
        if missing:
            raise Unreadable("%s: no adjustment for %s" % (arguments.adjustments, ", ".join(missing)))
        net_edges(grid, nets)
    except (OSError, Unreadable) as error:
        print("congestion figures: %s" % error, file=sys.stderr)
        return 1

    # Wires on each edge, and the capacity that blockages and the adjustment leave. The router's
    # usage holds both, so usage over capacity equals wires over that adjusted capacity.
    shape = (len(grid["y"]), len(grid["x"]))
    layers = list(grid["layers"])
    wires = {layer: np.zeros(shape, dtype=int) for layer in layers}
    for net in nets:
        for layer, row, column in net["edges"]:
            wires[layer][row, column] += 1
    table = []
    worst = []
    totals = Counter()
    ratio = np.full(shape, -1.0)
    tiles = np.zeros((-(-shape[0] // TILE), -(-shape[1] // TILE)), dtype=int)
    for layer in layers:
        capacity = grid["layers"][layer]["capacity"]
        usage = grid["layers"][layer]["usage"]
        over = usage - capacity
        adjusted = capacity - usage + wires[layer]
        if (adjusted < 0).any():
            raise SystemExit("congestion figures: %s has more usage than blockages and wires explain" % layer)

        # The router keeps only the adjusted capacity. Without the adjustment an open edge has
        # its whole capacity back. A partly blocked edge lies between that and the smallest
        # capacity that rounds down to what was left, so the overflow is given as a range.
        adjustment = adjustments[layer]
        least_over = np.maximum(over - adjustment_share(capacity, adjustment), 0)
        smallest = np.ceil(adjusted / (1.0 - adjustment) - 1e-9) - 1
        share = adjustment_share(capacity, adjustment)
        for extra in range(int(capacity.max()) + 2):
            candidate = np.clip(smallest + extra, adjusted, capacity)
            share = np.minimum(share, adjustment_share(candidate, adjustment))
        most_over = np.maximum(over - share, 0)

        overflow = np.maximum(over, 0)
        table.append((layer, grid["layers"][layer]["direction"], adjustment, int((overflow > 0).sum()),
                      int(overflow.sum()), int(least_over.sum()), int(most_over.sum()), int((most_over > 0).sum()),
                      int(wires[layer].sum())))
        for key, value in (("edges", (overflow > 0).sum()), ("tracks", overflow.sum()),
                           ("least", least_over.sum()), ("most", most_over.sum()), ("most_edges", (most_over > 0).sum()),
                           ("wires", wires[layer].sum())):
            totals[key] += int(value)

        layer_ratio = np.where(adjusted > 0, wires[layer] / np.maximum(adjusted, 1),
                               np.where(wires[layer] > 0, 9.99, -1.0))
        ratio = np.maximum(ratio, layer_ratio)
        tiles += np.add.reduceat(np.add.reduceat(overflow, np.arange(0, shape[0], TILE), axis=0),
                                 np.arange(0, shape[1], TILE), axis=1)

        # The fullest edges of the layer: least room left first, then the highest ratio, then the
        # most wires.
        used = np.flatnonzero(wires[layer])
        order = np.lexsort((-wires[layer].flat[used], -layer_ratio.flat[used], -over.flat[used]))[:WORST_EDGES]
        for row, column in zip(*np.unravel_index(used[order], shape)):
            worst.append((int(over[row, column]), float(layer_ratio[row, column]), layer, int(column), int(row),
                          int(usage[row, column]), int(capacity[row, column]), int(wires[layer][row, column]),
                          int(adjusted[row, column])))
    worst.sort(key=lambda edge: (-edge[0], -edge[1], -edge[7], edge[2], edge[4], edge[3]))
    worst = worst[:WORST_EDGES]

    # NETS THROUGH THE WORST EDGES
    chosen = {(layer, row, column) for _, _, layer, column, row, *_ in worst}
    through = [net for net in nets if net["edges"] & chosen]
    by_kind = defaultdict(Counter)
    for net in through:
        by_kind[net["kind"]][net["source"]] += len(net["edges"] & chosen)

    # REPORT
    lines = ["# generated by flow/congestion_figures.py from %s and %s" % (arguments.grid, arguments.wires),
             "# (%s)" % grid["header"], ""]
    lines.append("Grid: %d x %d gcells of %.1f um, %d routed nets, %d with wires that cross gcell edges." % (
        shape[1], shape[0], microns(grid, grid["x"][1] - grid["x"][0]), routed, len(nets)))
    lines.append("")
    lines.append("OVERFLOW BY LAYER")
    lines.append("Adjusted: usage over the capacity left after blockages and the layer adjustment, as the router")
    lines.append("counts it. Full: the same wires against the capacity without the adjustment (a range where an")
    lines.append("edge is partly blocked).")
    lines.append("")
    lines.append("%-9s %-10s %6s %7s %10s %12s %10s %10s" % (
        "layer", "direction", "adjust", "edges", "adjusted", "full", "edges", "wires"))
    lines.append("%-9s %-10s %6s %7s %10s %12s %10s %10s" % ("", "", "", "over", "tracks", "tracks", "over full", "on edges"))
    for layer, direction, adjustment, edges, tracks, least, most, most_edges, wire_count in table:
        lines.append("%-9s %-10s %5.0f%% %7d %10d %12s %10s %10d" % (
            layer, direction, 100 * adjustment, edges, tracks, "%d to %d" % (least, most), "0 to %d" % most_edges, wire_count))
    lines.append("%-9s %-10s %6s %7d %10d %12s %10s %10d" % (
        "total", "", "", totals["edges"], totals["tracks"], "%d to %d" % (totals["least"], totals["most"]),
        "0 to %d" % totals["most_edges"], totals["wires"]))
    lines.append("")

    lines.append("WORST GCELL EDGES")
    lines.append("The edges with the least room, over capacity or not. Usage and capacity as the router keeps them")
    lines.append("(blocked and adjusted tracks count as used), the wires that cross the edge, and the capacity left")
    lines.append("to them.")
    lines.append("")
    lines.append("%4s %-8s %-30s %-6s %9s %6s %9s %-s" % ("rank", "layer", "gcell (um)", "edge", "usage/cap", "wires", "left", "place"))
    for rank, (over, _, layer, column, row, usage, capacity, wire_count, adjusted) in enumerate(worst[:WORST_EDGES], 1):
        box = gcell_box(grid, column, row)
        edge = "east" if grid["layers"][layer]["direction"] == "horizontal" else "north"
        lines.append("%4d %-8s %-30s %-6s %9s %6d %9d %s" % (
            rank, layer, "(%.1f, %.1f) - (%.1f, %.1f)" % tuple(box), edge, "%d/%d" % (usage, capacity),
            wire_count, adjusted, place_name(grid, column, row)))
    lines.append("")

    lines.append("HOT SPOTS")
    lines.append("Overflow summed over tiles of %d x %d gcells." % (TILE, TILE))
    lines.append("")
    lines.append("%-32s %8s  %s" % ("tile (um)", "tracks", "centre"))
    hottest = np.array([index for index in np.argsort(-tiles, axis=None, kind="stable")[:HOT_SPOTS]
                        if tiles.flat[index] > 0], dtype=np.intp)
    for tile_row, tile_column in zip(*np.unravel_index(hottest, tiles.shape)):
        low = gcell_box(grid, tile_column * TILE, tile_row * TILE)
        high = gcell_box(grid, min(tile_column * TILE + TILE, shape[1]) - 1, min(tile_row * TILE + TILE, shape[0]) - 1)
        centre = (min(tile_column * TILE + TILE // 2, shape[1] - 1), min(tile_row * TILE + TILE // 2, shape[0] - 1))
        lines.append("%-32s %8d  %s" % ("(%.0f, %.0f) - (%.0f, %.0f)" % (low[0], low[1], high[2], high[3]),
                                        tiles[tile_row, tile_column], place_name(grid, *centre)))
    if not len(hottest):
        lines.append("none: no edge exceeds its adjusted capacity")
    lines.append("")

    lines.append("NETS THROUGH THE %d WORST EDGES" % len(worst))
    lines.append("Nets are named after the net ahead of their buffers. The count after a name is the number of these")
    lines.append("edges that it crosses.")
    lines.append("")
    lines.append("%-26s %6s %8s  %s" % ("kind", "nets", "sources", "most frequent sources"))
    for kind, title in KINDS.items():
        members = [net for net in through if net["kind"] == kind]
        names = ", ".join("%s (%d)" % (name, count) for name, count in
                          sorted(by_kind[kind].items(), key=lambda item: (-item[1], item[0]))[:NAMES_SHOWN])
        lines.append("%-26s %6d %8d  %s" % (title, len(members), len(by_kind[kind]), names or "-"))
    lines.append("%-26s %6d %8d" % ("total", len(through), sum(len(sources) for sources in by_kind.values())))

    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")

    # MAP
    # The worst layer's wires over adjusted capacity, in thousandths, and -1 where every layer is
    # blocked. Blocks of gcells are merged by their worst value, to keep the picture readable.
    merge = arguments.merge
    rows, columns = -(-shape[0] // merge), -(-shape[1] // merge)
    padded = np.full((rows * merge, columns * merge), -1.0)
    padded[:shape[0], :shape[1]] = np.minimum(ratio, 9.99)
    merged = padded.reshape(rows, merge, columns, merge).max(axis=(1, 3))
    with open(arguments.map, "w") as file:
        file.write("# generated by flow/congestion_figures.py from %s\n" % arguments.grid)
        file.write("merge %d\n" % merge)
        file.write("x %s\n" % " ".join(str(value) for value in grid["x"][::merge]))
        file.write("y %s\n" % " ".join(str(value) for value in grid["y"][::merge]))
        for row in range(rows):
            values = np.where(merged[row] < 0, -1, np.round(merged[row] * 1000)).astype(int)
            file.write("ratio %d %s\n" % (row, " ".join(str(value) for value in values)))

    print("\n".join(lines[3:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
