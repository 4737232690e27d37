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
crossing check, the I/O budget tool and the hold check, the hold pass test, the unit tests of the signal path,
the channelizer's unit test, the Ethernet receive, stream,
commit and reset tests, the command engine, dwell timer, dwell control
and sequencer tests, a fast subset of the timebase cases, the SPI, deskew and snapshot
tests against their device models, the 30 top-level scenarios against the
model, the harness's self-test, the eight reset scenarios (`make tb-resets`)
with their planted faults, the power-up runs with random flop values
(`make tb-power-up`), synthesis of the whole image, packing for
the device, the floorplan script on the packed netlist with its planted
faults (`make floorplan-selftest`), and the planted faults of `tests/cases/mutants/table.toml`. It
prints progress and ends with a line `N passed, M failed`. A clean CI run
takes about 20 minutes on 15 cores.

Runs outside CI:

| Command | What it does |
|---|---|
| `make pnr SEED=n` | place and route the whole image (about 60 to 100 minutes on a seed that converges, about half of them; a seed still routing after `PNR_LIMIT` seconds, 12,600 by default, is stopped and fails), then the hold pass |
| `make place SEED=n` | place one seed as `make pnr` does, with the synchronizer pairing, without routing (about 15 minutes) |
| `make floorplan-check` | apply the floorplan script to the packed netlist without placing it, and print each region's fill |
| `make congestion SEED=n` | routing demand of a placed seed (`tools/congestion_map.py`): the hottest 6 by 6 tile blocks with their units and nets, the high-fanout nets by arc length, and a picture with the loads of `rst_ref` |
| `make hold-detour SEED=n` | the hold pass alone on `seed<n>/route/` (about 7 GB and 85 minutes): reroute the connections that fail the hold check on longer paths, see *Release checks*, section Hold pass |
| `make pnr-seeds` | four seeds side by side |
| `make crossings SEED=n` | bound every clock crossing of a routed seed |
| `make io-budget SEED=n` | pin timing of every external interface of a routed seed (or `ROUTED=... REPORT=...`) |
| `make model` | the Murphi model of the register protocol's replay rules (needs rumur) |
| `make ooc-front`, `ooc-eth`, `ooc-eth-rx`, `ooc-stream`, `ooc-grid-raster`, `ooc-timebase`, `ooc-snapshot`, `ooc-command` | time one unit out of context (`SNAP_SEED`, `COMMAND_SEED`, `ETH_SEED` pick the seed) |
| `make timebase-test` | the timebase against the model at real one-second spacing |
| `make tb-full-length` | two whole 16-burst intervals at the product settings, with the rates |
| `make tb-scenarios-22` | the 22-raster scenarios (`tests/cases/rasters22_*.toml`) on a 22-raster build |
| `make ooc-grid-array` | the whole grid array out of context on three seeds |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run.

## Status

Unit figures are from the synthesis of commit `1198c9b`; other rows name
their run. The release rows come from the release run of `b5af6f5`, whose
RTL is that of `83035df`: the dwell events with enables of their own and
the Ethernet decisions behind a slice's ready registered a clock ahead
(`runs/release-13`). After it, up to the commit of this README, the RTL
and the flow did not change; run records, documents and the release
summary's report of the rule on setup alone (`e37fa6f`) did. Logic is
LUT4 plus two for each CCU2C carry cell, counted per unit by
`make synth-units`. The customer's estimates are given for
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
| Grid and every report bit for bit against the model | met in simulation | 30 top-level scenarios in CI, among them three dwells with retunes, a corrected gain and phase imbalance, both streams, a snapshot readback, a cut inside an interval's final pass and the replay cases of the review; 8 reset scenarios in CI (`make tb-resets`): losses of lock of PLL A and PLL B in mid-traffic, PLL B's first lock, the PHY reset and the two frame-pipeline resets, with accesses in the first cycle after the reset; twelve power-ups with random flop values (`make tb-power-up`); see the CI row of the run that lands this commit |
| Full-length run at the product settings | met in simulation | `runs/full-length-01`: two 16-burst intervals bit for bit, 32.0000 Msps with none dropped, 32.0000 Mwords/s into the SRAM, live stream 2.0000 Msps, worst report latency 289.6 us |
| Dropout: dwell marked invalid, resumes within 2 ms | met in simulation with a 1,000 us PLL lock | `top_dropout`; with a 1,190 us settle the restart takes 1,935.3 us (`top_dropout_long_settle` at `850adcf`, PLL A held in reset while the clock is missing) |
| Report on the wire within 1 ms of its interval | met in simulation | worst 289.6 us (`runs/full-length-01`); 18.8 us from the last word with every stream and an echo flood running (`make eth-verify`); a report committed on the last clk_dp edge before an 800 us dropout leaves 263.8 us after its interval (`top_dropout_on_commit`, 1,084.0 us before `54673e4`, `runs/tb-report-commit-01`), and `make eth-verify` requires a record taken before a clk_dp stop of up to 1,100 us to leave while the clock is stopped |
| Every clock met on the full device, on the committed seed and one of three others | setup met at `b5af6f5`; not met with hold counted | release run of `b5af6f5` (`runs/release-13`), after the hold pass: the committed seed 4 meets every clock (clk_dp 105.09, clk_eth 137.48, rgmii_rxc 157.60 MHz) and so does seed 3 (101.25, 135.19 and 137.36 MHz); seeds 2 and 5 miss clk_eth at 119.46 and 122.04 MHz in the echo reply path of `eth_rx`; the seed rule also counts hold, which fails on every seed (row below); of six seeds explored on this netlist, 4 and 3 met every clock, 2 and 5 missed clk_eth and 1 and 6 were stopped in the router's tail (`runs/pnr-32-event-enables`); the summary of `e37fa6f` on the release's logs prints the rule on setup alone as PASS with seed 3; before: no seed of `54673e4` met every clock (`runs/release-12`) |
| Every clock crossing bounded from the routed delays | met on every routed seed of `b5af6f5`, with the assumed skew | release of `b5af6f5` seeds 4, 3, 2 and 5: 114 of 114 each after the hold pass, the dwell events at 3.472 to 4.082 ns against 80 ns and the record lengths at 5.352 to 5.599 ns against 48 ns (`runs/release-13`); the clock-tree skew is an assumed 0.6 ns, so these bounds hold only with that figure |
| Hold on the full device | not met under the assumed clock skew | release of `b5af6f5` after the hold pass: 2,566, 2,210, 2,672 and 2,038 of 102,693 connections fail on seeds 4, 3, 2 and 5 (worst -0.266, -0.425, -0.236 and -0.425 ns; +0.334, +0.175, +0.364 and +0.175 ns without the skew, `runs/release-13`); `54673e4`: 2,321 to 2,711 of 102,679 on its four seeds (`runs/release-12`); `2d40afc`: 2,288, 2,641 and 2,242 of 102,649 on seeds 1, 2 and 6 (`runs/release-11`); `777feda` seed 1: 12,697 failing on the first route, 2,287 after the hold pass, worst -0.425 ns, +0.175 ns without the skew (`runs/pnr-29-reset-changes`); nextpnr reports no hold violation on any routed seed, but it takes the clock tree as ideal; `make hold` with the assumed 0.6 ns skew of the primary tree, less the common clock path, fails 12,846 of 103,174 connections on the first route of `df7339e` seed 1 and 12,307 to 12,740 on seeds 5, 3 and 6 (worst -0.425 ns, `runs/release-10`). The hold pass that `make pnr` now ends with (flow of `c17e455` on those routes, `runs/hold-03-detour`) leaves 2,443, 2,192, 2,275 and 2,446 failing (worst -0.425 ns): 751 LUT RAM reads into a flop of the RAM's own slice and connections into about 700 sinks without a free longer path; every one passes without the skew (worst +0.175 ns) |
| Every unit out of context about a third above its clock | partly met | the whole grid array 132.5 to 137.0 MHz on three seeds against 128 MHz, one raster tile 156.1 MHz (`f60e292`, `runs/synth-02-grid-ranker`); snapshot clk_eth 198 to 213 MHz on three seeds (`473209b`, `runs/ooc-eth-02-snapshot-command`), command engine 166.75 to 180.25 MHz on four seeds against 166.67 MHz with its receive enables registered (`runs/ooc-command-01-receive-enables`), but the command engine's run fails its crossing step out of context (see known issues); search lane 170.7 MHz (`ffd70c0`); eth_tx 175.1 to 190.7 MHz on seeds 1 to 4 and 170.1 to 183.6 MHz on five more placements against 166.7 MHz with the arbiter's grant registered (`runs/ooc-eth-08-registered-grant`; 161.7 to 183.8 MHz before, seed 3 short at the framer slice's `spare_valid` reset); grid stream clk_eth 180.5 to 198.3 MHz on seeds 1 to 4 (`runs/ooc-stream-01-reader-flags`); eth_rx clk_eth 179.1 to 183.3 and clk_rx 173.3 to 182.8 MHz on three seeds against 166.7 MHz (`1027c81`, `runs/ooc-eth-05-receive`); channelizer 147.7 to 151.1 MHz from its unit's run while it was built |
| Every port on its frozen pin with its I/O standard | met | `make pins`, 127 port bits on 142 pins |
| Planted faults killed by CI | met | 4 killed, 1 listed as equivalent, 1 retired (did not build), in the CI checks of the release of `b5af6f5` (`runs/release-13`) |
| 22 raster points | met in simulation; every clock met on one seed, hold aside | `94ab881` at 22 rasters, seed 1: clk_dp 101.36, clk_eth 135.91 MHz, every other clock met, crossings 111 of 111, hold fails under the assumed skew like every seed, 202 of 208 block RAMs (`runs/pnr-21-rasters22`); `make tb-scenarios-22` (`rasters22_basic`) matched the model at `83035df` |
| Testbench line coverage 90% | met at `b5af6f5` | 91.5% in the release run of `b5af6f5` (`runs/release-13`), 91.4% in those of `54673e4` (`runs/release-12`) and `2d40afc` (`runs/release-11`) |
| Netlist smoke test | met at `b5af6f5` | passed in the release run of `b5af6f5` (1,627 s, `runs/release-13`) and in that of `54673e4` (`runs/release-12`); `make netlist-selftest` judged every tampered copy as it must at `9fa4fb8` (`runs/netlist-smoke-01`) |
| Release from a clean checkout | fails at `b5af6f5` (hold, and with it the seed rule) | `make release` from a fresh clone of `b5af6f5`, 2 hours 14 minutes: synthesis, the CI checks (36 of 36), coverage (91.5%), the netlist smoke test, the four-state run, the full-length run (worst report latency 289.0 us), the pin check, the crossings of all four seeds (114 of 114 each), the committed seed's I/O budgets (201 of 201) and the packed bitstream pass; every seed routed, seeds 4 and 3 meet the setup of every clock and 2 and 5 miss clk_eth, and hold fails on every seed under the assumed skew (`runs/release-13`) |
| Four-state run | met at `b5af6f5` | `make tb-icarus-smoke` passed in the release runs of `b5af6f5` (`runs/release-13`) and `54673e4` (`runs/release-12`): 3 passed, no unknown output or driven bidirectional pin for 200 us after reset |

## Known issues

Each item is open, with its cause. Work goes on with all of them.

- **Routing time and seeds that stall.** The floorplan has no Ethernet
  rectangle since `8fbed08`. With it, the static placer, which spreads
  cells without regard to regions, left a band of tiles along the
  rectangle's edge full, and routing converged on about one seed in four,
  in 1.5 to 2 hours (`runs/pnr-24-rectangle-edge`). Without it a seed that
  converges routes in 38 to 81 minutes, but about half of the seeds still
  stall: their queue of arcs stops shrinking at 15,000 to 160,000 after 40
  to 60 minutes of routing. Of the netlist of `713ea53` seeds 2, 3 and 4
  converged and 1, 7 and 10 stalled (`runs/pnr-25-open-floorplan`); of
  `b3f4265` seeds 7 and 3 converged in 47 and 81 minutes, seed 4 was still
  in the tail with 372 arcs after 108 minutes, and 1, 2, 5 and 6 fell far
  behind (`runs/pnr-26-two-slices`, `runs/release-08`); of `440f799`
  seeds 4 and 6 converged in 24 and 55 minutes, seed 7 was still in the
  tail with 1,185 arcs after 108 minutes, and 1, 2, 3 and 5 stalled
  (`runs/pnr-27-readback-start`); of `525e1b2` seeds 5, 1, 3, 6 and 4
  converged in 29 to 43 minutes, and 2 and 7 were stopped early, the
  slowest two (`runs/pnr-28-buffer-start`); of `777feda` seed 1
  converged in 63 minutes and seed 2 in 151 minutes, and 3, 4, 5 and 7
  stalled after about 20 minutes of routing, their batches of 1,000 router
  iterations slowing from a few seconds to 30 to 170 s
  (`runs/pnr-29-reset-changes`). The stall is not a dense region. Traced
  with `--debug-router`, router1 spent 99.1% of its search in the slow
  batches of seed 3 and 97.9% in those of seed 1 on the arcs of
  `rst_ref`, the clk_ref reset with 1,673 loads in the west, whose
  synchronizer the placer left beside `power_up` in the lower right, 89
  to 116 tiles from the median load (`runs/pnr-30-congestion`). The
  floorplan now holds that synchronizer in the timebase region. With it
  seeds 3 and 4 routed in 18 and 55 minutes and seed 1 in 17 instead of
  63, and all three meet every clock. Seed 2 then routed in 31 minutes
  (134 before) but missed clk_eth at 119.99 MHz at the framer's payload
  byte select, and seed 5 was still in the tail with 170 arcs after 48
  minutes when it was stopped. Seeds 6 and 7 and other netlists have not
  been routed with it. In the release of `2d40afc`,
  on the earlier floorplan, seed 6 routed in 6,750 s and seed 3 was
  stopped by the 12,600 s limit with 57 arcs queued (`runs/release-11`). A release therefore takes its
  seeds from an exploration of the same netlist, and `PNR_LIMIT`, which
  counts placement too, must leave room for a loaded machine. The heap
  placer and router2 did no better (`runs/pnr-24-rectangle-edge`,
  `runs/release-03`, `runs/pnr-19-ten-seeds`). The static placer's
  estimates run 20 to 30 MHz below the routed figures.
- **Kept broadcast copies.** Synthesis merges the grid tiles' identical
  broadcast registers, and every identical accumulator stage behind them,
  into one set. Without any kept copy, the merged `s3_first` of raster 0
  drove 1,081 pins in all 20 tiles; keeping every tile's copies cost 6,944
  flip-flops and routing converged on one seed of eight. Since `3312a72`
  `flow/broadcast_copies.ys` keeps only the four group registers (1,296
  flip-flops), so each merged set serves the five tiles of one group. The
  out-of-context grid runs (`make ooc-grid-array`) synthesize without it.
  The same script keeps both registers of three pairs that hold the same
  value for loads far apart: the channelizer's output strobe and last
  flag and their copies for the dwell timer, the capture's sample strobe
  and its copy for the dwell datapath, and the datapath's correction
  switch flag and its copy beside `dc_iq_correct`. `tb_channelizer`,
  `tb_deskew` and an assertion in `dwell_datapath` check each pair in
  every clock.
- **Block RAM sites of the channelizer and the sample buffers.** The tile
  groups leave 28 sites outside the reserved lower right (`ram_reserve`,
  which the Ethernet rectangle once covered) at 20 rasters (14
  at 22) for the 33 (35) channelizer and sample-buffer RAMs. At 20 the
  sample buffers went to rows Y70 and Y82 inside the Ethernet rectangle of that floorplan, away from
  the search lanes (`runs/pnr-11-bound-rams`), and their select now has two
  registered steps; at 22 six channelizer history RAMs went to the upper
  right as well (`runs/pnr-12-rasters22`, review row V6). The Ethernet
  side no longer has a rectangle, so the reservation keeps no Ethernet
  logic near those sites, and at 22 rasters no spare block RAM site is
  left west of about X65 (review row P4); it stays until a route shows
  which way the sites are better used.
- **Floorplan rectangles' edges.** The timebase rectangle's east edge has
  two blocks of 6 by 6 tiles at 94 and 98% of their logic sites on seed 10
  of the RTL of `80f5fe0` (review row P5), the same kind of pile-up that
  the Ethernet rectangle caused on a larger scale; the receive
  synchronizer rectangle shows none (58 to 85% around it). The
  synchronizer pairing script still tries a neighbouring tile before two
  sites in one tile further away (review row P1), because every route of
  this floorplan was placed with that order; each pair left in two tiles
  is named, and `make crossings` bounds it from the route.
- **Command engine out of context.** `make ooc-command` meets its clocks,
  but its crossing step stops with `clock_unrouted`. Out of context nextpnr
  inserts no I/O buffer, so the clk_eth and clk_ref port nets have no
  driver and no route, and there are no pips to bound their skew from
  (`runs/ooc-eth-02-snapshot-command`, `runs/crossings-01-fabric-clock`).
- **clk_eth between units placed apart.** Without the rectangle the
  Ethernet units sit wherever their paths pull them. A stream between a
  source and `eth_tx` passes two register slices, one beside each end
  (since `dda4854` and `b3f4265`), and the decisions behind a slice's ready
  that passed four or five LUT levels into wide enables or synchronous
  resets are now registered a clock ahead: the readback packets' start
  (`440f799`), the transmit packet buffer's start (`525e1b2`), the
  arbiter's grant before the framer slice
  (`runs/ooc-eth-08-registered-grant`), the command engine's receive
  enables (`runs/ooc-command-01-receive-enables`) and the grid reader's
  word end (`runs/ooc-stream-01-reader-flags`). On the netlist of
  `83035df` seeds 2 and 5 still miss clk_eth (119.46 and 122.04 MHz) in
  the echo reply path of `eth_rx`: the reader's stop, taken from the reply
  slice's ready, fans out into the synchronous clears of `ram_reader`, and
  on seed 5 a slice's synchronous reset LUT sits 40 rows from its flop
  (`runs/pnr-32-event-enables`). Registering the reader's stop
  (`runs/ooc-eth-09-echo-stop`, not merged, its diff kept there) removes
  that path out of context, but seeds 4 and 3 of its netlist then miss
  clk_eth at 117.30 and 123.37 MHz, at the command engine's answer send
  state and the framer's payload byte select. A slice's ready that passes
  several LUT levels into a synchronous reset or enable placed far away
  can appear on any stream, because yosys maps such next-state terms into
  the flops' `LSR` and `CE`, whose LUTs the placer is free to put
  anywhere.
- **Report event across the die.** The report event's enable LUT drives
  only the event's held registers and toggle since `6648df4`, but those
  lie near `dwell_control`, about 30 columns west of the record buffer
  whose `record_ready` enables them. On seed 3 of `83035df` that path is
  clk_dp's critical one (9.88 ns of 10.42 ns, 8.59 ns of routing,
  `runs/pnr-32-event-enables`). The end event's LUT still takes the term
  `!rst && step` from a LUT shared with the dwell timer's counters.
- **Registered enables and what tests them.** Each register that stands
  for an expression a clock ahead has a simulation assertion that it
  equals that expression in every clock, seen to fire on a planted fault.
  The corners behind them are reached unevenly. No testbench raises a
  frame-pipeline reset request in the clock in which the arbiter grants a
  waiting frame, so only the assertion in `eth_tx` would see a hold taken
  a clock late. `make dwell-timer-test` runs at 20 rasters only, does not
  reach a natural end on a load's boundary, and does not check
  `end_sample`, `end_complete`, `interval_cancel` or `dwell_started`. The
  command engine's `receive_ready` takes the engine's reset input
  (`rst_engine` at the top level) on its reset, one more load on the net
  that the engine's local reset copy was added to keep short. Out of context the grid reader is now limited by a path of
  four LUT levels from `start` into the synchronous resets of `upcoming`
  and `lane` (5.54 ns of 6.0 ns).
- **PLL lock time.** The data sheet's maximum lock time was not found, so the
  2 ms restart is shown only for the assumed 1,000 us lock of the
  testbench's PLL model. By the specification's arithmetic it holds for a
  lock time up to 1,195 us (1,182 us with 22 rasters). `RESTART_LOCK` and
  `RESTART_UPDATE` report the real figures of the last dropout, or of the
  first start of the clock after power-up.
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
  connections fail hold on every first route (`runs/hold-02`,
  `runs/release-10`); nextpnr, with an ideal tree, finds none. `make pnr`
  now ends with a hold pass that reroutes the failing connections on longer
  free paths (`runs/hold-03-detour`): on the four seeds of `df7339e` it
  leaves 2,192 to 2,446 failing, and the release's hold row still fails.
  What is left: (1) 751 LUT RAM reads into a flop of the RAM's own slice,
  which have no fabric route at all; a kept pass-through LUT before each
  such flop gave them one, but placement and routing got worse on six
  seeds (seed 1 clk_eth 121.26 MHz, three seeds stopped by `PNR_LIMIT`),
  so it was removed; (2) about 700 sinks, mostly slice `M` inputs fed by a
  flop in the same or the next tile, where every wire into the input mux
  but the one in use is taken by other nets. Freeing such a wire by
  unbinding another net and letting nextpnr route it again made the router
  rip up its neighbours in a growing cascade and was dropped. The pass
  also takes about 85 minutes and 7 GB per seed. The hold row passes only
  with a sourced skew below the remaining slack or with a way into those
  sinks (for example moving the capturing flop to a free site a few tiles
  away before routing).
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
- **Open rows of the review of the record published on its last word**
  (`doc/design_review.rst`, B1 to B16): a runt clk_dp edge while PLL A
  loses its reference could split the record count from its Gray copy,
  which no reset repairs (B9), and a transmit stall longer than the
  report builder can hold has no stated outcome (B10).
- **Review rows without their top-level test.** F14 and F20 of
  `doc/design_review.rst` have no top-level scenario. Half a second of
  holdover drift (F14) takes about 10 s of simulated time at 50 ppm, and
  the testbench cannot start the frame counter near its wrap (F20), which
  `frame_counter_wrap` covers at the unit level. F3 and F4 are emulated:
  F4 replays frames of an old session after power-up instead of
  restarting the device.
- **22 raster points.** The top level matches the model at 22 rasters in
  one scenario (`make tb-scenarios-22`, outside CI, last run at
  `83035df`, the RTL of the release of `b5af6f5`). The image of `94ab881`
  at 22 rasters meets every clock on seed 1 of three
  (`runs/pnr-21-rasters22`), in 202 of 208 block RAMs, and the second
  release has no release run of its own.
- **Release run.** In the release of `b5af6f5` (`runs/release-13`) the
  committed seed 4 and seed 3 meet the setup of every clock, and seeds 2
  and 5 miss clk_eth on the paths of the clk_eth item above. Two seeds of four, and two of
  the six explored, is still a closure that depends on the seed. Hold
  fails on every seed under the assumed skew, which the seed rule counts.
- **Clock stop on a report commit.** The harness lands the stop of
  `top_dropout_on_commit` only on the third clk_dp edge of an ADC cycle,
  because it stops the ADC clock after a falling edge. A commit on the
  first or second edge of its cycle cannot be reached, and the scenario
  then fails its landing check rather than pass.
- **Before the resets take hold at power-up.** With random flop values
  (`make tb-power-up`), the first 0.1 us show notes that no later check
  sees: an `eth_tx` assertion that is not gated by its reset, garbage on
  the RGMII transmit pins, a byte entering the receive frame FIFO while
  its writer is in reset, and a register-bus write of random deskew codes
  at the first clk_ref edge, which the start-up training overwrites.
  None of them reaches state kept outside the resets in these runs, but
  the deskew write and the receive FIFO byte were judged from the runs
  only.
- **Write into a domain leaving reset.** A register write that crosses
  into clk_adc or a clk_dp unit right after the datapath hold ends is
  detected on the release edge at the earliest, with 8.75 ns between the
  40 ns clk_ref cycle and the destination periods to cover the difference
  between the reset-removal path and the write path. The crossing check
  bounds each path on its own, not that difference (review row E8).
- **ADC cycle 0 after a dropout.** The specification calls the first
  returning ADC clock edge cycle 0, but the detector divider is never
  reset, so the edge count to the restart of the cycle counter can vary
  by a few edges with the clock's phase (review row E13). Whether the
  harness's `c0` check would see that was not examined.
- **Walk start with the same entry.** A reset whose oldest cut dwell has
  the entry of `SEQ_FIRST` does not arm the walk start again, so that
  restarted dwell stands as the walk's first dwell, one dwell fewer than
  without the reset.
- **Retune flag bound.** The flagged snapshot word's sample is at most two
  ADC cycles older than the end of the tuner frame only while the routed
  delay of the sample FIFO's Gray pointer stays under about 17 ns, which
  the crossing check does not bound as a total.
- **State kept through a PLL B loss of lock.** The command engine, the
  status output, the answer slices and the transmit packet buffers keep
  running on PLL B's output while it is unlocked, which the data sheet
  does not specify. A PLL B reset also drops a waiting or cut echo or ARP
  reply, and a report or status frame that had just left whole is sent a
  second time with the same sequence number.
- **Receive-pipeline reset during a clk_eth reset.** When a clk_eth reset
  comes after the command engine has written a whole answer into `eth_tx`
  and before the answer has left, the engine issues the requested resets
  during that reset. `rx_pipeline_reset` then reaches `eth_rx`'s
  `pipeline_sync` while it is held in reset, so `RESET_CONTROL` bit 2 has
  no effect although the answer reports the request as executed. Found by
  reading the RTL; no test covers it.
- **Request cut by a clk_eth reset.** The command engine keeps its receive
  position (`received`, `header`) through a clk_eth reset, while
  `rx_parser` parses the cut frame again from its start and
  `command_register` is cleared. A datagram cut while the engine takes it
  arrives once in part and then whole, so the engine can answer it
  `MALFORMED` or drop an open. The reset table does not state this case.
  Found by reading the RTL; no test covers it.
- **Added latency.** Since `dda4854` and `b3f4265` every stream from a
  source outside `eth_tx` (live subband, grid stream, snapshot readback,
  echo reply, dwell status) passes two register slices on its own side
  instead of one, so its first byte reaches `eth_tx` one clk_eth clock
  (8 ns) later. The compare stage added in `e12bd24` holds every
  record one clk_dp clock longer, and the word register of `ca127d0`
  delays the channelizer's output by one clk_dp clock. The commit of a
  dwell's last report, and with it the stamp of its dwell-ended event, can
  therefore come up to two clk_dp clocks later than at `c1fce06`. Every
  scenario still matches the model, which does not time events to the
  clock.
- **Duplicated code.** `ranker` and `report_builder` hold the same
  16-entry output FIFO, and `stream_slice` repeats `stream_register`
  except that its ready stays high during reset. Both sit on paths that
  were closed by out-of-context runs and full routes, and a shared module
  would rename their cells in every grid tile or in the Ethernet side, so
  they were left until those runs can be repeated. `rx_frame_fifo`
  synchronizes and decodes its two pointers in two blocks of the same
  shape. They were kept apart for the same reason, and because the
  crossing list of the clock and reset plan names their synchronizers.
  `flow/floorplan.py` has a special case that claims only the flops of
  `snap.retune_sync`, where a general rule for output gates would need a
  floorplan run of its own.
- **Equivalent planted fault.** M03 (the phase of PLL A's outputs) survives
  every check and is listed as equivalent, because every crossing from
  adc_clk is a Gray-pointer FIFO.
- **Estimates.** The grid array, the host side and the Ethernet side exceed
  the customer's LUT estimates for those units, and the search engine stays
  below its estimate. The design is neither padded nor cut to match them.
