#!/usr/bin/env python3
"""Routing demand map of a placed or routed design"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

from run_record import TILEGRID, logic_tiles, write_png

# Crossing-count factor of a net's half-perimeter wirelength for 1 to 50
# pins, from VPR's placement cost, so that RUDY does not undercount
# multi-pin nets. Above 50 pins the table is extended linearly.
CROSSING = [1.0, 1.0, 1.0, 1.0828, 1.1536, 1.2206, 1.2823, 1.3385, 1.3991, 1.4493, 1.4974, 1.5455, 1.5937, 1.6418,
            1.6899, 1.7304, 1.7709, 1.8114, 1.8519, 1.8924, 1.9288, 1.9652, 2.0015, 2.0379, 2.0743, 2.1061, 2.1379,
            2.1698, 2.2016, 2.2334, 2.2646, 2.2958, 2.3271, 2.3583, 2.3895, 2.4187, 2.4479, 2.4772, 2.5064, 2.5356,
            2.5610, 2.5864, 2.6117, 2.6371, 2.6625, 2.6887, 2.7148, 2.7410, 2.7671, 2.7933]

# Sink ports fed by dedicated slice wiring (carry chain, LUT into its own
# flip-flop, wide multiplexers, LUT RAM write port), which use no general
# routing.
DEDICATED = re.compile(r"^(FCI|DI|FXA|FXB|WD\d?|WAD\d|WRE|WCK)$")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
GLOBAL_WIRE = re.compile(r"/(G_|R_HPBX|L_HPBX|[A-Z]*PCLK)")

HOT = (200, 30, 30)
SINK = (40, 40, 40)
DRIVER = (0, 90, 230)
COLD = (255, 255, 255)
NO_LOGIC = (225, 225, 235)
SCALE = 4


def crossing(pins):
    if pins <= 50:
        return CROSSING[pins - 1]
    return CROSSING[-1] + 0.02616 * (pins - 50)


def unit_of(name):
    if name.startswith("$"):
        return "(packer)"
    return ".".join(name.split(".")[:2])


def load(path):
    print(f"congestion map: reading {path}")
    try:
        with open(path) as handle:
            design = json.load(handle)
        module = next(iter(design["modules"].values()))
        return module["cells"], module["netnames"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"congestion map: cannot read a design from {path}: {error}")


def apply_sites(cells, path):
    """Take the sites written by flow/write_sites.py over those of the design."""
    try:
        sites = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"congestion map: cannot read sites from {path}: {error}")
    unknown = [name for name in sites if name not in cells]
    if unknown:
        sys.exit(f"congestion map: {len(unknown)} cells of {path} are not in the design, for example {unknown[0]}")
    moved = 0
    for name, site in sites.items():
        attributes = cells[name].setdefault("attributes", {})
        if attributes.get("NEXTPNR_BEL") != site:
            attributes["NEXTPNR_BEL"] = site
            moved += 1
    print(f"congestion map: {moved} of {len(sites)} cells take another site from {path}")


def placement(cells):
    """Tile of every cell; stops when any fabric cell has no site."""
    where = {}
    unplaced = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel) if bel else None
        if match:
            where[name] = (int(match.group(1)), int(match.group(2)))
        elif cell["type"] in LOGIC + ("DP16KD", "MULT18X18D"):
            unplaced.append(name)
    if not where:
        sys.exit("congestion map: no cell has a placement (NEXTPNR_BEL); write the design after placement")
    if unplaced:
        sys.exit(f"congestion map: {len(unplaced)} fabric cells are not placed, for example {unplaced[0]}")
    return where


def connectivity(cells, netnames, where):
    """Pins of every net in general routing, with its name and whether it is global."""
    driver = {}
    sinks = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))

    # name each bit after the routed name when there is one
    names = {}
    routing = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, str):
                continue
            route = net.get("attributes", {}).get("ROUTING")
            if route is not None and len(net["bits"]) == 1:
                names[bit] = name
                routing[bit] = route
            elif bit not in names:
                names[bit] = name

    nets = []
    for bit, (cell, port) in driver.items():
        users = [(sink, pin) for sink, pin in sinks.get(bit, []) if not DEDICATED.match(pin) and sink in where]
        if not users or cell not in where:
            continue
        route = routing.get(bit, "")
        is_global = cells[cell]["type"] == "DCCA" or bool(GLOBAL_WIRE.search(route))
        nets.append({"name": names.get(bit, f"bit {bit}"), "driver": cell, "port": port, "users": users,
                     "global": is_global, "routing": route})
    return nets


def spanning_edges(points):
    """Edges of a Manhattan minimum spanning tree (Prim) over distinct tiles."""
    count = len(points)
    best = np.abs(points - points[0]).sum(axis=1)
    parent = np.zeros(count, dtype=int)
    done = np.zeros(count, dtype=bool)
    done[0] = True
    best[0] = np.iinfo(best.dtype).max
    edges = []
    for _ in range(count - 1):
        chosen = int(np.argmin(best))
        edges.append((parent[chosen], chosen))
        done[chosen] = True
        distance = np.abs(points - points[chosen]).sum(axis=1)
        closer = (distance < best) & ~done
        best[closer] = distance[closer]
        parent[closer] = chosen
        best[chosen] = np.iinfo(best.dtype).max
    return edges


def demand_rectangles(nets, where, fanout_limit):
    """RUDY rectangles (x0, y0, x1, y1, wire per tile, net index).

    A net up to fanout_limit sinks spreads its crossing-weighted
    half-perimeter over its bounding box. A larger net is cut into the
    edges of a spanning tree over its tiles, because its bounding box
    often covers half the die while its wire stays near its sinks."""
    rows = []
    for index, net in enumerate(nets):
        if net["global"]:
            continue
        tiles = {where[net["driver"]]} | {where[cell] for cell, _ in net["users"]}
        if len(net["users"]) <= fanout_limit or len(tiles) < 3:
            xs = [x for x, _ in tiles]
            ys = [y for _, y in tiles]
            width = max(xs) - min(xs) + 1
            height = max(ys) - min(ys) + 1
            weight = crossing(len(net["users"]) + 1) * (width + height) / (width * height)
            rows.append((min(xs), min(ys), max(xs), max(ys), weight, index))
            continue
        points = np.array(sorted(tiles))
        for first, second in spanning_edges(points):
            (xa, ya), (xb, yb) = points[first], points[second]
            width = abs(xa - xb) + 1
            height = abs(ya - yb) + 1
            rows.append((min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb), (width + height) / (width * height),
                         index))
    return np.array(rows, dtype=float)


def spread(rectangles, width, height):
    grid = np.zeros((height + 1, width + 1))
    x0, y0, x1, y1 = (rectangles[:, column].astype(int) for column in range(4))
    value = rectangles[:, 4]
    np.add.at(grid, (y0, x0), value)
    np.add.at(grid, (y0, x1 + 1), -value)
    np.add.at(grid, (y1 + 1, x0), -value)
    np.add.at(grid, (y1 + 1, x1 + 1), value)
    return grid.cumsum(axis=0).cumsum(axis=1)[:height, :width]


def routed_pips(nets, width, height):
    """Pips of general routing per tile, and per net and tile, from a routed design."""
    grid = np.zeros((height, width))
    per_net = defaultdict(Counter)
    for index, net in enumerate(nets):
        if net["global"] or not net["routing"]:
            continue
        fields = net["routing"].split(";")
        for pip in fields[1::3]:
            match = BEL.match(pip)
            if match:
                x, y = int(match.group(1)), int(match.group(2))
                if x < width and y < height:
                    grid[y, x] += 1
                    per_net[index][(x, y)] += 1
    return grid, per_net


def block_sum(grid, block):
    height, width = grid.shape
    rows, columns = -(-height // block), -(-width // block)
    padded = np.zeros((rows * block, columns * block))
    padded[:height, :width] = grid
    return padded.reshape(rows, block, columns, block).sum(axis=(1, 3))


def ranks(values):
    order = values.argsort()
    result = np.empty(len(values))
    result[order] = np.arange(len(values))
    return result


def picture(path, panels, logic_mask, scale, marks=None):
    """Tiles shaded white to red from a floor to a top value, one panel per
    map, with the sinks and the driver of marked nets drawn over them."""
    height, width = logic_mask.shape
    gap = 4
    total = len(panels) * width * SCALE + (len(panels) - 1) * gap
    pixels = [[COLD] * total for _ in range(height * SCALE)]
    for number, (grid, (floor, top)) in enumerate(zip(panels, scale)):
        left = number * (width * SCALE + gap)
        for y in range(height):
            for x in range(width):
                level = min(max(grid[y, x] - floor, 0.0) / (top - floor), 1.0)
                colour = tuple(int(c + (h - c) * level) for c, h in zip(COLD, HOT))
                if not logic_mask[y, x] and grid[y, x] == 0:
                    colour = NO_LOGIC
                for dy in range(SCALE):
                    row = pixels[y * SCALE + dy]
                    for dx in range(SCALE):
                        row[left + x * SCALE + dx] = colour

        # draw the marked nets, the driver as a larger square
        for sinks, driver in marks or []:
            for x, y in sinks:
                for dy in range(1, SCALE - 1):
                    for dx in range(1, SCALE - 1):
                        pixels[y * SCALE + dy][left + x * SCALE + dx] = SINK
            x, y = driver
            for py in range(max(0, (y - 1) * SCALE), min(height, y + 2) * SCALE):
                for px in range(max(0, (x - 1) * SCALE), min(width, x + 2) * SCALE):
                    pixels[py][left + px] = DRIVER
    write_png(path, total, height * SCALE, pixels)
    print(f"congestion map: wrote {path}")


def analyse(args):
    cells, netnames = load(args.design)
    if args.sites:
        apply_sites(cells, args.sites)
    where = placement(cells)
    width = max(x for x, _ in where.values()) + 1
    height = max(y for _, y in where.values()) + 1
    print(f"congestion map: {len(where)} placed cells on {width} x {height} tiles")

    nets = connectivity(cells, netnames, where)
    # count a design as routed when most fabric nets carry pips; a placed one
    # holds the source wires of a few nets only
    with_pips = sum(1 for net in nets if not net["global"] and "->" in net["routing"])
    routed = with_pips > len(nets) // 2
    globals_ = [net for net in nets if net["global"]]
    print(f"congestion map: {len(nets)} nets in fabric routing, {len(globals_)} global, "
          f"{'routed' if routed else 'placed only'}")

    # estimate the demand
    rectangles = demand_rectangles(nets, where, args.fanout)
    estimate = spread(rectangles, width, height)
    print(f"congestion map: {len(rectangles)} demand rectangles spread")

    # logic fill and the tiles that can hold logic
    logic_mask = np.zeros((height, width), dtype=bool)
    for x, y in logic_tiles(args.tilegrid):
        if x < width and y < height:
            logic_mask[y, x] = True
    luts = np.zeros((height, width))
    flops = np.zeros((height, width))
    units = defaultdict(Counter)
    block = args.block
    for name, (x, y) in where.items():
        kind = cells[name]["type"]
        if kind == "TRELLIS_COMB":
            luts[y, x] += 1
        elif kind == "TRELLIS_FF":
            flops[y, x] += 1
        if kind in LOGIC:
            units[(x // block, y // block)][unit_of(name)] += 1

    # total demand per block over its tiles
    sites = block_sum(logic_mask.astype(float), block) * 8
    tiles = block_sum(np.ones((height, width)), block)
    demand = block_sum(estimate, block) / tiles
    lut_fill = np.divide(block_sum(luts, block), sites, out=np.zeros_like(sites), where=sites > 0)
    flop_fill = np.divide(block_sum(flops, block), sites, out=np.zeros_like(sites), where=sites > 0)

    real = per_net_real = None
    if routed:
        real, per_net_real = routed_pips(nets, width, height)
        real_block = block_sum(real, block) / tiles
        mask = sites.ravel() > 0
        first, second = demand.ravel()[mask], real_block.ravel()[mask]
        pearson = np.corrcoef(first, second)[0, 1]
        spearman = np.corrcoef(ranks(first), ranks(second))[0, 1]
        top = max(1, len(first) // 10)
        common = len(set(np.argsort(first)[-top:]) & set(np.argsort(second)[-top:]))
        print(f"congestion map: estimate against routed pips per {block} x {block} block: "
              f"Pearson {pearson:.3f}, Spearman {spearman:.3f}, {common} of the hottest {top} blocks in common")

    # hottest blocks with their units and nets
    order = np.argsort(demand.ravel())[::-1]
    lines = []
    hot = []
    for flat in order[:args.top]:
        row, column = divmod(int(flat), demand.shape[1])
        x0, y0 = column * block, row * block
        x1, y1 = min(x0 + block, width) - 1, min(y0 + block, height) - 1
        inside = ((rectangles[:, 0] <= x1) & (rectangles[:, 2] >= x0)
                  & (rectangles[:, 1] <= y1) & (rectangles[:, 3] >= y0))
        chosen = rectangles[inside]
        overlap = ((np.minimum(chosen[:, 2], x1) - np.maximum(chosen[:, 0], x0) + 1)
                   * (np.minimum(chosen[:, 3], y1) - np.maximum(chosen[:, 1], y0) + 1) * chosen[:, 4])
        shares = defaultdict(float)
        for index, value in zip(chosen[:, 5].astype(int), overlap):
            shares[index] += value
        total = block_sum(estimate, block)[row, column]
        loaders = sorted(shares.items(), key=lambda item: -item[1])[:args.nets]
        cell_count = sum(units[(column, row)].values())
        main_units = units[(column, row)].most_common(3)
        entry = {"block": [x0, y0, x1, y1], "demand": round(float(demand[row, column]), 2),
                 "lut_fill": round(float(lut_fill[row, column]), 3),
                 "flop_fill": round(float(flop_fill[row, column]), 3),
                 "units": [[unit, count] for unit, count in main_units],
                 "nets": [[nets[index]["name"], len(nets[index]["users"]), round(value / total, 3)]
                          for index, value in loaders]}
        line = (f"  X{x0}-{x1} Y{y0}-{y1}  demand {demand[row, column]:6.2f}"
                f"  LUT {100 * lut_fill[row, column]:3.0f}%  FF {100 * flop_fill[row, column]:3.0f}%")
        if routed:
            entry["pips"] = round(float(real_block[row, column]), 1)
            line += f"  pips {real_block[row, column]:5.1f}"
        lines.append(line)
        lines.append("    units: " + ", ".join(f"{unit} {100 * count // max(cell_count, 1)}%"
                                             for unit, count in main_units))
        for name, fanout, share in entry["nets"]:
            lines.append(f"    {100 * share:4.1f}%  {name} ({fanout} sinks)")
        hot.append(entry)
    print(f"Hottest {block} x {block} tile blocks (estimated wire per tile)")
    print("\n".join(lines))

    # nets of high fanout in fabric routing, by the summed length of their
    # arcs, because router1 searches every arc from the driver again
    wide = []
    for net in nets:
        if net["global"] or len(net["users"]) <= args.fanout:
            continue
        dx, dy = where[net["driver"]]
        xs = np.array([where[cell][0] for cell, _ in net["users"]])
        ys = np.array([where[cell][1] for cell, _ in net["users"]])
        box = [int(min(xs.min(), dx)), int(min(ys.min(), dy)), int(max(xs.max(), dx)), int(max(ys.max(), dy))]
        area = (box[2] - box[0] + 1) * (box[3] - box[1] + 1) / (width * height)
        arcs = int((np.abs(xs - dx) + np.abs(ys - dy)).sum())
        offset = int(abs(np.median(xs) - dx) + abs(np.median(ys) - dy))
        pins = Counter(pin for _, pin in net["users"]).most_common(2)
        wide.append({"name": net["name"], "sinks": len(net["users"]), "box": box, "area": round(area, 3),
                     "arcs": arcs, "offset": offset, "pins": [pin for pin, _ in pins],
                     "driver": list(where[net["driver"]])})
    wide.sort(key=lambda item: -item["arcs"])
    print(f"Nets over {args.fanout} sinks in fabric routing: {len(wide)}, "
          f"{sum(1 for item in wide if item['area'] >= 0.25)} of them spanning a quarter of the die or more")
    print("  sinks  arc tiles  driver   to median  box")
    for item in wide[:args.top]:
        x0, y0, x1, y1 = item["box"]
        print(f"  {item['sinks']:5d} {item['arcs']:10d}  X{item['driver'][0]}/Y{item['driver'][1]} {item['offset']:5d}  "
              f"X{x0}-{x1} Y{y0}-{y1} ({100 * item['area']:3.0f}%)  {'/'.join(item['pins'])}  {item['name']}")
    print(f"Global nets: {len(globals_)}")
    for net in sorted(globals_, key=lambda net: -len(net["users"])):
        print(f"  {len(net['users']):5d} sinks  {net['name']}")

    # whole-die figures
    active = demand[sites > 0]
    full = int(((lut_fill >= 0.9) & (sites > 0)).sum())
    figures = {"design": str(args.design), "block": block, "max": round(float(active.max()), 2),
               "p90": round(float(np.percentile(active, 90)), 2), "mean": round(float(active.mean()), 2),
               "full_blocks": full, "wide_nets": len(wide),
               "over": {str(level): int((active >= level).sum()) for level in args.levels}}
    print(f"Demand per block: max {figures['max']}, 90th percentile {figures['p90']}, mean {figures['mean']}; "
          f"blocks with LUTs at 90% or more: {full}; blocks at or over "
          + ", ".join(f"{level}: {count}" for level, count in figures["over"].items()))

    if args.png:
        panels = [estimate] + ([real] if routed else [])
        scale = [args.scale or [float(np.percentile(estimate[logic_mask], p)) for p in (25, 99.5)]]
        if routed:
            scale.append(args.pip_scale or [float(np.percentile(real[logic_mask], p)) for p in (25, 99.5)])
        print("congestion map: shading " + ", ".join(f"{floor:.1f} to {top:.1f}" for floor, top in scale))
        marks = []
        for name in args.mark or []:
            found = [net for net in nets if net["name"] == name]
            if not found:
                sys.exit(f"congestion map: no net {name} to mark")
            marks.append(({where[cell] for cell, _ in found[0]["users"]}, where[found[0]["driver"]]))
        picture(args.png, panels, logic_mask, scale, marks)
    if args.summary:
        summary = dict(figures, demand=np.round(demand, 2).tolist(), lut_fill=np.round(lut_fill, 3).tolist(),
                       hot=hot, wide=wide[:50])
        if routed:
            summary["pips"] = np.round(real_block, 1).tolist()
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
        print(f"congestion map: wrote {args.summary}")


def same_placement(first, second, first_sites=None):
    """Cells whose site differs between two designs of one netlist."""
    sites = []
    for path, override in ((first, first_sites), (second, None)):
        cells, _ = load(path)
        if override:
            apply_sites(cells, override)
        sites.append({name: cell.get("attributes", {}).get("NEXTPNR_BEL") for name, cell in cells.items()})
    names = set(sites[0]) | set(sites[1])
    moved = sorted(name for name in names if sites[0].get(name) != sites[1].get(name))
    placed = sum(1 for name in names if sites[0].get(name))
    print(f"congestion map: {placed} placed cells, {len(moved)} on another site or only in one design")
    for name in moved[:10]:
        print(f"  {name}: {sites[0].get(name)} against {sites[1].get(name)}")
    if moved or not placed:
        sys.exit(1)


def compare(paths, level):
    """Side by side figures of several summaries, and the blocks hot on some only."""
    summaries = []
    for path in paths:
        try:
            summaries.append((Path(path).stem, json.loads(Path(path).read_text())))
        except (OSError, ValueError) as error:
            sys.exit(f"congestion map: cannot read summary {path}: {error}")
    print(f"{'design':24s} {'max':>7s} {'p90':>7s} {'mean':>7s} {'>=' + str(level):>7s} {'LUT>=90%':>9s}")
    maps = []
    for name, summary in summaries:
        grid = np.array(summary["demand"])
        maps.append(grid)
        print(f"{name:24s} {summary['max']:7.2f} {summary['p90']:7.2f} {summary['mean']:7.2f} "
              f"{int((grid >= level).sum()):7d} {summary['full_blocks']:9d}")
    block = summaries[0][1]["block"]
    stack = np.array(maps)
    hot = stack >= level
    print(f"Blocks at or over {level} on some designs only (designs in order)")
    for row, column in zip(*np.nonzero(hot.any(axis=0) & ~hot.all(axis=0))):
        marks = "".join("#" if flag else "." for flag in hot[:, row, column])
        values = " ".join(f"{value:6.2f}" for value in stack[:, row, column])
        print(f"  X{column * block:<3d} Y{row * block:<3d} {marks}  {values}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="design JSON written by nextpnr after placement or routing")
    parser.add_argument("--block", type=int, default=6, help="block size in tiles")
    parser.add_argument("--top", type=int, default=12, help="blocks and nets listed")
    parser.add_argument("--nets", type=int, default=6, help="nets listed per block")
    parser.add_argument("--fanout", type=int, default=64, help="sinks above which a net is cut into tree edges")
    parser.add_argument("--levels", type=float, nargs="+", default=[120.0, 140.0, 160.0], help="demand levels counted")
    parser.add_argument("--png")
    parser.add_argument("--scale", type=float, nargs=2, help="estimate shaded white and fully red")
    parser.add_argument("--pip-scale", type=float, nargs=2, help="routed pips per tile shaded white and fully red")
    parser.add_argument("--sites", help="sites of the cells after the pre-route step, from flow/write_sites.py")
    parser.add_argument("--mark", nargs="+", help="nets whose sinks and driver are drawn on the picture")
    parser.add_argument("--summary", help="write the figures as JSON")
    parser.add_argument("--compare", nargs="+", help="summaries to set side by side")
    parser.add_argument("--level", type=float, default=140.0, help="hot level for --compare")
    parser.add_argument("--same-placement", metavar="OTHER", help="check that OTHER has every cell on the same site")
    parser.add_argument("--tilegrid", default=TILEGRID)
    args = parser.parse_args()
    if args.same_placement:
        if not args.design:
            parser.error("--same-placement needs a design")
        same_placement(args.design, args.same_placement, args.sites)
    elif args.compare:
        compare(args.compare, args.level)
    elif args.design:
        analyse(args)
    else:
        parser.error("give a design or --compare")


if __name__ == "__main__":
    main()
