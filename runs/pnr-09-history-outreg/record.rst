Route with the channelizer history behind its output register
==============================================================

These runs placed and routed ``1198c9b``: the channelizer history read
through the block RAM's output register and register slices on the echo
reply and the answer, on top of ``85bb9bb`` (``runs/pnr-08-stream-slices``).
Packed, the design needs 47,840 flip-flops (57%) and 57,091 LUTs (68%),
with 186 of 208 block RAMs. Seeds 1 to 4 took the floorplan of ``1198c9b``
(seeds 3 and 4 with the status packets in the Ethernet region of
``7fbfb1d``), seeds 5 and 6 the floorplan of ``7b209d4``, which also holds
the retune synchronizer in the timebase region, and one more seed ran with
the block RAM groups switched off in a copy of ``flow/floorplan.py``.

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_dp (96)
     - clk_eth (125)
     - clk_sram (64)
     - rgmii_rxc (125)
     - adc_clk, clk_ref
     - Crossings
   * - 1, 2
     - stopped in placement
     -
     -
     -
     -
     -
   * - 3, 5
     - routing not finished
     -
     -
     -
     -
     -
   * - 4
     - stopped in placement
     -
     -
     -
     -
     -
   * - 6
     - 101.05
     - 102.56 fail
     - 68.72
     - 151.93
     - 125.50, 69.79
     - 111 of 111
   * - 7, no groups
     - routing not finished
     -
     -
     -
     -
     -

Seed 6 meets every clock but clk_eth on setup (the log holds no hold
analysis), and every crossing of the image passes the routed-delay check
with the assumed 0.6 ns clock-tree skew (``crossings_seed6.txt`` lists the
twelve with the least margin). It is the first route of the complete image
in which clk_dp passes with the grid tiles, the channelizer and the search
engine all in place.

Seeds 1, 2 and 4 stopped making progress in the static placer's spreading,
with the block RAM overlap held near 18 to 20% for 20 minutes or more, as
seed 1 of ``85bb9bb`` did; they were stopped. With the heap placer, tried
on seeds 1 and 2, legalisation failed on a flip-flop of the clk_rx reset
synchronizer (``Unable to find legal placement for cell
'reset_rx.chain_TRELLIS_FF_Q_1'``). Seeds 3, 5 and 7 were still routing when
this record was written. The router of seed 7 had been near its end (250 to
650 arcs) for about 20 minutes with some 470 wires overused.

Causes
------

On seed 6 the worst clk_eth path starts at ``live.start``, a clk_eth
register of the live stream that is not one of the names the Ethernet region
claims, placed at X76/Y55 just outside it, and runs through the live
packet reader into the reset of a header register, 9.75 ns with 7.64 ns of
routing. The worst clk_dp path (9.90 ns) stays inside grid tile 13, from the
scanner's item register through the accumulator's visit logic. The worst
clk_sram path runs from the readback FIFO's pointer synchronizer through the
ring's busy logic to a register at X64/Y25, 14.55 ns against 15.625 ns.

Next
----

- Claim the whole live and grid stream units (``live.``, ``grids.``) for
  the Ethernet region, so their clk_eth registers sit beside their readers.
- Find why the static placer does not converge with the block RAM groups
  on half of the seeds; with 186 of 208 block RAMs in use, taking the
  rankers' 20 result buffers back into LUT RAM would leave the placer more
  room.

``excerpt_seed6.txt`` and ``placement.png`` are from seed 6.
