# Site-survey scanner image

This repository holds the FPGA image of the site-survey scanner, an
LFE5U-85F, speed grade 7, in the CABGA554 package. The image takes a 14-bit
I/Q ADC at 32 Msps, splits the band into 1 MHz raster points with a
twice-oversampled polyphase channelizer, and searches 20 raster points
(22 in the second release) for the three 128-chip sync sequences over all
2,000 half-chip timings and five frequency bins. It accumulates 16 bursts
per interval, ranks the eight strongest peaks of every raster, stamps them
against GPS 1PPS and sends them to the host over Gigabit Ethernet. The
datapath runs at 96 MHz.

The design is written in SystemVerilog and checked against a bit-exact
Python model. The documents are in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design unit by unit, sizes and budgets, resets, protocol, test plan |
| `doc/numerics.rst` | every rounding, saturation and format shared by the model and the RTL |
| `doc/units.rst` | the units and the streams between them |
| `doc/interface.rst` | ports, register map and packet formats |
| `doc/pin_plan.rst` | the frozen pin and bank plan |
| `doc/clocks_resets.rst` | clocks, PLLs, resets and clock-domain crossings |
| `doc/crossings.rst` | the routed-delay check of the crossings |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/model.rst` | the bit-exact model, its scenarios and figures |
| `doc/unit_tests.rst` | the unit tests |
| `doc/io_timing.rst` | timing budgets of the external interfaces |
| `runs/` | records of the place-and-route runs that decided something |

## Building and testing

You need the tools of the `chip` machine image: Yosys with `read_slang`,
nextpnr-ecp5 and ecppack with the Trellis database, Verilator 5, Icarus
Verilog, Python 3.11 with NumPy, and pytest. `.ci/run` installs what is
missing and then runs the test command:

```
make test
```

`make test` runs, in chains side by side (`tools/check_all.sh`), the lint
(Verilator and slang), the model's tests, the check of the generated
constants, the pin-plan check and its self-test, the self-tests of the
crossing check and the I/O budget tool, the unit tests of the signal path,
the Ethernet receive, stream,
commit and reset tests, the command engine, dwell control and sequencer
tests, a fast subset of the timebase cases, the SPI, deskew and snapshot
tests against their device models, the 29 top-level scenarios against the
model, the harness's self-test, the four reset scenarios (`make tb-resets`)
with their planted faults, synthesis of the whole image, packing for
the device, and the planted faults of `tests/cases/mutants/table.toml`. It
prints progress and ends with a line `N passed, M failed`. A clean CI run
takes about 20 minutes on 15 cores.

Runs outside CI:

| Command | What it does |
|---|---|
| `make pnr SEED=n` | place and route the whole image (about 80 minutes on a seed that converges; a seed still routing after `PNR_LIMIT` seconds, 9,000 by default, is stopped and fails) |
| `make pnr-seeds` | four seeds side by side |
| `make crossings SEED=n` | bound every clock crossing of a routed seed |
| `make io-budget SEED=n` | pin timing of every external interface of a routed seed (or `ROUTED=... REPORT=...`) |
| `make model` | the Murphi model of the register protocol's replay rules (needs rumur) |
| `make ooc-front`, `ooc-eth`, `ooc-grid-raster`, `ooc-timebase`, `ooc-snapshot`, `ooc-command` | time one unit out of context (`SNAP_SEED`, `COMMAND_SEED`, `ETH_SEED` pick the seed) |
| `make timebase-test` | the timebase against the model at real one-second spacing |
| `make tb-full-length` | two whole 16-burst intervals at the product settings, with the rates |
| `make tb-scenarios-22` | the 22-raster scenarios (`tests/cases/rasters22_*.toml`) on a 22-raster build |
| `make ooc-grid-array` | the whole grid array out of context on three seeds |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run.

## Status

Unit figures are from the synthesis of commit `1198c9b`; other rows name
their run. Logic is LUT4 plus two for each CCU2C carry cell, counted per
unit by `make synth-units`. The customer's estimates are given for
comparison only.

| Unit | Estimate (logic / RAM / mult) | Measured (logic / RAM / mult) | State |
|---|---|---|---|
| ADC capture, deskew, DC and I/Q correction | 900 / 0 / 4 | 1,137 / 0 / 4 | built: deskew training, the matrix and DC_CONTROL per dwell |
| Polyphase channelizer | 5,500 / 8 / 32 | 4,963 / 13 / 36 | built |
| Correlators and combiners (search engine) | 25,200 / 9 / 75 | 13,829 / 20 / 78 | built |
| Accumulator grids, scanners, rankers, report builder | 13,000 / 122 / 0 | 17,205 / 140 / 0 | built |
| Gigabit MAC, register bus, packets | 4,500 / 8 / 0 | 7,031 / 11 / 0 | built: reports, status, answers, ARP, ICMP, live subband, grid stream, snapshot readback, frame-pipeline resets |
| SRAM snapshot controller and trigger | 1,800 / 2 / 0 | 1,013 / 1 / 0 | built |
| Dwell sequencer, SPI, supervisor, 1PPS timebase | 2,500 / 1 / 0 | 4,244 / 1 / 1 | built: sequencer with the dwell table, SPI masters for ADC, tuner and flash, restart timer |
| Whole image | 53,400 / 150 / 111 | 49,481 (and 579 LUT RAM) / 186 / 119 | 47,968 flip-flops; after packing 57% of the flip-flops and 68% of the LUTs |

| Target | State | Figure and run |
|---|---|---|
| Grid and every report bit for bit against the model | met in simulation | 29 top-level scenarios in CI, among them three dwells with retunes, a corrected gain and phase imbalance, both streams, a snapshot readback, a cut inside an interval's final pass and the replay cases of the review; 4 reset scenarios (`make tb-resets`); see the CI row of the run that lands this commit |
| Full-length run at the product settings | met in simulation | `runs/full-length-01`: two 16-burst intervals bit for bit, 32.0000 Msps with none dropped, 32.0000 Mwords/s into the SRAM, live stream 2.0000 Msps, worst report latency 289.6 us |
| Dropout: dwell marked invalid, resumes within 2 ms | met in simulation with a 1,000 us PLL lock | `top_dropout`; with a 1,190 us settle the restart takes 1,935.3 us (`top_dropout_long_settle` at `850adcf`, PLL A held in reset while the clock is missing) |
| Report on the wire within 1 ms of its interval | met in simulation | worst 289.6 us (`runs/full-length-01`); 18.8 us from the last word with every stream and an echo flood running (`make eth-verify`) |
| Every clock met on the full device, on the committed seed and one of three others | not met | `7b1afe7` (eight seeds): seeds 1, 6 and 7 routed, each missing one clock on one path, clk_dp 95.66, 105.26 and 94.06 MHz, clk_eth 130.41, 127.55 and 137.48 MHz, rgmii_rxc 118.30 MHz on seed 6, seeds 2 to 5 and 8 unfinished; both paths changed in `424223d` and `c1fce06`, whose four seeds were still routing, unfinished (`runs/pnr-18-eight-seeds`); `9b64118` without kept copies, seed 4: every clock met (clk_dp 98.40, clk_eth 125.75 MHz), and with the multipliers kept out of the Ethernet rectangle, seed 1: every clock met (clk_dp 98.46, clk_eth 134.19 MHz) (`runs/pnr-17-broadcast-groups`); `e49195a` (release run): seed 2 meets every clock (clk_dp 96.53, clk_eth 129.62 MHz), seeds 1, 3 and 4 unrouted (`runs/release-04`); `dc8ddb2` seed 4: clk_dp 105.49, clk_eth 119.72 MHz on the receive FIFO's commit decode, fixed in `9b64118`, whose four seeds did not finish routing (`runs/pnr-15-grid-and-copies`, `runs/pnr-16-receive-decode`); `ce4ee18` (release run): seeds 2 and 4 meet every clock (clk_dp 99.78 and 100.82 MHz, clk_eth 128.73 and 127.99 MHz), but the committed seed 1 and seed 3 did not finish routing (`runs/release-03`); `f5f11c2` seed 3: clk_dp 87.60 and clk_eth 117.92 (`runs/release-02`) |
| Every clock crossing bounded from the routed delays | met on every routed seed of the newest release run | `7b1afe7` seeds 1, 6 and 7: 111 of 111 each (`runs/pnr-18-eight-seeds`); `e49195a` seed 2: 111 of 111, seeds 1, 3 and 4 unrouted (`runs/release-04`); `dc8ddb2` seed 4 and `1c5cc23` seed 3: 111 of 111 (`runs/pnr-15-grid-and-copies`); `ce4ee18` seeds 2 and 4: 111 of 111 each, seeds 1 and 3 unrouted (`runs/release-03`); `f5f11c2` seed 3: 111 of 111 (`runs/release-02`); `d855e92` seed 1: 110 of 111, the clk_rx reset synchronizer, since held in the Ethernet synchronizer rectangle (`runs/release-01`); the clock-tree skew is an assumed 0.6 ns |
| Hold on the full device | not met under the assumed clock skew | nextpnr reports no hold violation on any routed seed, but it takes the clock tree as ideal; `make hold` with the assumed 0.6 ns skew of the primary tree, less the common clock path, fails 12,402 to 12,719 of about 98,000 connections on `b5139e8` seeds 1, 2 and 8 (worst -0.425 ns) and passes all of them with no skew (`runs/hold-02`); `f5f11c2` seed 3: 12,400 of 98,941 fail with the skew (worst -0.425 ns), none without it (worst +0.175 ns, `runs/release-02`); `ce4ee18` seeds 2 and 4: 12,561 and 12,618 of 99,104 fail with the skew (worst -0.425 and -0.290 ns), none without it (`runs/release-03`); `e49195a` seed 2: 12,289 of 99,275 fail with the skew (worst -0.425 ns), none without it (`runs/release-04`) |
| Every unit out of context about a third above its clock | partly met | the whole grid array 132.5 to 137.0 MHz on three seeds against 128 MHz, one raster tile 156.1 MHz (`f60e292`, `runs/synth-02-grid-ranker`); snapshot clk_eth 198 to 213 MHz and command engine 176 to 180 MHz on three seeds against 167 MHz (`473209b`, `a500544`, `runs/ooc-eth-02-snapshot-command`), but the command engine's run fails its crossing step out of context (see known issues); search lane 170.7 MHz (`ffd70c0`), eth_tx 172.6 to 177.9 MHz on six seeds against 166.7 MHz (`7813cf2`, `runs/ooc-eth-04-payload-register`); channelizer 147.7 to 151.1 MHz and eth_rx 161 to 176 MHz, each from its unit's run while it was built |
| Every port on its frozen pin with its I/O standard | met | `make pins`, 127 port bits on 142 pins |
| Planted faults killed by CI | met | 4 killed, 1 listed as equivalent, 1 retired (did not build), CI-style run of `da596c2` |
| 22 raster points | met in simulation, placed and routed, clocks not met | `make tb-scenarios-22` (`rasters22_basic`) matched the model at `4bc456d`; `1be3d31` at 22 rasters fits in 202 of 208 block RAMs and routes on seed 1 with clk_dp 87.43 and clk_eth 111.59 MHz (`runs/pnr-12-rasters22`) |
| Testbench line coverage 90% | met up to `e49195a` | 91.0% in the release run of `e49195a` (`runs/release-04`) and 90.9% in that of `ce4ee18` (`runs/release-03`); the later RTL of `f60e292` and `9b64118` has not been measured; 90.9% in the release run of `d678469`, 29 top-level and 4 reset scenarios (`runs/release-01`); 90.0% at `d43b31e` with the 29 alone |
| Netlist smoke test | met up to `e49195a` | `make netlist-smoke` passed in the release runs of `e49195a` and `ce4ee18` (`runs/release-04`, `runs/release-03`) and of `d678469` (`runs/release-01`); not run on `f60e292` or later, nor with `flow/broadcast_copies.ys`; `make netlist-selftest` judged every tampered copy as it must at `9fa4fb8` (`runs/netlist-smoke-01`) |
| Release from a clean checkout | not met | not run on `7b1afe7` or later, because none of its routed seeds met every clock to be the committed seed (`runs/pnr-18-eight-seeds`); `make release` at `d678469`: every check outside the routes passed; clk_eth 113.95 MHz on the committed seed 1 (113.22 and 114.60 on seeds 4 and 2, seed 3 stopped), hold fails with the assumed skew, crossings 110 of 111 on seed 1 (`runs/release-01`); `make release` at `f5f11c2` stopped with seeds 1, 2 and 4 still routing: every check outside the routes passed but `test`, whose `model-test` found no pytest on the new machine (CI of the same commit, which installs it, passed 32 of 32); seed 3 misses clk_dp and clk_eth, crossings 111 of 111, hold fails with the assumed skew (`runs/release-02`); `make release` at `ce4ee18`: every check outside the routes passed, seeds 2 and 4 meet every clock with crossings 111 of 111, hold fails with the assumed skew, and seeds 1 (committed) and 3 did not converge and were stopped, so `release-pack` failed (`runs/release-03`); `make release` at `e49195a`: every check outside the routes passed, seed 2 meets every clock with crossings 111 of 111, hold fails with the assumed skew, seed 4 reached `PNR_LIMIT` and seeds 1 (committed) and 3 were stopped by hand by mistake, seed 3 with 391 arcs left (`runs/release-04`) |
| Four-state run | met up to `e49195a` | `make tb-icarus-smoke` passed in the release runs of `e49195a` and `ce4ee18` (`runs/release-04`, `runs/release-03`), not run on `f60e292` or later; in the release run of `d678469`: 3 passed, no unknown output or driven bidirectional pin for 200 us after reset (`runs/release-01`) |

## Known issues

Each item is open, with its cause. Work goes on with all of them.

- **Timing on the full device.** Routing converges on about half of the
  seeds, in 35 to 110 minutes, and the others still queue 50,000 to
  200,000 arcs when stopped (`runs/pnr-17-broadcast-groups`). Every routed
  seed that misses a clock misses it on one or two paths, each found by
  `tools/path_survey.py` and fixed in the next netlist: the receive FIFO's
  free pointer decode (`4be49df`), the dwell-status pop behind the
  Ethernet reset (`a2c4de8`) and the framer's header group select
  (`7b1afe7`, -0.056 ns on seed 1 of `a2c4de8`), and on `7b1afe7` the
  receive FIFO's room compare (`424223d`) and the snapshot's retune flag,
  which the floorplan had held in the timebase region (`c1fce06`,
  `runs/pnr-18-eight-seeds`). The sample stamp ran from the corrected
  1PPS flag through the timebase's second counter, in the timebase region,
  to the dwell datapath's `end_held` across the die (-0.815 ns on seed 6
  of `c1fce06`, `runs/pnr-19-ten-seeds`). It is now registered at the
  timebase, and every capture of it comes one clock later with the same
  value. The transmit arbiter's ARP flag reached the framer's state enable
  through six LUTs (-1.076 ns on seed 7 of `c1fce06`), and the framer now
  starts on the select alone (`d913a5d`), so the flag reaches only the
  select (`runs/ooc-eth-03-framer-start`). The payload now passes a
  register ahead of the framer's state, so the sources' valid and last no
  longer reach it (`7813cf2`, `runs/ooc-eth-04-payload-register`). None of
  these changes has a routed figure on the full device yet.
  A router2 congestion map of `ce4ee18` seed 1 puts the overuse
  around the north-west corner of the Ethernet rectangle
  (`runs/release-03`); keeping the multipliers out of that rectangle did
  not help (`runs/pnr-17-broadcast-groups`). A seed still routing after
  `PNR_LIMIT` (2.5 h) is stopped and failed. The static placer's estimates
  run 20 to 30 MHz below the routed figures.
- **Kept broadcast copies.** Synthesis merges the grid tiles' identical
  broadcast registers, and every identical accumulator stage behind them,
  into one set. Without any kept copy, the merged `s3_first` of raster 0
  drove 1,081 pins in all 20 tiles; keeping every tile's copies cost 6,944
  flip-flops and routing converged on one seed of eight. Since `3312a72`
  `flow/broadcast_copies.ys` keeps only the four group registers (1,296
  flip-flops), so each merged set serves the five tiles of one group. The
  out-of-context grid runs (`make ooc-grid-array`) synthesize without it.
- **Block RAM sites of the channelizer and the sample buffers.** The tile
  groups leave 28 sites outside the Ethernet rectangle at 20 rasters (14
  at 22) for the 33 (35) channelizer and sample-buffer RAMs. At 20 the
  sample buffers went to rows Y70 and Y82 inside the rectangle, away from
  the search lanes (`runs/pnr-11-bound-rams`), and their select now has two
  registered steps; at 22 six channelizer history RAMs went to the upper
  right as well (`runs/pnr-12-rasters22`, review row V6).
- **Command engine out of context.** `make ooc-command` meets its clocks,
  but its crossing step stops with `clock_unrouted`. Out of context nextpnr
  inserts no I/O buffer, so the clk_eth and clk_ref port nets have no
  driver and no route, and there are no pips to bound their skew from
  (`runs/ooc-eth-02-snapshot-command`, `runs/crossings-01-fabric-clock`).
- **PLL lock time.** The data sheet's maximum lock time was not found, so the
  2 ms restart is shown only for the assumed 1,000 us lock of the
  testbench's PLL model. By the specification's arithmetic it holds for a
  lock time up to 1,195 us (1,182 us with 22 rasters). `RESTART_LOCK` and
  `RESTART_UPDATE` report the real figures of the last dropout.
- **Restart budget with a long ADC setup.** All 16 `ADC_SETUP` words and the
  tuner word take about 71 us of SPI, over the 60 us that the restart
  arithmetic allows; the two default words take about 14 us.
- **RGMII receive margin.** `rgmii_rxd` and `rgmii_rx_ctl` pass a fixed
  `DELAYG` of code 67 (1.675 ns at an assumed 25 ps step) against the
  assumed 1.0 to 2.5 ns clock network delay. The budget of *External
  interface timing* then closes with only 0.039 ns of setup and 0.027 ns of
  hold, because the window is just 0.066 ns wider than the assumed range.
  The code must be recomputed from the data sheet's network delay and
  step. The testbench's PHY model has no clock network, so simulation does
  not show the hold fault. The transmit side holds 0.14 ns on the assumed
  0.6 ns skew.
- **Clock-tree skew and hold.** The Trellis database has no delays for
  the clock tree, not even for the slice clock muxes of one tile, so the
  crossing and hold checks apply an assumed 0.600 ns between any two flops
  whose clock routes part, in the worst sign, in place of the data sheet's
  primary clock skew, which was not found. With it, about 12,500 direct
  connections fail hold on every routed seed (`runs/hold-02`), half of them
  between slices of one tile; nextpnr, with an ideal tree, finds none. The
  release's hold row fails until the data-sheet figure replaces the
  assumption or those connections gain delay.
- **Netlist smoke test.** Up to `03b92c2` the synthesized dwell table was
  all zero, because yosys's `read_slang` let the `default` item of the
  `case` that filled it in an `initial` block win, so the reset dwell had no
  settle time, bursts or threshold, in the netlist and in the bitstream
  (`runs/netlist-smoke-01`). The table is now filled with `if` and `else`,
  and `make memory-init` in CI checks that synthesis keeps its contents.
  `make netlist-smoke` passes at `9fa4fb8`. It covers one two-burst
  interval and runs outside CI (about 25 minutes).
- **Coverage margin.** Line coverage is 90.9% against 90% with the reset
  scenarios counted (90.0% without them). The flash engine is exercised
  only by its unit test (20.6% at the top level).
- **Training during a dwell.** A `DESKEW_CONTROL` write stops the samples for
  about 0.63 ms, and the running dwell no longer matches the model. This is
  documented in the interface.
- **Not wired:** `DATAPATH_STATUS` reads 0, and the stream counts are not
  readable as registers.
- **Requests that meet.** *Ports, registers and packets* (section Requests
  that meet) gives every outcome, and these are weak: a load takes
  `CORR_A` to `CORR_D` and `DC_CONTROL` in the cycle it is accepted, so a
  request that rewrites them across that cycle gives the dwell a mix of old
  and new values (the dwell table has a guard, the matrix has none); a
  `SECONDS` write on a second boundary wins and that second is not added; a
  `DESKEW_CODE` write between the end of a training's sweep and its
  write-back is lost; a `SEQ_LAST` below the current entry lets the walk
  run on through entry 127 and wrap; the grid stream's 16-bit interval
  number wraps after about 17.5 minutes of an endless dwell; clearing
  `SEQ_CONTROL` bit 0 cancels a load only before its settle time ends.
  Many of these outcomes have no test (listed in that section).
- **Unused inputs.** `fe_power_good` and `phy_int_n` are synchronized but
  never read, so synthesis removes their logic. SRAM data bits 0 to 3 of
  every snapshot word are always zero and drive a constant.
- **PHY reset.** `phy_reset_n` is driven only from the power-up reset, so
  a PHY reset in mid-traffic cannot happen and `reset_phy` sends its
  traffic through the power-up reset.
- **I/O-only route.** `make pins-pnr` and `make crossings-io` build again,
  with stand-ins for the four clk_dp signal-path units only, but both stop
  at nextpnr because clk_eth misses 125 MHz (105 to 111 MHz on seed 1,
  before the stream slices). On the routed designs the PLL check and the
  crossing check pass when run by hand (`runs/io-only-01`).
- **Untested:** a bus read of the flash buffer in the same cycle as a
  program fetch; a dropout with the ADC clock stopped during deskew
  training; the flash model's address wrap; the readback across a ring
  wrap at the top level; the grid stream across a cut inside an interval's
  final pass (the RTL sends the cut interval's partial visits, which the
  model does not predict); a first-cycle access into an empty answer or
  status buffer after a transmit reset.
- **Open rows of the review of the changes for placement**
  (`doc/design_review.rst`, V1 to V12): the RGMII delay's tolerance (V5),
  the block RAM sites at 22 rasters (V6), an ARP reply discarded by a
  transmit pipeline reset has no test (V7), a ranker close with a full
  result buffer (V8) and the pattern-off frame after a cut training (V12).
  V11 is corrected in the interface document.
- **Open rows of the review of the added units** (`doc/design_review.rst`):
  the FIFO packet counts across one-sided resets are not yet stated and
  checked (U3); the status buffer can drop an event 3 (U10); U11 and U15.
  Stated limits: a dropout during the start-up deskew training misses 2 ms
  (U5), `RESTART_UPDATE` is checked against 1,674 us because it stops at
  event 1 (U6), and restarting the walk during an endless dwell retunes
  inside it (U7). A flash that clears its write-enable latch when it
  ignores a protected command is still counted as done (U13).
- **Review rows without their top-level test.** F14 and F20 of
  `doc/design_review.rst` have no top-level scenario. Half a second of
  holdover drift (F14) takes about 10 s of simulated time at 50 ppm, and
  the testbench cannot start the frame counter near its wrap (F20), which
  `frame_counter_wrap` covers at the unit level. F3 and F4 are emulated:
  F4 replays frames of an old session after power-up instead of
  restarting the device.
- **22 raster points.** The top level matches the model at 22 rasters in
  one scenario (`make tb-scenarios-22`, outside CI). The image of `1be3d31`
  at 22 rasters places and routes in 202 of 208 block RAMs, but misses
  clk_dp (87.43 MHz) and clk_eth (111.59 MHz) on its one seed, before the
  fixes of `3c022a5` and `d855e92` (`runs/pnr-12-rasters22`).
- **Release run.** `make release` ran from a clean clone of `d678469`
  (`runs/release-01`). Every check outside the routes passed (CI checks,
  coverage 90.9%, netlist smoke test, four-state run, full-length run,
  pins); the release fails on clk_eth of every seed (113.22 to 114.60
  MHz), clk_dp on seeds 2 and 4, the hold check's assumed skew and the
  crossing check, and its third seed was stopped unrouted after 82
  minutes of routing with 74,000 arcs left. The crossing check failed once per seed, each time on a
  synchronizer pair pulled apart: the clk_rx reset synchronizer on seed 1
  (now held in the Ethernet synchronizer rectangle, `bd55002`), two stream
  settings bits on seed 2 and the status FIFO's reset synchronizer on
  seed 4. The release run of `f5f11c2` (`runs/release-02`) is unfinished:
  its seeds 1, 2 and 4 were still routing after more than four hours when
  it was stopped, so their crossings and hold, the summary and
  `release-pack` did not run; its `test` step failed on `model-test`
  because pytest was not installed on the new build machine when the run
  started (CI of the same commit passed 32 of 32). The release run of
  `ce4ee18` (`runs/release-03`) passed every check outside the routes and
  met every clock on seeds 2 and 4, but its committed seed 1 and seed 3
  were stopped after about 70 minutes of routing without converging, so
  their crossings, hold and `release-pack` failed; hold fails on seeds 2
  and 4 under the assumed skew. The release run of `e49195a`
  (`runs/release-04`) passed every check outside the routes and met every
  clock on seed 2; seed 4 reached `PNR_LIMIT`, and seeds 1 and 3 were
  stopped by hand by mistake, seed 3 with only 391 arcs left.
- **A datapath reset just after a report's commit.** `dwell_datapath`
  raises `report_send` one clk_dp clock after a report's last word is
  taken, and `report_sync` toggles one clock later. Both are held by the
  datapath reset, so a reset in those two clocks drops the report's event
  although the report itself is sent. The dwell's invalid packet then gives
  one interval fewer in "intervals completed" than were committed, against
  the specification (*Timing conventions*, section Dwell sequence and
  restarts). Taking the
  two flops out of the reset is not enough alone, because the event must
  also reach clk_ref ahead of the reset's own notice. No scenario places a
  reset in that window.
- **Report builder latency.** The compare stage added in `e12bd24` holds
  every record one clk_dp clock longer, so the commit of a dwell's last
  report, and with it the dwell-ended event, can come one clk_dp clock
  later than before. Every scenario still matches the model, which does
  not time events to the clock.
- **Duplicated code.** `from_gray` is written four times (`cdc_fifo`,
  `rx_frame_fifo`, `packet_fifo`, `report_buffer`), and `rx_frame_fifo`
  holds two near-identical simulation checks of its Gray pointers.
  `flow/floorplan.py` has a special case that claims only the flops of
  `snap.retune_sync`, where a general rule for output gates would need a
  floorplan run of its own.
- **Equivalent planted fault.** M03 (the phase of PLL A's outputs) survives
  every check and is listed as equivalent, because every crossing from
  adc_clk is a Gray-pointer FIFO.
- **Estimates.** The grid array, the host side and the Ethernet side exceed
  the customer's LUT estimates for those units, and the search engine stays
  below its estimate. The design is neither padded nor cut to match them.
