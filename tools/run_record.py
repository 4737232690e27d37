#!/usr/bin/env python3
"""Run record: placement picture and report excerpts of one place-and-route run"""
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

# unit of a cell, from the first level of its hierarchical name
UNITS = [
    ("channel", (230, 159, 0)),
    ("correct", (240, 228, 66)),
    ("search", (0, 114, 178)),
    ("grid", (0, 158, 115)),
    ("ethernet", (204, 121, 167)),
    ("eth", (204, 121, 167)),
    ("capture", (213, 94, 0)),
    ("pps_timebase", (86, 180, 233)),
]
OTHER = (128, 128, 128)
EMPTY = (250, 250, 250)
SCALE = 4
BLOCK = 6
# logic tiles of the device, eight logic sites each
TILEGRID = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"


def unit_colour(name):
    head = name.split(".")[0]
    for prefix, colour in UNITS:
        if head.startswith(prefix):
            return prefix, colour
    return "other", OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def logic_tiles(tilegrid):
    """(x, y) of every logic tile, in nextpnr's coordinates (column, row)"""
    try:
        with open(tilegrid) as handle:
            names = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"run record: cannot read the tile grid {tilegrid}: {error}")
    tiles = set()
    for name in names:
        match = re.match(r"R(\d+)C(\d+):PLC2$", name)
        if match:
            tiles.add((int(match.group(2)), int(match.group(1))))
    if not tiles:
        sys.exit(f"run record: no logic tile in {tilegrid}")
    return tiles


def placement(routed, picture, tilegrid):
    print(f"run record: reading {routed}")
    with open(routed) as handle:
        design = json.load(handle)
    cells = next(iter(design["modules"].values()))["cells"]

    # count placed cells of each unit per tile
    tiles = {}
    counts = {}
    rams = {}
    blocks = {}
    width = height = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        unit, colour = unit_colour(name)
        counts[unit] = counts.get(unit, 0) + 1
        if cell["type"] == "DP16KD" and not name.startswith("grid.g_raster["):
            owner = re.sub(r"\[\d+\]", "[]", ".".join(name.split(".")[:2]))
            rams.setdefault(owner, []).append((y, x))
        if cell["type"] == "TRELLIS_COMB":
            blocks[(x // BLOCK, y // BLOCK)] = blocks.get((x // BLOCK, y // BLOCK), 0) + 1
        tile = tiles.setdefault((x, y), {})
        tile[colour] = tile.get(colour, 0) + (8 if cell["type"] in ("DP16KD", "MULT18X18D") else 1)
    if not tiles:
        sys.exit("run record: no placed cells found")

    # paint each tile in the colour of its main unit
    pixels = [[EMPTY] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), tile in tiles.items():
        colour = max(tile.items(), key=lambda item: item[1])[0]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(picture, width * SCALE, height * SCALE, pixels)
    print(f"run record: wrote {picture} ({width} x {height} tiles)")
    return counts, rams, occupancy_lines(blocks, logic_tiles(tilegrid), width, height)


def occupancy_lines(blocks, logic, width, height):
    """Used logic sites of each block against the logic sites it has. Block
    RAM, multiplier and I/O rows hold none, so a block that spans one has
    fewer than eight per tile."""
    sites = {}
    for x, y in logic:
        sites[(x // BLOCK, y // BLOCK)] = sites.get((x // BLOCK, y // BLOCK), 0) + 8
    stray = sorted(block for block in blocks if block not in sites)
    if stray:
        sys.exit(f"run record: logic cells placed in blocks without logic tiles: {stray[:3]}")
    lines = [f"Logic sites used per {BLOCK} by {BLOCK} tile block, percent of its logic sites "
             f"(columns X0, X{BLOCK}, ...; '   -' holds none)"]
    for row in range((height + BLOCK - 1) // BLOCK):
        cells = []
        for column in range((width + BLOCK - 1) // BLOCK):
            available = sites.get((column, row), 0)
            cells.append(f"{blocks.get((column, row), 0) * 100 // available:4d}" if available else "   -")
        lines.append(f"  Y{row * BLOCK:<3d}" + "".join(cells))
    full = sum(1 for block, count in blocks.items() if count >= 0.9 * sites[block])
    lines.append(f"  blocks at 90% or more: {full}")
    return lines


def ram_lines(rams):
    lines = ["Block RAMs outside the grid tiles (row: columns)"]
    for owner, sites in sorted(rams.items()):
        rows = {}
        for y, x in sorted(sites):
            rows.setdefault(y, []).append(x)
        where = ", ".join(f"Y{y}: X{min(xs)}-X{max(xs)} ({len(xs)})" for y, xs in sorted(rows.items()))
        lines.append(f"  {owner:36s} {len(sites):3d}  {where}")
    return lines


def excerpt(log, lines_per_path):
    text = Path(log).read_text(errors="replace").splitlines()
    out = []

    # utilisation of the packed design
    starts = [i for i, line in enumerate(text) if line.startswith("Info: Device utilisation:")]
    if not starts:
        sys.exit(f"run record: no utilisation block in {log}")
    block = []
    for line in text[starts[-1] + 1:]:
        if not line.strip() or not line.startswith("Info:"):
            break
        if re.search(r"(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL):", line):
            block.append(line)
    out += ["Utilisation"] + block + [""]

    # final clock report
    clocks = [line for line in text if "Max frequency for clock" in line]
    if not clocks:
        sys.exit(f"run record: no clock report in {log}")
    count = len({re.search(r"'([^']+)'", line).group(1) for line in clocks})
    out += ["Clocks"] + clocks[-count:] + [""]

    # the last critical path of each clock, without the source references
    for index, line in enumerate(text):
        if "Critical path report for clock" not in line:
            continue
        if index < len(text) - 1 and any("Critical path report for clock" in later and later == line
                                         for later in text[index + 1:]):
            continue
        path = [line]
        for step in text[index + 2:]:
            if not step.startswith("Info:") or "Critical path report" in step or "Max frequency" in step:
                break
            if re.match(r"Info:\s+(clk-to-q|routing|logic|setup)\s", step):
                path.append(step)
        if len(path) > lines_per_path:
            path = path[:3] + ["Info:   ..."] + path[-(lines_per_path - 4):]
        out += path + [""]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--out", required=True, help="run folder under runs/")
    parser.add_argument("--lines", type=int, default=16)
    parser.add_argument("--tilegrid", default=TILEGRID, help="the device's tile grid in the Trellis database")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = excerpt(args.log, args.lines)
    if args.routed:
        counts, rams, occupancy = placement(args.routed, out / "placement.png", args.tilegrid)
        lines += ["Placed cells per unit"] + [f"  {unit:14s} {count}" for unit, count in sorted(counts.items())]
        lines += [""] + ram_lines(rams) + [""] + occupancy
    (out / "excerpt.txt").write_text("\n".join(lines) + "\n")
    print(f"run record: wrote {out / 'excerpt.txt'}")


if __name__ == "__main__":
    main()
