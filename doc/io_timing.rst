External interface timing
=========================

Every fast interface of the scanner is registered in the I/O logic of its
pins (``IDDRX1F``, ``ODDRX1F`` or the input, output and tristate registers of
the IOLOGIC), so its timing at the pins does not depend on placement. The
SPI buses, the flash and 1PPS are slow enough for fabric flip-flops.
nextpnr routes the pins but constrains no path to or from one, and it
models the primary clock network as ideal, so the budgets below take the
place of that analysis. Each budget starts from the clock period at the
pins and subtracts the windows and skews of the devices on both sides and
of the board. A margin below zero is a failed budget.

In the tables a positive value adds to the window and a negative one takes
from it. Times are in nanoseconds.

Sources of the figures
----------------------

Every figure carries one of these sources:

routed
   The route named in the table below, read by ``make io-budget``. A
   release route is read with the same command, and only this table and
   the routed figures change.
database
   The Trellis timing database for speed grade 7, cell types ``IOLOGIC``,
   ``PIO`` and ``SLOGICB``. Where it gives three corner values, the budget
   takes the smallest and the largest.
assumed
   Everything else. The board is not laid out and the ADC, SRAM, flash,
   tuner and GPS receiver are not chosen, so each of their figures is
   assumed with the value shown. The delay of the primary clock network is
   assumed as well, because neither the database nor nextpnr gives it.
   Replace an assumed figure with the data-sheet or board value when you
   have it, and recompute the margin.

==================  ============================================================
Routed run          Value
==================  ============================================================
Run record          *Route with the channelizer history behind its output
                    register*
Commit and seed     ``1198c9b``, seed 6
Command             ``make io-budget ROUTED=.../seed6/routed.json
                    REPORT=.../seed6/report.json``
Result              201 passed, 0 failed
==================  ============================================================

The committed seed of the fifth release run (``fdee966``, seed 5) was read
with the same command and also gave 201 passed, 0 failed. Every pin
registered in its I/O cell (ADC, RGMII and SRAM) has the figures below to
the picosecond. The pins behind fabric flip-flops moved: tuner SPI 4.374
to 6.596 ns, ADC SPI 9.347 to 12.433 ns, flash 9.376 to 12.367 ns out and
8.162 to 9.601 ns in, 1PPS 3.352 to 6.953 ns. The budgets below were not
recomputed with them. The SPI margins below are some 50 ns, far more than
these changes. ``make release`` now runs the same check on its committed
seed.

Reading the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~

``make io-budget`` runs ``tools/io_budget.py`` on a routed design and its
nextpnr timing report, with ``constraints/scanner.lpf`` as the pin plan
(``ROUTED`` and ``REPORT`` default to the seed ``SEED`` of ``make pnr``).
It prints one line per port bit and side, one line per interface, and ends
with ``N passed, M failed``. The figures are also written to
``io-budget/figures.json`` in the build folder.

For every port bit the tool finds the I/O cell and the first or last
register, and names its kind: ``IDDRX1F``, ``ODDRX1F``, input, output or
tristate register of the IOLOGIC, a fabric register, a constant, an unused
input or a clock input. The flash clock, which leaves through ``USRMCLK``
and has no port, is read the same way. Each interface has a list of kinds
that its pins may take, so a pin that has lost its IOLOGIC register fails
(``off_iologic``). A port bit in no interface, a pad that reaches logic
before its first register, a pin on another site or I/O type than the pin
plan gives, a net without a route, and a missing file or report section
also fail.

The figure of a pin is taken without the clock network:

- For an input, from the pad to the data pin of the first register: the
  input buffer, and for a fabric register the route.
- For an output or an enable, from the clock pin of the last register to
  the pad: its clock-to-output, the route if the register is in the fabric,
  and the output buffer.

A route is summed pip by pip from the ``ROUTING`` attribute of the net,
with the pip classes of the Trellis timing tools and the interconnect
database, in the way nextpnr-ecp5 sums it (the slow corner value times
1.1, plus the fanout term). Wherever the report holds the same route,
the two must agree within 1.5 ps or the tool fails (``report_mismatch``).
A pip that has no class in the database fails the check (``unknown_pip``),
except the hops between an I/O cell and the routing next to it. The
database has no class for those, and the tool takes nextpnr's placeholder
of 0.050 per hop, an assumed figure. A pin path has one or two such hops.
The budgets below assume that the database figures of the I/O cells
already cover the hops inside an I/O tile, so they do not add them. The
difference is the same on every pin of a bus and cancels in every
comparison between two IOLOGIC pins.

For the IOLOGIC registers the tool also gives the fabric side. For an
input register it is the arrival at the first fabric pins, from the
database clock-to-output and the pips. For an output or tristate register
it is nextpnr's arrival at the IOLOGIC data pin, logic included.

``make io-budget-selftest`` routes a small test circuit on the sites of the
pin plan, writes tampered copies of it and checks that the tool passes the
good copy and fails each bad one with its own fault. It runs in CI.

Routed figures
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Register
     - Pin figure
     - Fabric side
   * - ADC data, 14
     - ``IDDRX1F``
     - 0.515 to 0.517
     - 1.218 to 3.826
   * - RGMII RXD and RX_CTL, 5
     - ``IDDRX1F``
     - 0.907 to 0.990
     - 1.077 to 1.591
   * - RGMII TXD, TX_CTL and TXC, 6
     - ``ODDRX1F``
     - 2.802 to 2.809
     - 1.220 to 2.036
   * - SRAM address and control, 24
     - output register
     - 3.112 to 3.642
     - 1.690 to 5.546
   * - SRAM data out, 32 of 36
     - output register
     - 3.112 to 3.642
     - 1.690 to 2.722
   * - SRAM data enable, 36
     - tristate register
     - 3.106 to 3.731
     - 3.450 to 5.603
   * - SRAM data in, 36
     - input register
     - 1.006 to 1.105
     - 1.144 to 3.085
   * - SRAM clock
     - ``ODDRX1F``
     - 2.864 to 3.398
     - constant data
   * - Tuner SCLK, MOSI and CS#
     - fabric register
     - 5.071 to 6.210, 6.765 to 8.331, 5.222 to 6.391
     -
   * - ADC SCLK, MOSI and CS#
     - fabric register
     - 5.763 to 6.589, 5.438 to 6.189, 5.097 to 5.754
     -
   * - Flash clock to ``USRMCLK``, D0 and CS#
     - fabric register
     - 2.862 to 3.468, 5.257 to 6.463, 4.477 to 5.541
     -
   * - Flash D1
     - fabric register
     - 3.521 to 4.053
     -
   * - 1PPS, into clk_adc and clk_ref
     - fabric register
     - 5.463 to 6.388, 6.261 to 7.340
     -
   * - PHY reset, tuner lock, 4 LEDs
     - fabric register
     - 5.320 to 6.089, 3.872 to 4.564, 3.722 to 5.702
     -

The remaining pins are constants (SRAM ADV/LD, BW#, CKE# and ZZ, flash D2
and D3, MDC and MDIO, the ADC and tuner resets, the front-end power enable
and the test points), inputs without a load (both MISO pins,
``fe_power_good`` and ``phy_int_n``) and the three clock inputs, which
enter the primary clock network through a ``DCCA``. Every pin of an
IOLOGIC register has the same figure as the other pins of its bus, because
the routed design adds nothing at those pins but the hops.

ECP5 figures from the database:

======================================================  ==============  ==========
Cell and path                                           Delay           Mode
======================================================  ==============  ==========
``IDDRX1F`` setup and hold of ``DI`` at the cell        0.353, 0.215    IDDRX1F
IOLOGIC input register, setup and hold of ``DI``        0.378, 0.285    IREG
IOLOGIC output register, clock to ``IOLDO``             1.109           OREG
IOLOGIC tristate register, clock to ``IOLTO``           0.898           TSREG
``ODDRX1F``, clock to ``IOLDO``                         0.861 to 0.865  ODDRX1F
LVCMOS33 output buffer, ``PADDO`` to pad                1.903 to 2.433  PIO
LVCMOS33 output enable, ``PADDT`` to pad                2.158 to 2.783  PIO
LVCMOS33 input buffer, pad to ``PADDI``                 0.956 to 1.055  PIO
LVCMOS25 output buffer, ``PADDO`` to pad                1.841 to 1.844  PIO
LVCMOS25 input buffer, pad to ``PADDI``                 0.857 to 0.940  PIO
LVDS input buffer, pad to ``PADDI``                     0.465 to 0.467  PIO
Fabric flip-flop, clock to ``Q``                        0.378 to 0.460  SLOGICB
======================================================  ==============  ==========

Assumed figures that several budgets share:

==========================================================  ==============
Figure                                                      Value
==========================================================  ==============
Skew between two cells on the primary clock network         0.600
Board flight time of a signal, 50 mm                        0.3
Board skew between signals of one bus after length match    ±0.05 or ±0.1
Hop between an I/O cell and the routing, per pip            0.050
==========================================================  ==============

The clock skew is the figure that the crossing check assumes (*Clock-domain
crossings*, section Bounds). It is taken between the two flip-flops of
every fabric path below as well, because the routed figures stop at the
clock pins. The hop is nextpnr's placeholder for a pip class that the
database lacks.

ADC capture
-----------

The ADC sends I on the rising edge and Q on the falling edge of its 32 MHz
data clock on 14 LVDS lanes, with the clock pair on PCLKT6_1. Each lane passes
one ``DELAYF`` and one ``IDDRX1F`` clocked by clk_adc. The ``DELAYF`` has 128
codes of about 25 ps (assumed step), 3.2 ns in all. Training sets each
lane's code on the ADC test pattern, so it removes any fixed offset between
the clock path through the primary clock network and the data path. The
budget therefore needs no figure for the clock network.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Half period of the 32 MHz clock (one DDR bit)
     - +15.625
     - derived
   * - ADC clock duty cycle 45/55 %
     - -1.563
     - assumed
   * - ADC data-to-clock skew, ±0.5 ns
     - -1.000
     - assumed
   * - Board skew between lanes and clock, ±50 ps
     - -0.100
     - assumed
   * - ``IDDRX1F`` setup 0.353 and hold 0.215
     - -0.568
     - database
   * - Spread of the LVDS input buffers, 0.465 to 0.467
     - -0.002
     - database
   * - ``DELAYF`` step of 25 ps, half a step either side
     - -0.025
     - assumed
   * - Drift of the trained codes with voltage and temperature, ±0.3 ns
     - -0.600
     - assumed
   * - Clock jitter, ±0.1 ns
     - -0.200
     - assumed
   * - Window left
     - 11.567
     - derived

The routed design adds nothing at the pins but the hops. From ``IDDRX1F``
to the fabric the routes take 1.218 to 3.826 ns (routed), against the
31.25 ns of clk_adc. The delay of ``DELAYF`` is not in the database, and
the tool does not include it.

A code passes the training check only when the rising-edge sample of the
lane lies in the I bit and the falling-edge sample in the Q bit, because
the test pattern changes the lane only between those two bits. The passing
codes therefore form one window of about a half period, and the 3.2 ns
sweep covers part of it. Raising the code delays the data, so the sampling
point moves towards the start of the I bit. The lane gets the middle of its
longest passing run, and a sweep end counts as an edge. Drift is absent
during a training, so the margin left is the distance to the nearest
failing code less the 0.3 ns of drift.

.. list-table::
   :header-rows: 1

   * - Outcome of the sweep
     - Code chosen
     - Distance to the nearest failing code
     - Margin after drift
   * - every code passes
     - 63
     - 64 codes or more, 1.600
     - 1.300
   * - one edge of the window lies in the sweep, L codes pass
     - middle of the run
     - about L/2 codes, L x 0.0125
     - L x 0.0125 - 0.3, positive for L of 25 or more
   * - no code passes
     - the code of ``DESKEW_CODE``, lane marked failed
     - unknown
     - unknown

Which outcome you get depends on where code 0 samples the bit. That is set
by the output timing of the ADC, the clock network delay to the
``IDDRX1F`` cells and the intrinsic delay of ``DELAYF``, none of which is
known yet. Take the clock network delay as 1.0 to 2.5 ns (assumed, as for
RGMII receive) and the window of the table above, which runs from 2.03 to
13.60 ns into the 15.625 ns I bit. An ADC that centres its clock in the data
has code 0 sample 8.8 to 10.3 ns into the bit, so the whole sweep (5.6 to
10.3 ns) stays inside the window and training leaves 1.3 ns. An ADC with
its clock aligned to the data edges has code 0 sample only 1.0 to 2.5 ns
into the bit, and the sweep moves the point out of the window. Training
then ends in the second or third outcome with little or no margin, so an
edge-aligned ADC needs a fixed delay of the clock or another capture
scheme. The ADC must also hold a data-valid window of 13.0 ns or more (the
half period less its duty-cycle and skew terms), so check both figures
first when the ADC is chosen.

RGMII transmit
--------------

``rgmii_tx`` launches TXD and TX_CTL from ``ODDRX1F`` cells on clk_eth, and
TXC from an ``ODDRX1F`` on clk_eth90 with D0 high and D1 low. PLL B sets
clk_eth90 one VCO period (1.6 ns) plus two eighths of a VCO period (0.4 ns)
after clk_eth, which is exactly 90 degrees, so every TXC edge sits 2.0 ns
after the data edge in a 4.0 ns bit. Clock and data leave through the same
cells, so their delays cancel except for the spread in the database. The
PHY must have its transmit internal delay turned off, because the image
already centres the clock. With the delay on, TXC would land on the next
data edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup
     - Hold
     - Source
   * - Clock offset from the data edge, 90 degrees at 125 MHz
     - +2.000
     - +2.000
     - derived
   * - PLL B static phase error between CLKOP and CLKOS, ±0.1 ns
     - -0.100
     - -0.100
     - assumed
   * - Spread of ``ODDRX1F`` (0.861 to 0.865) and LVCMOS25 output (1.841 to
       1.844) between TXC and data
     - -0.007
     - -0.007
     - database
   * - Skew between the clk_eth and clk_eth90 networks at bank 3
     - -0.600
     - -0.600
     - assumed
   * - PLL B output jitter, ±0.1 ns
     - -0.100
     - -0.100
     - assumed
   * - Board skew of TXC against TXD and TX_CTL, ±50 ps
     - -0.050
     - -0.050
     - assumed
   * - Window at the PHY pins
     - 1.143
     - 1.143
     - derived
   * - PHY requirement, TsetupR 1.0 ns and TholdR 0.8 ns
     - -1.000
     - -0.800
     - RGMII version 2.0
   * - Margin
     - 0.143
     - 0.343
     - derived

Some PHY data sheets quote 1.0 ns for TholdR as well, and the budget meets
that with 0.14 ns to spare. The margin rests mainly on the assumed network
skew, so take the data-sheet figure for it before layout. All six
transmit pins leave from ``ODDRX1F`` cells with the same pin figure (2.802
to 2.809, routed), and the fabric reaches their data inputs in 1.220 to
2.036 ns (routed), against the 8 ns of clk_eth. The PHY model of the top-level testbench checks
1.0 ns setup and 1.0 ns hold at the pins with no board delay.

RGMII receive
-------------

The PHY adds its receive internal delay, so RXC arrives centred in the data
at the pins of bank 3. RXC enters on PCLKT3_0 and clocks the ``IDDRX1F``
cells of RXD and RX_CTL as clk_rx through the primary clock network, so the
cells sample later than the pins by the delay of that network. The database
gives the input buffers but not the network, so its delay is assumed to lie
between 1.0 and 2.5 ns. To balance it, ``rgmii_rx`` passes RXD and RX_CTL
through a ``DELAYG`` in each input cell before the ``IDDRX1F``.

The ``DELAYG`` is set to ``DEL_MODE`` USER_DEFINED and ``DEL_VALUE`` 67.
nextpnr-ecp5 writes the value into the 7-bit ``DELAY.DEL_VALUE`` word of the
IOLOGIC, where the Trellis database keeps the delay code of these tiles. The
database gives no delay per code, so the step is assumed to be 25 ps as for
``DELAYF``, and the delay at code 0 is assumed to be zero. The named modes
are not used. nextpnr-ecp5 turns them into fixed codes (``SCLK_CENTERED`` is
code 39, about 0.98 ns), and none of them covers the assumed network range.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup
     - Hold
     - Source
   * - PHY output with internal delay, TsetupT and TholdT 1.2 ns minimum
     - +1.200
     - +1.200
     - RGMII version 2.0
   * - Board skew of RXC against RXD and RX_CTL, ±50 ps
     - -0.050
     - -0.050
     - assumed
   * - ``IDDRX1F`` setup 0.353 and hold 0.215
     - -0.353
     - -0.215
     - database
   * - Spread of the LVCMOS25 input buffers, 0.857 to 0.940
     - -0.083
     - -0.083
     - database
   * - Primary clock network from the RXC buffer to the cells, 1.0 to 2.5 ns
     - +1.000
     - -2.500
     - assumed
   * - ``DELAYG`` on RXD and RX_CTL, 67 codes of 25 ps
     - -1.675
     - +1.675
     - assumed
   * - Margin
     - 0.039
     - 0.027
     - derived

Without the network and the delay the window is 1.566 ns (0.714 ns of setup
and 0.852 ns of hold), only 0.066 ns wider than the assumed network range. A
fixed delay D closes the budget when it lies between the largest network
delay less 0.852 and the smallest network delay plus 0.714, here 1.648 to
1.714 ns. Code 67 is the code nearest the middle of that range (1.681 ns).
The margins are thin. A step 0.4 ps shorter than assumed uses up the hold
margin, and a step 0.6 ps longer or 39 ps of delay at code 0 uses up the
setup margin. When the data sheet gives the network delay (Cmin to Cmax) and
the step, take the code nearest to (Cmin + Cmax - 0.138) / 2 divided by the
step, and recompute the margins with the new figures. The budget cannot
close with any fixed code if the network range (Cmax less Cmin) exceeds
1.566 ns.

The ``DELAYG`` model in ``sim/ecp5`` delays the data by the same 1.675 ns.
The PHY models of the unit and top-level testbenches change the data
halfway between RXC edges and have no clock network, so the delayed data
settle 0.325 ns before the edge that takes them. Simulation therefore shows
that the delay keeps the right edge, but not the hold fault that the delay
removes. The ``IDDRX1F`` outputs reach the fabric in 1.077 to 1.591 ns
(routed), against the 8 ns of clk_rx.

SRAM
----

The SRAM runs on clk_sram at 64 MHz (15.625 ns). ``sram_port`` launches the
address, the controls and the write data from IOLOGIC output registers on
the rising edge of clk_sram. It forwards the clock through an ``ODDRX1F``
with D0 low and D1 high, so the clock rises at the SRAM with the falling
edge, half a period after the address. The data drivers are switched by a
tristate register in each data pin. Read data are taken by an input
register on the falling edge of clk_sram in each data pin. The routed
design holds an output register in each of the 24 address and control
pins, an input and a tristate register in each of the 36 data pins, and
an output register in 32 of them. Bits 0 to 3 of every snapshot word are
zero, so synthesis removes their output registers, and those four pins
drive a constant low whenever their tristate register enables them. Their
write timing is therefore that of the enable. clk_sram reaches 68.72 MHz
in the same route.

The SRAM figures are those of a typical 2M x 36 pipelined synchronous SRAM
with no bus turnaround (ZBT) of the 166 MHz class, all assumed:

=========================================  =========  =======
Figure                                     Value      Source
=========================================  =========  =======
Clock to output, tKQ maximum               3.5        assumed
Output hold after clock, tKQX minimum      1.5        assumed
Clock to output driven, tKQLZ minimum      1.0        assumed
Clock to output released, tKQHZ maximum    3.5        assumed
Input setup, tS                            1.5        assumed
Input hold, tH                             0.5        assumed
=========================================  =========  =======

Times are taken from the rising edge of clk_sram at the IOLOGIC that
launches the address. An address, control or data output then reaches the
SRAM at 3.212 to 3.942 (register, buffer and flight with ±0.1 skew), and
the SRAM clock rises there at 10.877 to 11.411 (half a period, the
``ODDRX1F``, the buffer and the flight). Every comparison between two cells
also loses the 0.600 clock network skew. The clock network delay itself
drops out, because the clock output and every data register sit on the
same net.

The SRAM samples the address of a read at its first edge (7.81 after the
launch, written S1), drives the word after its second edge (S2, 23.44) and
holds it until after its third (S3, 39.06). The input registers take the
word on the falling edge that makes S3, at 39.06, so a read reaches
``read_data`` four clk_sram cycles after its bus cycle. Write data leave two
cycles after their address, for S3 as well.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival
     - Required
     - Margin
     - Source
   * - Write setup of address, control and data at the SRAM, 3.942 + 0.600
       against a clock at 10.877
     - 4.542
     - 10.877 - 1.5 = 9.377
     - 4.835
     - database, assumed
   * - Write hold at the SRAM, the next output leaves at 15.625 + 3.212 -
       0.600, the clock arrives by 11.411
     - 18.237
     - 11.411 + 0.5 = 11.911
     - 6.326
     - database, assumed
   * - Data driver on before the write edge, 0.898 + 2.783 + 0.3 + 0.1 +
       0.600
     - 4.681
     - 9.377
     - 4.696
     - database, assumed
   * - Read setup at the falling-edge capture (39.063). The word is valid at
       the FPGA pins by S2 at 27.036 + 3.5 + 0.3 + 0.1
     - 30.936
     - 39.063 - 0.600 - 0.378 - 1.055 = 37.030
     - 6.094
     - database, assumed
   * - Read hold at the capture. The word is held at the FPGA pins until S3
       at 42.127 + 1.5 + 0.3 - 0.1
     - 43.827
     - 39.063 + 0.600 + 0.285 - 0.956 = 38.992
     - 4.835
     - database, assumed

The margins are wide because 64 MHz is well below the rating of such a
part. The capture must stay on the falling edge. The next rising edge
(46.875) would miss the hold by 2.98 ns, because the word at the pins can
already be changing by 43.83.

The ring controller leaves five idle bus cycles between a bus cycle of one
direction and the first of the other (its turnaround count is loaded with
4 after every bus cycle, and a new direction is taken only when the count
reads zero with no bus cycle pending). The gaps on the data pins are then:

.. list-table::
   :header-rows: 1

   * - Change of direction
     - Last driver off
     - Next driver on
     - Gap
   * - Write, then read six cycles later. The FPGA releases at the SRAM by
       3T + 0.898 + 2.783 + 0.600 + 0.3, the SRAM drives from S2 of the read
       plus tKQLZ
     - 3T + 4.581
     - 7.5T + 4.064
     - 69.8
   * - Read, then write six cycles later. The SRAM releases at the FPGA by
       S3 plus tKQHZ and flight, the FPGA drives the write data from 8T
     - 2.5T + 7.398
     - 8T + 2.456
     - 81.0

Here T is the 15.625 ns period and each time counts from the launch of the
first of the two addresses. ``sram_oe_n`` follows the readback state one
cycle late, so it can fall while the last word written before the readback
is still driven (for two cycles at most). A ZBT SRAM ignores OE# in the
data cycle of a write and after a deselect, and the budget assumes that
behaviour. Check it in the data sheet of the part that is chosen.

Tuner and ADC SPI
-----------------

``spi_control`` runs each master in clk_ref at clk_ref divided by four, so
SCLK runs at 6.25 MHz (160 ns) in mode 0. SCLK, MOSI and CS# come from
fabric flip-flops in clk_ref. MOSI changes with the clk_ref edge that lowers
SCLK, and the slave samples it on the rising edge 80 ns later. CS# falls 80
ns before the first rising edge, rises 80 ns after the last falling edge,
and stays high for 200 ns between frames. Both buses are write only, and
``miso`` is not read.

Each path compares two pins of one bus, each from its clock pin to its pad
(routed), and takes the clock skew between their two flip-flops (0.600),
the board skew (0.2) and the slave's figure (assumed). A later MOSI or CS#
than SCLK costs setup, and an earlier one costs hold.

.. list-table::
   :header-rows: 1

   * - Path
     - Window
     - Delays taken, tuner bus and ADC bus
     - Margin, tuner and ADC
   * - MOSI setup at the slave
     - 80.0
     - latest MOSI less earliest SCLK, 8.331 - 5.071 and 6.189 - 5.763,
       slave setup 5.0
     - 70.9, 73.8
   * - MOSI hold at the slave
     - 80.0
     - latest SCLK less earliest MOSI, 6.210 - 6.765 and 6.589 - 5.438,
       slave hold 5.0
     - 74.8, 73.0
   * - CS# setup at the slave
     - 80.0
     - latest CS# less earliest SCLK, 6.391 - 5.071 and 5.754 - 5.763,
       slave CS# setup 10.0
     - 67.9, 69.2
   * - CS# hold at the slave
     - 80.0
     - latest SCLK less earliest CS#, 6.210 - 5.222 and 6.589 - 5.097,
       slave CS# hold 10.0
     - 68.2, 67.7

Configuration flash
-------------------

The flash master is the same ``spi_master`` at 6.25 MHz, single-bit on
``flash_d0`` (out) and ``flash_d1`` (in). Its clock leaves through
``USRMCLK`` onto the configuration clock pin of bank 8, because that pin is
not a user pin after configuration. The routed figure of the clock ends at
the ``USRMCLK`` cell (2.862 to 3.468). The database has no figure for
``USRMCLK``, so its delay to the pin is assumed to be 2.0 to 10.0 ns, and
the clock reaches the pin 4.862 to 13.468 after its clk_ref edge. The
master samples ``flash_d1`` with the clk_ref edge that raises the clock, 80
ns after the falling edge that made the flash launch the bit.

.. list-table::
   :header-rows: 1

   * - Path
     - Window
     - Delays taken
     - Margin
   * - Command and address setup at the flash
     - 80.0
     - D0 by 6.463 (routed), clock from 4.862, clock skew 0.600, board 0.2,
       flash setup 2.0 (assumed)
     - 75.6
   * - Command and address hold at the flash
     - 80.0
     - clock by 13.468, D0 from 5.257 (routed), clock skew 0.600, board
       0.2, flash hold 5.0 (assumed)
     - 66.0
   * - Read data setup at the master
     - 80.0
     - clock by 13.468, flight 0.3, flash clock to output 7.0 (assumed),
       flight 0.3, D1 from the pad to its flip-flop 4.053 (routed), clock
       skew 0.600
     - 54.3
   * - Read data hold at the master, until the flash changes after the next
       falling edge
     - 80.0
     - adds the shortest clock path 4.862, flight 0.6, flash output hold
       1.0 (assumed), D1 from the pad 3.521 (routed), takes the clock skew
       0.600
     - 89.4

1PPS
----

``gps_pps`` enters on bank 2 as LVCMOS33 and is asynchronous to every
clock. It feeds two ``sync_bits``, one in clk_adc (the sample flag) and one
in clk_ref (the seconds count). The edge is therefore known to one ADC
cycle, and the synchronizer can add one more cycle when the edge meets the
sampling window of the first flop.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Input buffer, pad to ``PADDI``
     - 0.956 to 1.055
     - database
   * - Route to the first flip-flops, clk_adc 4.507 to 5.333 and clk_ref
       5.305 to 6.285
     - 4.507 to 6.285
     - routed
   * - Uncertainty of the flagged sample, one ADC cycle plus one for the
       synchronizer
     - 62.5
     - derived
   * - Window of an accepted edge (1 s ± 100 us)
     - ±100,000
     - *Bit-exact model*, section Timebase
   * - GPS receiver pulse width, at least 1 us
     - 1,000
     - assumed
   * - Pulse width needed to reach both synchronizers, one clk_ref period
       plus the route spread
     - 41.8
     - derived

The stamp uncertainty of 62.5 ns is far inside the window rule, and the
pulse is more than 20 times longer than needed. The fixed latency from the
pin to the flag (about two ADC cycles) is not corrected, so a stamp refers
to the sample in which the flag appears. The synchronizer pairs are bounded
in the crossing check.

Results
-------

====================  ============  ==============================================
Interface             Worst margin  Limited by
====================  ============  ==============================================
ADC capture           1.30          needs an ADC clock centred in the data
RGMII transmit        0.14          setup, assumed clock network skew
RGMII receive         0.03          hold, assumed network delay and delay step
SRAM                  4.70          data driver on before the write edge
Tuner and ADC SPI     67.7          CS# hold on the ADC bus
Configuration flash   54.3          read data setup
1PPS                  ample         asynchronous, bounded by the window rule
====================  ============  ==============================================

What is not covered
-------------------

The budgets do not cover the status inputs (tuner lock, front-end power
good, PHY interrupt), which are asynchronous and pass two-flop
synchronizers, or the outputs that are held constant in this release (MDC
and MDIO, the ADC and tuner resets, the front-end power enable and the test
points). The synchronized power-good and interrupt levels are not read
yet, so synthesis removes their synchronizers and the routed design leaves
``fe_power_good`` and ``phy_int_n`` without a load. The routed figures of
the fabric paths stop at the clock pins of their flip-flops, and the clock
skew between two of them is the assumed 0.600. They take no account of signal integrity (ringing, crosstalk,
termination), which the board simulation must cover. Every clock network
figure is assumed. The RGMII receive budget closes on the assumed figures
with only 0.03 ns, so its delay code must be recomputed once the data sheet
gives the network delay and the delay step.
