Logic cut from the grid array
=============================

These runs measured three structural changes to the grid array. The
figures before are of the grid files of commit ``1cfd060``, and the whole
image was built from exported copies of that commit with and without the
changed files of ``rtl/grid`` and ``mk/grid.mk``. Every function stays as
it was. The grid unit tests and the top-level scenarios match the model
bit for bit after the changes.

Changes
-------

1. Result buffer in block RAM. Each ranker kept its finished interval in
   eight LUT RAM cells behind a read address register and a 32-bit output
   register. It now sits in one 512 x 36 DP16KD of ``dual_port_ram``, whose
   address and output registers take the place of the fabric registers.
2. One read word per group. The report builder registered every raster's
   result word twice (1,280 flip-flops at 20 rasters) before it selected
   one. It now picks the read raster's word within each group of five as
   the word arrives and registers the four group words twice, with the
   read latency unchanged.
3. Grid RAMs without a bank select. Each sequence kept timings below and
   above 1,024 in two 1,024 x 18 RAMs, and the adders and the scanner each
   selected the bank behind them. Each sequence now holds every timing at
   its own address in two 2,048 x 9 RAMs (the low and high nine bits), so
   the adders take the RAM output directly and the scanner selects only
   the sequence. The block RAM count of the accumulators stays at six.

Synthesis of the grid array alone
---------------------------------

``synth_ecp5 -nowidelut`` as in ``flow/synth.tcl``, ``NUM_RASTERS=20``,
with the testbench tap deleted. Logic is LUT4 plus two per CCU2C.

.. list-table::
   :header-rows: 1

   * - Part
     - Logic before
     - Logic after
     - FF before
     - FF after
     - LUT RAM before
     - LUT RAM after
   * - accumulators
     - 4,378
     - 3,889
     - 3,166
     - 3,166
     - 0
     - 0
   * - scanners
     - 7,450
     - 6,119
     - 7,080
     - 7,080
     - 0
     - 0
   * - rankers
     - 5,503
     - 5,502
     - 3,308
     - 2,684
     - 480
     - 320
   * - report builder
     - 1,470
     - 1,480
     - 2,074
     - 1,088
     - 47
     - 47
   * - grid array
     - 18,911
     - 17,100
     - 16,083
     - 14,473
     - 527
     - 367

The block RAMs of the array rise from 120 to 140.

The whole image
---------------

``make synth-units`` and ``make pack`` of ``1cfd060`` before and after:

::

   unit               logic    LUT4  CCU2C      FF LUTRAM DP16KD  MULT
   grid               18794   15022   1886   16084    527    120     0
   (whole image)      53246   36236   8505   58478    739    166   119

   grid               16929   13157   1886   14474    367    140     0
   (whole image)      51358   34334   8512   56868    579    186   119

.. list-table::
   :header-rows: 1

   * - Packed
     - Before
     - After
   * - TRELLIS_FF
     - 58,350 (69.8%)
     - 56,740 (67.8%)
   * - TRELLIS_COMB
     - 61,960 (74.1%)
     - 59,116 (70.7%)
   * - TRELLIS_RAMW
     - 739
     - 579
   * - DP16KD
     - 166 of 208
     - 186 of 208

Timing out of context
---------------------

``make ooc-grid-raster`` (seed 1, 128 MHz target) reached 140.67 MHz
before and 147.78 MHz after, with 1,055 and 932 TRELLIS_COMB.

``make ooc-grid-array`` (three seeds, static placer, 128 MHz target) fails
before and after:

.. list-table::
   :header-rows: 1

   * - Seed
     - Before
     - After
   * - 1
     - 117.37 MHz
     - 113.93 MHz
   * - 2
     - 118.08 MHz
     - 119.80 MHz
   * - 3
     - 117.86 MHz
     - 122.04 MHz

Before, every seed failed on the bank select. Yosys merges the identical
broadcast registers of all tiles (``opt_merge``), so one ``s3_timing[10]``
drove the bank multiplexers of all 20 accumulators, with 4.2 to 4.7 ns of
routing on that net alone:

::

   routing 4.66 5.12 g_raster[0].u_raster.u_accumulator.s3_timing[10] (71,52) -> (25,87)

That net is gone after change 3. Every seed now fails inside one ranker,
from ``slot_read`` through the 31-bit key compare to ``better`` and the
carry registers (8.2 to 8.8 ns), a path that meets 147 MHz when the tile
is placed alone.

Open points
-----------

- The grid array does not meet 128 MHz out of context, before or after.
- The broadcast registers that ``grid_array`` and the accumulators repeat
  per group and per tile are merged back into one register by synthesis,
  so the fan-out stages exist only in the RTL. Keeping them would cost
  flip-flops and was not tried.
- The read of a result word now runs from the block RAM output register
  of each tile straight into the group pick of the report builder, a path
  that crosses the die in the full image. No full-device route was run.
- At 22 rasters the image synthesizes to 202 of the 208 block RAMs.
