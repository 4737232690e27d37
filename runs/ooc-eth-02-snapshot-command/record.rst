Snapshot readback and command engine out of context
===================================================

These runs timed the clk_eth side of the SRAM snapshot (``make
ooc-snapshot``) and the command engine (``make ooc-command``) alone, each
with clk_eth at 6.0 ns (166.7 MHz, a third above 125 MHz). Seeds 1, 2 and 3
ran side by side with ``SNAP_SEED`` or ``COMMAND_SEED``. The first column
is ``ce4ee18`` with the make changes of ``f8d965f``, the second is
``473209b`` for the snapshot and ``a500544`` for the command engine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Snapshot clk_eth, seeds 1, 2, 3 (MHz)
     - 153.09, 165.04, 161.24, all fail
     - 198.06, 213.22, 201.65
   * - Snapshot clk_dp and clk_sram, seeds 1, 2, 3 (MHz)
     - 191.79, 194.97, 204.50 and 156.37, 159.29, 158.33
     - 179.95, 193.61, 160.23 and 153.85, 161.71, 151.61
   * - Snapshot logic cells and flip-flops after packing
     - 1,439 and 1,125
     - 1,467 and 1,135
   * - Command engine clk_eth, seeds 1, 2, 3 (MHz)
     - 146.56, 162.95, 150.29, all fail
     - 176.49, 176.12, 180.02
   * - Command engine logic cells and flip-flops after packing
     - 3,043 and 2,399
     - 2,976 and 2,446

Snapshot
--------

Every failing path of the snapshot began at the packet slots. They were an
inferred 512 by 36 RAM, and yosys maps it to a DP16KD without its output
register, so the read register that followed it in the fabric took the
bare clock-to-output time::

  Info:   clk-to-q  5.05  5.05 Source packets.slots.0.0.DOB15
  Info:    routing  1.49  6.53 Net packets.fetched_ram[33] (46,22) -> (46,11)

The slots now use ``dual_port_ram``, whose cell has ``REGMODE_B`` set to
``OUTREG`` and gives the word two edges after the fetch, as the fabric
register did, so the byte stream is unchanged. With the RAM out of the way
the send side's load of the shift register became critical (6.13 ns),
because it selected the full flag of the send slot, compared the chunk
count and added up the packet length in front of the enable. The fill and
send slots now keep their full flags in registers of their own, the byte
count of each packet is stored with its header, the end of a chunk is
flagged a byte ahead, and the words pass one register before the RAM, so
the FIFO's read register need not sit beside the block RAM.

The worst clk_eth path is now inside the readback FIFO (``cdc_fifo``),
from its read pointer through the empty compare to the enable of its read
register::

  Info:   clk-to-q  0.46  0.46 Source readback_fifo.rd_gray_TRELLIS_FF_Q_1.Q
  Info:      logic  0.21  3.56 Source readback_fifo.fetch_LUT4_Z.F
  Info:    routing  1.49  5.05 Net readback_fifo.fetch (43,5) -> (55,9)
  Info: 1.31 ns logic, 3.74 ns routing

Command engine
--------------

The command engine's run had stopped in elaboration since the operation
buffer moved into two DP16KD cells, because ``mk/command.mk`` did not read
the cell declaration. It now does, and its block RAM check expects three
cells, the dwell table and the two halves of the buffer. Its worst path
ran from the buffer's output register through the 16-bit target decode
into ``op_target``::

  Info:   clk-to-q  0.84  0.84 Source op_memory_high.g_narrow.ram.DOB5
  Info:    routing  0.54  6.82 Net op_target_TRELLIS_FF_Q_DI[1] (46,2) -> (46,3)
  Info: 1.91 ns logic, 4.91 ns routing

Each operation word is now read one cycle earlier, so the RAM output is
taken into plain registers and the target is decoded from ``op_address``
in the following state. Each operation takes as many cycles as before. Two
more paths then failed on some seeds. The first header word of an answer
depended on the outcome in front of the enable of ``send_word``, and the
bus request waited on the whole target case. The header word is now
loaded whenever no answer is being sent, and the bus choice is a flag
decoded with the target. The session table compare of ``ENGINE_CHECK``
(three 32-bit compares for each of four entries) is now made byte by byte
and combined in ``ENGINE_OWNER``. The worst path left is the state decode
in front of the shift enable of ``send_word`` (seed 2)::

  Info:   clk-to-q  0.46  0.46 Source state_TRELLIS_FF_Q_1.Q
  Info:    routing  0.94  5.68 Net send_word_TRELLIS_FF_Q_CE (36,11) -> (38,7)
  Info: 1.29 ns logic, 4.39 ns routing

Checks and what went unchecked
------------------------------

These checks passed on ``a500544``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make lint``
     - Verilator and slang clean
   * - ``make snapshot-smoke``
     - 3,784 checks passed
   * - ``make snapshot-test``
     - 30 passed, 0 failed
   * - ``make command-test``
     - 357 passed on each of three random seeds, self-test caught
   * - ``make unit-tests``
     - 31 passed, 0 failed
   * - ``make tb-scenarios``
     - 29 passed, 0 failed, bit for bit against the model

``make ooc-command`` still ends in a failure after timing passes. Its
crossing check stops with ``clock_not_global`` on clk_ref, because
nextpnr promotes no clock to a global net out of context (``DCCA: 0/56``),
and the check bounds skew only on primary clock nets. This happens on every
seed and does not depend on these changes, since the unchanged engine
never reached that step. The readback FIFO path above lies in
``rtl/common/cdc_fifo.sv``, which was not changed. The whole image was not
placed with these changes, and ``snap-pins`` was not run.
