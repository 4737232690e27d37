Event stamps checked to the clock
=================================

Since the stamp was registered in ``timebase_dp``, ``dwell_datapath`` takes
the report stamp on ``report_send`` and the end stamp on ``end_step``, one
clock after the events, so the values are those of the event's own clock.
The dwell-control testbench moved its stand-in stamp once per frame (48
clocks), and the sequencer testbench drove the frame tag into
``dwell_control`` without the register and compared no stamps. A capture
one clock off could not be seen by either.

Both testbenches now use a stand-in stamp that changes every clock,
register it once, and compare the stamps of events 1 and 2 exactly. The
dwell-control testbench has a new scenario, a load while an endless dwell
runs, because no other scenario sends event 2 with the end stamp. These
runs used the tree of ``f9e78d5`` with the testbench change and Verilator
5.046.

Planted faults
--------------

Each fault was placed in a copy of ``rtl/host/dwell_datapath.sv`` in a
scratch tree, and ``make dwell-control-runs`` and ``make sequencer-run``
were run on it. The report fault changes
``if (report_send) report_held.stamp <= stamp;`` to take ``committed``. The
end fault moves ``end_held.stamp <= stamp;`` from the ``end_step`` branch to
the ``dwell_ended`` branch. Every failing stamp is one clock early::

  tb_dwell_control: FAIL at 10745600000 ns: dwell 3 stamp 00000068 80038973, expected 00000068 80038974
  tb_dwell_control: FAIL at 45242687000 ns: dwell 51 stamp 000000b2 8003f00b, expected 000000b2 8003f00c
  tb_sequencer: FAIL at 3841716000 ns: dwell 1 event 2 stamp 000000018004196f, expected 0000000180041970
  tb_sequencer: FAIL at 1811476000 ns: dwell 0 event 2 stamp 000000018001200b, expected 000000018001200c

The first and third lines come from the report fault, the second and fourth
from the end fault. With both faults, the testbenches of ``f9e78d5`` still
passed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbenches of ``f9e78d5``
     - ``dwell-control-runs``, 20 and 22 rasters
     - ``sequencer-run``
   * - unchanged
     - 5,937 passed, 132 passed
     - 6,065 passed, 0 failed
     - 159 passed, 0 failed
   * - report stamp on ``committed``
     - not run
     - 1 failed at 20 rasters
     - 7 failed
   * - end stamp on ``dwell_ended``
     - not run
     - 1 failed at 20 rasters
     - 4 failed
   * - both faults
     - 5,937 passed, 132 passed
     - 2 failed at 20 and at 22 rasters
     - 11 failed

The target stops at the first failing raster count, so the 22-raster model
was run on its own for the case with both faults. The single faults were
run at 20 rasters only.

Not checked
-----------

The faults are not in the mutant table, so CI does not plant them. The
point at which a load-ended dwell takes its end stamp is not given by the
specification, and the testbenches expect the clock of the dwell timer's
``dwell_ended`` strobe. The top-level scenarios were not run, because no
file that they build changed.
