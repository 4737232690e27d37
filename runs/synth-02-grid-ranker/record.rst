Grid array compares on registers
================================

These runs brought the whole grid array to 128 MHz out of context. The
figures before are of commit ``ce4ee18`` and the figures after of
``f60e292``, both from ``make ooc-grid-array`` (``NUM_RASTERS=20``, static
placer, seeds 1 to 3) and ``make ooc-grid-raster`` (seed 1).

Cause
-----

At ``ce4ee18`` the worst path of every seed is no longer in the ranker.
The routed survey of seeds 1 and 3 (``tools/path_survey.py`` on a routed
copy of the same netlist) puts the worst endpoints in the scanner's
``greater``, from a grid RAM output register through the sequence select
and the 18-bit compare. Seed 1 fails on 15 of them and nothing else, seed 3
on 14 of them and 6 ranker endpoints. A tile's six grid RAMs lie along the
block RAM rows, and the select sits between them, so one net of the RAM
output takes up to 3.2 ns before any logic:

::

   clk-to-q  0.84  0.84 Source g_raster[8].u_raster.u_accumulator.g_ram[0].u_ram.g_slice[0].ram.g_byte.ram.DOB1
   routing   3.16  4.00 Net g_raster[8].u_raster.read_data[1] (24,46) -> (58,45)
   routing   0.60  4.82 Net g_raster[8].u_raster.u_scanner.fresh[1] (58,45) -> (59,44)
   setup     0.00  9.22 Source g_raster[8].u_raster.u_scanner.greater_TRELLIS_FF_Q.M
   3.34 ns logic, 5.89 ns routing

The ranker's key compare comes next. On seed 1 its carry enables keep
0.042 ns of slack, and on seed 3 six of them fail by up to 0.155 ns. That
path is logic depth inside one tile: ``slot_read``, the 31-bit carry chain,
the AND with ``carry_valid``, ``better`` and the enable LUT of 32
flip-flops, 7.8 to 8.0 ns in all.

Fix
---

The scanner registers the selected word (``fresh``) before the compare,
with one more tag stage (``tag_ram``) beside it. The RAM net then ends at
a flip-flop. A scan takes one more clock, and the scanner has five items
in flight instead of four when the ranker holds it back, still well inside
the eight free entries of the candidate queue.

The ranker reads each slot two clocks ahead of its compare (``slot_ahead``,
then ``slot_read``). A clock early it registers two compares against the
next slot: the carry it holds (``wins_hold``) and the slot that a swap
would hand it (``wins_swap``). ``better`` is one LUT that picks between
them with the previous swap. The queue head is copied into the carry a
clock before its pop, so the first compare of an insertion also starts at
a register. An insertion still takes nine clocks while the queue holds
entries. A candidate that reaches an empty queue, or follows a drop or a
close item, waits one clock longer.

With only these two changes the array reached 126.84, 138.37 and
128.47 MHz. Seed 1 then failed on the report builder's ``all_ready``, an
AND over the full flags of all tiles with 6.4 ns of routing in front of
the state register, and seed 3 passed by 0.03 ns on the scanner ring's
enables, which were decoded from ``item.timing``. ``all_ready`` is now a
register loaded from the next values of ``full_seen`` and ``taken`` (the
same signal, checked against the old expression in simulation), and the
ring takes its enables from the registered item flags, with
``item_cell_second`` added for timing 1.

The ranking, its ties, the close and drop items and the result words are
unchanged. The old and new rankers were run side by side in Icarus for
400,000 clocks on 20 seeds, with dense and sparse candidate streams,
drops, closes and values from as few as two levels and timings from three
to force equal keys. Both read the same result words for every interval,
and two planted faults in the new ranker (the slot read address, the
carry valid) were caught. That testbench is not part of the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ``ce4ee18``
     - Ranker and word register only
     - ``f60e292``
   * - ``ooc-grid-array`` seed 1
     - 116.58 MHz
     - 126.84 MHz
     - 137.01 MHz
   * - ``ooc-grid-array`` seed 2
     - 116.73 MHz
     - 138.37 MHz
     - 135.67 MHz
   * - ``ooc-grid-array`` seed 3
     - 108.42 MHz
     - 128.47 MHz
     - 132.54 MHz
   * - ``ooc-grid-raster`` seed 1
     - 132.17 MHz
     -
     - 156.10 MHz

The worst path of every seed is now the scanner's own compare inside its
tile, from the operand select flags through the chain and the result
multiplexers (seed 3):

::

   clk-to-q  0.46  0.46 Source g_raster[6].u_raster.u_scanner.item_cell_TRELLIS_FF_Q.Q
   logic     0.38  5.40 Source $nextpnr_CCU2C_239$CCU2_COMB0.F
   routing   1.05  6.45 Net g_raster[6].u_raster.u_scanner.greater_TRELLIS_FF_Q_DI_L6MUX21_Z_SD[3] (60,35) -> (60,32)
   setup     0.00  7.55 Source g_raster[6].u_raster.u_scanner.greater_TRELLIS_FF_Q.M
   3.30 ns logic, 4.24 ns routing

The figures of ``runs/synth-01-grid-array`` (113.93 to 122.04 MHz, ranker
limited) are of an older netlist, before the scanner compared a clock
ahead.

Cost
----

Synthesis of the grid array alone (``synth_ecp5``, testbench tap deleted)
and the packed cells of seed 1:

.. list-table::
   :header-rows: 1

   * - Cells
     - ``ce4ee18``
     - ``f60e292``
   * - LUT4
     - 15,275
     - 16,657
   * - CCU2C
     - 1,916
     - 2,241
   * - Logic (LUT4 plus two per CCU2C)
     - 19,107
     - 21,139
   * - TRELLIS_FF
     - 14,573
     - 15,994
   * - TRELLIS_COMB after packing
     - 22,143
     - 24,275

Per tile the ranker gains a second 31-bit compare and 36 flip-flops, and
the scanner 35 flip-flops. The whole image was not synthesized.

Checks
------

``make unit-tests`` passed 31 of 31, ``make tb-scenarios`` passed 29 of 29
and ``make lint`` and ``make lint-grid`` passed, on the RTL of
``f60e292``. Not run: a full-device route, ``tb-scenarios-22``,
``tb-resets``, ``netlist-smoke``, ``tb-icarus-smoke``, coverage and the
hold check. The README and ``doc/units.rst`` still give the grid array's
figures and latencies from before these runs.
