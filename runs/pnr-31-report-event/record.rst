Report event with an enable of its own
======================================

The committed seed of ``runs/release-12`` missed clk_dp through the LUT
that enables the report event. Synthesis merges the event's enable
(``take && record_last`` in ``dwell_datapath``) with the same function in
the word counter and in the record buffer's closing logic, so one LUT,
``dwells.report_send``, drives the 123 held registers of the event, its
toggle near ``dwell_control``, and the loads beside ``eth_tx``. The placer
puts it between them, and the path runs there and back::

  clk-to-q  0.46   0.46  ethernet.buffer.drop_sync.src_rst_TRELLIS_FF_Q.Q
  logic     0.21   3.16  dwells.datapath.take_LUT4_Z.F             (88,76)
  routing   3.29   6.45  dwells.datapath.take        (88,76) -> (54,55)
  logic     0.21   6.66  dwells.report_sync.src_pulse_LUT4_Z.F     (54,55)
  routing   2.48   9.14  dwells.report_send          (54,55) -> (81,69)
  setup     0.36  10.44  dwells.datapath.word_TRELLIS_FF_Q_2.LSR

The change explored here makes the event's enable a different function:
``report_send = take && record_last && word[2]``. Every record sets
``word[2]`` (word 4 of the record) before its last word, and an assertion
in ``dwell_datapath`` fails a record that ends earlier, with a self-test
in ``make dwell-control-test`` that sends four-word records. The change
and its test are in ``report_event.diff`` against ``3973f12``. It was not
merged, because it changes the RTL after the release of ``54673e4``. In
the synthesized netlist the event's LUT then drives only the held
registers and the toggle (124 loads), and ``take`` feeds the word counter
and the buffer's closing logic through LUTs of their own.

Seeds 3 and 4 were routed side by side without the hold pass, with the
release's floorplan and settings.

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - rgmii_rxc (MHz)
     - clk_dp in ``runs/release-12``, first route (MHz)
   * - 4
     - 921
     - 96.79
     - 124.01
     - 149.52
     - 97.66
   * - 3
     - 6,943
     - 112.71
     - 115.18
     - 136.26
     - 95.76

On seed 4 no path through the report event's enable is critical. clk_dp
passes with 0.09 ns to spare, and its critical path is now the end event's
enable, which synthesis shares the same way with the dwell timer's
control (``dwells.end_sync.src_pulse``, 10.33 ns, 8.89 ns of routing)::

  clk-to-q  0.46   0.46  pipe_dp_search.rst_out_TRELLIS_FF_Q.Q
  routing   4.53   4.99  rst_dp_search               (95,29) -> (24,14)
  logic     0.21   7.13  dwells.end_sync.src_pulse_LUT4_Z_D_LUT4_D.F
  routing   2.36   9.48                              (47,17) -> (32,6)
  setup     0.36  10.33  search.u_timer.interval_cancel_TRELLIS_FF_Q.LSR

clk_eth misses by 0.06 ns at the framer slice's ``spare_valid`` reset, the
path of seed 2 of the release.

On seed 3, whose release route missed clk_dp at this enable, clk_dp rises
from 95.76 to 112.71 MHz and its critical path is a search lane's
combiner (8.87 ns). Seed 3 spent 6,943 s in the router, most of it in the
tail. It misses clk_eth at 115.18 MHz in the grid reader's accept, which
passes four LUT levels with 7.39 ns of routing into the enable of
``header_rest``::

  clk-to-q  0.46   0.46  grids.reader.out_slices.near.spare_valid_TRELLIS_FF_Q.Q
  routing   2.88   3.35  grids.reader.out_slices.near.spare_valid  (75,93) -> (99,66)
  routing   1.78   5.96  grids.reader.accept_LUT4_D_Z[2]           (99,66) -> (79,75)
  setup     0.00   8.68  grids.reader.header_rest_TRELLIS_FF_Q_64.CE

The start event's enable was not looked at. The change removes one shared
enable but leaves the end event's, and clk_eth still fails on stream fetch
decisions placed apart. A fix for every event would keep each event's
enable apart from the logic beside its source.

The change was merged in ``6648df4`` together with an end event enable of
its own, and routed with the other changes in ``runs/pnr-32-event-enables``.
