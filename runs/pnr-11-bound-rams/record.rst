Route with the grid tiles' block RAMs bound to their sites
==========================================================

These runs placed and routed the logic of ``d43b31e`` with the floorplan
of ``b5139e8``: each grid tile's seven block RAMs bound to the sites of
its group before placement (``3a84e79``), and the snapshot's clk_sram
flops kept out of the Ethernet region (``299864a``). Options as
``make pnr``, two threads per seed, six seeds side by side.

The static placer converged on all six seeds. The block RAM overlap fell
to 0.0% and placement took about 12 minutes, where with free tile RAMs it
had held at 18 to 20% on half of the seeds (``runs/pnr-09-history-outreg``,
``runs/pnr-10-stream-units``).

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_dp (96)
     - clk_eth (125)
     - clk_sram (64)
     - rgmii_rxc (125)
     - adc_clk, clk_ref
   * - 1
     - 95.28 fail
     - 106.97 fail
     - 77.25
     - 143.08
     - 128.55, 52.94
   * - 2
     - 92.64 fail
     - 100.63 fail
     - 70.97
     - 141.30
     - 125.61, 53.56
   * - 8
     - 81.26 fail
     - 98.16 fail
     - 81.42
     - 127.24
     - 135.23, 52.03
   * - 3, 4, 6
     - stopped while routing, to free cores for the next netlist
     -
     -
     -
     -

Routing took 55 to 70 minutes with 13 runs sharing the machine. No
crossing or hold check was run on these seeds, because none met its
clocks.

Causes
------

``tools/path_survey.py`` lists every failing endpoint
(``survey_seed<n>.txt``). On clk_eth almost all of them sit in the
command engine: the receive FIFO reader's count runs through the
engine's byte steering into the enables of the header registers (-1.35 to
-2.19 ns), and the answer buffer's ready, which follows the transmit
resets, runs into the resets of the engine's 64-bit answer shift register
(-0.79 to -1.26 ns). Smaller misses: the status packets' FIFO count behind
a Gray decode and two carry chains (-0.21 to -0.42 ns), the stream
readers' header shift registers behind the stream readies (-0.66 and
-0.97 ns on seeds 2 and 8), the echo reader (-0.59 ns on seed 2) and the
framer's ARP flag (-0.09 ns).

On clk_dp seed 1 misses only in the grid stream's settings adoption
(-0.08 ns); seed 2 misses in the snapshot word FIFO's full flag, again a
Gray decode and a subtraction in front of the write (-0.38 ns, 40
endpoints); seed 8 in the search engine's 20-to-1 select of the sample
buffers (-1.89 ns), whose block RAMs sit in rows Y70 and Y82 inside the
Ethernet rectangle, away from the search lanes (review row V6):

::

   search.g_buffer[]                     20  Y70: X78-X120 (14), Y82: X60-X84 (6)

Fixes
-----

- ``3c022a5``: a stream register on each side of the command engine, the
  grid stream's settings compared a cycle ahead, the status FIFO's count
  decoded a cycle late.
- Next: the sample buffers selected in two registered steps, the FIFO full
  flags taken from the Gray pointers, and the stream readers' header
  registers rotated instead of shifted, which keeps them off the flops'
  set/reset inputs.

``excerpt_seed<n>.txt`` hold the clocks and worst paths of each seed,
``placement.png`` is seed 1.
