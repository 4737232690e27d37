One framer for the transmit side
================================

The transmit side of the Ethernet unit had a ``udp_framer`` for each of its
five datagram sources and an ``arp_framer`` for the ARP replies. Each framer
sampled the device and host addresses for its own frame (about 250 flops)
and built its own IPv4 and UDP header and checksum, and each sat behind its
own register slice in front of the arbiter. The complete image needs 78% of
the flip-flops and 83% of the LUTs after packing, so the copies were
removed.

Every source now offers its payload, length and destination, a registered
select picks the lowest waiting source, and one framer builds the UDP, ICMP
or ARP header behind it. The ``settings_sync`` output is held while the
framer is busy, which removes the framer's copy of the device addresses.
Four paths were shortened on the way, because the first version placed at
163.9 to 173.2 MHz: the sources' readies come from a payload flag of the
framer, the answer destination and the framer's samples follow their
inputs until a flop freezes them, the packet buffers compare their byte
count with a stored index before the last, and their RAM write enable no
longer waits for the reset.

The figures below are for ``eth_tx`` with 20 rasters. Synthesis uses the
flags of ``flow/synth.tcl`` (``synth_ecp5 -nowidelut``), and a logic cell is
a LUT4 or one half of a CCU2C. Place and route is the ``make ooc-eth-20``
run, clk_eth at 6.25 ns and clk_dp at 7.8125 ns, seeds 1 to 3 side by side.
The first column is ``b275748`` without changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Logic cells, synthesis alone
     - 4,642
     - 2,455
   * - Flip-flops, synthesis alone
     - 4,596
     - 2,344
   * - clk_eth, seeds 1, 2, 3 (MHz)
     - 139.98, 146.20, 151.58, all fail
     - 189.50, 186.95, 184.03
   * - clk_dp, seeds 1, 2, 3 (MHz)
     - 199.28, 202.47, 210.57
     - 194.21, 208.81, 180.18
   * - Ethernet unit in the whole image, logic cells and flip-flops
     - 4,478 and 4,168 (``4772846``)
     - 2,287 and 1,920

The per-instance split of the new netlist::

  framer     1009 logic  420 FF     settings   166 logic  974 FF
  buffer      238 logic  183 FF     status_buffer 175 logic 136 FF
  answer_buffer 156 logic 148 FF    (whole eth_tx) 2455 logic 2344 FF

Before the changes the worst clk_eth path ran from ``pipeline_reset``
through the answer buffer's ready and write enable into its write address
(7.14 ns, 5.50 ns of it routing). After them the worst paths start at the
framer's state, its group counter and the arbiter's select, and each has
about 1.3 ns of logic and 4 ns of routing::

  Info: Max frequency for clock 'clk_eth': 189.50 MHz (PASS at 160.00 MHz)
  Info: Max frequency for clock 'clk_eth': 186.95 MHz (PASS at 160.00 MHz)
  Info: Max frequency for clock 'clk_eth': 184.03 MHz (PASS at 160.00 MHz)

The whole-image figure comes from ``make synth-units`` on a checkout that
also held changes to other units, so only the Ethernet row of that run is
compared. The 22-raster build placed on seed 1 only, at 189.50 MHz for
clk_eth. The full device was not placed.

The settings synchronizer keeps five stages of 192 bits (974 flops out of
context). ``eth_rx`` synchronizes the device MAC and IP address and port
into the same clock a second time, and one copy could serve both units,
but that changes both port lists and was not done.
