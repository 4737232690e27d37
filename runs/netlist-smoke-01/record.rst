Netlist smoke test of the complete image
========================================

The smoke netlist of commit ``03b92c2`` built with the device models but
read no grid cells and sent no report. This run traced the difference to
the reset contents of the dwell table, which synthesis loses. The netlist
was made with the commands of ``make netlist-smoke`` (``synth_ecp5``, then
``write_verilog -noattr -decimal``), Verilator built it on one job, and
``tb/netlist/run_netlist.py`` ran ``tests/cases/netlist_smoke.toml``. The
same scenario was run on the RTL testbench for comparison.

Cause
-----

Both simulations program the ADC with the same two setup words (at 34.5 us
and 38.6 us) and send the tuner word at 44.4 us. In the RTL the sequencer
then waits out the 1,000 us settle time of the reset dwell before the
datapath leaves its hold, so deskew training turns the test pattern on at
1,048.9 us. In the netlist the hold ends as soon as PLL A has been stable
for 50 us, and the pattern turns on at 114.5 us::

  RTL      [tb]    1048.9 us  ADC test pattern on
  RTL      [tb]    1669.6 us  datapath epoch 0: c0 = 53419 in clock segment 0
  netlist  [tb]     114.5 us  ADC test pattern on
  netlist  [tb]     735.2 us  datapath epoch 0: c0 = 23521 in clock segment 0

The dwell table of ``register_file`` is one ``DP16KD`` in the 36-bit form
(``commands.registers.table_memory.0.0``). In the synthesized netlist all
64 of its ``INITVAL`` rows are zero, so the reset dwell has a settle time of
0 us, 0 bursts and a threshold of 0, and the datapath never fills a grid.
The table is filled by an ``initial`` loop with a ``case`` on the word
index. The ``read_slang`` frontend of the installed Yosys 0.69 evaluates a
``case`` inside an ``initial`` block wrongly when it has a ``default`` item.
The default assignment wins even when another item matches, so every word
is written as ``'0``. A module of a few lines shows it::

  initial case (3) 1: r = 8'h11; 3: r = 8'h33; default: r = 8'hdd; endcase
  // read_slang gives r = 8'hdd, and 8'h33 once the default item is removed

The same loop written with ``if`` and ``else`` is read correctly, and no
other ``initial`` block in ``rtl/`` contains a ``case``. Verilator evaluates
the block as written, so only the synthesized design is affected. The
production image is read by the same ``read_slang`` command in
``flow/synth.tcl``. ``make synth`` on the tree of ``ed29341`` gave the same
cell with all 64 rows zero, so a configured device would start from an
all-zero table. The cell models were not the cause, and ``make
netlist-cell-test`` passed (4 passed, 0 failed).

Fix
---

The fix belongs in ``rtl/host/register_file.sv``: the three arms of the
``case`` become an ``if``, ``else if`` and ``else`` on ``word % 4``. It was
not made in the repository by this run. To show that nothing else differs,
a copy of the file with that change was synthesized and run through the
same steps outside the repository. Its dwell table holds word 2 as
``0x4d5`` and word 3 as ``0x3e880`` (threshold 128, settle 1,000 us), and
the netlist then matched the RTL run byte for byte in ``grid.txt``
(120,000 cells), ``udp.txt`` and ``frames.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Netlist of ``03b92c2``
     - Netlist with the table fixed
   * - ADC test pattern on, off
     - 1,048.9 us, 1,661.7 us
     - 114.5 us, 727.4 us
     - 1,048.9 us, 1,661.7 us
   * - ``c0``
     - 53,419
     - 23,521
     - 53,419
   * - grid cells read, reports
     - 120,000, 1 (275.3 us after its interval)
     - 0, 0
     - 120,000, 1 (275.3 us after its interval)
   * - model check
     - 22 passed, 0 failed
     - 1 passed, 21 failed
     - 22 passed, 0 failed
   * - simulation speed
     - 249 us/s
     - 15.0 us/s
     - 14.5 us/s

The netlist took 4 to 7 minutes to synthesize and 18 to 20 minutes to
build on one job. The smoke run of the fixed netlist took 515 s.

``make netlist-selftest`` fails on the run of ``03b92c2`` with ``the run
read no grid cell``, because there is nothing to tamper with. On the run of
the fixed netlist every tampered copy failed the model check and the
untouched copy passed::

  netlist-selftest: untouched judged PASS (22 passed, 0 failed), expected PASS
  netlist-selftest: report_bit_flipped judged FAIL (21 passed, 1 failed), expected FAIL
  netlist-selftest: report_lost judged FAIL (20 passed, 1 failed), expected FAIL
  netlist-selftest: grid_cell_changed judged FAIL (21 passed, 1 failed), expected FAIL
  netlist-selftest: other_bursts refused (the netlist was synthesized with other reset values: RESET_BURSTS 2, scenario 3)

What was not checked
--------------------

``make netlist-smoke`` on the tree of ``ed29341`` failed in the same way
(``c0 = 23521``, ``1 passed, 21 failed``), with a Verilator build of 750 s
on two jobs. The target will pass only once the dwell table is fixed in
``rtl/``, because the fixed netlist was made from a copy of one RTL file
outside the repository. No check in CI would
catch a lost memory initialization, because the RTL testbench never sees
the synthesized design. The smoke test covers one two-burst interval of
the reset dwell, so other dwell table entries, register writes and
dropouts were not run on the netlist, and the sample and deskew taps stay
out of reach of the netlist testbench.

Run on the fixed commit
-----------------------

``make netlist-smoke netlist-selftest`` on a clean worktree of ``9fa4fb8``,
which fills the table with ``if`` and ``else``::

  [netlist_smoke] check| 22 passed, 0 failed
  netlist-smoke: PASS in 550 s
  netlist-selftest: untouched judged PASS (22 passed, 0 failed), expected PASS
  netlist-selftest: report_bit_flipped judged FAIL (21 passed, 1 failed), expected FAIL
  netlist-selftest: report_lost judged FAIL (20 passed, 1 failed), expected FAIL
  netlist-selftest: grid_cell_changed judged FAIL (21 passed, 1 failed), expected FAIL
