Eight seeds of the framer fix
=============================

``7b1afe7`` (group registers of the broadcast tree kept, the receive
FIFO's free pointer decoded in two steps, the dwell-status pop without
the reset and the framer's group select registered) was placed and routed
on seeds 1 to 8 side by side, the only place-and-route runs on the machine
for most of the time. It was meant to find a committed seed for the
release. None of the routed seeds meets every clock, so no release was
started.

Before it, seed 1 of ``a2c4de8`` routed in 30 minutes with every clock
met but clk_eth, 124.13 MHz, on the framer's next-window register
(-0.056 ns), which ``7b1afe7`` registers a clock earlier. Seeds 2 to 4 of
``a2c4de8`` still queued 160,000 to 190,000 arcs after 45 minutes and were
stopped.

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing (s)
     - clk_dp
     - clk_eth
     - rgmii_rxc
     - clk_sram
     - adc_clk
     - clk_ref
   * - 1
     - 3,320
     - 95.66 (FAIL)
     - 130.41
     - 147.28
     - 99.98
     - 113.06
     - 59.04
   * - 6
     - 2,655
     - 105.26
     - 127.55
     - 118.30 (FAIL)
     - 87.63
     - 116.51
     - 63.18
   * - 7
     - 5,313
     - 94.06 (FAIL)
     - 137.48
     - 140.51
     - 81.50
     - 118.71
     - 59.79

Each routed seed misses its clock on one path (``tools/path_survey.py``,
margin 0):

- Seeds 1 and 7, clk_dp, -0.038 and -0.215 ns: the snapshot's write
  strobe, from the word FIFO's full flag to the retune flag, with a
  6.7 and 7.1 ns route from the snapshot at the upper right to the
  timebase region. The flag's input gate carries the name of the retune
  synchronizer, so the floorplan held the flag in the timebase region.
  ``c1fce06`` lets that gate claim no region.
- Seed 6, rgmii_rxc, -0.453 ns: the receive FIFO's room, a compare of the
  registered fill count as a carry chain in front of the write, which
  drives the RAM's write enable and the write pointer. ``424223d``
  registers the compare instead, from the same pointers.

::

  path_survey: worst slack -0.215 ns at snap.retune_pending_TRELLIS_FF_Q.DI (arrival 10.631 ns, setup 0.000 ns, 94.06 MHz)
  path_survey: worst slack -0.453 ns at receive.fifo.write_ptr_TRELLIS_FF_Q_10.DI (arrival 8.453 ns, setup 0.000 ns, 118.30 MHz)

Seed 6 reaches 105.26 MHz on clk_dp, the best of the complete image so
far with the fixes since ``9b64118``. Placement picture and excerpts of
seed 6: ``placement_seed6.png``, ``excerpt_seed6.txt``.

Unfinished runs at the time of writing: seeds 3, 4 and 8 had 13,536,
21,684 and 12,581 arcs queued after 7,150 to 7,340 s of routing, seeds 2
and 5 98,329 and 134,762. Seeds 1 to 4 of ``c1fce06`` (with the two fixes
above) had finished placement and had routed for two minutes. Neither
set has routed figures here.

``make crossings`` passes 111 of 111 crossings on seeds 1, 6 and 7, with
the assumed 0.600 ns clock-tree skew. Not run: hold and the release
checks.
