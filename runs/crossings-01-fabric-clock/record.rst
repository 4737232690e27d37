Crossing check on clocks off the primary tree
=============================================

``make ooc-command`` meets its clocks, but its crossing step stopped with
``clock_not_global`` (``runs/ooc-eth-02-snapshot-command``), because the
check bounded clock skew only on a primary clock net. The check now
follows a clock net without ``ECP5_IS_GLOBAL`` on general fabric, pip by
pip, and requires a database figure for every pip, as *Clock-domain
crossings*, section Bounds, describes. Primary clock nets keep their rule
and the assumed 0.600 ns.

The routed design of ``make ooc-command`` was read first. It holds no
route for either clock. With ``--out-of-context`` nextpnr inserts no I/O
buffer, so the ``clk_eth`` and ``clk_ref`` port nets have no driver, an
empty ``ROUTING`` and 724 clock pins on ``clk_ref``. There are no pips to
bound a skew from, and the block's skew is decided by the design that
contains it. Such a clock now fails with ``clock_unrouted``.

To see a clock that is really routed on fabric, the ``ADDR_BITS=4`` FIFO of
the self-test was routed again with ``--no-promote-globals``. Both clocks
then run from their pads over span wires into the slice clock inputs. Of
their pips, these have no class with a figure in the Trellis database:

=====================  ==========  ================  ===============================
Clock                  Route pips  Without a figure  Kinds
=====================  ==========  ================  ===============================
``adc_clk``            109         37                21 ``CLK`` to ``MUXCLK``, 14 span
                                                     to ``CLK``, 2 in the pad
``clk_dp``             114         41                26 ``CLK`` to ``MUXCLK``, 13 span
                                                     to ``CLK``, 2 in the pad
=====================  ==========  ================  ===============================

Every route into a slice enters its tile through a span to ``CLK`` pip,
and every route to a flip-flop passes a ``CLK`` to ``MUXCLK`` pip as well,
so a fabric clock cannot pass the new rule with the present database. The
self-test keeps this design, cut down, as ``bad_fabric_clock_pip`` and
also checks the routed design itself. The adding up was checked by hand
on a short written route of four classed pips, where the check gave 0.328 ns and -0.071 ns for the
two signs, equal to the sums of the database figures.

Results
-------

``make ooc-command COMMAND_SEED=1`` on this change (``c809a04`` with the
change applied)::

   pnr: clock clk_eth                          176.49 MHz  target  166.67  PASS
   pnr: clock clk_ref                          111.36 MHz  target   33.33  PASS
   FAIL [clock_unrouted] clock clk_ref of bus.ref_request_kind_TRELLIS_FF_Q_1 is not on a primary
   clock net and has no route in the routed design, so its skew is not bounded (an out-of-context
   run leaves the nets of its input ports unrouted)
   0 passed, 1 failed

===============================  ====================  =======================
Input                            Before                After
===============================  ====================  =======================
``make ooc-command``, seed 1     ``clock_not_global``  ``clock_unrouted``
FIFO without global clocks       ``clock_not_global``  ``fabric_clock_pip``
Two routed FIFOs, global clocks  7 and 7 passed        the same lines
``good_*`` cases                 7, 8 and 7 passed     the same output
I/O-only image, seed 1           110 passed            the same output
===============================  ====================  =======================

The crossing step of ``ooc-command`` now runs under ``pipefail``, so any
failure of the check fails the target, and not only a missing register
bus.

What was not checked
--------------------

No worst skew of a fabric clock could be given, because neither routed
design reaches the arithmetic.

The whole image was not routed, so the release result of the check was
not run again. The I/O-only top level of ``make crossings-io`` was routed
instead. It has every clock of the image on a primary net and 110
crossings. Its route missed clk_eth (119.32 MHz against 125 MHz), so the
target stopped before the check. The check was then run by hand on that
routed design with and without this change, and the two logs are equal
byte for byte.

``make crossings-cases`` stops at ``rd_gray[3]`` with the present yosys and
nextpnr, whose report of the FIFO has no net of that name. The new cases
were therefore written with ``--fabric-clock`` alone, and the older cases
were left as committed.
