Event enables and shallow clk_eth enables
=========================================

Every seed of the release of ``54673e4`` missed the setup of one clock
(``runs/release-12``). The misses had two causes. Synthesis gave one LUT
the enable of a dwell event and logic beside the event's source, and the
placer put that LUT between loads about 30 columns apart. On the Ethernet
side, the ready of a register slice passed four or five LUT levels into
the enables and synchronous resets of wide registers placed far from it.

The netlist of ``83035df`` changes the following.

.. list-table::
   :header-rows: 1

   * - Path in ``runs/release-12``
     - Change
   * - Report event enable (clk_dp, seed 3)
     - ``report_send`` also takes ``word[2]``, so its LUT drives only the
       event's 124 held registers and toggle
   * - End event enable (clk_dp, seed 4 of ``runs/pnr-31-report-event``)
     - ``end_issue`` takes the end by a new dwell from ``cut_due``, a flag
       of its own, and the timer has its own reset copy (``pipe_dp_timer``)
   * - Receive counters' answer toggle (rgmii_rxc, seed 4)
     - the toggle follows the request without an enable
   * - Command engine receive enables (clk_eth, seeds 1 and 4)
     - ready, restart and header clear registered a clock ahead
   * - Framer slice ``spare_valid`` reset (clk_eth, seed 2)
     - the arbiter's grant registered a clock ahead
   * - Grid reader's accept (clk_eth, seed 3 of ``runs/pnr-31-report-event``)
     - last byte of each word flagged a clock ahead

The start event's enable was already one LUT of four flops with only its
own 33 loads, and is unchanged. In the synthesized netlist the end event's
LUT now drives only its 60 event loads. It still shares the term
``!rst && step`` with the dwell timer's counters, but that LUT sits with
the counters and feeds the event through one more LUT.

Six seeds were placed and routed side by side with the release's
floorplan and settings (two threads each, no hold pass, ``PNR_LIMIT``
4,800 s), while CI ran on the same machine.

.. list-table::
   :header-rows: 1

   * - Seed
     - Time (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - rgmii_rxc (MHz)
     - Result
   * - 4
     - 1,956
     - 106.53
     - 138.91
     - 167.59
     - every clock met
   * - 3
     - 2,831
     - 101.25
     - 135.19
     - 139.78
     - every clock met
   * - 2
     - 2,565
     - 110.69
     - 119.46
     - 168.04
     - misses clk_eth
   * - 5
     - 2,996
     - 107.74
     - 122.04
     - 148.96
     - misses clk_eth
   * - 1
     - stopped
     -
     -
     -
     - 1,422 arcs queued after 2,469 s of routing
   * - 6
     - stopped
     -
     -
     -
     - 72 arcs queued after 2,565 s of routing, 230 s per 1,000
       iterations

No critical path of any routed seed passes through the changed enables,
except on seed 3, whose clk_dp path still runs from the record buffer's
reset copy through ``record_ready`` into the report event's held
registers (9.88 ns, 8.59 ns of routing). The LUT is no longer shared, but
the held registers lie 30 columns west of the record buffer. The clk_dp
paths of seeds 4 and 5 are inside a ranker (9.39 and 9.28 ns). Seeds 2
and 5 miss clk_eth in the echo reply path of ``eth_rx``::

  seed 2
  clk-to-q  0.46   0.46  receive.reply_slices.near.spare_valid      (66,88)
  routing   3.18   3.64                                  -> (121,85)
  setup     0.36   8.37  receive.echo_reader.active.LSR  (121,85) -> (99,48)

  seed 5
  clk-to-q  0.46   0.46  receive.reply_slices.far.spare_valid       (88,62)
  setup     0.36   8.19  receive.reply_slices.near.spare_valid.LSR  (107,39)

The first is the reader's stop, taken from the slice's ready and fanned
out into the synchronous resets of ``ram_reader``. The second is a slice's
synchronous reset LUT placed 40 rows from its flop, the pattern of the
stream slices in ``runs/pnr-28-buffer-start``.

An earlier exploration of ``6648df4`` (the event enables and the answer
toggle only, before the timer's reset copy and the Ethernet changes) was
stopped unfinished when that netlist was replaced, and gave no timing
figures. Seeds 1, 2, 4 and 5 were stopped after 1,216 to 1,480 s of
routing with 20,321 to 122,757 arcs queued, and seed 3 after 1,780 s in
the router's tail with 1,569 arcs queued at 78 s per 1,000 iterations.

The release takes seeds 4, 3, 2 and 5 with seed 4 committed
(``runs/release-13``). ``placement.png`` and ``excerpt.txt`` are from
seed 4. Not checked here: hold, the crossings, and the 22-raster build.
