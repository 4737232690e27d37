# Scanner floorplan
import re
from collections import Counter, defaultdict

fabric = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
logic = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# Region rectangles in tiles (x0, y0, x1, y1), inner ones first. A logic
# site belongs to the first rectangle that holds it, and every site left
# over forms the region "outside" for the cells of all other units.
rectangles = {
    "ethernet_sync": (98, 70, 111, 79),
    "timebase": (12, 36, 27, 51),
}
units = {"pps_timebase.": "timebase", "snap.retune_sync.": "timebase", "reset_ref.": "timebase",
         "reset_rx.": "ethernet_sync"}

# Hold the clk_ref reset synchronizer near the loads of rst_ref, most of
# them west of X64, because router1 stalls on that net's arcs when the
# driver sits at the clk_ref25 pin in the east. Its last stage is named
# after the net, so it is claimed through the net's driver.
net_drivers = {"rst_ref": "timebase"}

# The Ethernet side has no rectangle of its own. The static placer spread
# other cells into one, legalisation then moved them to the nearest sites
# outside, and the band of full tiles along its edge took the router two
# hours. Only the synchronizers between the RGMII receive clock and clk_eth
# are held, beside the receive pins. The other crossings of the Ethernet
# side meet their logic wherever the placer puts it: held at the pins, the
# readback FIFO's write pointer crossed the die to its reader (0.020 ns
# short of clk_eth on seed 2 of f746140).
receive_side = ("receive.",)

# The grid tiles' block RAM groups leave the rows at the lower right to the
# Ethernet side's and the channelizer's block RAMs.
ram_reserve = (76, 56, 124, 93)
synchronizer = re.compile(r"\.(meta|settle)(_TRELLIS_FF_Q(_\d+)?)?$")

# Largest share of the sites of one region that its cells may need, and of
# its tiles that its flip-flops may need. Strict legalisation did not finish
# on five of eight seeds with a region's flip-flops at 74% of its tiles.
fill_limit = 0.85
tile_limit = 0.70

# Each grid tile keeps its seven block RAMs on seven neighbouring sites of
# one block RAM row, taken left to right and row by row, and skipping the
# sites of ram_reserve. Spread over a whole row, a tile's
# read-modify-write paths crossed the die. The tile's block RAMs are bound
# to their sites here, in name order, because the static placer legalises
# block RAMs only once their overlap falls below 15%, and with 186 of 208
# sites in use it held near 18% on half of the seeds. Every other block
# RAM is placed by the placer on any site outside these groups.
tile_ram = re.compile(r"^grid\.g_raster\[(\d+)\]\.")
tile_rams = 7


# The retune pulse's output gate is named after its synchronizer but
# feeds the snapshot's retune flag. Claimed for the timebase, it pulled
# that flag into the timebase region, and the snapshot's write strobe then
# crossed the die to it (7.1 ns, the only failing clk_dp path of two seeds).
flops_only = ("snap.retune_sync.",)


def claimed_region(name, kind):
    if name in driver_regions:
        return driver_regions[name]
    if kind != "TRELLIS_FF" and name.startswith(flops_only):
        return None
    for prefix, region in units.items():
        if name.startswith(prefix):
            return region
    if name.startswith(receive_side) and kind == "TRELLIS_FF" and synchronizer.search(name):
        return "ethernet_sync"
    return None


# Rebuild the packer's clusters from the packed netlist. The Python API has
# no cluster information, and a cluster whose cells are sent to different
# regions can never be placed, so strict legalisation searches for ever.
parent = {}


def root(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def join(first, second):
    first, second = root(first), root(second)
    if first != second:
        parent[second] = first


# Look up the cells claimed through the nets they drive. Only a flip-flop
# driving the net from Q is taken, because a LUT claimed here would pull the
# flip-flop of its slice, of any unit, into the region.
driver_regions = {}
for net_name, region in net_drivers.items():
    try:
        driver = ctx.nets[net_name].driver
    except KeyError:
        raise RuntimeError("floorplan: net %s not found" % net_name) from None
    if driver.cell is None:
        raise RuntimeError("floorplan: net %s has no driver" % net_name)
    if str(driver.cell.type) != "TRELLIS_FF" or str(driver.port) != "Q":
        raise RuntimeError("floorplan: net %s is driven by %s of %s, not by a flip-flop" %
                           (net_name, driver.port, driver.cell.type))
    driver_regions[str(driver.cell.name)] = region

kinds = {}
for name, cell in ctx.cells:
    parent[name] = name
    kinds[name] = str(cell.type)

# join cells tied by dedicated slice wiring (LUT to its flip-flop, carry
# chain, wide-function multiplexers)
links = {"TRELLIS_FF": {"DI": "F"},
         "TRELLIS_COMB": {"FCI": "FCO", "FXA": "OFX", "FXB": "OFX", "F1": "F"}}
for name, cell in ctx.cells:
    wanted = links.get(kinds[name])
    if not wanted:
        continue
    for port_name, info in cell.ports:
        source = wanted.get(str(port_name))
        if source is None or info.net is None:
            continue
        driver = info.net.driver
        if driver.cell is not None and str(driver.port) == source:
            join(str(driver.cell.name), name)

# join the cells of each LUT RAM, which the packer names after the RAM
lut_ram = re.compile(r"^(.*)\$(DPRAM_COMB\d|RAMW_BLOCK\d|RAMW_SLICE)$")
for name in kinds:
    match = lut_ram.match(name)
    if match and match.group(1) + "$DPRAM_COMB0" in kinds:
        join(match.group(1) + "$DPRAM_COMB0", name)

clusters = defaultdict(list)
for name, kind in kinds.items():
    if kind in fabric:
        clusters[root(name)].append(name)

# Give each cluster one region. Its flip-flops decide, because they hold the
# state of the unit that owns it, while a LUT is often named after a net of
# the unit that drives it (the command engine's write into the timebase's
# seconds register is one such pair). Other block RAMs stay free.
order = list(rectangles) + ["outside"]
assignment = {}
split = Counter()
for members in clusters.values():
    if len(members) == 1 and kinds[members[0]] == "DP16KD":
        match = tile_ram.match(members[0])
        assignment[members[0]] = "ram_tile%s" % match.group(1) if match else "ram_other"
        continue
    claims = [(claimed_region(name, kinds[name]), kinds[name]) for name in members]
    registers = [region for region, kind in claims if region and kind == "TRELLIS_FF"]
    named = registers or [region for region, kind in claims if region]
    if named:
        region = min(named, key=order.index)
        if len(set(region for region, kind in claims if region)) > 1:
            split[region] += 1
    elif any(kinds[name] in logic for name in members):
        region = "outside"
    else:
        continue
    for name in members:
        assignment[name] = region

# Split the logic sites between the regions. Every logic cell is held in
# one region and no region shares sites with another, because strict
# legalisation never rips up a cell of a cluster: a region open to other
# units fills with their clusters before its own cells are placed.
ram_sites = defaultdict(list)
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        location = ctx.getBelLocation(bel)
        x0, y0, x1, y1 = ram_reserve
        if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
            ram_sites[location.y].append((location.x, location.z))
ram_groups = []
for row in sorted(ram_sites):
    row_sites = sorted(ram_sites[row])
    for first in range(0, len(row_sites) - tile_rams + 1, tile_rams):
        ram_groups.append({(x, row, z) for x, z in row_sites[first:first + tile_rams]})
tile_count = len({region for region in assignment.values() if region.startswith("ram_tile")})
if tile_count > len(ram_groups):
    raise RuntimeError("floorplan: %d grid tiles but %d block RAM groups" % (tile_count, len(ram_groups)))
ram_group = {}
for tile in range(tile_count):
    for site in ram_groups[tile]:
        ram_group[site] = "ram_tile%d" % tile
ram_bels = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ram_bels[(location.x, location.y, location.z)] = bel
for tile in range(tile_count):
    members = sorted(name for name, region in assignment.items() if region == "ram_tile%d" % tile)
    if len(members) > tile_rams:
        raise RuntimeError("floorplan: grid tile %d has %d block RAMs for %d sites" % (tile, len(members), tile_rams))
    for name, site in zip(members, sorted(ram_groups[tile])):
        ctx.bindBel(ram_bels[site], ctx.cells[name], STRENGTH_USER)

regions = list(rectangles) + ["outside", "ram_other"] + ["ram_tile%d" % tile for tile in range(tile_count)]
for region in regions:
    ctx.createRectangularRegion(region, 0, 0, -1, -1)
sites = defaultdict(Counter)
tiles = defaultdict(set)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in fabric:
        continue
    location = ctx.getBelLocation(bel)
    if kind == "DP16KD":
        region = ram_group.get((location.x, location.y, location.z), "ram_other")
        ctx.addBelToRegion(region, bel)
        sites[region][kind] += 1
        continue
    region = "outside" if kind in logic else None
    for name, (x0, y0, x1, y1) in rectangles.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            region = name
            break
    if region is None:
        continue
    ctx.addBelToRegion(region, bel)
    sites[region][kind] += 1
    if kind == "TRELLIS_FF":
        tiles[region].add((location.x, location.y))

# constrain the cells
demand = defaultdict(Counter)
control_sets = defaultdict(Counter)
signals = {}
for name, cell in ctx.cells:
    region = assignment.get(name)
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    demand[region][kinds[name]] += 1
    if kinds[name] == "TRELLIS_FF":
        for port_name, info in cell.ports:
            if str(port_name) in ("CLK", "LSR") and info.net is not None:
                signals[str(port_name)] = str(info.net.name)
        for key, value in cell.params:
            if str(key) in ("CLKMUX", "LSRMUX", "SRMODE"):
                signals[str(key)] = str(value)
        control_sets[region][tuple(sorted(signals.items()))] += 1
        signals.clear()

# Report the fill of every region and stop on an overfull one. All the
# flip-flops of one tile share a clock and a set/reset net, so each
# control set needs tiles of its own.
faults = []


def report(region, what, needed, available):
    fill = needed / max(available, 1)
    print("floorplan: region %-13s %-12s %6d of %6d (%3.0f%%)" % (region, what, needed, available, 100 * fill))
    limit = 1.0 if region.startswith("ram_") else tile_limit if what == "FF tiles" else fill_limit
    if fill > limit:
        faults.append("%s %s over %.0f%%" % (region, what, 100 * limit))


# A region, prefix or net that claims nothing names a unit that no longer
# exists.
for region in rectangles:
    if not demand[region]:
        faults.append("%s claims no cell" % region)
for prefix, region in units.items():
    if not any(name.startswith(prefix) and assignment.get(name) == region for name in kinds):
        faults.append("prefix %s claims no cell" % prefix)

for region in regions:
    for kind in fabric:
        if demand[region][kind]:
            report(region, kind, demand[region][kind], sites[region][kind])
    if control_sets[region]:
        needed = sum((count + 7) // 8 for count in control_sets[region].values())
        report(region, "FF tiles", needed, len(tiles[region]))
for region, count in sorted(split.items()):
    print("floorplan: %d clusters named in several regions kept whole in region %s" % (count, region))
if faults:
    raise RuntimeError("floorplan: %s" % ", ".join(faults))
