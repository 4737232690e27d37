Signal path
-----------

ADC capture and deskew
~~~~~~~~~~~~~~~~~~~~~~

The ADC sends I on the rising and Q on the falling edge of its 32 MHz data
clock over 14 LVDS lanes. Each lane passes a ``DELAYF`` and an ``IDDRX1F``
clocked by clk_adc. Deskew trains every lane's delay code on the ADC test
pattern at start-up and when you write ``DESKEW_CONTROL``. The codes are
kept in the register file, so they survive every datapath reset and are
reloaded into the ``DELAYF`` cells after it. A small dual-clock FIFO
carries each sample with its 1PPS flag and its ADC cycle number into clk_dp.

A training first stops the capture from writing samples into the FIFO,
then asks the SPI unit for the ADC test pattern (0x000d04). Every cell is
returned to code 0 with ``LOADN``, and all lanes step together through the
codes 0 to 127, one ``MOVE`` pulse per code with ``DIRECTION`` low. At each
code, 8 ADC cycles are left to settle and the next 128 cycles are checked.
A lane passes a code when, in every checked cycle, its rising-edge bit
differs from that of the cycle before and its falling-edge bit is the
inverse of its rising-edge bit. The longest run of passing codes is the
lane's eye, and its first and last codes are the edges. The end of the
sweep counts as an edge, because the 3.2 ns of the sweep cover only part of
the 15.6 ns bit. The lane gets the code ``first + floor((length - 1) / 2)``.
A lane with no passing code is marked in ``DESKEW_STATUS`` and keeps the
code that ``DESKEW_CODE`` holds. The pattern is then switched off
(0x000d00), the codes are written back to ``DESKEW_CODE`` and loaded, and
the capture writes samples again. A training takes about 0.63 ms, and clk_dp
receives no sample meanwhile.

Note that the pattern changes a lane only from the rising-edge bit to the
falling-edge bit of a cycle, since the Q word of one cycle equals the I
word of the next. The check therefore sees only the edges of that
transition, and the sampling point is kept clear of the other transition
by the half period between them, less the duty-cycle error of the ADC
clock.

A training is pending from power-up. It starts once the datapath reset has
ended and ``adc_ready`` shows that the ADC is programmed, so when the ADC is
ready first, the first datapath sample already uses trained codes.
Otherwise the samples run on the codes of ``DESKEW_CODE`` until the ADC is
ready, and the training then stops them as a write of ``DESKEW_CONTROL``
would. A datapath reset during a training switches the pattern off. The
start-up training then starts again after the reset, because no codes have
been trained yet. Any later training is dropped instead, so the restart
after a dropout is not held up by a new sweep. The cells take the codes of
``DESKEW_CODE`` after the reset, ``DESKEW_STATUS`` bit 14 is set, and you
request the training again when it suits you.

A load takes the codes of ``DESKEW_CODE`` after every datapath reset and
after every training, and no sample is written while it runs. When the
codes equal those of the last load, and no load or training has been cut
by a reset since, the cells are left as they are, and the first sample
enters clk_dp about 0.65 us after the datapath hold ends. Otherwise every
cell is returned to 0 and stepped up to its code at one step per two ADC
cycles, which takes up to 8 us.

The ADC cycle counter is never reset. Cycle 0 is the first rising edge after
power-up or after the clock returns from a dropout. The supervisor's
``clock_lost`` flag reaches clk_adc through two unreset flops, and the count
restarts at a fixed edge after the flag is seen, so the count is exact. A
register-requested datapath reset or a loss of lock in PLL A does not stop
the ADC clock, and the count runs on through it. ``c0`` is the cycle number
of datapath sample 0, taken when that sample enters clk_dp, modulo 2^32.

Four data lanes (``adc_d[1]``, ``adc_d[3]``, ``adc_d[4]`` and ``adc_d[6]``)
sit on C/D pairs, because bank 6 has only 12 A/B pairs in this package. The
capture treats every lane alike.

DC and I/Q correction
~~~~~~~~~~~~~~~~~~~~~

One sample arrives every three clk_dp cycles. The leaky DC estimate and the
2 x 2 matrix (``CORR_A`` to ``CORR_D``) are applied as the arithmetic
document defines. With ``DC_CONTROL`` bit 0 clear the estimate is held at
zero, so it starts again from zero when a later dwell turns it on. The
matrix and the DC enable reach clk_dp with the dwell settings, so they apply
from the first datapath sample of the frame ``m_load`` of the next dwell
load. For a load between resets, ``dwell_control`` switches them at the next
input frame boundary and then delivers the load strobe to the search engine
in the frame made from that input frame, which defines ``m_load``. Write
them while the sequencer is stopped if a capture must match the model.

Polyphase channelizer
~~~~~~~~~~~~~~~~~~~~~

A 32-branch, twice-oversampled bank with a 512-tap prototype takes a frame
of 16 samples every 48 clocks and emits one sample per raster, in raster
order. The 512 real-by-complex products of a frame are spread over 12
multiplier lanes. Lane ``k`` computes product ``p = 12 c + k`` in cycle
``c`` of the frame, so a frame takes 43 cycles. Product ``p`` belongs to
branch ``31 - floor(p / 16)`` and tap ``p mod 16``. Each lane has two
multipliers (I and Q by the real tap), its own taps in LUT ROM, and its own
copy of the 512-sample history in one 512 x 36 block RAM, so every lane
reads its own port. Every new sample is written into all 12 copies.

A copy holds exactly the 512-sample window, so sample ``j`` of the next
frame overwrites the word that the running frame reads for branch
``31 - j``, tap 15. The branches are therefore read from 31 down to 0,
which reads the oldest samples first, and sample ``j`` is written only after
cycle ``floor((16 j + 15) / 12)`` of the running frame, in which that read
is issued. New samples wait in a 64-word input FIFO until then. The same
order must be kept by any change to the schedule, because a frame that reads
a word after it was overwritten differs from the model.

A radix-2 pipeline computes the 32-point transform, and only its first three
stages multiply. Subbands -10 to +9 are kept (-11 to +10 with 22 rasters).

Requantizer
~~~~~~~~~~~

Each component is shifted right by the dwell's ``q``, rounded and clamped
to +-127. The shift changes at ``n_q``, one block before the dwell starts
(see the dwell timing below), so the history of the dwell's first timings
carries the new scale.

Sample buffers and delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every raster has one 1,024 x 18 block RAM holding a circular buffer of
``{I8, Q8}`` words indexed by subband sample number. When a block of 384
samples is complete, the visit scheduler visits the rasters in order. A
visit streams the 254 preceding samples and the 384 new ones through a
255-stage delay line at one sample per clock and marks exactly its last
384 outputs valid. This is the overlap method of block correlation
described in *Implementing Software Defined Radio*, section 6.4.4, with the
254 history samples as the overlap. Every sample and every visit carries
its dwell number.

Sync correlators
~~~~~~~~~~~~~~~~

Three correlators read the even taps of the one delay line. Each is eight
16-chip adder trees with the signs of its sequence wired in, which give the
segment sums ``S0`` to ``S7`` in 12 bits. The sequences come from the
generated constants package.

Combiners, energy and best bin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each combiner forms the five bins of its correlator and keeps the largest
energy, shifted and clamped to 14 bits, so one energy per sequence goes
onto the broadcast bus. Rotations by multiples of 90 degrees are free, and
negative bins reuse the products of the positive bins. Segments ``g`` and
``8 - g`` (and ``4 + g`` and ``4 - g``) carry equal or opposite weights in
bins +1 and +2, so they are added or subtracted before the product, and
eight products per part (I or Q) give the sums ``A`` and ``B`` of both
bins. The sums are exact modulo 2^30 and only bits 29 to 14 are kept, so
the result equals the numerics' sum of single-segment products. The shift
and the clamp never decrease a value, so the best of the five 31-bit
powers is taken first and only the winner is shifted and clamped. Every
multiplier of the image uses its own input and output registers, two
clocks from operand to product.

Accumulator grids
~~~~~~~~~~~~~~~~~

The broadcast bus carries ``{raster, timing, u, three energies}`` through
registered fan-out stages to 20 accumulators. Each accumulator owns six
block RAMs (sequence ``s``, timing ``t`` at address ``t`` of two 2,048 x 9
RAMs that hold the low and high nine bits). The update with ``u = 0``
writes, every other adds and saturates, so the grid is never cleared. A
timing recurs only 2,000 samples later, so the
read-modify-write pipeline needs no bypass at any depth.

Scanners and rankers
~~~~~~~~~~~~~~~~~~~~

After a visit that made final updates (``u = B - 1``) and once its own write
pipeline has retired that visit, the raster's scanner reads those cells back
through the idle read port. It holds ``v[0]`` and ``v[1]`` of each sequence
from its first final pass to its last, because the visit that finalizes
timing 1999 goes on to write the next interval from timing 0. The ranker
keeps the eight best circular local maxima by the full key and sums each
sequence for the noise floor. The grid stream is fed from these reads.

Report builder
~~~~~~~~~~~~~~

When every ranker has finished an interval, the builder pairs the rankers'
results with the interval descriptor and writes the report record of the
arithmetic document into the dual-clock record buffer of ``eth_tx``. A
record is committed when ``eth_tx`` accepts its last word. ``eth_tx`` holds
``record_ready`` low until a whole record fits (the buffer holds two
records) and for four clk_dp cycles after every last word, so a short
transmit stall backs up into the builder and no report is lost. A record
longer than a slot (255 words) would be dropped and counted in the drop
count, while ``dwell_control`` still counted it as committed. Elaboration
checks the record size against the slot, so the design never builds one.

MAC, UDP/IP, ARP and ICMP
~~~~~~~~~~~~~~~~~~~~~~~~~

The MAC runs RGMII at 1000 Mb/s only. Receive runs in clk_rx up to a
dual-clock FIFO that commits a frame only when its FCS is good. Transmit
runs in clk_eth with a fixed-priority arbiter (reports and dwell status,
then register answers and ARP, then one pending ICMP echo reply, then the
streams), so a request flood can hold a report back by at most one frame.
ARP answers requests for the device address, and ICMP answers echo
requests.

Dwell status packets cross into clk_eth through a FIFO that holds two
packets. A packet that finds no room is dropped and counted in ``STATUS_DROPPED``. A
transmit frame-pipeline reset waits for the frame on the wire to end and
loses no waiting packet, and a loss of lock in PLL B loses none either. The grid stream FIFO holds the
grid data of a whole final-pass visit (section Grid stream FIFO), because
higher-priority frames can hold the wire for the whole scan.

Register bus and command engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command engine sits in clk_eth with a reset of its own, which ends
only once after power-up, when PLL B's first lock has settled (*Clocks and
resets*, section Reset synchronizers). A later loss of lock therefore keeps
its sessions and its stored answer. It checks the session and sequence
number of each register request (see the register protocol below), runs
the request's reads and writes in order against the register file in
clk_ref through a request and acknowledge handshake, and keeps the answer
to the last request of the current session for replay.

SRAM snapshot controller and trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring of 2^21 words in the external SRAM takes every ADC sample as a 36-bit
word (14-bit I, 14-bit Q and eight flags: dropout, trigger, 1PPS, retune).
It runs until a trigger (register, 1PPS edge or ADC clock loss, as enabled
in ``SNAP_TRIGGER_SOURCE``), goes on for the post-trigger count and stops.
A stop (``SNAP_CONTROL`` bit 2) ends a running or triggered ring at once,
whatever the trigger sources, with no further word written.
The ring pointer, stop address, state and trigger cause are outside the
datapath reset. ``SNAP_STOP_ADDRESS`` is the address after the last word
whose data cycle has completed at the SRAM pins. The up to two words
addressed after it are not part of the record, so the words before the stop
address read back exactly.

With bit 2 of ``SNAP_TRIGGER_SOURCE`` set, a clock loss is a trigger. The
ring stops with no post-trigger words, the cause reads clock loss, and the
last 65 ms before the dropout stay readable until you arm the ring again.
With bit 2 clear, the ring pauses while the clock is missing and goes on
after it returns, in its running or post-trigger state, and the first word
after the return carries the dropout flag. A register-requested datapath
reset is never a trigger. The ring pauses during it in the same way, and
the controller drains its write pipeline before its I/O registers go
inactive, so no word is written from an undriven bus.

The arm (``SNAP_CONTROL`` bit 0) takes ``SNAP_TRIGGER_SOURCE`` and
``SNAP_POST_COUNT`` as they are at that moment, so a later write to either
applies from the next arm. The ring goes on from its pointer, and the cause
is cleared. A register trigger (bit 1) acts at once, so the next word written
is the first post-trigger word. A 1PPS trigger acts on the first word that
carries the 1PPS flag, which is then the first post-trigger word. The first
post-trigger word carries the trigger flag, and the ring stops after
``SNAP_POST_COUNT`` post-trigger words. With a count of 0 the ring stops at
the trigger, and no word carries the trigger flag. A write with both bits set
arms the ring and, with source bit 0 set, triggers it at once. A write with
bit 2 set only stops, and its other bits are ignored. The first three cause
bits of ``SNAP_STATUS`` follow the bit order of ``SNAP_TRIGGER_SOURCE``, and
the fourth records a stop, so a ring stopped during its post-trigger words
shows both the trigger and the stop.

The dropout flag marks the first word after any gap in the samples: a
datapath reset, a reset of clk_sram alone, a sample dropped at a full
FIFO or the samples that the capture withholds during a deskew training.
The capture marks the first sample after a training with ``sample_gap``,
because a training resets nothing that the snapshot could see.

The end of a tuner word frame sends a retune strobe into clk_dp, also while
the datapath is held in reset. The retune flag marks the first word that
reaches the snapshot path in clk_dp after that strobe, and the word's sample
can be up to 2 ADC cycles older than the end of the frame. A sample takes
3 clk_adc cycles and at most 5 clk_dp cycles from the pins to the snapshot
path, and the strobe at least 2 clk_ref cycles and 2 clk_dp cycles from the
rise of chip select, so the difference is at most 45 ns before routing.

A readback reads ``SNAP_READ_COUNT`` words from ``SNAP_READ_START`` on and
sends them in packets of 256 words. It runs only while the ring is stopped,
and ``SNAP_STATUS`` reads readback until the last packet has been handed to
the transmitter. A count of 0 sends nothing. A datapath reset ends the
readback at once. The packets that were already whole in clk_eth still
leave, and the rest is dropped. A transmit
frame-pipeline reset waits for the frame on the wire to end, loses no
waiting packet, and the readback goes on.

The controller never mixes reads and writes. It keeps five idle bus cycles
between the two directions, so no bus turnaround can overlap a driven
word. Address, control, write data, the data output enables and the read
data capture sit in the I/O registers of their pins, and the SRAM clock
leaves through an ``ODDRX1F``, as *External interface timing* (section
SRAM) assumes.

Dwell sequencer
~~~~~~~~~~~~~~~

The sequencer in clk_ref walks the dwell table from ``SEQ_FIRST`` to
``SEQ_LAST``. For each entry it programs the tuner over SPI, waits the
entry's settle time, and then loads the settings into clk_dp by handshake.
``dwell_control`` numbers the dwells, keeps each dwell open from its start
until its last report has been committed, and sends a dwell status packet
when a dwell starts, ends or is marked invalid. The rules are in the dwell
timing section below and in *Ports, registers and packets* (section Dwell
status).

The sequencer reads an entry's four words from the register file, takes
the correction registers as they stand, and offers the load to
``dwell_control``, which accepts it only after the newest dwell has started.
It moves on from a finite dwell when the search engine reports the dwell's
end (``n_end``), and only then sends the next tuner word, so a retune never
falls inside a dwell. Setting ``SEQ_CONTROL`` bit 0 after it was clear
prepares ``SEQ_FIRST`` at once, or once the newest dwell has started, which
cuts a running dwell at the new dwell's ``n_dwell``. Its tuner word is sent
at once as well, so a running endless dwell takes retuned samples from the
end of that frame to the new ``n_dwell``, which comes after the settle time
and the load. The sequencer cannot end a dwell without a load, so this is a
stated limit (section Requests that meet of *Ports, registers and
packets*). Without bit 1 the walk stops after ``SEQ_LAST`` and
``SEQ_STATUS`` bit 8 clears. Clearing bit 0 while an entry is being
prepared cancels its load, but a tuner word that was already sent stays in
the tuner.

After every datapath reset ``dwell_control`` judges the open dwells and
names the entry to load at frame 0: the entry of the oldest cut dwell, the
same dwell again when the loaded dwell never started, or else the entry that
the walk had reached (the last loaded entry when the walk is stopped). The
sequencer then programs the ADC if the clock was lost, sends the tuner word
and waits the settle time, and hands over the load. It holds the datapath
reset (through ``restart_busy``) until then. Without a dropout the tuner
word and settle time are skipped when the tuner has settled on the same
word.

A reset that finds a cut dwell and a loaded dwell that has not started
restarts the cut dwell's entry under the loaded dwell's number. The loaded
entry sends no packet and is dropped with its settings. If it was a later
step of the walk, it runs again as a new dwell after the restarted dwell
has ended, because the walk steps on from the restarted entry. The walk is
starting from the moment it takes ``SEQ_FIRST`` until it steps on from
that entry. A restart in that time that resumes a cut dwell of an entry
other than the one taken arms the start again, whether ``SEQ_FIRST`` was
settling, loaded, or running beside an older dwell that waited for its
last report. ``SEQ_FIRST`` is then prepared again once the restarted dwell
has started and loads under the next number, as it would have without the
reset. Like any walk start, it cuts the restarted dwell at its own
``n_dwell``, finite or endless, and the restarted dwell takes retuned
samples from its tuner word on.

Before it chooses the entry, the sequencer waits 64 clk_ref cycles
(2.56 us), longer than the supervisor takes to find the ADC clock missing
(2 us). PLL A drops its lock soon after its reference stops, so the
datapath reset of a dropout can start a restart before the clock loss is
seen. Without the wait that restart could send a tuner word while the
front end is without its clock, and the ADC and tuner are programmed again
after the clock returns in any case.

SPI masters
~~~~~~~~~~~

Three SPI masters in clk_ref serve the tuner, the ADC and the configuration
flash, each at 6.25 MHz (clk_ref divided by four). The ADC and tuner
are programmed again after every dropout, because a front-end power cycle
clears them. The flash holds a fallback image and field updates.

``spi_control`` runs each master at clk_ref divided by four (6.25 MHz), and
every clock, select and data output comes from a flip-flop. A master moves
1 to 32 bits per transfer and can keep chip select low between transfers.
Erase and program send write enable as a frame of its own and read the
status register, and they go on only when its write-enable latch (bit 1) is
set. The opcode and its three address bytes then go out as one 32-bit
transfer, followed for
read and program by 64 word transfers of the page in the same frame, and
erase and program end with status polls of one frame each. A finished
write clears the latch, so a latch still set once the write-in-progress bit
has cleared shows that the flash ignored the command (a protected block).
The engine then sends write disable (0x04) and ends the command as refused. The page buffer
is one 64 x 32 block RAM. The bus and the flash engine share its read port,
and a bus read takes it first, because the engine needs a word only every
128 cycles. The 16 ``ADC_SETUP`` words sit in LUT RAM and take their reset
values at configuration, which is the only reset of clk_ref.

A 24-bit frame with its gap takes 103 clk_ref cycles (4.1 us) and the
32-bit tuner frame 135 cycles (5.4 us). The default two setup words and the
tuner word therefore take about 14 us of the 60 us allowed for SPI in a
restart, but all 16 setup words would take 71 us, which is over that
allowance.

The flash clock leaves through ``USRMCLK``. ``flash_d1`` is left undriven
inside the unit, because synthesis turns a port that is driven only by z
into an output and would lose the data in.

Clock supervisor
~~~~~~~~~~~~~~~~

A divider in clk_adc that is never reset toggles a bit that clk_ref
samples. The ADC clock counts as lost after 2 us without a toggle and as
present after 20 us of toggles with no 2 us gap. The frequency is not
checked. The supervisor also watches the lock output of PLL A. Either loss
asserts the datapath reset. The
supervisor releases the reset only when PLL A has held lock for 50 us,
``dwell_control`` has judged the interrupted dwell and, after a dropout, the
ADC and tuner have been programmed again and the settle time has ended.

1PPS timebase
~~~~~~~~~~~~~

1PPS is sampled in clk_adc and travels with the samples, so the sample
number of an edge is exact. clk_dp stamps reports and clk_ref numbers the
seconds. Both follow the window rule of the model document (*Bit-exact
model*, section Timebase): an edge is accepted 1 s +- 100 us after the last
accepted or counted second. Seconds are counted through missing edges and
flagged as holdover, and edges outside the window are counted and ignored
until two consecutive edges 1 s +- 100 us apart realign both counts. At each
interval's first sample the stamp is frozen and travels with the interval.
The clk_dp stamp is registered at the timebase, so every user takes it a
clock after it is formed, with the same value.

A write to ``SECONDS`` sets the number of the current second of the clk_ref
count. In the middle of every second, clk_ref hands the number of the next
second to clk_dp over a held bus and a toggle. A write while the count is
locked also sends the written number plus one at once. clk_dp keeps the
latest handover and loads it at its next lock, accepted edge, counted second
or later-half realignment. When no handover came since the last load, such a
second adds one instead. A written value therefore reaches the stamps at the
next second of the clk_dp count, with no datapath reset. Two handovers are
sent at least four clk_ref cycles (160 ns) apart, which is longer than the
60.833 ns that clk_dp needs to take the bus, so a handover never changes the
bus before clk_dp has taken the previous one.

In holdover each count measures its seconds with its own clock, so the two
counts drift apart. The stamps stay correct while the drift is below half a
second. That takes 10,000 s (2.8 h) at a frequency difference of 50 ppm
between clk_ref and the ADC clock. After that, a handover arrives on the
wrong side of the clk_dp second. Stamps flagged as holdover are then one
second behind the clk_ref count when clk_ref runs slow against the ADC
clock, and one second ahead when it runs fast. This is a known limit of the
first release.
