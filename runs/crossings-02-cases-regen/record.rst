Crossing test inputs written again
==================================

The test inputs of the crossing check in ``tests/cases/crossings_*`` are
cut down from the FIFOs that ``make crossings-cases`` routes. These runs
used ``00a282a`` with the change below, Yosys 0.69 with its built-in
``read_slang`` and nextpnr 0.11.1 on seed 1.

Cause and fix
-------------

``make crossings-cases`` stopped after three of the 17 cases:

::

   crossings cases: wrote bad_held_bus
     File "tests/cases/crossings_cases.py", line 241, in main
       entry(report, "rd_gray[3]")["endpoints"][0]["delay"] = [11.62, 11.70]
   StopIteration

The script looked up report entries by net name (``rd_gray[3]``,
``wr_gray[1]`` to ``wr_gray[3]``, ``sync_wr_gray.meta[2]``) and cells by
fragments of their names (``.meta``, ``.settle``, ``rd_data_TRELLIS_FF_Q``).
Yosys 0.69 maps the Gray compares of ``cdc_fifo`` into LUT4, PFUMX and
L6MUX21 trees instead of CCU2C chains, and the select nets of those trees
carry names without a ``$``. A pointer bit then has several names, and
nextpnr calls the net of read-pointer bit 3 ``rd_en_LUT4_C_D_L6MUX21_Z_SD[4]``.
Yosys also merges the top Gray bit of each pointer with the top binary bit,
whose net is now ``rd_bin[4]`` or ``wr_bin[4]``. The committed LUT RAM cases
held 12 CCU2C cells and the new ones hold none.

The script now finds every part of the FIFO by cell type and connection.
A first flop is a ``sync_bits`` flop that is not fed by another
``sync_bits`` flop, and its second flop is the one that it feeds. The write
clock is the one on the RAM write port, the read registers are the flops
fed by the RAM, and a report entry is found by its driver cell and port.
The block RAM sides come from the write enables, as in the check. The clock
names of ``bad_unknown_clock`` and ``good_held_bus`` are made from the
routed clock net names. A case that cannot be built is named, keeps its
committed files, and fails the target. Every written file starts with a
``generator`` field. The gray skew case adds 10.6 ns to the routed arrival,
where it used to set 11.70 ns.

Results
-------

``make crossings-cases`` now writes all 17 cases. A second run from empty
FIFO folders wrote the same files byte for byte, and the two fabric cases
differ from the committed ones only in the ``generator`` line. Every bad
case fails once, with its own fault and no other:

::

   crossings-selftest: bad_gray_skew caught (FAIL gray clk_dp -> clk_adc 12.266 ns >= 10.417 ns sync_rd_gray (5 bits, arrivals 0.816 to 11.882 ns, clock skew included) [gray_skew])
   crossings-selftest: bad_settle_distance-clock_skew caught (FAIL gray pair clk_adc -> clk_dp 3.700 ns >= 3.472 ns sync_wr_gray (first to second flop, clock skew included) [settle_distance])
   crossings-selftest: bad_missing_delay caught (FAIL [missing_delay] report gives no arrival for net wr_gray[1] at sync_wr_gray.meta_TRELLIS_FF_Q.M)
   crossings-selftest: good_pointers passed (7 passed, 0 failed)
   crossings-selftest: all inputs judged as expected

===================================  ========================  ========================
Input                                Before                    After
===================================  ========================  ========================
``make crossings-cases``             3 of 17, then stopped     17 of 17
``good_pointers``                    7 passed                  7 passed
``good_block_ram``                   7 passed                  7 passed
``good_held_bus``                    8 passed                  8 passed
LUT RAM FIFO word                    3.998 of 20.833 ns        4.133 of 20.833 ns
Block RAM word                       6.243 ns                  6.243 ns
Bad cases caught with their fault    14 of 14                  14 of 14
``make crossings-selftest``          all judged as expected    all judged as expected
===================================  ========================  ========================

To try the script on other names, a copy of the three routed FIFOs was
given new names for every net except the clocks, the constants and the
``sync_`` nets, and ``.meta``, ``.settle``, ``rd_data``, ``rd_gray`` and
``wr_gray`` were replaced in every cell name.
The script wrote all 17 cases from it, and the check gave each the same
verdict and fault as above. With the clock net renamed as well, the script
named ``bad_unknown_clock`` as not written and exited with status 1.

What was not checked
--------------------

The cases were not written with the older Yosys, which is no longer
installed. The check itself still reads net names: it groups Gray bits by
the net name of the first flop output and knows constants by their
``$PACKER_`` nets. With those nets renamed too, it fails the copy with
``unlisted``, which this change leaves alone. That ``bad_fifo_data`` passes
under the former allowance of one clock-to-output and one logic level was
not run again, because the former check is gone. ``make lint`` and
``make test`` were not run.
