Clock-domain crossings
======================

Every signal that passes between the clocks of the image goes through one
of four cells of ``rtl/common`` (``sync_bits``, ``pulse_sync``,
``cdc_fifo``, ``reset_sync``), through one of the dual-clock buffers
(``report_buffer``, ``rx_frame_fifo``, ``packet_fifo``), or through one of
the held buses. The list of crossings, with the method and bound of each,
is in *Clocks and resets* (section Clock-domain crossings). This page
describes the check that bounds them. nextpnr analyses each clock on its
own and leaves the paths between unrelated clocks unconstrained, so
``tools/check_crossings.py`` finds every crossing in the routed design and
bounds it with the arrival times that nextpnr reports for the same run, the
clock routes of the routed design and the cell delays of the Trellis timing
database.

Running the check
-----------------

Place and route one seed with ``make pnr SEED=n``, then run::

   make crossings SEED=n

The check reads ``build/pnr/seed<n>/routed.json`` and ``report.json``
(written with ``--report`` and ``--detailed-timing-report``) and the
FREQUENCY lines of ``constraints/scanner.lpf``. It also reads
``interconnect.json`` and ``cells.json`` of the installed Trellis database
for speed grade 7 (``/usr/local/share/trellis/database/ECP5/timing/speed_7``)
at run time. To check a design routed elsewhere, call the tool directly::

   python3 tools/check_crossings.py --routed <dir>/routed.json \
       --report <dir>/report.json --lpf constraints/scanner.lpf

``--timing-database`` names another database folder. The check prints one
line per crossing with its verdict, kind, source and destination clocks,
figure, bound and cell, and ends with ``N passed, M failed``. The log of
``make crossings`` is kept in ``build/crossings/seed<n>.log``. The check
exits non-zero on any failed bound, an unlisted crossing, an unknown clock,
a missing or unparsed input, a missing arrival or clock route, a fabric
clock route with a pip that has no figure, or a design in which no
crossing was found.

``make crossings-selftest`` runs the check on two routed test circuits and
on the cut-down designs in ``tests/cases/crossings_*``, and takes about ten
seconds. ``make crossings-io`` synthesizes, places and routes the I/O-only
top level of ``make pins-pnr`` again with a timing report and checks it.
Only the clk_dp units of the signal path are stand-ins there, so the design
holds every crossing of the image. The target stops before the check when
nextpnr reports a missed clock, as clk_eth does today (run record *I/O-only
place and route with the real units*).

Clocks
------

A clock is named after its net, with the global-buffer prefix and the pin
suffix removed and the three pin names mapped to their domains. A clock
net that is not in the table below fails the check. The LPF frequencies of
the pin clocks and the output frequencies computed from the ``EHXPLLL``
dividers must agree with the table.

=========  =============  =========  ==========
Clock      Net or pin     Frequency  Period
=========  =============  =========  ==========
clk_adc    ``adc_clk``    32 MHz     31.250 ns
clk_dp     PLL A CLKOP    96 MHz     10.417 ns
clk_sram   PLL A CLKOS    64 MHz     15.625 ns
clk_eth    PLL B CLKOP    125 MHz    8.000 ns
clk_eth90  PLL B CLKOS    125 MHz    8.000 ns
clk_rx     ``rgmii_rxc``  125 MHz    8.000 ns
clk_ref    ``clk_ref25``  25 MHz     40.000 ns
=========  =============  =========  ==========

Finding the crossings
---------------------

Every flip-flop, LUT RAM write port, block RAM port, I/O register and
multiplier register takes the domain of its clock pin. A multiplier's
operands are state inputs when its input registers are used, and its
product is launched by its output register, and the unused clock inputs
of a multiplier, tied to a constant, name no domain. The check walks back from each of their inputs
through logic to the flip-flops, RAMs, pins and PLL lock outputs that
launch it. An input reached from another domain is a crossing, and it is
classified by the cell that owns the capturing flop, which is read from the
``src`` attribute that yosys keeps on each flip-flop:

- The first flop of a ``sync_bits`` fed directly by a pointer flop of one
  of the buffer files (``cdc_fifo``, ``report_buffer``, ``rx_frame_fifo``,
  ``packet_fifo``) is one bit of a Gray pointer. The bits of one
  ``sync_bits`` instance are checked together.
- Any other first flop of a ``sync_bits`` is a single-bit synchronizer: a
  level, the toggle of a ``pulse_sync``, or an asynchronous input from a pin
  or a PLL lock output. Logic between the source and the first flop fails
  the check, because it can glitch.
- The asynchronous reset of a ``reset_sync`` chain is a reset crossing.
- A register fed by a LUT RAM written in another domain is the read port of
  a dual-clock FIFO when a pointer of a buffer file addresses that RAM.
- A block RAM with its two ports in different domains must be addressed by
  such a pointer as well.
- The data, enable or synchronous reset input of a bus register of a
  ``HELD_BUSES`` entry, fed only by the source file (and, where the entry
  names one, the source register) of that entry, is a held bus.

Anything else is an unlisted crossing and fails. A pin that reaches ordinary
logic is left to the interface budgets.

Bounds
------

The figures start from the arrival times of the report. nextpnr gives each
timing endpoint its earliest and latest arrival after the launching clock
edge, with the clock-to-output of the source flop, the logic and the
routing included. It models the primary clock network as ideal and has no
path from the write clock of a RAM to its read data, so the check adds the
clock skew and the RAM delays itself.

=================  =================================================  =========================================
Kind               Figure                                             Bound
=================  =================================================  =========================================
Gray pointer       skew of the bit arrivals at the first flops, with  one source period
                   the clock skew of both trees
Synchronizer pair  arrival at the second flop from the first, with    a third of the destination period
                   the clock skew of the pair
Held bus           latest arrival at the bus register, with the       :math:`N_d T_d + N_s T_s`
                   clock skew of both trees
FIFO read port     latest arrival at the read register, plus the LUT  :math:`N_d T_d + N_s T_s`
                   RAM read delay and the clock skew
Block RAM          time the RAM takes to store a word, plus the       :math:`N_s T_s + N_d T_d + a_{min}`
                   clock skew
=================  =================================================  =========================================

Clock skew
   The check follows the ``ROUTING`` attribute of the clock net from the
   clock pin of every flop and RAM in a crossing back to the ``DCC`` buffer
   that drives the net, and looks up each pip on the way in the interconnect
   database by its Trellis pip class. A clock pin that the route does not
   reach fails with ``missing_delay``. The database has figures only
   for the pips inside a slice (``slice_internal``, 0.033 ns) and inside a
   block RAM (``ebr_internal``, zero). It has no class for the pips of the
   tree itself (the quadrant, row, spine and branch wires, the branch to
   the tile and the tile clock wire to the clock mux of a slice), so every
   clock route holds five or six pips without a figure.

   The difference between two clock arrivals on one net is therefore
   bounded by an assumed figure of 0.600 ns, applied in the sign that
   shortens the time left. It stands for the primary clock skew within a
   device (tSKEW_PRI) of the *ECP5 and ECP5-5G Family Data Sheet*, section
   External Switching Characteristics, which was not available when the
   check was written. Replace ``ASSUMED_TREE_SKEW`` with the data-sheet value
   for speed grade 7 when you have it. Where every pip of both routes has a
   figure, the check takes the difference of the two routed arrivals
   instead. Two different clocks have no common time reference, and none of
   the bounds depends on their relative arrival.

Clock on general fabric
   A clock net without ``ECP5_IS_GLOBAL`` is routed on general fabric, as
   nextpnr does with ``--no-promote-globals``. The check then follows the
   ``ROUTING`` of the net from each clock pin back to the wire that has no
   driving pip, which is the driver's output, and classes every pip as
   Trellis classes a data route (``q_to_span2he_e1``, ``span2he_to_a`` and
   so on). Every pip of such a route must have a figure, or the check fails
   with ``fabric_clock_pip`` and names the pip. The assumed 0.600 ns is a
   figure for the primary tree and is never used on fabric.

   For two pins on one fabric clock, the part of their routes up to the
   last shared wire reaches both at one instant and is left out. The late
   pin takes the largest figure of each of its own pips and the early pin
   the least, which is the rule of the hold check for parted routes. The
   bound for a pin against every other pin of its net is the largest such
   difference in either sign. The log ends with the worst routed skew of
   each fabric clock.

   The database has no class for the pip from a fabric wire into the clock
   input of a slice tile (``span0vb_to_clk``, for example) or from there
   to the clock mux of a slice, so a fabric clock route that reaches a
   slice fails this rule today. The FIFO of the self-test shows it.

   ``nextpnr --out-of-context`` (``make ooc-command`` and the other
   out-of-context targets) inserts no I/O buffer and promotes no clock, so
   the net of a clock port has no driver and no route at all. The check
   fails such a clock with ``clock_unrouted``, because its skew is decided
   by the design that contains the block.

Gray pointer
   Each bit arrival counts from the clock edge at its source flop and has
   the clock arrival at its first flop taken off. The skew is the largest
   difference, over every pair of bits, between the latest arrival of one
   and the earliest arrival of the other, with the clock skew between their
   source flops and between their first flops added. With the assumed
   figure, a pointer of more than one bit carries 1.2 ns of clock skew.
   While the skew stays below one source period, the first flops never see
   two increments of the pointer in flight at once, so every sampled value
   is an old or a new pointer value.

Synchronizer pair
   The first flop of every ``sync_bits`` bit, ``pulse_sync`` toggle and
   ``reset_sync`` chain must reach its second flop within a third of the
   destination period, with the clock skew of the pair added because a
   second flop clocked early leaves less time. At least two thirds of the
   period are then left for the first flop to resolve (5.3 ns at 125 MHz,
   the fastest destination), which keeps the mean time between failures far
   beyond the life of the product. A pair that the placer keeps together
   shows about 1.4 to 2.6 ns with the assumed clock skew, so the limit
   catches only a pair that the placer has pulled apart. ``make pnr`` runs
   ``flow/pair_synchronizers.py`` before routing, which moves the stages
   of every pair that the placer left apart into or beside one tile
   (*Floorplan*, section Synchronizer pairs after placement). The arrival
   at the first flop from its source is printed with the line but has no
   bound. nextpnr
   does not time a path from a PLL lock output, so that arrival is not
   printed.

Held bus and FIFO read port
   The bus is launched at a source edge and the strobe that announces it
   leaves :math:`N_s` source cycles later. The first synchronizer flop
   takes the strobe at the earliest at a destination edge after the strobe
   leaves, and the bus register takes the bus :math:`N_d` destination
   edges after that. The bus therefore has at least

   .. math::

      L = N_d T_d + N_s T_s

   to arrive, where :math:`T_d` and :math:`T_s` are the destination and
   source periods. The routed delay of the strobe only adds to this time
   and is left out. A source register clocked late or a bus register
   clocked early shortens it, so the figure is the latest arrival at the
   bus register plus the clock skew at both ends (1.2 ns with the assumed
   figure).

   For the 1PPS seconds handover, ``timebase_ref`` loads the seconds value
   one cycle before the ``pulse_sync`` toggle moves (:math:`N_s = 1`), and
   ``timebase_dp`` takes the value on the edge after the detected toggle
   (:math:`N_d = 2`), which gives 2 x 10.417 + 40 = 60.833 ns. The receive
   counters of ``eth_rx`` are copied on the same clk_rx edge that flips the
   answer toggle, so their entry has :math:`N_s = 0` and a bound of 80 ns.
   The dwell events have the same bound, because every register of an
   event, in ``dwell_datapath`` or in the dwell timer, is written on the
   clk_dp edge that moves its toggle.

   In ``cdc_fifo`` a word is written on the same write edge that moves the
   Gray write pointer (:math:`N_s = 0`), and the read register takes it on
   the second read edge after the first synchronizer flop has seen the
   pointer (:math:`N_d = 2`), which gives 20.833 ns for the sample FIFO.
   nextpnr does not model the path from the write clock of a LUT RAM to its
   read data, so the check adds the write-clock-to-read-data delay of the
   distributed RAM cell from the cell timing database (``SDPRAME``, WCK to
   F0 and F1, slow corner, 0.823 ns). The report times the read register
   only through the read address of the RAM, so the latest arrival there,
   which contains the routed delay from the RAM output and the read address
   path as well, stands for that routed delay.

Block RAM
   Each port of a dual-clock block RAM registers its address and data on
   its own clock, so every routed path into the RAM is timed by nextpnr in
   one domain. Write clock to read data is not a path, so the check bounds
   the time from the write of a word to its read instead. The word is
   announced by the Gray pointer from the write domain to the read domain
   that is nearest to the RAM in the hierarchy (the commit pointer of
   ``report_buffer`` and ``rx_frame_fifo``, the write pointer of
   ``cdc_fifo``, the commit count of ``packet_fifo``). The pointer leaves
   :math:`N_s` source cycles after the word is written. Every buffer
   writes its last word on the edge that moves the pointer
   (:math:`N_s = 0`). The report buffer keeps each record's length in a
   register beside the RAM, written on that edge too and checked as a held
   bus (``report record lengths``). The pointer's first
   synchronizer flop takes the pointer at the earliest :math:`a_{min}`
   after it leaves, the earliest routed arrival of any pointer bit. The RAM
   then takes a read address or enable :math:`N_d` destination edges
   later, where :math:`N_d` is the shortest chain of destination flops that
   the check finds from the first flops to an address, enable or select pin
   of the read port (searched up to six flops deep). The word is therefore
   read at least

   .. math::

      L = N_s T_s + N_d T_d + a_{min}

   after it was written. The database has no figure for a word written on
   one port and read on the other, so the check takes the write port's own
   clock-to-output through the array (``DP16KD``, REGMODE NOREG, CLKA to
   DOA, 4.854 ns) as the time the array needs to hold the word, and adds
   the read port's address setup (ADB, 0.189 ns) and the clock skew of the
   RAM's write clock against the pointer flops and of the first flops
   against the RAM's read clock. A read port that the search does not reach
   from the pointer fails with ``ram_data``, because its reads need not wait
   for the word. The report buffer moves its commit pointer one step per
   record.

Crossings of the image
----------------------

The table lists every crossing that the check found in the image of commit
``53f4e0e``, placed and routed on seed 1 (47 passed and 1 failed). Figures, bounds and the arrival at
the first flop from its source (the Source column) are in nanoseconds. A
gray line is the skew of the pointer, and its gray pair line is the worst
first-to-second flop arrival among its bits.

========================================  ===========  =======  =========  ======  ======  ======  ======
Cell                                      From         To       Kind       Figure  Bound   Source  Result
========================================  ===========  =======  =========  ======  ======  ======  ======
capture.sample_fifo.sync_rd_gray          clk_dp       clk_adc  gray       1.398   10.417          pass
capture.sample_fifo.sync_rd_gray          clk_dp       clk_adc  gray pair  1.958   10.417          pass
capture.sample_fifo.sync_wr_gray          clk_adc      clk_dp   gray       1.409   31.250          pass
capture.sample_fifo.sync_wr_gray          clk_adc      clk_dp   gray pair  2.185   3.472           pass
dwells.output_side.packets.sync_rd_gray   clk_eth      clk_ref  gray       1.515   8.000           pass
dwells.output_side.packets.sync_rd_gray   clk_eth      clk_ref  gray pair  2.230   13.333          pass
dwells.output_side.packets.sync_wr_gray   clk_ref      clk_eth  gray       1.736   40.000          pass
dwells.output_side.packets.sync_wr_gray   clk_ref      clk_eth  gray pair  1.892   2.667           pass
ethernet.buffer.sync_commit               clk_dp       clk_eth  gray       1.401   10.417          pass
ethernet.buffer.sync_commit               clk_dp       clk_eth  gray pair  2.241   2.667           pass
ethernet.buffer.sync_free                 clk_eth      clk_dp   gray       1.526   8.000           pass
ethernet.buffer.sync_free                 clk_eth      clk_dp   gray pair  2.220   3.472           pass
receive.fifo.sync_commit                  clk_rx       clk_eth  gray       1.695   8.000           pass
receive.fifo.sync_commit                  clk_rx       clk_eth  gray pair  2.139   2.667           pass
receive.fifo.sync_free                    clk_eth      clk_rx   gray       1.695   8.000           pass
receive.fifo.sync_free                    clk_eth      clk_rx   gray pair  2.389   2.667           pass
capture.sync_lost                         clk_ref      clk_adc  level      4.125   10.417  2.178   pass
capture.sync_pps                          pin          clk_adc  async in   1.501   10.417  7.143   pass
commands.bus.answer_toggle.sync_toggle    clk_ref      clk_eth  toggle     2.160   2.667   1.302   pass
commands.bus.request_toggle.sync_toggle   clk_eth      clk_ref  toggle     1.421   13.333  1.108   pass
dwells.report_sync.sync_toggle            clk_dp       clk_ref  toggle     1.429   13.333  1.083   pass
dwells.start_sync.sync_toggle             clk_dp       clk_ref  toggle     2.135   13.333  1.529   pass
pps_timebase.handover.sync_toggle         clk_ref      clk_dp   toggle     1.965   3.472   1.058   pass
pps_timebase.reference.sync_pps           pin          clk_ref  async in   1.501   13.333  6.931   pass
receive.fifo.lost_sync.sync_toggle        clk_rx       clk_eth  toggle     4.524   2.667   1.058   fail
supervisor.sync_locked                    pll          clk_ref  async in   1.429   13.333          pass
supervisor.sync_toggle                    clk_adc      clk_ref  level      1.421   13.333  1.062   pass
sync_leds[0]                              clk_dp       clk_ref  level      3.728   13.333  2.439   pass
sync_leds[1]                              pll          clk_ref  async in   2.501   13.333          pass
sync_leds[2]                              pll          clk_ref  async in   2.214   13.333          pass
capture.sample_fifo.wr_side_reset         clk_dp       clk_adc  reset      1.421   10.417  2.091   pass
capture.sample_fifo.rd_side_reset         clk_adc      clk_dp   reset      1.705   3.472   2.144   pass
reset_adc                                 clk_ref      clk_adc  reset      1.495   10.417  1.250   pass
reset_dp                                  clk_ref      clk_dp   reset      1.428   3.472   0.977   pass
reset_engine                              clk_ref      clk_eth  reset      2.532   2.667   2.775   pass
reset_eth                                 clk_ref+pll  clk_eth  reset      1.429   2.667   2.721   pass
dwells.output_side.packets.rd_side_reset  clk_ref      clk_eth  reset      1.428   2.667   5.215   pass
dwells.output_side.packets.wr_side_reset  clk_eth      clk_ref  reset      1.527   13.333  5.482   pass
reset_rx                                  clk_ref      clk_rx   reset      1.423   2.667   2.187   pass
capture.sample_fifo                       clk_adc      clk_dp   fifo       5.905   20.833          pass
dwells.output_side.packets                clk_ref      clk_eth  fifo       6.345   16.000          pass
1PPS seconds handover                     clk_ref      clk_dp   held bus   2.691   60.833          pass
dwell settings at the load                clk_ref      clk_dp   held bus   2.800   60.833          pass
dwell start, report and end events        clk_dp       clk_ref  held bus   3.190   90.417          pass
register requests                         clk_eth      clk_ref  held bus   3.124   88.000          pass
register answers                          clk_ref      clk_eth  held bus   3.222   56.000          pass
receive.fifo.mem.0.0                      clk_rx       clk_eth  ram        6.243   32.804          pass
ethernet.buffer.mem.0.0                   clk_dp       clk_eth  ram        6.243   43.382          pass
========================================  ===========  =======  =========  ======  ======  ======  ======

The first flop of the receive FIFO's overflow toggle (``lost_sync``) was
placed at X113/Y69, next to the clk_rx toggle that feeds it, and its second
flop at X68/Y81. The pair takes 3.924 ns to arrive, and 4.524 ns with the
clock skew, against 2.667 ns. nextpnr has no timing constraint on the
crossing and none that keeps the two flops together, so the first flop
follows its source across the die. The check as it stood before the clock
skew, LUT RAM and block RAM terms (the former check) and the present check
give on the four seeds of that commit:

====  ===============  ===============  ===================================
Seed  Former check     Present check    Failing line
====  ===============  ===============  ===================================
1     47 passed, 1     47 passed, 1     ``lost_sync`` toggle, 4.524 ns
      failed           failed
2     48 passed        47 passed, 1     ``lost_sync`` toggle, 2.763 ns
                       failed
3     48 passed        48 passed
4     48 passed        48 passed
====  ===============  ===============  ===================================

On seed 2 the pair arrives in 2.163 ns and fails only by the assumed clock
skew. Across the four seeds the closest passing pair is ``reset_engine``
into clk_eth (2.532 ns against 2.667 ns on seed 1), and every block RAM and
FIFO word keeps at least 9 ns of its bound. The image does not pass this
check until the overflow toggle pair is held together in placement.

The image of that commit has no logic on clk_sram yet, and it does not
contain the snapshot controller, the stream sources, deskew training, the
new dwell path or the receive counters. Each of these units was therefore
routed alone on seed 1, inside a wrapper that feeds every input from a
shift register of its own clock and folds every output into one flop, and
checked:

=====================  ==========================================  ==========
Unit                   Crossings with new entries                  Result
=====================  ==========================================  ==========
``deskew_training``    deskew codes 6.273 of 102.500 ns, trained   6 passed
                       codes 3.545 of 111.250 ns
``eth_rx``             receive counters 3.754 of 80.000 ns         106 passed
``snapshot``           command 8.379 of 71.250 ns, reply 5.879 of  23 passed
                       95.625 ns
``dwell_control``      settings 4.927 of 60.833 ns, events 3.036   13 passed
                       of 90.417 ns
``live_stream``        ``packet_fifo`` block RAM 6.243 of 40.804   6 passed
                       ns, info word 5.342 of 16.000 ns
=====================  ==========================================  ==========

These runs used the working tree of the units as it stood, and the units
are still changing, so they show that the entries match the netlists and
not that the image passes.

Faults
------

A failed line ends with the fault in brackets, and a check that cannot run
prints ``FAIL [fault]`` with the reason.

==================  ===================================================================
Fault               Meaning
==================  ===================================================================
gray_skew           a Gray pointer's skew reaches a source period
settle_distance     a synchronizer's second flop is a third of a period away
held_bus            a held bus arrives after the handshake latency
fifo_data           a FIFO word arrives after the handshake latency
ram_data            a block RAM read may come before its word is stored
unlisted            a crossing outside every crossing cell
logic_before_sync   logic between a source and its first synchronizer flop
no_second_stage     a first synchronizer flop without a second flop
unknown_clock       a clock net, constraint or PLL output not in the table
fabric_clock_pip    a pip on a fabric clock route that the database has no figure for
clock_unrouted      a clock that is neither on a primary clock net nor routed
missing_delay       an arrival, cell delay or clock route that the inputs do not give
missing_file        a routed design, report, LPF or timing database that does not exist
unparsed            an input or a PLL setting that the check does not understand
no_crossings        a design with no crossing at all
==================  ===================================================================

Self-test
---------

``make crossings-selftest`` first routes ``cdc_fifo`` alone, once with
``ADDR_BITS=4`` (LUT RAM, as in the sample FIFO) and once with
``ADDR_BITS=9`` (block RAM), with its clock ports renamed to ``adc_clk``
and ``clk_dp`` and its other pins left to the placer. Both must pass. The
``ADDR_BITS=4`` netlist is routed once more with ``--no-promote-globals``,
which leaves both clocks on fabric from their pins, and that design must
fail with ``fabric_clock_pip``. The self-test then runs the check on each
pair ``tests/cases/crossings_<case>_routed.json`` and ``_report.json``.
``tests/cases/crossings_cases.py`` cuts these down from the three routed
FIFOs to their synchronizers, RAMs, read registers and the logic that
feeds them, with the clock routes, in the format that nextpnr writes,
and adds a ``generator`` field that names the script.
``make crossings-cases`` writes them again. The script finds the first and
second flops, the RAM, its read registers and the two clocks by cell type
and connection, because yosys and nextpnr rename the cells and nets of the
FIFO between versions. A case that it cannot build keeps its committed
files, is named in the log, and fails the target. Each bad case changes
one thing:

==================================  ===================================================
Case                                Change
==================================  ===================================================
good_pointers                       none (LUT RAM), must pass
good_block_ram                      none (block RAM), must pass
good_held_bus                       a two-bit seconds handover added, must pass
bad_gray_skew                       one read-pointer bit given a 10.6 ns longer route
bad_settle_distance                 one first flop 4.1 ns from its second flop
bad_settle_distance-clock_skew      one first flop 3.1 ns from its second flop, which
                                    passes without the clock skew
bad_unlisted                        a clk_dp flop fed directly by a write-pointer bit
bad_unknown_clock                   the clk_dp net renamed to a clock the image lacks
bad_logic_before_sync               a LUT between a write-pointer bit and its first flop
bad_missing_delay                   the report entry of one pointer bit removed
bad_missing_delay-clock_route       the clock route to one first flop removed
bad_fifo_data                       the LUT RAM read registers at 19.6 ns, which passes
                                    with the former allowance of one clock-to-output
                                    and one logic level
bad_ram_data                        the block RAM read address and enable driven by a
                                    flop that does not follow the pointer
bad_unparsed                        the routed design cut short
bad_held_bus                        one handover bit arriving at 61.3 ns
bad_fabric_clock_pip                the FIFO routed without global clocks, unchanged
bad_clock_unrouted                  the same with both clock routes removed, as an
                                    out-of-context run leaves them
==================================  ===================================================

A bad case passes the self-test only when the check fails with the fault
that the case is named after, up to the first hyphen. A check of an absent
routed design and a check with an absent timing database must both fail
with ``missing_file``.

Limits
------

- On a primary clock net the clock skew is an assumed figure, not a routed
  one, because the timing database has no delay for the pips of the
  primary clock tree.
- The pip figures are taken without their fanout term, on the tree and on
  fabric alike.
- The routed delay from a LUT RAM output to its read register is bounded by
  the latest arrival at the read register, which also holds the read
  address path.
- For a block RAM, :math:`N_s` comes from a table of the buffer files, not
  from the netlist, and the time to store a word is the write port's own
  clock-to-output. Only ``DP16KD`` is understood. A ``PDPW16KD`` across two
  domains fails with ``missing_delay``.
- The crossing cells and the held buses are recognized by the source file
  names in the ``src`` attributes and by the register names of the
  ``HELD_BUSES`` entries. There are entries for the seconds handover, the
  dwell settings, the dwell events, the register requests and answers, the
  deskew codes and trained codes, the snapshot command and reply, and the
  receive counters. Every held bus of the crossing list that is built later
  needs an entry of its own, or the check fails it as unlisted. The
  snapshot command entry takes any register of ``snapshot_ring``, because
  the ring reads the command into many registers, and it still requires
  that the register is fed only by the command.
- yosys keeps no RTL file in the ``src`` of a recoded state register, so
  the check gives such a flop the file of the other cells of its instance.
- ``settings_sync`` passes a bus through one ``sync_bits`` per bit and takes
  it only after four unchanged cycles, and the check bounds it as single-bit
  synchronizers. That it never takes a torn value rests on the settings
  being written far less often than every four cycles.
- Only rising-edge clocks are expected. A crossing into or out of a
  falling-edge flop is checked against the full period.
