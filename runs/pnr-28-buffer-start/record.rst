Transmit packet buffer start on a registered flag
=================================================

The netlist of ``525e1b2`` was placed and routed on seeds 1 to 7 side by
side with ``make pnr SEED=n`` and the open floorplan.
Against ``440f799`` (``runs/pnr-27-readback-start``) it changes the
transmit packet buffer of the status and answer packets. The buffer starts
reading on ``start_armed``, a flag registered a clock ahead from the next
values of ``full`` and ``started``, and a one-byte packet's last flag
comes from a register set when the packet is stored. On seed 4 of
``440f799`` the status buffer's ``started`` flag, 36 tiles from the
reader, passed the start and five LUT levels into ``out_last``
(-0.215 ns). The netlist was synthesized from ``f28d16e``, the same RTL
before its commit was rebased onto the run records as ``525e1b2``. The CI
checks ran during the first 15 minutes, and the routes
of ``440f799`` and a release run shared the machine throughout.

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - Result
   * - 1
     - 1,791
     - 114.13
     - 136.50
     - every clock met: clk_sram 109.71, rgmii_rxc 155.67, clk_ref 85.88,
       adc_clk 107.87 MHz; crossings 111 of 111
   * - 5
     - 1,710
     - 111.68
     - 129.84
     - every clock met: clk_sram 106.66, rgmii_rxc 148.39, clk_ref 76.25,
       adc_clk 108.39 MHz; crossings 111 of 111
   * - 3
     - 2,095
     - 114.29
     - 118.22
     - clk_eth misses at the answer buffer's output slice (-0.459 ns)
   * - 6
     - 2,344
     - 119.83
     - 120.90
     - clk_eth misses at the framer's input slice (-0.271 ns)
   * - 4
     - 2,603
     - 118.75
     - 130.09
     - rgmii_rxc misses at 124.39 MHz (-0.039 ns), the receive side's
       answer toggle
   * - 2, 7
     - stopped after 465 and 648
     -
     -
     - 252,336 and 234,261 arcs queued, the slowest two, stopped to give
       the release run the cores

Seed 1 (``placement_seed1.png``, ``excerpt_seed1.txt``,
``survey_seed1_clk_eth.txt``) keeps 0.674 ns of clk_eth slack and seed 5
0.298 ns (``survey_seed5_clk_eth.txt``). Neither packet buffer has an
endpoint within 0.3 ns of its clock on either seed.

The three misses share one shape. A stream slice's ``spare_valid`` takes a
synchronous reset that yosys builds from the slice's reset and its
handshake, and nextpnr places that LUT beside its inputs and 30 to 70
tiles from the flop (3.4 ns of route on seed 3, 3.6 ns on seed 6,
``survey_seed3_clk_eth.txt``, ``survey_seed6_clk_eth.txt``). On seed 4 the
LUT of ``answer_toggle``'s clock enable sits 70 columns from its flop, and
the loop through it takes 7.7 ns of route.

The buffer's assertion that ``start_armed`` equals ``full && !started``
was seen to fail: on a copy with the flag registered from the present
values instead of the next ones, ``make eth-verify`` stops on it in
``eth_resets`` and ``eth_load`` (13 of 22 runs fail), while ``make
eth-smoke`` passes, because its streams never fill either buffer.

Slack of the paths that the requirements call hardest
-----------------------------------------------------

``tools/path_survey.py`` on clk_dp (10.416 ns), worst endpoint of each
group:

.. list-table::
   :header-rows: 1

   * - Path
     - Seed 1
     - Seed 5
   * - Scanner compare after the grid RAM read
     - 1.729 ns
     - 1.624 ns
   * - Ranker
     - 2.015 ns
     - 2.302 ns
   * - Accumulator read-modify-write (``s4_sum``)
     - 2.547 ns
     - 1.797 ns
   * - Correlator combiner trees (multiplier inputs)
     - 2.509 ns
     - 2.406 ns
   * - Correlator segment trees
     - 3.337 ns
     - 3.325 ns

``make hold`` with the assumed 0.6 ns clock skew fails 12,846 of 103,174
connections on seed 1 and 12,401 on seed 5 (worst -0.425 ns, 0.175 ns
without the skew).

Next
----

The stream slices' ``spare_valid`` should take its reset and handshake as
data through one LUT, so that no synchronous reset LUT can be placed away
from the flop, and the receive side's answer toggle should flip on a
registered enable.
