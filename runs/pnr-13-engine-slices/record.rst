Route with the command engine's stream registers
================================================

These runs placed and routed ``d855e92``: the fixes of
``runs/pnr-11-bound-rams`` (a stream register on each side of the command
engine, the grid stream's settings compared a cycle ahead, the status
FIFO's count decoded late, the sample buffers selected in two registered
steps, the FIFO full flags from the Gray pointers and the stream readers'
header registers rotated). Six seeds started side by side with the options
of ``make pnr``; the Ethernet region holds 8,673 of 12,712 logic sites
(68%) and 1,031 of 1,589 flip-flop tiles (65%).

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_dp (96)
     - clk_eth (125)
     - clk_sram (64)
     - rgmii_rxc (125)
     - adc_clk, clk_ref
   * - 1
     - 97.97
     - 113.95 fail
     - 93.13
     - 137.19
     - 125.71, 60.93
   * - 2, 3, 4
     - stopped while routing, because the release run of the same
       netlist routes the same seeds
     -
     -
     -
     -
   * - 6, 8
     - stopped while routing, to free cores for the release run
     -
     -
     -
     -

Seed 1 meets clk_dp for the first time since ``1198c9b``, with no failing
clk_dp endpoint (``survey_seed1.txt``), and clk_sram gains 16 MHz over
``runs/pnr-11-bound-rams`` now that its flops stay out of the Ethernet
region. Routing took 77 minutes with up to 14 runs sharing the machine.

On clk_eth 12 endpoints still fail, where ``d43b31e`` seed 1 had 139:

::

   start unit                   end unit                     count    worst
   answer_register              live.reader                     10   -0.776
   ethernet.answer_slice        ethernet                         1   -0.153
   ethernet.framer              ethernet.framer_slice            1   -0.043

The live stream's reader still sees the stream ready of ``eth_tx``, which
eth_tx closes with its resets: the reset register (named after the answer
register it also feeds) reaches the reader's lane counter through the
ready, the accept and the byte index, 8.4 ns. The framer's ARP flag and
the framer's output slice miss by less than 0.2 ns.

Fix
---

A register slice at the output of ``payload_reader``, so the readers of
both streams see only a local ready. The ARP flag's path is left as it is.

``excerpt_seed1.txt`` holds the clocks and worst paths, ``placement.png``
is seed 1. No crossing or hold check was run on this seed by hand; the
release run checks the four seeds it routes.
