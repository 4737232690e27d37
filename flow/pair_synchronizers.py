# Synchronizer pairing, run on the placed design before routing
#
# nextpnr does not time a clock-domain crossing, so nothing holds the first
# flop of a synchronizer near the second: wirelength alone places it
# between the source in the other clock domain and the second flop, and a
# pair can end up far enough apart to eat the settling time that the
# crossing check allows (a third of the destination period). Two flops in
# neighbouring tiles are not enough: in a congested part of the die one
# such pair took 3.481 ns with the assumed clock skew, against 3.472 ns
# (seed 1 of runs/release-07). This step therefore moves each earlier
# stage into the tile of the stage after it, and leaves every other cell
# where the placer put it. Where that tile is full, `pair` below tries the
# other places in turn. The crossing path into the first flop gets longer,
# and the paths out of a moved later stage by a few tiles; the crossing
# check and the timing report bound both from the route. A pair left in
# two tiles is listed here and judged by the crossing check.
#
# Synchronizer stages are the registers `meta` and `settle` of sync_bits
# and `chain` of reset_sync, which has an asynchronous set. reset_pipe's
# `copy` is a timed pipeline that stays where it is, because its
# asynchronous set comes only while its clock is stopped.
import re
from collections import Counter

stage_name = re.compile(r"^(.*)\.(meta|settle|chain)(_TRELLIS_FF_Q(_\d+)?)?$")
# how far an earlier stage may go to sit beside the later one, and how far
# both stages may go from the later one's place, in tiles
furthest = 4
furthest_pair = 10

ff_sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        ff_sites.setdefault((location.x, location.y), []).append(bel)

stages = {}
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF":
        continue
    match = stage_name.match(name)
    if not match:
        continue
    ports = {}
    for port, info in cell.ports:
        ports[str(port)] = info
    if match.group(2) == "chain" and (ports.get("LSR") is None or ports["LSR"].net is None):
        continue
    stages[name] = (match.group(1), match.group(2))


def pin_net(cell, wanted):
    for port, info in cell.ports:
        if str(port) == wanted and info.net is not None:
            return info.net
    return None


def clock(name):
    net = pin_net(ctx.cells[name], "CLK")
    return None if net is None else str(net.name)


# (earlier, later) stage pairs of one synchronizer bit: a `meta` flop and
# the one flop that it feeds (the `settle` flop, which synthesis may name
# after the net it drives), and each `chain` flop of a reset synchronizer
# and the next one
successor = {}
unpaired = []
for name, (instance, kind) in stages.items():
    if kind == "settle":
        continue
    q = pin_net(ctx.cells[name], "Q")
    if q is None:
        continue
    later = []
    for user in q.users:
        if user.cell is None or str(user.cell.type) != "TRELLIS_FF" or str(user.port) not in ("M", "DI"):
            continue
        other = str(user.cell.name)
        if clock(other) != clock(name):
            continue
        if kind == "chain" and stages.get(other) != (instance, "chain"):
            continue
        later.append(other)
    if len(later) == 1:
        successor[name] = later[0]
    elif kind == "meta":
        unpaired.append("%s feeds %d flops of its clock directly, not one" % (name, len(later)))


def depth(name):
    steps = 0
    while name in successor:
        name = successor[name]
        steps += 1
    return steps


def location(name):
    bel = ctx.cells[name].bel
    where = ctx.getBelLocation(bel)
    return where.x, where.y


def ring(target, reach):
    tx, ty = target
    tiles = [(tx + dx, ty + dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
             if max(abs(dx), abs(dy)) == reach]
    return sorted(tiles, key=lambda t: (abs(t[0] - tx) + abs(t[1] - ty), t))


def try_site(name, bel):
    """Move a cell to a free site; keep it there if the tile stays legal."""
    cell = ctx.cells[name]
    home = cell.bel
    ctx.unbindBel(home)
    ctx.bindBel(bel, cell, STRENGTH_STRONG)
    if ctx.isBelLocationValid(bel, False):
        return home
    ctx.unbindBel(bel)
    ctx.bindBel(home, cell, STRENGTH_STRONG)
    return None


def undo(name, home):
    cell = ctx.cells[name]
    ctx.unbindBel(cell.bel)
    ctx.bindBel(home, cell, STRENGTH_STRONG)


def free_sites(tile, skip):
    return [bel for bel in ff_sites.get(tile, []) if bel != skip and ctx.checkBelAvail(bel)]


# All the flip-flops of a tile share its clock and set/reset signals, so a
# free site is of use only in a tile of the same control set, and in a
# dense part of the die the nearest such site may be an empty tile. The
# earlier stage goes into the later one's tile if it has room. Otherwise
# both go to the nearest tile within `furthest` tiles that takes the two of
# them, unless the later stage is itself paired with a stage after it;
# failing that, the earlier stage goes onto the nearest free site within
# `furthest` tiles, and failing that too, both go to a tile within
# `furthest_pair` tiles. A moved later stage lengthens its timed paths, so
# it moves only as far as it must.
def move_both(earlier, later, reaches):
    target = location(later)
    for reach in reaches:
        for tile in ring(target, reach):
            sites = free_sites(tile, None)
            if len(sites) < 2:
                continue
            for first in sites:
                home = try_site(later, first)
                if home is None:
                    continue
                for second in free_sites(tile, None):
                    if try_site(earlier, second) is not None:
                        return reach
                undo(later, home)
    return None


def pair(earlier, later):
    target = location(later)
    for bel in free_sites(target, ctx.cells[earlier].bel):
        if try_site(earlier, bel) is not None:
            return "beside"
    free_later = later not in successor
    if free_later:
        reach = move_both(earlier, later, range(furthest + 1))
        if reach is not None:
            return reach
    for reach in range(1, furthest + 1):
        for tile in ring(target, reach):
            for bel in free_sites(tile, ctx.cells[earlier].bel):
                if try_site(earlier, bel) is not None:
                    return "near"
    if free_later:
        return move_both(earlier, later, range(furthest + 1, furthest_pair + 1))
    return None


moved = Counter()
kept = 0
missed = []
apart = []
shifted = []
# move the stages nearest the destination first, so that every stage goes
# beside the final place of the one after it
for earlier in sorted(successor, key=lambda name: (depth(name), name)):
    later = successor[earlier]
    ex, ey = location(earlier)
    lx, ly = location(later)
    if (ex, ey) == (lx, ly):
        kept += 1
        continue
    how = pair(earlier, later)
    if how is None:
        missed.append("%s (%d tiles from %s)" % (earlier, abs(ex - lx) + abs(ey - ly), later))
    elif how == "near":
        moved[how] += 1
        nx, ny = location(earlier)
        apart.append("%s (%d tiles from %s)" % (earlier, abs(nx - lx) + abs(ny - ly), later))
    elif how == "beside":
        moved[how] += 1
    else:
        moved["both"] += 1
        shifted.append("%s and %s to a tile %d from the later one's place" % (earlier, later, how))
print("pair_synchronizers: %d synchronizer stage pairs, %d already in one tile, %d moved into the later stage's tile, "
      "%d moved together, %d moved near the later stage, %d left apart"
      % (len(successor), kept, moved["beside"], moved["both"], moved["near"], len(missed)))
for line in shifted:
    print("pair_synchronizers: moved together: %s" % line)
for line in unpaired:
    print("pair_synchronizers: left as placed: %s" % line)
for line in missed:
    print("pair_synchronizers: no tile within %d tiles takes %s" % (furthest_pair, line))
for line in apart:
    print("pair_synchronizers: left in a neighbouring tile: %s" % line)

# A netlist whose synchronizers lost their names would pair nothing.
if not successor:
    raise RuntimeError("pair_synchronizers: no synchronizer stage found")
