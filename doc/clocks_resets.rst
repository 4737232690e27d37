Clocks and resets
=================

The image has six clock domains. Three clocks enter on pins, and two PLLs
derive the others. clk_ref is never stopped and runs the register file, the
sequencer and the supervisor, so the image keeps its settings and its
Ethernet link through every ADC clock dropout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Contents
   * - clk_adc
     - ADC data clock pin, primary clock net
     - 32 MHz
     - 31.250 ns
     - IDDR capture, deskew, ADC cycle counter, sample FIFO write
   * - clk_dp
     - PLL A CLKOP, reference clk_adc
     - 96 MHz
     - 10.417 ns
     - DSP chain, accumulators, rankers, report builder, datapath timebase
   * - clk_sram
     - PLL A CLKOS
     - 64 MHz
     - 15.625 ns
     - SRAM controller and its I/O registers
   * - clk_eth
     - PLL B CLKOP, reference clk_ref
     - 125 MHz
     - 8.000 ns
     - MAC transmit, packet engine, command engine
   * - clk_eth90
     - PLL B CLKOS, 90 degrees late
     - 125 MHz
     - 8.000 ns
     - RGMII TXC only, through an ``ODDRX1F``
   * - clk_rx
     - PHY RGMII RXC pin, primary clock net
     - 125 MHz
     - 8.000 ns
     - IDDR capture behind a fixed data delay, MAC receive up to its FIFO
   * - clk_ref
     - 25 MHz board oscillator, no PLL
     - 25 MHz
     - 40.000 ns
     - register file, sequencer, SPI masters, supervisor, seconds count

PLL settings
------------

Both PLLs are ``EHXPLLL`` cells with internal feedback from CLKOP. PLL A is
placed at the lower-left corner near the ADC bank and PLL B at the
lower-right corner near the RGMII bank. The sites are in the *Pin and bank
plan* (section Clocks and PLLs).

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI
     - CLKFB
     - CLKOP
     - CLKOS
     - VCO
     - Outputs
   * - A
     - 32 MHz
     - 1
     - 3
     - 8
     - 12
     - 32 x 3 x 8 = 768 MHz
     - 96 MHz, 64 MHz
   * - B
     - 25 MHz
     - 1
     - 5
     - 5
     - 5, phase 90 degrees
     - 25 x 5 x 5 = 625 MHz
     - 125 MHz, 125 MHz shifted

Both VCOs are inside the 400 to 800 MHz range. clk_dp and clk_sram come from
one VCO, but the image treats them as unrelated, and every path between them
goes through a FIFO. PLL A is held in reset while the ADC clock is missing
and released once the clock is seen present, so it never tries to lock on a
stopped reference.

Reset synchronizers
-------------------

Every domain has its own ``reset_sync`` of three stages, which asserts the
reset asynchronously and releases it on the third edge of the domain's own
clock. In clk_dp and clk_eth each unit takes its own copy of the reset
through a ``reset_pipe`` of two registers, so those units enter and leave
reset two edges after the synchronizer, all on the same edge. The clk_dp
copies are also set without a clock edge by ``dp_stopped``, a
``reset_sync`` in clk_dp of ``clock_lost`` registered once in clk_ref.
``clock_lost`` holds PLL A in reset, so clk_dp has stopped when the copies
are set, and they are still set when it returns. A clock that stopped
before the datapath reset arrived therefore finds every unit in reset on
its first edge back. While clk_dp runs, the copies change only on its
edges, so no logic kept outside the reset sees an asynchronous edge. A
simulation assertion in ``scanner_top`` checks that clk_dp has had no edge
for 20 ns when ``datapath_stopped`` rises. The sources are listed below.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset sources
   * - clk_adc, clk_dp, clk_sram
     - power-up, ADC clock lost, PLL A unlocked, datapath reset bit. The
       reset is held until ``dwell_control`` has judged the open dwell and,
       after a dropout, until the settle time has ended
   * - clk_eth
     - power-up, PLL B unlocked, MAC frame-pipeline reset bit (transmit
       pipeline only)
   * - clk_eth, command engine, dwell status output and answer slices
     - power-up, held until PLL B has first held its lock for 50 us. A flag
       in clk_ref (``first_lock_hold``) is cleared once the synchronized
       lock has been high for 1,250 clk_ref cycles, counted from the end of
       the clk_ref power-up reset at the earliest, and stays clear until
       the next power-up, so a later loss of lock does not reset them
   * - clk_rx
     - power-up, PHY reset, MAC frame-pipeline reset bit (receive pipeline
       only)
   * - clk_ref
     - power-up only

These stay outside every reset but power-up: the clock detector divider in
clk_adc (never reset), the ADC cycle counter (restarted only when the clock
starts or returns), the register file with the deskew codes, the command
engine with its session table and answer cache, the answer slices, the
dwell status buffer with its output slices, the toggles of every
``pulse_sync`` and the other handshakes between domains, the registers that
carry the dwell events into ``dwell_control`` (the dwell timer's descriptor
and end registers, ``start_held_c0``, ``end_held_stamp`` and
``report_held``), the commit pointer of the record buffer and the record positions on its clk_eth
side, the report and status sequence counters, and the SRAM ring pointer,
stop address, state and trigger cause. What a reset of one domain alone does is
given in the specification (section Resets of one domain).

These registers take their initial values at configuration, when the device
loads every flip-flop with its set/reset value (``REGSET``), which synthesis
takes from the initial value. So does every strobe that one of them takes
at each edge, because a strobe with only a synchronous reset is undefined
until its first clock edge. The stream FIFO commits, the SRAM port's
``write_done``, the register file's table and seconds writes and the
stream settings in clk_ref start at 0, so the first edge adds nothing to a
count or the stop address and writes nothing into the dwell table. The
dwell event strobes (``first_issue`` and ``end_issue``) need no initial
value, because the dwell timer's reset copy, which starts set, gates them.
``make tb-power-up`` checks that no kept state depends on a flop without an
initial value (*Bit-exact model*, section Random power-up values).

Dropout sequence
----------------

#. The supervisor sees no toggle from the clk_adc divider for 2 us and
   asserts the datapath reset and the reset of PLL A. With
   ``SNAP_TRIGGER_SOURCE`` bit 2 set, the SRAM ring stops with no
   post-trigger words.
#. ``dwell_control`` waits four clk_ref cycles (``DRAIN_CYCLES``), so that
   every event launched in clk_dp before the reset has arrived, and then
   sends event 3 for the open dwell. The specification (section Dwell
   events) gives which events are delivered. With clk_dp running, the last
   strobe that the dwell timer can raise comes on the second ``reset_pipe``
   edge, at most two clk_dp cycles (20.8 ns) after the hold rises, because
   the dwell timer and ``dwell_control`` take reset copies of the same
   depth. Its toggle is pending in clk_ref by the third clk_ref edge after
   the hold (ceil(20.8 / 40) + 2), and the cut is judged from the fifth, so
   two cycles of wait would be enough. The other two cover a toggle that
   routing or a late synchronizer holds back. Ethernet, the register bus and
   the seconds count in clk_ref carry on.
#. The clock is seen present after 20 us of toggles with no 2 us gap. The ADC
   cycle counter restarts at a fixed edge after the supervisor's
   ``clock_lost`` flag falls, so cycle 0 is the first returning edge. The
   sequencer programs the ADC and the tuner over SPI and starts the settle
   time, and PLL A is released.
#. The datapath reset is released when PLL A has held lock for 50 us and the
   settle time has ended. The deskew codes are reloaded into the ``DELAYF``
   cells.
#. The datapath loads the dwell at frame 0 under the next dwell number, so
   it starts at ``n_dwell = 768``. Its first accumulator update must come
   within 2 ms of the clock's return.
#. Event 1 of the new dwell gives ``n_dwell`` and ``c0``, so a testbench can
   align the model with the image.

A register-requested datapath reset and a loss of lock in PLL A follow steps
2, 4, 5 and 6. The ADC clock runs on, so the ADC cycle counter is not
restarted, and nothing is programmed over SPI.

Clock-domain crossings
----------------------

The bound of a Gray-coded pointer is the skew between its bits at the first
synchronizer flops, including clock-to-output and clock skew, which must be
less than one period of the source clock. A held bus must arrive within the
handshake latency :math:`N_d T_d + N_s T_s`. A synchronizer pair must sit
within a third of the destination period. ``make crossings`` checks every
bound on the routed design, as described in *Clock-domain crossings*, and each
held bus needs its entry in the check's ``HELD_BUSES``.

This is the one list of crossings of the image, and every row is built
except ``DATAPATH_STATUS``, whose register reads zero in this release. A
toggle behind a held bus crosses in a ``pulse_sync`` or, where the two sides
exchange a request and a reply, as a level through ``sync_bits``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Method
     - Bound
   * - clk_adc
     - clk_dp
     - samples with 1PPS flag and ADC cycle number
     - ``cdc_fifo``, Gray pointers
     - write pointer skew below 31.250 ns, read pointer skew below 10.417
       ns, data within 20.833 ns
   * - clk_ref
     - clk_adc
     - ``clock_lost``, which restarts the ADC cycle count
     - ``sync_bits``, two unreset flops
     - pair within 10.417 ns
   * - clk_adc
     - clk_ref
     - clock detector toggle
     - ``sync_bits``
     - pair within 13.333 ns
   * - PLL lock outputs
     - clk_ref
     - lock of PLL A for the supervisor's stable-lock count and the LEDs,
       of PLL B for the LEDs and to clear ``first_lock_hold``
     - ``sync_bits``
     - pair within 13.333 ns
   * - pins
     - clk_adc
     - 1PPS
     - ``sync_bits``, then with the samples
     - pair within 10.417 ns
   * - pins
     - clk_ref
     - 1PPS for the clk_ref seconds count
     - ``sync_bits``
     - pair within 13.333 ns
   * - pins
     - clk_ref
     - PHY interrupt, tuner lock, front-end power good
     - ``sync_bits``
     - pair within 13.333 ns
   * - clk_dp
     - clk_ref
     - datapath reset for the LEDs
     - ``sync_bits``
     - pair within 13.333 ns
   * - clk_ref
     - clk_dp
     - dwell settings
     - held bus ``held_settings``, changed only while the datapath reset is
       held and loaded at frame 0. A load between resets sets the bus one
       cycle before the ``pulse_sync`` toggle ``load_sync``
     - 2 x 10.417 + 40 = 60.833 ns, toggle pair within 3.472 ns
   * - clk_ref
     - clk_dp
     - number of the next second
     - held bus behind a ``pulse_sync`` toggle, sends at least four clk_ref
       cycles apart
     - 60.833 ns, toggle pair within 3.472 ns
   * - clk_dp
     - clk_ref
     - dwell started, report committed and dwell ended events
     - held buses behind the ``pulse_sync`` toggles ``start_sync``,
       ``report_sync`` and ``end_sync``: the dwell timer's
       ``interval_desc``, ``end_dwell`` and ``end_complete``, and
       ``start_held_c0``, ``end_held_stamp`` and ``report_held`` in
       ``dwell_datapath``. Every register of an event is written on the
       edge that moves its toggle
     - 2 x 40 = 80.000 ns, toggle pair within 13.333 ns
   * - clk_ref
     - clk_eth
     - dwell status payloads
     - ``cdc_fifo`` of 32 words, a packet sent only when all its words wait
     - write pointer below 40.000 ns, read pointer below 8.000 ns, data
       within 16.000 ns
   * - clk_dp
     - clk_eth
     - report records
     - dual-clock block RAM with a two-bit Gray record count, one step per
       record (``sync_commit``, specification, section Record commit), and
       a length register per slot, held behind the count
     - record count below 10.417 ns, lengths within 6 x 8 = 48.000 ns. The
       RAM ports are timed in their own domains
   * - clk_eth
     - clk_dp
     - free space of the record buffer
     - two-bit Gray count of the records sent (``sync_free``)
     - below 8.000 ns
   * - clk_dp
     - clk_eth
     - dropped record
     - ``pulse_sync``
     - pair within 2.667 ns
   * - clk_eth
     - clk_ref
     - register requests
     - held bus with request and acknowledge
     - 2 x 40 + 1 x 8 = 88 ns
   * - clk_ref
     - clk_eth
     - register answers
     - held bus with request and acknowledge
     - 2 x 8 + 1 x 40 = 56 ns
   * - clk_rx
     - clk_eth
     - received frames
     - frame FIFO with Gray commit and free pointers, a frame committed only
       with a good FCS, and an overflow ``pulse_sync``
     - both pointers below 8.000 ns, overflow pair within 2.667 ns
   * - any reset source
     - each domain
     - reset release
     - ``reset_sync``
     - pair within a third of the domain's period
   * - clk_dp
     - clk_eth
     - live subband, grid stream
     - ``packet_fifo``: two fixed slots, a 2-bit Gray count of committed
       packets into clk_eth (``sync_commit``) and of released packets back
       (``sync_release``), the slot's data and info word written before its
       commit
     - commit count below 10.417 ns, release count below 8.000 ns, data
       and info word within 16.000 ns
   * - clk_dp
     - clk_sram
     - snapshot words
     - ``cdc_fifo``, Gray pointers
     - write pointer below 10.417 ns, read pointer below 15.625 ns, data
       within 31.250 ns
   * - clk_sram
     - clk_eth
     - snapshot readback
     - ``cdc_fifo``, packet committed on the clk_eth side
     - write pointer below 15.625 ns, read pointer below 8.000 ns, data
       within 16.000 ns
   * - clk_ref
     - clk_dp
     - ``STREAM_CONTROL``, ``LIVE_RASTER``, ``GRID_RASTER``
     - ``settings_sync`` (each bit through two flops, taken after four
       unchanged cycles), applied at the next frame or interval
     - pair within 3.472 ns
   * - clk_ref
     - clk_dp
     - correction matrix
     - with the dwell settings
     - 60.833 ns
   * - clk_dp
     - clk_ref
     - ``DATAPATH_STATUS`` (not built, the register reads zero)
     - held bus, copied in clk_dp on a read toggle and returned behind a
       toggle
     - 90.417 ns
   * - clk_ref
     - clk_dp
     - retune strobe for the snapshot words, also while clk_dp is in reset
     - ``pulse_sync`` (``retune_sync``)
     - pair within 3.472 ns
   * - clk_ref
     - clk_sram
     - snapshot command: ``SNAP_CONTROL``, ``SNAP_READ_GO`` and the reads
       of ``SNAP_STATUS`` and ``SNAP_STOP_ADDRESS``, with
       ``SNAP_TRIGGER_SOURCE``, ``SNAP_POST_COUNT``, ``SNAP_READ_START``
       and ``SNAP_READ_COUNT`` as they stand
     - held command behind a toggle (``command_toggle`` through
       ``sync_bits``). The command is loaded one cycle before the toggle
       and only after the previous reply has come back
     - 2 x 15.625 + 40 = 71.250 ns, toggle pair within 5.208 ns
   * - clk_sram
     - clk_ref
     - snapshot reply: status and data of the command, so a 21-bit stop
       address never tears
     - held reply behind a toggle (``reply_toggle`` through ``sync_bits``,
       one cycle after ``reply_status`` and ``reply_data``)
     - 2 x 40 + 15.625 = 95.625 ns, toggle pair within 13.333 ns
   * - clk_ref
     - clk_sram
     - clock-loss trigger (``loss_pending``)
     - ``sync_bits`` level, held until the controller has recorded it
     - pair within 5.208 ns
   * - clk_sram
     - clk_ref
     - clock loss recorded (``loss_recorded``), which clears the held level
     - ``sync_bits``
     - pair within 13.333 ns
   * - clk_eth
     - clk_sram
     - readback busy (``packets_busy``), a packet being filled or waiting,
       or its last bytes still in the output slice
     - ``sync_bits``, taken together with the FIFO count on two cycles
       running
     - pair within 5.208 ns
   * - rst_sram
     - clk_eth
     - clk_sram reset for the readback packets, with rst_eth
     - ``reset_sync`` (``fill_reset_sync``)
     - pair within 2.667 ns
   * - clk_ref
     - clk_adc
     - deskew halt, sweep and load commands
     - a ``pulse_sync`` each (``sync_halt``, ``sync_sweep``, ``sync_load``),
       sent at least four clk_ref cycles apart
     - pair within 10.417 ns
   * - clk_ref
     - clk_adc
     - codes for the ``DELAYF`` cells
     - held bus ``load_codes`` and ``load_same``, set one cycle before the
       load toggle
     - 2 x 31.25 + 40 = 102.500 ns
   * - clk_adc
     - clk_ref
     - sweep results, ``DESKEW_STATUS`` and the trained codes
     - held bus ``record_best_start`` and ``record_bad`` behind the
       ``pulse_sync`` toggle ``sync_done``
     - 2 x 40 + 31.25 = 111.250 ns, toggle pair within 13.333 ns
   * - clk_eth
     - clk_rx
     - receive pipeline reset request
     - ``pulse_sync`` (``pipeline_sync``)
     - pair within 2.667 ns
   * - clk_rx
     - clk_ref
     - ``RX_FRAMES``, ``RX_ERRORS``
     - held bus, copied in clk_rx on a read toggle and returned behind a
       toggle, each toggle through ``sync_bits``
     - 2 x 40 = 80 ns (the counts are copied on the edge that moves the
       answer toggle), request pair within 2.667 ns, answer pair within
       13.333 ns

clk_eth90 drives only the TXC output cell, which toggles on constant data,
so no data crosses between clk_eth and clk_eth90. The RGMII transmit budget
covers that pair. The network settings are held in clk_eth by the command
engine and cross no clock.
