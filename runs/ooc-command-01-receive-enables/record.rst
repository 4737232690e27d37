Command engine out of context with registered receive enables
==============================================================

``make ooc-command COMMAND_SEED=n`` ran on seeds 1 to 4 side by side at
``2bf0b1a`` and on the change that follows it. clk_eth is timed at 6.0 ns
and clk_ref at 30.0 ns, a third faster than their clocks.

In the release route of ``54673e4`` seed 1 missed clk_eth at 8.89 ns from
the engine's local reset register to the clock enable of a header byte,
through four LUTs (1.29 ns of logic, 7.59 ns of routing). The enable
combined the one-hot slot with the receive state, ``accept`` (which held
``receiving && !reset``), the outcome of the last datagram and the clear
after every answer. The same enable also fed header bytes placed far apart.

The change keeps the engine cycle-exact at its ports. ``command_ready`` now
comes straight from a register, ``receive_ready``, which is cleared from
``rst_eth`` a clock ahead of the local reset copy. The restart of the
position flags and the clear of the header are each loaded a clock ahead
into a register of their own (``receive_restart``, ``header_clear``), and
the header bytes and position flags moved out of the state machine into
blocks enabled by ``accept`` alone. A simulation assertion compares each
of the three registers with the expression it replaces in every clock.

The LUT levels in front of the receive registers, counted in the
synthesized netlist of seed 1:

.. list-table::
   :header-rows: 1

   * - Register pin
     - Before
     - After
   * - ``header`` clock enable
     - 5
     - 2
   * - ``header`` clear (LSR)
     - 0 (``reset``)
     - 0 (``header_clear``)
   * - ``received`` clock enable
     - 5
     - 2
   * - ``first_byte``, ``header_slot``, ``payload_byte``, ``op_byte`` clock enable
     - 4
     - 1
   * - ``bad_kind`` clock enable
     - 6
     - 3
   * - ``length``, ``answer_mac``, ``answer_ip``, ``answer_port`` clock enable
     - 4
     - 2
   * - ``op_write_data`` LSR
     - 5
     - 3

The two levels of a header enable are ``accept`` (``command_valid`` and
``receive_ready``) and the AND with the slot, both from flops or the port.
The clear goes to the flops' LSR straight from ``header_clear``.

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_eth, before (MHz)
     - clk_eth, after (MHz)
     - clk_ref, before (MHz)
     - clk_ref, after (MHz)
   * - 1
     - 167.28
     - 166.75
     - 110.98
     - 112.93
   * - 2
     - 178.83
     - 176.03
     - 109.23
     - 111.31
   * - 3
     - 167.67
     - 180.25
     - 109.19
     - 110.69
   * - 4
     - 169.52
     - 179.08
     - 109.85
     - 115.69

Before the change seed 4 was limited by the receive side, from the local
reset through ``command_ready``, ``command_valid`` and ``op_byte`` into the
LSR of ``op_write_data``::

  Info: 1.86 ns logic, 4.04 ns routing   (5.90 ns, 5 LUTs)

After it no critical path of the four seeds passes a receive enable. Seeds
1 and 2 are limited by the length check of ``ENGINE_CHECK``, from
``received`` through its carry chain into ``length_ok`` (6.00 and 5.68 ns),
and seeds 3 and 4 by the operation target into ``result_data`` (5.55 and
5.58 ns). Seed 1 loses 0.53 MHz to that length check. The change takes 157
LUTs out (2,463 to 2,306) and adds 2 flops (2,447 to 2,449).

``make command-lint`` and ``make command-test`` pass (368 checks on each of
seeds 1 to 3, and the self-test catches its bad device identifier). Each
new assertion was seen to fire on a planted fault: ``header_clear`` without
the term after an answer, ``receive_ready`` without its clear from
``rst_eth``, and ``receive_restart`` loaded in ``ENGINE_OWNER``. The unit
testbench was also run once with this engine and the one of ``2bf0b1a``
side by side on the same inputs, and every output agreed on every clk_eth
and clk_ref edge of seeds 1 to 3. That comparison is not part of the
repository.

The crossing step of ``make ooc-command`` stops with ``clock_unrouted`` on
every seed, before and after, as listed in the README. The full-device
route was not repeated on this change, so the closure of the release seeds
is not shown here.
