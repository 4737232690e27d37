First release run from a clean checkout
=======================================

``make release`` ran from a fresh clone of ``d678469`` (the logic of
``d855e92``), with an empty ``build/`` and an empty home folder, on the
15 cores of the build machine, with seeds 1 to 4 and committed seed 1.
Its routes shared the machine with other place-and-route runs for the
first hour.

Checks outside the routes
-------------------------

Every one passed (``build/release/checks.txt``; seconds in brackets):

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - ``release-clean-tree``
     - PASS (0)
     - clean checkout at ``d678469``
   * - ``synth``
     - PASS (241)
     - ``synth_ecp5`` wrote the netlist
   * - ``test``
     - PASS (1001)
     - 32 passed, 0 failed
   * - ``coverage``
     - PASS (1421)
     - line coverage 90.9%, 33 scenarios (29 top-level, 4 reset)
   * - ``netlist-smoke``
     - PASS (1797)
     - the synthesized netlist's scenario and model check passed
   * - ``tb-icarus-smoke``
     - PASS (324)
     - 3 passed, no unknown output or bidirectional pin for 200 us
   * - ``tb-full-length``
     - PASS (230)
     - 357 checks passed; 32.0000 Msps with none dropped, 32.0000 Mwords/s
       into the SRAM, live stream 2.0000 Msps, worst report latency
       288.9 us
   * - ``pins``
     - PASS (1)
     - every port bit on its site with its I/O standard

Routes
------

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_dp (96)
     - clk_eth (125)
     - clk_sram (64)
     - rgmii_rxc (125)
     - adc_clk, clk_ref
   * - 1 (committed)
     - 97.97
     - 113.95 fail
     - 93.13
     - 137.19
     - 125.71, 60.93
   * - 2
     - 85.22 fail
     - 114.60 fail
     - 87.94
     - 141.92
     - 124.41, 62.43
   * - 3
     - stopped after 82 minutes of routing, with 74,000 arcs left, so
       that the other seeds could end within the session
     -
     -
     -
     -
   * - 4
     - 95.62 fail
     - 113.22 fail
     - 91.78
     - 140.98
     - 94.14, 59.67

The committed seed's routed configuration is byte for byte the one that
the same seed gave outside the release (``runs/pnr-13-engine-slices``),
so a route is reproduced exactly from the committed files with the fixed
thread count.

Checks of the committed seed, run by hand on its routed design while the
other seeds routed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tools/check_crossings.py``
     - 110 passed, 1 failed: the clk_rx reset synchronizer's first two
       flops 2.710 ns apart against 2.667 ns (``reset_rx``, outside every
       floorplan region). ``bd55002`` holds it in the Ethernet
       synchronizer rectangle; not yet routed
   * - ``tools/check_hold.py``
     - FAIL, 12,894 of 98,738 connections, worst -0.425 ns with the
       assumed 0.6 ns clock-tree skew, +0.175 ns without it
   * - ``tools/io_budget.py``
     - 201 passed, 0 failed

On seed 2, ``tools/path_survey.py`` finds 7 failing clk_dp endpoints, all
inside grid tile 13, whose scanner logic the placer spread from X57 to
X107 (-1.32 ns), and 40 failing clk_eth endpoints: 29 in the live stream's
reader behind the stream ready, 8 in the echo reader and 2 in the status
packets, the paths that ``d304f2c`` cuts, and one in the command engine
(-0.17 ns).

The release's crossing check failed on every routed seed: the clk_rx
reset synchronizer on seed 1 (110 of 111, as in the hand-run check), two
bits of the stream settings' clk_ref to clk_dp synchronizer on seed 2
(4.310 and 3.539 ns against 3.472 ns, 109 of 111) and the reset
synchronizer of the status packets' FIFO on seed 4 (4.341 ns against
2.667 ns, 110 of 111): synchronizer pairs that the placer pulled apart.
The hold check failed on seeds 1, 2 and 4 (12,165 to 12,894 connections,
worst -0.425 to -0.236 ns), and on seed 3, which has no route. The
bitstream of seed 1 was packed. ``summary.txt`` is the release's summary.

Verdict
-------

The release fails. clk_eth misses 125 MHz on the committed seed, and the
hold check fails on the assumed clock-tree skew (see the README's known
issues). Every check that does not depend on the route passed from the
clean checkout. The RTL after ``d678469`` adds a register slice at each
stream reader's output (``d304f2c``), which cuts 10 of the 12 failing
clk_eth endpoints of seed 1, and has not been routed yet.

``checks.txt`` and ``summary.txt`` are the release's own, ``excerpt_seed1.txt``
the committed seed's clocks and worst paths (its placement picture is the
one of ``runs/pnr-13-engine-slices``, the same route), and
``crossings_seed1.txt`` and ``hold_seed1.txt`` the hand-run checks.
