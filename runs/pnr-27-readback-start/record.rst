Readback start on a registered flag
===================================

The netlist of ``440f799`` was placed and routed on seeds 1 to 7 side by
side with ``make pnr SEED=n`` (``PNR_LIMIT`` 9,000 s) and the open
floorplan. Against ``b3f4265`` it changes two things. The readback packets'
send side starts a packet on ``start_armed``, a flag registered a clock
ahead from the next values of its slot flags, and its data registers no
longer wait on the reset, so the packet start no longer passes five LUT
levels into the fetch index's synchronous reset (seed 3 of
``runs/pnr-26-two-slices``, -0.166 ns). The six written-out pairs of
register slices became one module, ``stream_register_pair``, which renames
their cells. The CI checks ran on the same machine during the first 15
minutes.

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - Result
   * - 6
     - 3,325
     - 109.93
     - 132.17
     - every clock met: clk_sram 107.27, rgmii_rxc 140.06, clk_ref 78.96,
       adc_clk 102.25 MHz; crossings 111 of 111
   * - 4
     - 1,414
     - 113.48
     - 121.73
     - clk_eth misses on one endpoint of the status packet buffer
       (-0.215 ns); every other clock met; crossings 111 of 111
   * - 7
     - stopped after 6,474
     -
     -
     - in the router's tail, 14,096 arcs queued after 3,691 s and still
       1,185 after 6,474 s; stopped to give the release run the core
   * - 1, 2, 3, 5
     - stopped after about 2,150
     -
     -
     - 48,688, 155,498, 128,538 and 218,279 arcs queued and no longer
       shrinking

Seed 6 (``placement_seed6.png``, ``excerpt_seed6.txt``,
``survey_seed6_clk_eth.txt``) has its least clk_eth slack, 0.434 ns, at
the echo reader and 0.457 ns at the answer buffer. clk_dp has 1.319 ns, at
the ranker of raster 12. The readback packets have no endpoint within
0.5 ns on seed 6, and their worst on seed 4 is 0.473 ns, at the fill
side.

Seed 4 (``survey_seed4_clk_eth.txt``): the status buffer's ``started``
flag at X70/Y88 reaches the packet start at X106/Y80, and the start passes
five more LUT levels, with the compare of ``last_index`` with zero, into
``out_last``. The answer buffer, the same module, has 0.104 ns on the same
seed, at its reader's address compare.

The readback's assertion that ``start_armed`` equals ``!sending &&
send_full`` was seen to fail: on a copy with the flag registered from the
present values instead of the next ones, ``make snapshot-smoke`` stops on
it at 73.5 us.

``make hold`` with the assumed 0.6 ns clock skew fails 12,655 of 103,212
connections on seed 6 and 13,067 on seed 4 (worst -0.425 ns, 0.175 ns
without the skew), as on every earlier seed.

A release run of ``7270705`` (this netlist, seeds 6, 7, 4 and 1) was
started and stopped during its routes and its coverage step, once two
seeds of ``525e1b2`` had met every clock (``runs/pnr-28-buffer-start``).

Next
----

The transmit packet buffer should start on a flag registered a clock
ahead, beside its reader and last-byte flag, and take a one-byte packet's
last flag from a register set when the packet is stored.
