The framer's payload register
=============================

At ``94ab881`` the transmit side missed 6.0 ns out of context on three of
six seeds. The payload's valid, last and data came from the sources'
register slices through the AND-OR of the source select straight into the
framer's state enable and output byte, and the framer's ready went back
the same way into every source slice's enables. Each of these paths was
five LUTs deep, and the worst of them moved from seed to seed. On seed 1
it was the framer's byte select into its output slice, on seed 4 the
output slice's ready into the record slice, and on seed 5 the record
slice's last into the framer's state::

  Info: Max frequency for clock 'clk_eth': 160.57 MHz (FAIL at 166.67 MHz)
  Info:   clk-to-q  0.46  0.46 Source framer_slice.spare_valid_TRELLIS_FF_Q.Q
  seed 1  -0.127  framer_slice.out_data_TRELLIS_FF_Q_2.DI  from framer.state_TRELLIS_FF_Q_1
  seed 4  -0.228  report_slice.spare_data_TRELLIS_FF_Q_1.CE  from framer_slice.spare_valid_TRELLIS_FF_Q
  seed 5   0.192  framer.state_TRELLIS_FF_Q_1.CE  from report_slice.out_last_TRELLIS_FF_Q

Since ``7813cf2`` the selected payload enters the framer through a
register of two entries. It opens once all but the header's last byte
have left the framer, when the arbiter has granted the frame, and closes
when it takes the payload's last byte. Its ready is a flop of its own, a
byte goes into its entry with no select ahead of it, and the entry select
merges with the framer's header byte select. The framer's state and output
now depend on flops only, and every source's ready is one LUT from flops.
The stream type slices are popped on the framer's ready and the selects
without the reset term, which the ready already covers. Payload bytes leave
their sources one clock earlier than before. The logs of ``make
eth-smoke`` and ``make eth-verify`` equal those of ``94ab881`` line for
line but for the run times, so the frames, their order and their timing
on the wire, including every report's latency, are unchanged.

The runs are ``make ooc-eth-20`` with 20 rasters, clk_eth at 6.0 ns and
clk_dp at 7.8125 ns, up to three seeds side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``94ab881``
     - ``7813cf2``
   * - clk_eth, seeds 1 to 6 (MHz)
     - 163.21, 172.86, 175.22, 160.57, 161.11, 178.51
     - 172.56, 177.87, 173.64, 174.25, 176.49, 176.68
   * - clk_dp, seeds 1 to 6 (MHz)
     - 212.59, 196.89, 181.79, 191.98, 176.68, 178.09
     - 218.39, 204.83, 224.42, 199.96, 187.44, 197.86
   * - LUT4 and flip-flops, synthesis alone
     - 1,880 and 1,829
     - 1,893 and 1,853
   * - Arrival at the framer's state enable, seeds 1 to 6 (ns)
     - 5.07, 5.58, 5.15, 5.86, 6.06, 5.41
     - 4.15, 4.88, 4.81, 5.00, 4.29, 4.96

The state enable is now reached from the source select through the
handover mask, four LUTs. The worst clk_eth endpoint on each seed is the
status slice's data behind the status sequence number (seeds 1 and 5), the
output slice's spare enable behind the arbiter's hold (seeds 2 and 4), the
register's ready behind the stream's last byte (seed 3) and the answer
buffer's held flag behind the pipeline reset (seed 6), for example on
seed 1::

  Info: Max frequency for clock 'clk_eth': 172.56 MHz (PASS at 166.67 MHz)
  path_survey: worst slack 0.205 ns at status_slice.out_data_TRELLIS_FF_Q_3.DI (arrival 5.795 ns)

Three earlier versions missed. A two-entry ``stream_slice`` as the
register, with the ready a gate of its flag and its spare flag, met on
four seeds (162.23 and 164.72 MHz on seeds 4 and 5), where the ready
passed the stream type select into the type slices' spare enables. With
the ready in a flop of its own, seeds 1 and 5 missed (163.21 and
165.62 MHz) on the stream bytes, which passed the type select, the
sequence number, the source select and the slice's input select. The
pointer version removed that last select and missed only on seed 6
(166.03 MHz), again on the type slices' pop, until the pop lost its reset
term.

The framer has two new simulation checks. Each failed once in a scratch
copy with a planted fault and ``make eth-smoke``. Without the close on the
last byte, "a payload byte was taken outside the payload of a granted
frame" fired, and with the register opened a clock late, "the payload
register ran empty inside a payload" did.

At ``7813cf2`` these checks passed: ``make lint`` and ``make lint-eth``,
``make eth-smoke`` (4 of 4), ``make eth-verify`` (22 of 22), ``make
stream-lint`` and ``make stream-smoke`` with its self-tests, ``make
tb-scenarios`` (29 of 29 against the model) and ``make tb-resets`` (4 of 4
scenarios and 11 of 11 self-tests).

Not run: the 22-raster build out of context, the full device, the
four-state run, the netlist smoke test, line coverage and the planted
faults of ``make mutants``.
