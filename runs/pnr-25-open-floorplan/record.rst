Routes without the Ethernet rectangle
=====================================

Every route here uses the open floorplan (``flow/floorplan.py`` since
``8fbed08``: no rectangle for the Ethernet side, the timebase and the
receive synchronizer rectangles kept, the grid tiles' block RAM groups
bound to their sites, and since ``b2e5919`` each synchronizer pair in one
tile). Each ran with ``make pnr SEED=n`` and ``PNR_LIMIT`` at 9,000 s, six
to ten routes side by side on one machine. Seeds marked stopped were
killed by hand when their queue of arcs had not shrunk for 15 minutes or
more, to give the others the cores.

The first two netlists below were routed on a machine that was later
replaced. Their figures were read off the logs at the time and the logs
are gone, so their surveys and pictures are not in this folder.

RTL of ``c3543fb`` with the floorplan of ``8fbed08``
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_dp (MHz)
     - clk_eth (MHz)
     - Result
   * - 4
     - 100.10
     - 125.47
     - every clock met (clk_sram 115.79, rgmii_rxc 163.61, clk_ref 85.59,
       adc_clk 118.72 MHz); routing 2,325 s; crossings 111 of 111
   * - 2
     - 110.95
     - 124.63
     - clk_eth misses on the readback FIFO's synchronized pointer into its
       fetch (-0.024 ns)
   * - 3
     - 114.30
     - 102.12
     - clk_eth misses on the readback packets' slot flags (84 endpoints,
       -1.792 ns, the unit spread from row Y8 to Y70), the readback FIFO's
       fetch, the command engine's reset, the live reader's slice and the
       framer
   * - 1, 7, 10
     - 
     - 
     - stopped in the router's tail

RTL of ``80f5fe0`` (report and answer bytes registered twice) with the floorplan of ``b2e5919``
-----------------------------------------------------------------------------------------------

Seed 7: clk_dp 92.40, clk_eth 118.22 MHz; seed 4: 94.83 and 110.31 MHz;
seed 10: 105.09 and 111.64 MHz; seeds 1 to 3 stopped. clk_dp missed on two
paths: the channelizer's ``out_valid`` at X113/Y59 into the dwell timer's
frame step at X14/Y73 (6.5 ns of route, -0.407 ns on seed 7, -0.129 ns on
seed 4), and the capture's ``sample_valid`` into the dwell datapath's
correction switch (-0.396 ns on seed 7). clk_eth missed on the readback
packets and on the dwell status FIFO's fetch (43 endpoints, -1.065 ns on
seed 4).

Netlist of ``713ea53``
----------------------

``713ea53`` holds every change above and the command engine's reset copy,
the readback packets' separate fill and send flags and the status output's
payload slice. Placement and picture: seed 4 (``placement_713ea53_seed4.png``,
``excerpt_713ea53_seed4.txt``).

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - Failing endpoints (``tools/path_survey.py``)
   * - 2
     - 2,263
     - 93.09
     - 123.05
     - clk_dp: 1, the capture's ``sample_valid`` into the dwell datapath's
       ``switch_waiting`` (-0.326 ns); clk_eth: 12, the grid reader's
       slice ready into its header register enables (-0.127 ns)
   * - 3
     - 4,109
     - 100.46
     - 114.61
     - clk_eth: 53 in the status output (its FIFO's fetch behind the clk_eth
       reset net, driven from X108 to loads at X14, -0.725 ns; and the
       answer register's reset into its payload slice at X39, -0.679 ns),
       9 in the live reader (-0.403 ns), 1 in the command engine
       (-0.113 ns)
   * - 4
     - 3,639
     - 100.30
     - 118.76
     - clk_eth: 18 in the status output's payload slice (-0.387 ns) and
       1 in the echo reader (its slice's ready, -0.420 ns)
   * - 1, 7, 10
     - stopped after 3,370, 3,157 and 3,752
     - 
     - 
     - 55,110, 35,447 and 35,046 arcs still queued

Every other clock is met on seeds 2 to 4. ``make crossings`` passes 111 of
111 on each of them. The surveys are ``survey_713ea53_seed*.txt``.

In the status output the placer puts the clk_eth read side beside the
FIFO's storage, which the clk_ref write side pulls to the west, while one
load of its reset net and its payload slice lie beside ``eth_tx`` in the
east. A single register slice between a source and ``eth_tx`` cannot sit
beside both: its ready reaches the source's counters across the die (grid
reader, echo reader), or its data and ready do (status output).

Netlist of ``1983cef``
----------------------

``1983cef`` adds kept copies of the channelizer's output strobe and last
flag for the dwell timer and of the capture's sample strobe for the dwell
datapath. Seed 4 routed in 3,546 s and meets clk_dp at 108.03 MHz and every
clock but clk_eth, which reaches 103.31 MHz
(``survey_1983cef_seed4_clk_eth.txt``): 9 endpoints in the live reader,
whose fetch decision tests ``fetches_left != 0`` three LUT levels deep and
runs from its counter at X122/Y33 to its slice at X110/Y63 and back
(-1.680 ns), and 17 in the readback packets' send side, spread from Y15 to
Y57 between its slot RAM and its slice (-1.005 ns). Crossings 111 of 111.
Seeds 1, 2 and 3 were stopped with 70,114, 38,964 and 163,326 arcs queued.

Fixes that followed
-------------------

- ``dda4854``: two register slices wherever a stream leaves its source for
  ``eth_tx`` (``payload_reader``, the echo reply, ``status_output``), so
  that the inner slice's ready stays beside the source's counters and the
  outer slice sits beside ``eth_tx``; the status output's outer slice on a
  reset copy of its own; the correction switch on flags registered a clock
  ahead, with a kept copy for the correction registers.
- ``b3f4265``: the readback packets' payload through two slices
  as well, and the payload reader's ``fetches_left != 0`` as a register of
  its own.

Floorplan checks of the review (P3, P5, P7 of the design review)
----------------------------------------------------------------

- 22 rasters: the netlist of ``9b4aea1`` synthesized at 22 rasters was
  placed on seed 1. The floorplan lines give 62,134 of 80,712 logic sites
  outside the rectangles (77%), 6,870 of 10,089 flip-flop tiles (68%,
  against the script's limit of 70%), the timebase rectangle 1,019 logic
  cells (53%) and 48 of 54 free block RAM sites. Strict legalisation
  finished; the run was stopped by a 900 s time-out in the placer's
  refinement, so it has no route.
- Block fill: on seed 10 of the RTL of ``80f5fe0`` with the floorplan of
  ``b2e5919``, ``tools/run_record.py`` found the blocks of 6 by 6 tiles
  around the receive synchronizer rectangle at 58 to 85% of their logic
  sites, and two blocks along the timebase rectangle's east edge at 94
  and 98%.
- Bad inputs: with the timebase prefix renamed in a copy of
  ``flow/floorplan.py``, nextpnr stopped with ``floorplan: timebase claims
  no cell``; with the stage pattern of ``flow/pair_synchronizers.py`` set
  to match nothing, it stopped with ``pair_synchronizers: no synchronizer
  stage found``.
