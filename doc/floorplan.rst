Floorplan
=========

nextpnr runs ``flow/floorplan.py`` before placement, because ``make pnr``
passes it with ``--pre-place``. The script holds the timebase and the
synchronizer flops between the RGMII receive clock and clk_eth in small
regions, puts every other logic cell in a region of its own that covers
the rest of the die, and gives the seven block RAMs of each grid tile seven
neighbouring sites of one block RAM row. The regions split the logic sites
between them, so no two regions share a site. Coordinates are nextpnr
tiles, with X growing to the right and Y growing downwards. The receive
synchronizers' rectangle lies in the lower right quarter of the die,
toward bank 3 (RGMII, MDIO, PHY control and the 25 MHz reference) and
PLL B (``X124/Y94``). The Ethernet side has no region of its own (see The
Ethernet rectangle, removed).

Regions
-------

Each rectangle includes its edge tiles, and a site inside two rectangles
belongs to the inner one. The fill counts the region's cells against its
sites of the same kind, logic cells (``TRELLIS_COMB``) except in
ethernet_sync, which holds flip-flops only. The figures are those of the
netlist of ``777feda`` with this floorplan (``make floorplan-check``).
The tile fill is explained under Fill check.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles
     - Cells
     - Fill
     - Tile fill
     - Purpose
   * - ethernet_sync
     - X98 to X111, Y70 to Y79
     - flip-flops of eth_rx (``receive.``) whose names end in ``meta`` or
       ``settle``, and the clk_rx reset synchronizer (``reset_rx.``), whose
       first two flops were 2.71 ns apart on ``d855e92`` seed 1
     - 59 of 1,008 flip-flops (6%)
     - 10 of 126 (8%)
     - the crossings between clk_rx and clk_eth beside the RGMII receive
       pins
   * - timebase
     - X12 to X27, Y36 to Y51
     - names beginning ``pps_timebase.``, and the snapshot's retune
       toggle synchronizer (``snap.retune_sync.``), whose two flops the
       placer otherwise pulled apart. Its output gate claims no region,
       so it stays with the snapshot's retune flag that it feeds. Also
       the clk_ref reset synchronizer (``reset_ref.`` and the flop that
       drives ``rst_ref``)
     - 979 of 1,920 (51%)
     - 50 of 240 (21%)
     - the flops of each clk_ref to clk_dp handover synchronizer together,
       beside the channelizer's input, and the driver of ``rst_ref`` near
       its loads
   * - outside
     - every other logic site
     - every other logic cell
     - 60,223 of 80,712 (75%)
     - 6,669 of 10,089 (66%)
     - the other units, kept out of the two regions above

Multipliers, I/O cells, PLLs and clock buffers are never constrained.

The clk_ref reset
-----------------

``rst_ref`` loads 1,673 pins, 1,554 of them flip-flop ``LSR`` inputs,
and 1,555 to 1,633 of them lie west of X64 on seeds 1 and 2 of
``777feda`` (the SPI masters, the register file, the deskew training, the
snapshot registers and the timebase). Its synchronizer takes
``power_up``, which sits beside the clk_ref25 input in the lower right,
and the static placer left the synchronizer there. The net then ran 89 to
107 tiles from its driver to the median of its loads. Router1 searches
every arc again from the driver, and in the slow batches of seed 3 it
spent 99% of its search on the arcs of ``rst_ref``
(``runs/pnr-30-congestion``). The script therefore claims the three
flops of ``reset_ref`` for the timebase region. The last of them is named
after the net ``rst_ref``, so it is found as that net's driver. Every
load of ``rst_ref`` is clocked by clk_ref, and ``power_up`` is a clk_ref
register, so nextpnr times the longer nets from ``power_up`` to the chain
and from the chain to the east loads as clk_ref paths. On seeds 1, 3 and
4 with this floorplan clk_ref reaches 71.33 to 76.64 MHz against 25 MHz.

The Ethernet rectangle, removed
-------------------------------

Earlier floorplans held the whole Ethernet side (eth_tx, eth_rx, the
command engine and its stream registers, the live and grid stream units,
the snapshot's readback packets and the dwell status packets) in a
rectangle from X76 to X124 and Y56 to Y93, for short clk_eth and clk_rx
paths to the RGMII pins and PLL B. The rectangle cost routing time. The
static placer spreads every cell without regard to regions, so the cells
of other units that it spreads into the rectangle are moved in
legalisation to the nearest free sites outside, and a band of tiles along
the rectangle's north and west edges filled to 90 to 100% of its logic
sites while the rectangle's own tiles beside that edge stayed nearly
empty. ``make pnr`` routed such a placement in 1.5 to 2 hours on about one
seed in four and did not converge on the others
(``runs/pnr-24-rectangle-edge``). Starting the rectangle at row Y60
instead of Y56 raised the Ethernet side to 74% of its tiles, and strict
legalisation then did not finish on five of eight seeds (see Fill check).
The heap placer, which spreads cells within their regions, placed 25
blocks of 6 by 6 tiles at 90% or more and routed slower still.

Without the rectangle the Ethernet units are placed wherever their paths
pull them. The routes of ``f746140`` converged in 29 and 50 minutes, but
missed clk_eth on handshakes between Ethernet units that were then placed
apart: the report stream's slice beside the report buffer, the answer
register beside the answer buffer, the readback payload, the echo reply
and the command engine's page compare. The report and answer streams now
pass two register stages, so that one can sit at each end, the readback
payload and the echo reply a register slice of their own, and the page
compare is registered. The command engine takes a reset copy of its own,
and the readback packet builder keeps separate slot flags for its fill
and send sides, each told of the other's commit or free through one
register, because a route of main with this floorplan found the engine's
reset and the builder's slot flags crossing between parts placed apart. The
synchronizers of the Ethernet side's other crossings (clk_dp and clk_sram
to clk_eth) are no longer held at the RGMII pins either: held there, the
readback FIFO's write pointer crossed 50 tiles to its reader.

The routes of ``713ea53`` and ``1983cef`` (``runs/pnr-25-open-floorplan``)
showed the same kind of path at every single slice between a source and
``eth_tx``: the slice sat beside one end, and its ready or its data
crossed the die to the other inside one clock (the grid, live and echo
readers, the status output and the readback packets). Each of these
streams now passes two slices, one for each end (*Units and their
boundaries*, section Transmit frame path), and the status output's outer slice takes a reset copy of
its own, because one load of the unit's reset net beside ``eth_tx`` had
kept the net's driver in the east, 94 tiles from its other loads.

Block RAM groups
----------------

The device has four block RAM rows (Y22, Y46, Y70 and Y82) of 52 sites.
Without a constraint the placer spread the seven block RAMs of one grid
tile along a whole row, and the tile's logic followed them, so the
accumulator and ranker paths of one tile crossed the die. The script
therefore cuts the rows into groups of seven neighbouring sites, left to
right and row by row, skipping the sites of ``ram_reserve`` (X76 to X124,
Y56 to Y93, the lower right of the die), and gives tile ``k`` (cells named ``grid.g_raster[k].``) group ``k``. That
gives seven groups each in Y22 and Y46 and four each in Y70 and Y82, 22 in
all, so the second release's 22 tiles fit as well. Every other block RAM,
the Ethernet side's among them, may use any site outside the groups: 68
sites for 46 block RAMs at 20 rasters, and 54 sites at 22. The reserved
sites at the lower right keep room for the Ethernet side's block RAMs near
the RGMII pins; only 28 of the 68 sites (14 at 22 rasters) lie outside
``ram_reserve``, so some channelizer and sample-buffer RAMs sit there as
well. A tile's logic is not constrained; it follows its block RAMs.

The script binds each tile's block RAMs to the sites of its group before
placement, in name order, so the placer treats them as fixed. The static
placer legalises block RAMs and multipliers only once their overlap in
its spreading has fallen below 15%. With 186 of 208 block RAM sites in use,
the overlap held between 18 and 20% on half of the seeds
(``runs/pnr-09-history-outreg``, ``runs/pnr-10-stream-units``) and the
placer never left its spreading. With the 140 tile block RAMs bound, the
placer spreads only the other 46 over the 68 sites left.

How cells are assigned
----------------------

A cell is claimed by a region through the prefix of its name. The packer
names a cell after the net it drives, so a cell can carry the name of a
unit other than the one it belongs to. The packer also ties cells into
clusters that are placed as one piece: a LUT and the flip-flop it feeds, a
carry chain with its feed-in and feed-out cells, the LUTs of a wide
function, and the cells of a LUT RAM. The script rebuilds these clusters
from the packed netlist and gives each cluster exactly one region:

1. the region claimed by the cluster's flip-flops, because they hold the
   state of the unit that owns it,
2. otherwise the region claimed by its other cells,
3. otherwise outside.

Where two regions still compete, the one listed first in ``rectangles``
wins. Every cell of the cluster is then constrained to that region,
including cells that carry no unit name, such as the feed-in cells of a
carry chain.

A cell can also be claimed through the net it drives (``net_drivers``),
which the clk_ref reset synchronizer's last stage needs. The driver must
be a flip-flop driving the net from ``Q``, because a claimed LUT would
pull the flip-flop of its slice, whatever its unit, into the region.

In this netlist no cluster is claimed by two regions. The command
engine's write of the seconds register drives the timebase's seconds flops
(``pps_timebase.reference.seconds``, ``handover_seconds``) through LUTs and
a carry chain that are named after ``commands.registers.seconds_write``;
these clusters are placed in the timebase region, because only the
timebase's flip-flops claim them.

Why the regions must not overlap
--------------------------------

The static placer (``--placer static``) spreads cells without regard to
regions and applies the regions only in strict legalisation. That
legalisation places the largest clusters first, never rips up a cell of a
cluster, and has no limit on its search for a single cell. It therefore
never finishes in two cases:

- a cluster whose cells are constrained to disjoint regions,
- a region whose sites are already held by clusters of cells that may be
  placed elsewhere, whether of another unit or of the region that encloses
  it.

The cluster rule avoids the first case, and the split of the sites
avoids the second. The split also matters after legalisation, because the
annealing refinement moves the cell that it displaces without checking
that cell's region. Cells therefore leave a region that other cells may
enter, while with split sites every swap of logic cells stays inside one
region. The heap placer (``--placer heap``) spreads cells within their
regions, so it copes with the second case and stops with an error in the
first. The runs that found the causes are described in the run record
*Floorplan of the Ethernet side*.

Fill check
----------

The script prints one line per region and site type at the start of the
run, for example::

   floorplan: region outside       TRELLIS_COMB  59876 of  80712 ( 74%)

All flip-flops of one tile share a clock and a set/reset net, so a region
also needs whole tiles for each control set. The ``FF tiles`` line counts
the tiles that the region's flip-flops need at eight to a tile for each
control set, against the tiles of the region. The script stops nextpnr
with an error when a site count is above 85% or the tile count above 70%
of what its region offers (the block RAM regions may fill every site,
because a block RAM is a cluster of its own and needs no control set), so
an overfull floorplan fails within the first minute instead of hanging in
legalisation. The tile limit comes from the netlist of ``00a282a``. With
the Ethernet rectangle from row Y60 its flip-flops needed 1,065 of 1,442
tiles (74%), and strict legalisation was still running after 16 minutes
on seeds 2, 3, 4, 5 and 8, while seeds 1, 6 and 7 placed. At 22 rasters
it stalled on seeds 2 and 3 of three. From row Y56 (1,065 of 1,589 tiles,
67%) seeds 2, 3, 4, 5 and 8 placed. The last line, printed only when there
are any, counts the clusters that were kept whole across two claiming
regions.

Synchronizer pairs after placement
----------------------------------

nextpnr does not time a clock-domain crossing, so wirelength alone places
a synchronizer's first flop, somewhere between its source in the other
domain and the second flop. In the release run of ``d678469`` every routed
seed had pairs far enough apart to fail the crossing check's settling
bound (a third of the destination period): the clk_rx reset synchronizer
on seed 1, two stream-settings bits on seed 2 and the status FIFO's reset
synchronizer on seed 4 (``runs/release-01``). A rectangle
cannot hold every pair together, because the pairs sit wherever their
units do.

``make pnr`` therefore also passes ``flow/pair_synchronizers.py`` with
``--pre-route``. On the placed design it finds every synchronizer stage
(the ``meta`` flop of ``sync_bits`` and the one flop that it feeds, and the
``chain`` flops of ``reset_sync``, which have an asynchronous set). A pair
counts as together only in one tile: two flops in neighbouring tiles
missed the settling bound by 9 ps on seed 1 of ``runs/release-07``, in a
congested part of the die. For each earlier stage outside
the later one's tile, nearest the destination first, the script tries in
turn:

1. a free flip-flop site in the later stage's tile,
2. two free sites in one tile within four tiles of the later stage, for
   both stages, unless the later stage is itself followed by another
   stage,
3. a free site within four tiles of the later stage, nearest first,
4. two free sites in one tile within ten tiles, as in step 2.

Because all the flip-flops of a tile share a clock and a set/reset net, a
free site is of use only in a tile of the same control set. A moved later
stage lengthens its timed paths to the logic it feeds, so it moves only
when the earlier one cannot join it. Every other cell stays where the
placer put it, and each move is kept only if nextpnr finds the tile legal.
The script prints one line with the number of pairs, those already in one
tile and those moved by each step. It lists each pair left in two tiles,
by step 3 or because nothing fitted, and stops nextpnr when it finds no
synchronizer stage at all. The crossing check judges every pair from the
route either way, and bounds the skew between the bits of each Gray
pointer from the routed delays after the moves.

Changing the floorplan
----------------------

Rectangles are listed innermost first in ``rectangles``, and prefixes are
mapped to regions in ``units``. To give another unit a region, add both.
Note that a new region takes its sites away from every other unit, so
check the outside lines of the fill report as well. The script stops
nextpnr when a rectangle or a prefix claims no cell, which catches a
renamed unit, and when a net of ``net_drivers`` is missing or is not
driven by a flip-flop. ``make floorplan-check`` applies the script to the
packed netlist without placing it and prints the fill, and ``make
floorplan-selftest`` (in CI) shows that each of these faults stops
nextpnr.
After a change, run ``make pnr-seeds`` (four seeds, because legalisation
has passed on one seed and stalled on five others of the same floorplan)
and check in each ``pnr.log`` that the ``Strict legalising`` line of the
logic cells is followed by ``HPWL after legalise`` within a few minutes.
Then run ``make crossings`` on every routed seed.
