Resets of one domain
--------------------

No port accepts a transfer while the logic behind it is in reset. The side
that stays up owns every handshake across the boundary, drops whatever was
not committed, and answers a request into the domain in reset at once. A
register access to a domain in reset completes with the status
``DOMAIN_IN_RESET`` and has no effect. The table says what a reset of each
domain alone does. clk_adc, clk_dp and clk_sram reset together on a
dropout, a loss of lock in PLL A and the datapath reset bit, and each of
their rows gives that domain's part of the common reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
     - Cleared
     - Kept
     - What the far side sees meanwhile
   * - clk_adc
     - power-up, dropout, PLL A unlocked, datapath reset bit
     - capture registers, write side of the sample FIFO, a training or
       code load in progress (a cut start-up training starts again after
       the reset, and any later cut training is dropped with
       ``DESKEW_STATUS`` bit 14 set)
     - the clock detector divider (never reset), the ADC cycle counter
       (restarted only when the clock starts or returns), the deskew codes
       (held in the register file and reloaded into the ``DELAYF`` cells
       after the reset), the codes the cells hold, the lane failures of
       ``DESKEW_STATUS``
     - clk_dp sees an empty FIFO and no ``sample_valid`` until the codes
       are loaded after the reset. ``DESKEW_CONTROL`` and
       ``DESKEW_STATUS`` answer ``DOMAIN_IN_RESET``
   * - clk_dp
     - power-up, dropout, PLL A unlocked, datapath reset bit
     - DSP chain, settings banks, visit scheduler, accumulator and ranker
       state, report builder, datapath timebase (stamps invalid until the
       first accepted edge or seconds handover), write side of the record
       buffer (the write address returns to the last commit, so a partial
       record is dropped), write sides of the stream FIFOs (a partial packet
       is dropped)
     - grid RAM contents (overwritten by the next ``u = 0`` update), the
       record buffer's commit pointer and the records already committed,
       the toggles of the event synchronizers, and every dwell event whose
       strobe was raised before the reset (see Dwell events below)
     - eth_tx sends every committed record, ``dwell_control`` marks an open
       dwell invalid and holds the reset until it has judged it, a register
       access to a clk_dp register answers ``DOMAIN_IN_RESET``
   * - clk_sram
     - power-up, dropout, PLL A unlocked, datapath reset bit
     - SRAM I/O registers to their inactive values (CE and WE deasserted)
       once the writes already addressed have completed, FIFO sides in
       clk_sram
     - ring pointer, stop address, ring state and trigger cause (see the
       SRAM snapshot controller for what a dropout does to the ring)
     - clk_dp discards snapshot words, a readback in progress ends with its
       last complete packet, snapshot registers answer ``DOMAIN_IN_RESET``
   * - clk_eth
     - power-up, PLL B unlocked, MAC frame-pipeline reset bit (transmit
       side)
     - transmit arbiter, source select, framer, MAC, stream and readback
       FIFO read sides (power-up and PLL B only), a waiting or cut echo or
       ARP reply with the receive side in clk_eth (power-up and PLL B only,
       so the host has to ping or ask again)
     - command engine, session table and answer cache, report, status and
       stream sequence counters, committed report records (the read side
       returns to the oldest record not yet sent, which is sent again with
       the same sequence number), every dwell status packet already written
       into the status buffer (each is sent after the reset, and one whose
       frame had started but had not been counted as sent is sent again
       whole with the same sequence number), an answer that the engine is
       writing or has written into ``eth_tx`` (completed and sent after the
       reset), network settings
     - the record buffer fills and then holds ``record_ready`` low, so the
       report builder waits. The stream FIFOs drop packets once full.
       ``dwell_control`` drops a status packet that finds no room and counts
       it in ``STATUS_DROPPED``. clk_ref sees no new register request
   * - clk_rx
     - power-up, PHY reset, MAC frame-pipeline reset bit (receive side)
     - receive frame pipeline up to its FIFO, with a partial frame dropped
     - ``RX_FRAMES`` and ``RX_ERRORS``, which only power-up and the PHY
       reset clear
     - clk_eth sees no new frame
   * - clk_ref
     - power-up only
     - everything in clk_ref
     - nothing
     - the image waits for clk_ref, which is always on

A register-requested reset takes effect only after the answer to its request
has left the port. *Ports, registers and packets* (section Requests that
meet) gives the case of a clk_eth reset before the answer has left. The
MAC frame-pipeline reset also waits for the end of the frame on the wire,
so no frame is cut. On the transmit side no new frame starts once the
request has arrived, and ``eth_tx`` resets its frame
pipeline for four clk_eth cycles after the last frame has left. The shared
framer takes no payload byte before its frame is granted, a reset clears
the source select and the ARP flag, so an echo or ARP reply whose frame it
discards is offered and framed again, the stream slices keep their bytes, the
status and answer buffers send a whole waiting packet again and the report
buffer rewinds, so every payload that a source has handed over is sent
whole, and the stream sources are not reset. On the receive side the
request crosses into clk_rx, waits until the MAC sees no frame and resets
the pipeline up to the FIFO for four clk_rx cycles. The register file, the
command engine, the answer cache and every handshake reset only at
power-up, so a retry of a reset request is answered from the cache and
never resets twice.

A loss of lock in PLL B resets clk_eth at once, also inside a frame. The
frame on the wire then ends without its FCS, so the host's MAC discards it.
A report or status frame counts as sent only after the inter-frame gap that
follows its FCS, so a frame that had just left whole before the reset is
sent a second time with the same sequence number. The status output and
the two slices between the command engine and ``eth_tx`` take only the
command engine's reset, so the clk_eth reset stalls them, and
``dwell_control`` goes on writing status packets into the buffer while
they fit.

The first cycle after a reset ends is an ordinary cycle. A transfer offered
in that cycle is accepted, because every port's ready is driven from the
same released reset as the logic behind it.

A register of clk_adc, clk_dp or clk_sram answers ``DOMAIN_IN_RESET``
exactly while clk_ref holds the datapath reset. The register file decides
this from the hold itself, not from a synchronized copy of the domain's
reset, so no access is refused after the hold has ended. The domains leave
reset on the third of their own clock edges after the hold ends (at most
93.75 ns, in clk_adc), and the units of clk_dp, behind their own copies of
the reset, two edges later (at most 52.1 ns). A write that crosses into one
of them leaves clk_ref at least one cycle (40 ns) after the hold ends and is
detected on the second destination edge after that. This edge is the
release edge at the earliest, because 40 ns covers one clk_adc period and
three clk_dp periods (31.25 ns each), so the write always takes effect
after the release. A read returns the value that the domain has just after
its reset.

Dwell events
~~~~~~~~~~~~

A dwell has started once the dwell timer has issued its first interval
descriptor, and it has ended once the timer has raised ``dwell_ended`` for
it. The start and end events, like the event of a committed report, are
kept out of the datapath reset, so a reset whose first clock comes after
the descriptor or the strobe still delivers the event to ``dwell_control``
before the dwells are judged. The dwell timer raises neither strobe while
it is held in reset, so a reset first sampled on the edge that would issue
the descriptor or raise the strobe stops it. The table gives the outcome
for a reset first sampled ``k`` clk_dp edges after the edge that issues
the descriptor or raises the strobe.

.. list-table::
   :header-rows: 1

   * - Dwell
     - k <= 0
     - k >= 1
   * - Loaded, first descriptor due
     - no packet, loaded again under the same number
     - event 1, then event 3, restarted under the next number
   * - Ended by a load after its last report was committed
     - event 3 with the committed reports, and the sequence resumes from
       this dwell's entry under the number that event 3 gives
     - event 2 with the committed reports, and the new dwell, which has not
       started, is loaded again under its own number
   * - Ended with a report not yet committed
     - event 3 with the committed reports
     - event 3 with the committed reports

Each event moves its toggle towards ``dwell_control`` on the clk_dp edge
that issues the descriptor, raises ``dwell_ended`` or takes a report's last
word, and every register that the event carries is written on that same
edge. No part of an event waits for a later clk_dp edge, so a stop of
clk_dp at any moment after that edge gives the outcome of the column
``k >= 1``, and a stop before it that of ``k <= 0``. A clock that stopped
before the reset arrived raises no strobe and takes no record word when it
returns, because the dwell timer and the record buffer find their reset
copies set (*Clocks and resets*, section Reset synchronizers). The stamp
of event 2 is the clk_dp stamp register on the edge of its strobe, which
holds the stamp of the sample presented one clock earlier.

Record commit
~~~~~~~~~~~~~

A record must become visible to clk_eth whole or not at all. The record
buffer keeps two slots of 256 words and publishes a record to clk_eth as one
step of a Gray-coded record count. The count and its Gray copy are set only
at power-up, so no reset takes back a published record. A record counts as
committed for ``dwell_control`` when ``eth_tx`` accepts its last word. That
clk_dp edge writes the last word and the record's length, steps the record
count and moves the report event, so a datapath reset or a stop of clk_dp at
any moment after it still sends the report within the 1 ms limit and counts
it in the dwell's intervals completed. A stop before that edge may lose the
report, which is then not counted. A reset first sampled on that edge takes
no word, because ``record_ready`` is low in reset, so the record is lost
and not counted.
