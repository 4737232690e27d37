Release checks
==============

A release of the scanner image is one make target, run outside CI from a
clean checkout. It runs every sign-off check, keeps going when a check
fails, and ends with a summary of every clock of every placement seed and
of every check. The release passes only when every row passes.

Running the release
-------------------

Start from a fresh clone of the commit that you want to release, then run:

.. code-block:: sh

   make release

After the clean-tree check and synthesis, two chains run side by side:
the routes of the four seeds (side by side, two threads each) followed by
the crossing and hold checks of each seed and the I/O budgets of the
committed seed, and the CI checks followed by
coverage, the netlist smoke test, the four-state run, the full-length run
and the pin check. Each chain keeps the order of the table below, and the
bitstream is packed when both have ended. Each route ends with the hold
pass (section Hold pass), which takes about 85 minutes and 7 GB per
seed with four side by side. A seed still routing after ``PNR_LIMIT``
seconds (12,600 by default) is stopped and fails, so plan on about five
hours on 15 cores.
The logs go to ``build/release/<step>.log``, the step verdicts to
``build/release/checks.txt`` and the summary to
``build/release/summary.txt``. The seeds are 4, 3, 2 and 5, and the
committed seed is 4. They come from an exploration of the netlist of
``83035df`` (``runs/pnr-32-event-enables``), where seeds 4 and 3 routed
in 1,956 and 2,831 s and met every clock, seed 4 with the most margin
(clk_dp 106.53 MHz, clk_eth 138.91 MHz). Seeds 2 and 5 routed in 2,565
and 2,996 s and missed clk_eth at 119.46 and 122.04 MHz in the echo
reply path of ``eth_rx``, and seeds 1 and 6 were still in the router's
tail after about 40 minutes.
Set ``COMMITTED_SEED`` and ``SEEDS`` on the command line to change the seed
rule, for example ``make release COMMITTED_SEED=3``.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - Passes when
   * - Clean checkout
     - ``release-clean-tree``
     - ``git status`` shows no change and no untracked file
   * - CI checks
     - ``test``
     - every step of ``tools/check_all.sh`` passes
   * - Synthesis
     - ``synth``
     - ``synth_ecp5`` writes ``build/synth/scanner_top.json``
   * - Place and route
     - ``release-pnr``
     - judged in the summary, see the seed rule below
   * - Clock crossings
     - ``release-crossings-n`` for each seed
     - ``make crossings SEED=n`` passes on the routed design of each seed
   * - Hold
     - ``release-hold-n`` for each seed
     - ``make hold SEED=n`` passes on the routed design of each seed, see
       below
   * - I/O budgets
     - ``release-io-budget``
     - ``make io-budget`` passes on the routed design of the committed seed
   * - Line coverage
     - ``coverage``
     - every top-level scenario passes and the lines of ``rtl/`` are
       covered to 90 % or more
   * - Netlist smoke test
     - ``netlist-smoke``
     - the synthesized netlist passes its scenario and the model check of
       grid and reports, see below
   * - Four-state run
     - ``tb-icarus-smoke``
     - no output or driven bidirectional pin is unknown for 200 us after
       the datapath leaves reset
   * - Full-length run
     - ``tb-full-length``
     - two whole 16-burst intervals at the product settings match the
       model bit for bit, with the ADC, SRAM and live stream rates and the
       report latency printed
   * - Pins
     - ``pins``
     - every port bit has its site and I/O standard, as in the pin plan
   * - Bitstream
     - ``release-pack``
     - ``ecppack`` packs the routed configuration of the committed seed into
       ``build/release/scanner_top.bit``

The seed rule
~~~~~~~~~~~~~

``release-pnr`` runs ``make pnr-seeds``, which routes the four seeds without
``--timing-allow-fail``. A seed meets timing when its log reports every
clock at or above its target after routing, shows that routing finished,
holds no error and passes the hold row described below. The summary lists
every clock of every seed and then applies the rule: the committed seed and
at least one other seed must meet timing. A missing or unreadable log fails
its seed. A second line applies the same rule to setup alone, with the
hold rows left out. It has no vote in the verdict and is there because hold
rests on an assumed clock-tree skew.

Hold
~~~~

The hold row of each seed rests on two inputs, and it passes only when
both are present and clean:

- The nextpnr log must show a timing analysis after routing (a
  ``Critical path report`` line after ``Routing complete``) and no
  ``Hold/min time violations`` line. nextpnr-ecp5 0.11.1 computes hold
  slack in that analysis and prints the count and the paths only when a
  path fails, so the path reports are the only sign that the analysis ran.
- The log of ``make hold SEED=n`` (``build/hold/seed<n>.log``) must end with
  ``hold: PASS``. A missing log, or one that ends with ``not analysed``,
  fails the row.

The second input is needed because nextpnr takes the primary clock tree as
ideal. A flop on a global net gets no clock delay in its analysis, so no
same-clock path can fail hold there, as the Trellis hold times (0.27 ns at
most for a flop, 0.32 ns for a LUT RAM write address, 0.36 ns for a block
RAM) are shorter than the clock-to-output of a flop (0.38 ns). nextpnr does
count the routed delay of a clock in fabric routing, and its hold check
then reports a violation (``tests/cases/hold/early_launch.sv``, a launch
flop clocked through a gate). It counts only the last net of such a clock
and the LUT delays, not the route from the pin to the gate, so a clock
delayed in fabric is not bounded either. The hold check refuses any flop
that is not on a primary clock net (``fabric_clock.sv``).

``tools/check_hold.py`` therefore bounds hold on every same-clock
connection of the routed design that ends at a flop, a LUT RAM write port,
a block RAM input or a registered multiplier input, and starts at a flop, a
LUT RAM, a block RAM output or a multiplier register. It takes the least
arrival through the logic, which is the least clock-to-output, LUT, carry
and mux delays of the Trellis database for speed grade 7 (the minimum of
rise and fall over the three corners) plus the routed delay of every net,
summed pip by pip from the ``ROUTING`` attribute with the Trellis pip
classes. The capture pin needs its largest hold time over the corners. The
slack is then

.. math::

   s = t_{data,min} - t_{hold} - t_{skew}

where :math:`t_{skew}` is the clock skew of the pair, the latest clock
arrival at the capture pin less the earliest at the launch pin. The check
follows the ``ROUTING`` attribute of the clock net from both clock pins back
to the ``DCC`` buffer, with the walk of the crossing check (see
*Clock-domain crossings*, section Clock skew), and finds the last wire that
the two routes share. The route up to that wire reaches both pins at the
same instant, so only the parted pips count:

- If every parted pip has a figure, the skew is the sum of the largest
  figures on the capture side less the sum of the least figures on the
  launch side. The log gives it as ``skew 0.000 routed, common to
  X40/Y30/CLK0_SLICE``.
- If any parted pip has no figure, the skew is the assumed 0.600 ns of the
  primary clock tree (``ASSUMED_TREE_SKEW`` of the crossing check). The log
  gives it as ``skew 0.600 assumed, routes part at X40/Y30/CLK0``.

The database has figures only for the pips inside a slice and inside a
block RAM. Note that the pip from a tile clock wire to the clock mux of a
slice (``CLK0`` to ``MUXCLK2``) has no class either, so two flops in
different slices of one tile still get the assumed skew. Pins on one
clock wire of a slice or block RAM share their whole route and get a
routed skew of zero.

The least arrival at each pin is found first. Where it leaves less than
0.600 ns of slack against the skew bound of its clock, the check traces
back every launch that reaches the pin within twice the bound of the least
arrival and keeps the worst pair. Any other pin is reported at the bound,
which is the assumed skew or, if larger, the largest figured clock delay of
the net. A negative slack fails. A pip or a cell arc without a figure
counts as zero, which only shortens the data path, and the log gives the
number of such pips. Every flop, RAM and multiplier must be clocked from a
primary clock net, or the check fails with ``clock_not_global``. Run it on
one seed with::

   make hold SEED=n

or on any routed design with ``python3 tools/check_hold.py --routed
<file>``. ``--clock-skew`` sets another assumed skew. The log has one row
per clock with the worst slack with and without the skew and the number of
connections judged with a routed skew, the assumed skew and the bound. The
20 worst connections follow, then the failing connections counted by the
level of the clock tree at which their two routes part, named from the
last shared wire:

=======================  ==============================================
Level                    Last shared wire
=======================  ==============================================
same slice or block      ``CLK0_SLICE``, ``WCK1_SLICE``, ``JCLKA_EBR``
same tile                ``CLK0``, ``JCLK0``
same branch              ``L_HPBX0600``, ``R_HPBX0600``
same spine               ``G_VPTX0600``
same quadrant            ``G_LLPCLK6`` and the other quadrant clocks
across quadrants         ``G_HPFE0300``, ``G_VPFS0000`` or the ``DCC``
=======================  ==============================================

The last line has the form ``hold: FAIL, 97930 connections, 12411 failing,
worst slack -0.425 ns with clock skew, 0.175 ns without``, which the
summary reads. The check exits non-zero on a failing connection, a missing
file, a cell type or mode that it does not know, an unparsed input and a
design without any same-clock connection.

Hold pass
~~~~~~~~~

``make pnr`` ends with a hold pass, which lengthens the routes of the
connections that fail the check above and leaves the seed's files in
``build/pnr/seed<n>/`` (the first route stays in ``seed<n>/route/``):

1. ``tools/hold_targets.py`` runs the check on ``route/routed.json``. For
   each failing connection it follows the earliest path back from the
   capture pin and names the first net on it whose route to its sink
   crosses a fabric pip and ends at a pin other than a slice's ``DI``
   (which only its own LUT reaches), with the least arrival that the sink
   must reach: the present one less the slack, plus 0.030 ns. It also
   bounds how much longer the detour may be than asked: 3.0 ns where a
   flop's output feeds another flop's ``M`` input with no logic between,
   since that setup path holds only the clock-to-output and this route,
   0.5 ns between two synchronizer flops, whose settle distance the
   crossing check bounds, and 1.2 ns elsewhere.
2. nextpnr loads the routed design again (``--no-pack --no-place``) and
   runs ``flow/hold_detour.py`` before routing. For each named sink the
   script unbinds the part of the route that feeds only that sink, then
   searches the free wires within 3 tiles (then 6) of the branch wire
   and the sink, forward and backward over the least pip figures of the
   same database, for the shortest path that reaches the asked arrival
   within the bound. The detour may start at the branch wire or at up to
   three wires above it. Where no path is found the old
   route is bound again and the log ``seed<n>/hold_detour.log`` names the
   sink. The script takes the clock constraints from the first route's
   report, because a loaded design has none, and leaves the clock nets of
   the ``DCC`` buffers to the global router, which fails on a clock net
   that is still bound.
3. nextpnr then times the result and writes ``routed.json``, ``report.json``,
   ``scanner_top.config`` and ``pnr.log`` of the seed, which the summary,
   the crossing, hold and I/O checks and the bitstream read. The pass fails
   when its log has no ``hold-detour: ... targets in`` line.

The pass cannot lengthen a LUT RAM read into a flop of the RAM's own slice
(the read output reaches the flop's ``DI`` inside the slice), and
``hold_targets.py`` counts such connections in its last line. A kept
pass-through LUT before each such flop would move the connection into the
fabric, but it made placement and routing worse (``runs/hold-03-detour``)
and is not used.

``make hold-detour-test`` (in CI) synthesizes and routes
``tests/cases/hold/direct.sv`` and requires the hold check to fail before
the pass, nextpnr to route no arc after it, the clock to be met at 96 MHz,
and no connection to fail hold afterwards but those that
``hold_targets.py`` counted without a fabric route (4 of the 36 that fail
before). Run with ``HOLD_MAX_TARGETS=0`` the pass
reroutes nothing and the test fails.

``make hold-selftest`` synthesizes and routes the six designs of
``tests/cases/hold`` and takes about ten seconds on one core, so it runs
in CI. The flops of ``parted_clock`` and ``common_clock`` are placed with
``BEL`` attributes on a clock buffered by hand. nextpnr must report the
hold violation of ``early_launch``, and the check must judge each case as
follows:

====================  ==============================================  =======================================
Case                  Input                                           Expected
====================  ==============================================  =======================================
logic_levels          flops with eight LUT levels between them        pass
direct                flops, LUT RAM and block RAM wired directly     fail [hold]
direct_no_skew        the same with ``--clock-skew 0``                pass
parted_clock          a flop feeding the next tile of its row and     fail [hold], ``skew 0.600 assumed``
                      another slice of its tile
parted_clock_no_skew  the same with ``--clock-skew 0``                pass
common_clock          a flop feeding the other flop of its slice      pass, ``skew 0.000 routed``
fabric_clock          a capture flop clocked through a gate           fail [clock_not_global]
unknown_cell          ``logic_levels`` with a flop renamed to ALU54B  fail [unparsed]
cut_short             ``logic_levels`` cut to half its length         fail [unparsed]
missing_file          an absent routed design                         fail [missing_file]
missing_database      an absent timing database                       fail [missing_file]
====================  ==============================================  =======================================

``make release-selftest`` feeds the summary synthetic logs and the nextpnr
log of ``early_launch`` (``tests/cases/hold/early_launch_pnr.log``), and
each bad case must fail with its reason: a hold violation in the nextpnr
log, no path report after routing, and a hold check that fails, is missing
or did not finish.

Line coverage
-------------

``make coverage`` builds the top-level testbench with Verilator
``--coverage-line`` into ``build/coverage/tb`` (the CI build in
``build/tb`` is not touched) and runs every ``tests/cases/top_*.toml``
scenario with it. The harness never writes the coverage data itself, so a
small module bound into ``tb_top`` (``tb/coverage``) writes it from a final
block, next to the run's other outputs. Every scenario leaves two data files,
one from its probe run and one from its full run, and a missing file fails
the target. ``tools/coverage_report.py`` merges them with
``verilator_coverage --write-info`` and reports each file under ``rtl/``,
the total and the largest uncovered regions. Files under ``sim/`` and
``tb/`` are left out.

Note that Verilator counts the body of a function that only computes a
constant at elaboration as uncovered lines (the tap table of
``polyphase_bank``, for example), because the function never runs in
simulation.

``make coverage-selftest`` shows that the report fails on a low total, on
an unparsed line, on data without any ``rtl/`` file and on a missing file,
and passes on a good input.

Netlist smoke test
------------------

The production netlist loads 16-burst intervals at reset, so its first
report would need about 17 ms of gate-level simulation. The smoke test
therefore synthesizes ``scanner_top`` a second time with the commands of
``flow/synth.tcl`` (``read_slang`` of the same file list, then
``synth_ecp5 -nowidelut``), with two changes. The reset values are those of
the RTL testbench (``TB_PARAMS``: two-burst intervals, threshold 128, a 1PPS
second of 32,000 samples), and the nets that the harness watches (``c0``,
the PLL A outputs and the grid tap) carry the ``keep`` attribute, so
synthesis keeps the registers of the grid tap, which the production image
drops. yosys writes the result as a Verilog netlist
(``write_verilog -noattr -decimal``).

Verilator builds the netlist with the fabric cell models that yosys
installs (``common_sim.vh`` and ``ccu2c_sim.vh``, read from its data
directory at build time), the behavioural models in ``sim/ecp5`` for the
PLL, delay and DDR cells, and two models in ``tb/netlist``. ``MULT18X18D``
has no yosys model at all, and the ``DP16KD`` of ``cells_sim.v`` is an empty
declaration whose outputs stay low, so ``cells_sim.v`` itself is left out.
Both models cover only the configurations that this design uses and stop
the build on any other. For ``DP16KD`` that includes the output register
(``REGMODE`` ``"OUTREG"``) of the Ethernet and stream RAMs, a register on
the reading port's clock that loads while its ``OCE`` is high. In the
36-bit form port B reads both halves, so both registers take ``CLKB``,
``OCEB`` and ``RSTB``. ``make netlist-cell-test`` checks the model in the
three shapes of the image and fails when it expects the word one edge
early. The SRAM data pins are ``BB`` pads, which synthesis turns into
``TRELLIS_IO`` cells. The model of ``common_sim.vh`` compares ``T`` with z,
which Verilator refuses as a tristate at a top-level port, so
``tb/netlist/TRELLIS_IO.v`` replaces it and must be read before
``common_sim.vh``. The netlist wrapper ``tb/netlist/tb_top.sv`` has the pins, board
models and callbacks of the RTL wrapper, so the same harness drives it. It
reads the watched nets by name from the flattened netlist. The netlist keeps
no tap on the samples or the deskew codes, so the harness prints those two
checks as not run.

``tb/netlist/run_netlist.py`` runs ``tests/cases/netlist_smoke.toml``
through ``tools/run_scenario.py`` with the netlist binary, so the probe, the
full run, the harness checks and the model check (grid and reports, bit for
bit) are exactly those of the RTL scenarios. It refuses a scenario whose
reset values differ from those of the netlist, and it fails if the runner
built an RTL variant in place of the netlist. The scenario holds three
planted cells, one interval of two bursts and its report, and runs past the
model's 1 ms report deadline, so the report is required.

Note that the sized 32-bit parameters that ``write_verilog`` emits by
default would make the untyped integer parameters of the PLL model
unsigned. Its phase arithmetic then wraps and the simulation never leaves
time 0, so the netlist is written with ``-decimal``.

Synthesis of the smoke netlist takes about 5 minutes, and Verilator needs
10 to 20 minutes to build it on two jobs.

``make netlist-selftest`` feeds tampered copies of the last run to the
model check (one report bit flipped, the report lost, one grid cell changed)
and passes only if each of them fails while the untouched copy passes. It
also checks that a scenario with three bursts is refused.

Results
-------

The latest release run is that of ``b5af6f5`` (``runs/release-13``, 2
hours 14 minutes).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup of every clock
     - the committed seed 4 (clk_dp 105.09 MHz, clk_eth 137.48 MHz) and
       seed 3 (101.25 MHz, 135.19 MHz) meet every clock; seeds 2 and 5 miss
       clk_eth at 119.46 and 122.04 MHz
   * - Hold
     - FAIL on every seed under the assumed 0.600 ns skew, 2,038 to 2,672
       of 102,693 connections after the hold pass; every connection passes
       without the skew
   * - Seed rule
     - FAIL, because it counts hold; on setup alone it passes with seed 3
       (``tools/release_summary.py`` of ``e37fa6f`` run again on the
       release's logs)
   * - Crossings
     - 114 of 114 on every seed
   * - I/O budgets
     - 201 of 201 on the committed seed
   * - CI checks, coverage, netlist smoke test, four-state run, full-length
       run, pins
     - PASS, line coverage 91.5 %, worst report latency 289.0 us
   * - Bitstream
     - packed from seed 4, 1,772,558 bytes

What the release does not check
-------------------------------

- The I/O timing at the pins is not analysed by any tool. The budgets in
  *External interface timing* stand in for it, and most of their figures are
  assumed until the parts are chosen.
- Hold rests on an assumed clock skew, not on a routed one, and the I/O
  registers and the connections between clocks are left to the interface
  budgets and the crossing check.
- The netlist smoke test covers one two-burst interval of one dwell with no
  dropout, no 1PPS edge and no register traffic. Its netlist differs from
  the production netlist in the reset values of the dwell and 1PPS settings
  and in the kept grid tap. It runs without timing (no SDF), so it shows the
  synthesized logic, never the routed delays.
- The four-state run shows only that no output is unknown after reset. It
  does not compare any value.
- Line coverage says nothing of toggle, branch or expression coverage.
