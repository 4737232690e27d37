Units and their boundaries
==========================

The image is built from the units below. Each unit sits in its own folder
under ``rtl/`` and talks to its neighbours only through the streams listed
here. Types are those of ``rtl/common/scanner_pkg.sv``, and the arithmetic
is that of :doc:`numerics`.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Folder
     - Clocks
     - Contents
   * - ``scanner_top``
     - ``rtl/top``
     - all
     - pins, PLLs, reset synchronizers, clock supervisor, register defaults
   * - ``adc_capture``
     - ``rtl/top``
     - clk_adc, clk_dp
     - IDDRX1F and DELAYF per lane, ADC cycle counter, sample FIFO into clk_dp
   * - ``dc_iq_correct``
     - ``rtl/front``
     - clk_dp
     - DC removal and the 2 x 2 correction matrix
   * - ``channelizer``
     - ``rtl/front``
     - clk_dp
     - polyphase branch filters, alternating shift, 32-point FFT
   * - ``search_engine``
     - ``rtl/search``
     - clk_dp
     - dwell timer, requantizer, sample buffers, visit scheduler, delay line,
       three correlators and three combiners
   * - ``grid_array``
     - ``rtl/grid``
     - clk_dp
     - broadcast fan-out, accumulators, scanners and rankers, report builder
   * - ``eth_tx``
     - ``rtl/eth``
     - clk_dp, clk_eth
     - report record buffer, UDP/IPv4 framing, Ethernet MAC transmit, RGMII
       output cells

Every stream in clk_dp carries a valid strobe. No unit infers the phase of
the sample stream from a count of its own.

Sample stream into clk_dp
-------------------------

``adc_capture`` delivers one ``adc_sample_t`` per ``sample_valid``, about
one every three clk_dp cycles. ``pps`` is set on the sample of the ADC cycle
in which the 1PPS input was first seen high. ``c0`` holds the ADC cycle
number of datapath sample 0 and is stable from that sample until the next
datapath reset. ``sample_gap`` is set with the first sample written after
ADC cycles in which the capture wrote none (a deskew training or a code
load), and the snapshot controller marks that word with the dropout flag.

Subband stream
--------------

``channelizer`` emits, for every frame of 16 input samples, one
``subband_t`` per raster in raster order, with ``last`` set on the final
raster of the frame. It also copies an opaque frame tag to every output of
that frame. The tag of a sample is presented on ``in_tag`` one clock after
the sample, and the channelizer keeps that of the frame's first sample. The
top level puts the timebase stamp in the tag, which ``timebase_dp``
registers next to its 1PPS logic so that the route across the die starts
from a flop. The channelizer also drives ``timer_valid`` and
``timer_last``, a second register of ``out_valid`` and ``out.last`` that
only the search engine's dwell timer reads, so that the timer's frame step
starts from a flop placed beside it rather than from the channelizer's
output register. In the same way ``adc_capture`` drives
``dwell_sample_valid``, a second register of ``sample_valid`` for the
dwell datapath's frame count. Both pairs hold the same value in every
clock; ``flow/broadcast_copies.ys`` keeps synthesis from merging them.

Dwell load
----------

``search_engine`` takes a ``dwell_settings_t`` with a one-cycle
``dwell_load`` strobe. It keeps two banks, so a load may arrive while the
previous dwell's last blocks are still in flight. ``dwell_control`` learns
of a dwell's start and end from ``first_issue`` and ``end_issue``, which
are high in the clock before the edge that issues the dwell's first
interval descriptor or ends the dwell. ``dwell_control`` reads the
descriptor, which stays still for a whole interval, and ``end_dwell`` and
``end_complete`` (the ended dwell's number and intervals completed), which
stay still until the next end, across the clock boundary. The strobes
``dwell_started`` and ``dwell_ended`` of the same events are left
unconnected in ``scanner_top``.

Broadcast bus
-------------

``search_engine`` drives one ``bcast_t`` per clock. A ``BCAST_UPDATE`` word
carries the three best-bin energies of one timing of one raster. Only
in-dwell outputs become updates. After the last output of each visit comes
one ``BCAST_VISIT_END`` word for that raster, whether or not the visit made
updates. ``grid_array`` registers the bus through its own fan-out stages.

Interval descriptors
--------------------

``search_engine`` issues an ``interval_desc_t`` with ``interval_valid`` when
an interval's first sample passes the requantizer. ``grid_array`` queues
them in order and pairs each with the ranked results of the same interval.
When a new dwell cuts a running interval short, ``interval_cancel`` marks
the newest descriptor, which is then dropped with no report, because that
interval is never ranked. The strobe comes at the frame step that starts
the new dwell, at least one cycle before that dwell's first descriptor,
and only when the cut interval is incomplete. A dwell that ends exactly at
an interval's end withdraws nothing.

Report record stream
--------------------

``grid_array`` writes a finished report as 32-bit words, most significant
byte first on the wire, with ``record_valid``, ``record_last`` and
``record_ready``. The word at byte offset 4 (the report sequence number) is
written as zero and filled in by ``eth_tx`` as the frame leaves, because the
count must survive datapath resets.

``eth_tx`` commits a record to its dual-clock buffer only when the last
word has been written. A datapath reset in the middle of a record drops the
partial record.

The buffer's bytes reach the frame arbiter through two two-entry register
slices in series (``report_slices``, a ``stream_register_pair``), each carrying the
record's length with every byte. The first can sit beside the buffer's
block RAM and the second beside the framer, so the framer's ready, which
follows the transmit resets, reaches only the second slice, and only that
slice's registered ready crosses to the first. Four entries can hold the
end of one record while the buffer loads the length of the next, so the
length travels with the bytes.

Grid tiles
----------

``grid_array`` holds one ``grid_raster`` tile per raster and one
``report_builder``. A tile contains the accumulator, the scanner and the
ranker, and its memories are listed below.

.. list-table::
   :header-rows: 1

   * - Memory
     - Module
     - Shape
     - Cells per tile
   * - Grid, two 9-bit slices per sequence
     - ``accumulator``
     - 2,048 x 9
     - 6 DP16KD
   * - Result buffer, 11 of its words used
     - ``ranker``
     - 512 x 36
     - 1 DP16KD
   * - Candidate queue
     - ``ranker``
     - 16 x 32
     - 8 TRELLIS_DPR16X4
   * - Slots
     - ``ranker``
     - 8 x 31
     - 8 TRELLIS_DPR16X4

Each sequence keeps timing ``t`` at address ``t`` of its own pair of
slices, so the RAM outputs feed the adders and the scanner with no bank
select behind them, and the scanner only picks the sequence of its item.
The scanner registers the selected RAM word before its compare, so a
scan takes one clock more than its items. It compares each value with the
previous one a clock before the item reaches its ring of per-sequence
state, on the entries that the item ahead leaves behind (a cell makes its
value the previous one, a next item turns the ring), and the operand
selects come from item flags that are registered beside the item. The
18-bit compare and the peak logic behind it are therefore registered apart.
The ranker reads each slot two clocks ahead and registers both compares
that the next clock can need, one against the carry it keeps and one
against the slot that a swap would hand it, so its ``better`` decision is
a single LUT. A candidate that reaches an empty queue, or follows a drop or
close item, waits one clock longer; insertion still takes nine clocks
while the queue holds entries.

The broadcast bus reaches the tiles through a root register, one register
per group of five tiles and two registers in each tile. These copies share
their inputs, so synthesis would merge them, and every identical stage of
the tiles' accumulators behind them, into one set that drives every tile.
``flow/broadcast_copies.ys`` marks the four group registers ``keep``
before ``synth_ecp5``, so each group's tiles share one set of their own
(1,296 flip-flops more than with none kept). The tiles' own two
registers are still merged within each group, because keeping them
as well cost 6,944 flip-flops and left routing to converge less often.

The report builder reads the result buffers with one word address for all
tiles. The address passes the group register of ``grid_array`` and one
register in the tile, and the block RAM adds its address and output
registers, so a word reaches ``result_data`` four clocks after it is
issued. The builder picks the read raster's word within each group of five
tiles as it arrives and registers that group word twice before it selects
the group, because the tiles are spread over the die.
It registers the limit ``T N_s`` of a peak word's sequence a clock before
it compares ``32000 v`` with it, so the limit select and the 37-bit compare
are timed apart. A word takes one of the 16 places of the output FIFO when
it is issued and gives it back when it leaves the FIFO, so the extra clock
needs no more room. A place is held for 14 clocks, and the builder still
issues one word per clock while ``record_ready`` is high.

The release clears ``result_full`` in the clock in which the builder's last
read of the tile passes the RAM address register. A ranker writes its
result buffer only once the flag is clear (simulation flags a close that
comes while it is set), so a read and a write never meet on one address.

Intervals cut in their final pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ranker's slots are emptied by rule at the start of every interval's
final scan. The final pass of an interval starts at its timing 0, and a
visit holds fewer than 2,000 timings, so the first final visit of an
interval is exactly the one whose scan starts at timing 0. The scanner
queues a drop item ahead of that scan's cells, in the same candidate queue
as the peaks and the close item, and the ranker empties its slots when the
drop item leaves the queue. Every entry of the previous interval has been
ranked by then, because the queue keeps its order.

This matters when a load cuts an interval inside its final pass
(``u = B - 1``), which is half of all cuts with ``B = 2``. The visits
before the cut have been scanned and their peaks ranked, but no close item
follows, because timing 1999 is never reached. Without the drop those peaks
would be ranked into the new dwell's first report. The scanner's noise sums
and its held ``v[0]`` and ``v[1]`` restart at timing 0 without help. The
cut interval's descriptor is withdrawn (see `Interval descriptors`_), but its
finalised timings, from 0 up to the cut, are still read. They appear on the
grid tap, where the testbench compares them with the model, and on the grid
stream.

Host side
---------

Three further units carry the host protocol, and three more carry the
streams. They sit beside ``eth_tx`` and talk to it through the streams
below.

.. list-table::
   :header-rows: 1

   * - Module
     - Folder
     - Clocks
     - Contents
   * - ``eth_rx``
     - ``rtl/eth``
     - clk_rx, clk_eth
     - RGMII input cells, MAC receive with FCS check, frame FIFO into
       clk_eth, IPv4 and UDP checks, ARP and ICMP echo answers
   * - ``command_engine``
     - ``rtl/host``
     - clk_eth, clk_ref
     - sessions and the replay rule, register bus into clk_ref, register
       file
   * - ``dwell_control``
     - ``rtl/host``
     - clk_ref, clk_dp
     - dwell numbering across dropouts, dwell loads into clk_dp, dwell
       status packets
   * - ``stream_settings``
     - ``rtl/stream``
     - clk_ref, clk_dp
     - register slave of ``STREAM_CONTROL``, ``LIVE_RASTER`` and
       ``GRID_RASTER``, settings into clk_dp
   * - ``live_stream``
     - ``rtl/stream``
     - clk_dp, clk_eth
     - live subband packets from the subband stream, packet FIFO into
       clk_eth
   * - ``grid_stream``
     - ``rtl/stream``
     - clk_dp, clk_eth
     - grid stream packets from the scanner reads of one raster, packet
       FIFO into clk_eth

Command datagrams
~~~~~~~~~~~~~~~~~

``eth_rx`` passes the UDP payload of every datagram addressed to the device
IP address and command port, with a good FCS and IPv4 header checksum, as
bytes with ``command_valid``, ``command_data``, ``command_last`` and
``command_ready`` in clk_eth. ``command_length``, ``command_source_mac``,
``command_source_ip`` and ``command_source_port`` are held from the first
byte to the last. A datagram is passed whole or not at all. The bytes and
the held fields pass a two-entry register slice in ``scanner_top``
(``command_register``) on their way to the command engine, so the receive
FIFO's reader and the engine's byte steering are timed apart.

Answers
~~~~~~~

``command_engine`` hands each answer to ``eth_tx`` as a UDP payload with
``answer_valid``, ``answer_data``, ``answer_last``, ``answer_ready`` and a
held ``answer_length``, ``answer_mac``, ``answer_ip`` and ``answer_port``.
``eth_tx`` frames it from the device command port and pulses
``answer_sent`` when its last byte has left the port. Register-requested
resets wait for that pulse, except after a clk_eth reset (*Ports, registers
and packets*, section Requests that meet). The answer bytes pass two
register slices in series (``answer_slices``), so the answer buffer's
ready, which follows the transmit resets, reaches only the second slice.
The first can sit beside the engine and the second beside the answer
buffer, with only a registered ready between them. The slices take the
command engine's reset through
copies of their own (``rst_answer_near`` and ``rst_answer_far``), so a
clk_eth reset only stalls them and keeps their bytes. The held fields go
direct, because the engine holds them until ``answer_sent``.

Status payloads
~~~~~~~~~~~~~~~

``dwell_control`` hands dwell status packets to ``eth_tx`` in clk_eth as
payloads with ``status_valid``, ``status_data``, ``status_last``,
``status_ready`` and ``status_length``, addressed like reports. Word 1
(bytes 4 to 7, the status sequence number) is written as zero and filled in
by ``eth_tx``. ``eth_tx`` serves reports and status first, then answers,
then ARP, then one pending ICMP echo reply.

Configuration
~~~~~~~~~~~~~

The register file in ``command_engine`` drives the device and host
addresses, the 1PPS seconds write and the reset requests as held signals in
clk_ref. ``eth_tx`` and ``eth_rx`` sample the addresses only between
frames.

Register slaves
~~~~~~~~~~~~~~~

``register_decode`` in clk_ref takes each request from the register bus and
passes it to the one unit that owns the address, or to the register file
for every address that no other unit claims. A slave port has the signals
below. Exactly one request is outstanding at a time, and a slave answers
each request exactly once, in any later cycle. A slave whose registers sit
in another clock domain crosses into it itself and answers
``DOMAIN_IN_RESET`` while that domain is held in reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``reg_request_valid``
     - in
     - one-cycle strobe of a request for this slave
   * - ``reg_request_kind``
     - in
     - ``BUS_READ`` or ``BUS_WRITE``
   * - ``reg_request_address``, ``reg_request_data``
     - in
     - register number and write data, held until the next request
   * - ``reg_answer_valid``
     - out
     - one-cycle strobe of the answer
   * - ``reg_answer_status``, ``reg_answer_data``
     - out
     - operation status and read data, valid with the strobe

The command engine serves the registers of clk_eth itself
(``RESET_CONTROL``, the device and host addresses, ``RX_OVERFLOWS``,
``TX_FRAMES``, ``REPORTS_SENT`` and ``REQUESTS_REFUSED``) and sends every
other address over the bus. These registers must stay below 0x0080. The
engine compares address bits 15 to 7 with zero as the operation word leaves
its buffer and decodes only bits 6 to 0 in the next clock, so a register of
clk_eth placed higher would never be reached.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Slave
   * - 0x0002 to 0x0005
     - ``dwell_sequencer``
   * - 0x0020 to 0x0022
     - ``stream_settings``
   * - 0x004e, 0x004f
     - ``deskew_training``
   * - 0x0060 to 0x0067
     - ``snapshot_registers``
   * - 0x0070, 0x0071
     - ``eth_rx`` receive counters
   * - 0x0079, 0x007a
     - ``restart_timer``
   * - 0x0080 to 0x008f, 0x0090 to 0x009f, 0x0100 to 0x013f
     - ``spi_control``
   * - every other address
     - ``register_file``

Stream payloads
~~~~~~~~~~~~~~~

The live subband, the grid stream and the snapshot readback reach
``eth_tx`` in clk_eth as whole UDP payloads, each with ``valid``, ``data``
(8 bits), ``last``, ``ready`` and a ``length`` held from the first byte to
the last, like the status payloads. Every payload starts with its magic,
version, type and a sequence number field written as zero, which ``eth_tx``
fills in per type as the frame leaves. A source offers a payload only when
the whole payload is in its buffer, so ``eth_tx`` never waits within a
frame. ``eth_tx`` serves reports and status first, then answers, then ARP
and ICMP, then the snapshot readback, the grid stream and the live subband
in turn.

``grid_array`` gives ``grid_stream`` the cells that one scanner reads.
``grid_stream`` drives ``stream_raster`` with the raster in use, and
``grid_array`` returns that raster's reads on ``stream_tap`` three clocks
later, registered at every stage, as ``{valid, raster, interval, sequence,
timing, value}``. The subband stream and the interval descriptors reach
``live_stream`` and ``grid_stream`` as they reach the search engine.

Transmit frame path
~~~~~~~~~~~~~~~~~~~

Inside ``eth_tx`` every source offers only a payload and its destination,
and one framer (``udp_framer``) builds the header of every frame that
leaves. The sources are served in the fixed order below, lowest first. The
three stream types share one source and take turns within it.

.. list-table::
   :header-rows: 1

   * - Order
     - Source
     - Frame
     - Destination
   * - 0
     - report record buffer
     - UDP
     - host MAC and IP address, report port
   * - 1
     - dwell status buffer
     - UDP
     - host MAC and IP address, report port
   * - 2
     - answer buffer
     - UDP
     - ``answer_mac``, ``answer_ip``, ``answer_port``
   * - 3
     - ARP request from ``eth_rx``
     - ARP reply, no payload
     - ``arp_mac``, ``arp_ip``
   * - 4
     - ICMP echo reply from ``eth_rx``
     - IPv4 with protocol 1, no UDP header
     - ``echo_mac``, ``echo_ip``
   * - 5
     - snapshot readback, grid stream and live subband
     - UDP
     - host MAC and IP address, report port

The dwell status buffer and the answer buffer are one ``packet_buffer``
each. It holds one whole packet and reads it out once the packet is
stored, again after every clk_eth reset, through a block RAM reader and a
register slice. The read starts on a flag (``start_armed``) that is
registered a clock ahead from the next values of the buffer's ``full`` and
``started`` flags, so the start reaches the reader and the last-byte flag
from a flop that can sit beside them. The last-byte flag of a one-byte
packet is a register set when the packet is stored.

A registered one-hot select picks the lowest source with a payload while
the framer is free and holds it until the framer has handed on the frame's
last byte. That handover is registered before it releases the select, sets
the ARP flag and passes the frame's owner on, so the sources' valid and
last reach no enable; in that clock the framer is offered nothing, so it
cannot start a second frame on the old select. The framer starts a
frame when a source is selected, except in the clock after a handover,
and neither the sources' valids nor the ARP flag take part in the start.
The select stands for the selected valid, because a source is picked only
while it offers a payload and keeps offering it until its frame is handed
over. The framer samples the destination, the payload length and the
frame kind when it starts. It then forms the IPv4 header checksum in five
cycles and shifts the 42-byte header (34 bytes for ICMP) out of an
eight-byte window ahead of the payload. An ARP reply is a
42-byte header alone, which the MAC pads to the minimum frame.

The selected payload reaches the framer through a payload register of two
entries, so the framer's state and every source's ready are driven from
flops. The register takes bytes from the clock in which all but the last
header byte have left the framer until it has taken the payload's last
byte, and the next payload of the same source waits in its source. A
payload byte therefore leaves its source one clock before the framer hands
it on, and the first byte leaves together with the header's last byte.
While the framer's output stalls, the register holds up to two bytes. The frames and their timing on the
wire are the same as without the register. When the register opens, the
framer's output slice holds at most two header bytes, so the arbiter has
already granted the frame. A pipeline reset waits until the arbiter is
idle, and it never finds a payload byte that a source has given up.

The three stream types come from units outside the Ethernet side. Each
enters ``eth_tx`` through a register
slice of two entries that registers valid, data and ready and carries the
payload length with every byte. The slices are reset only with ``clk_eth``
itself, so they keep their bytes through a frame-pipeline reset as the
stream sources do, and their readies are low while either reset runs.
These slices, the echo reply's slice and every ready toward a source take
clk_eth's reset from a copy of their own (``rst_ready``, a second
``reset_pipe`` in ``scanner_top`` beside the unit's ``rst_eth``, equal to it
in every cycle), so the unit-wide reset net, which spans the Ethernet side,
stays off the sources' handshakes.

Every source that sits outside ``eth_tx`` registers its payload twice more
on its own side, in a ``stream_register_pair`` (two two-entry
``stream_register`` slices, ``near`` then ``far``): the live subband and
the grid stream at the output of ``payload_reader`` (``out_slices``), the
snapshot readback at the output of ``readback_packets``
(``send_slices``), the ICMP echo reply at the output of the echo buffer's
reader in ``eth_rx`` (``reply_slices``), and the dwell status packets at
the output of ``status_output`` (``send_slices``).
The ready from ``eth_tx``, which is low while either of its resets runs,
reaches only the outer slice, which can be placed beside ``eth_tx``. The
source's counters, shift registers and slot flags take the ready of the
inner slice, which can be placed beside them, so the handshake never
crosses the die inside one clock. Each slice is reset with its source and
not by a frame-pipeline reset, so the bytes it holds wait through that
reset and can be taken in the first cycle after it. The status output and
both its slices take only the command engine's reset, through two
copies of their own (``rst_status_read`` beside the FIFO and
``rst_status_send`` for the outer slice). A loss of lock in PLL B
therefore only stalls them. The packet that they were handing over goes on
after the reset into the ``packet_buffer`` of ``eth_tx``, whose write
position is kept as well. The slices delay the first byte of a payload by two clocks
and change neither the bytes nor the rate. The readback counts as busy
(``packets_busy``) until both its slices are empty.

``readback_packets`` fills its two packet slots from the readback FIFO and
sends them from the slot RAM. Its fill side and its send side keep slot
flags of their own and learn of each other's commit and free through one
register each, so the send side can sit beside the slot RAM and ``eth_tx``
and the fill side beside the FIFO. A committed slot is offered for sending
one clock later, and a sent slot is free for filling one clock later. The
send side starts a packet on a flag (``start_armed``) that is registered a
clock ahead from the next values of its slot flags, and its shift register,
byte counters and fetch address ignore the reset. Neither the reset nor
the slot flags then reach the fetch address's synchronous clear through
more than that flag. A start in the first cycle of a reset loads these
registers, so the payload's data, length and last of the readback stream
are undefined while its valid is low.

The IPv4 identification is a single counter from power-up that the framer
takes at the start of each UDP or ICMP datagram, so consecutive datagrams
on the wire carry consecutive values. ARP replies take none, and a
datagram whose frame a pipeline reset discards before it is granted leaves
a gap of one.

The framer's output passes a register slice and the frame arbiter, which
grants no new frame before the MAC reports the previous one sent. The
framer therefore picks and prepares the next frame while the previous one
is still leaving, and frames follow each other with the minimum gap. The
arbiter's grant (``granted``) is registered a clock ahead from the next
values of its select, its busy and wait flags and the pipeline-reset hold,
so the ready of the MAC's slice reaches the framer's slice through one
gate. The sent pulse goes to the source that owned the frame. A source
that becomes ready after the pick waits for that frame, which adds at most
one largest frame (12.3 us) to its latency. An ARP request is framed once and then
waits for its sent pulse rather than for ``arp_valid`` to fall.

The device and host addresses come from the command engine, which holds
them in clk_eth and changes them only after the answer of the writing
request has left. ``eth_tx`` keeps one copy of 192 bits that every source
shares. The copy is held while the framer is busy, so the framer needs no
copy of its own, and an address written while a frame is built applies
from the next frame.
