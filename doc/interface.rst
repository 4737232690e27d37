Ports, registers and packets
============================

The scanner is a UDP/IPv4 device on Gigabit Ethernet (1000 Mb/s only). You
control it through 32-bit registers that you read and write with register
requests, and it sends reports, dwell status and streams to the host address
held in its registers. Every multi-byte field is in network byte order.

Top-level ports
---------------

Every port of ``scanner_top``, with its site, pair, bank, I/O standard,
direction and clock domain, is listed in *Pin and bank plan* (section
Port table). That table is frozen and is not repeated here.

Addresses
---------

.. list-table::
   :header-rows: 1

   * - Setting
     - Reset value
   * - Device MAC address
     - 02:5c:a0:00:00:01
   * - Device IP address
     - 192.168.50.2
   * - Device command port, and source port of every datagram it sends
     - 5000
   * - Host IP address
     - 192.168.50.1
   * - Host MAC address
     - ff:ff:ff:ff:ff:ff until you set it
   * - Destination port of reports, dwell status and streams
     - 5001

Answers to open and register requests go to the source MAC, IP address and
port of the request. A write to a device address field takes effect after
the answer to its request has left, so that answer still comes from the old
address.

Register map
------------

Addresses are register numbers. Access is R (read), W (write) or RW. A
read of a W register returns 0, and a write to an R register is answered
``NO_REGISTER`` and changes nothing, as is any access to an address with no
register. Only the bits given in the table are stored, and the higher bits
read as zero. The higher bits of a write are ignored, except that a value
with a stated range (``FLASH_COMMAND``, ``ADC_SETUP_COUNT``) is compared
whole and refused with ``VALUE_REFUSED`` when it is out of range.

The domain is the one that owns the register's storage or effect. The
command engine serves the registers marked ``engine`` itself in clk_eth and
sends every other access over the register bus into clk_ref. An access to a
domain in reset completes at once with the status ``DOMAIN_IN_RESET`` and
has no effect. This check comes before every other, so a write to an R
register of a domain in reset gets ``DOMAIN_IN_RESET`` too. The first access
after the reset has ended is executed, and a read then returns the value
that the domain holds just after its reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Answered ``DOMAIN_IN_RESET``
   * - clk_ref
     - every register marked clk_ref
     - never, because clk_ref resets only at power-up
   * - engine
     - ``RESET_CONTROL`` and the address fields, held by the command engine
       in clk_eth
     - never, because the command engine leaves its reset only once, after
       power-up
   * - clk_eth
     - ``RX_OVERFLOWS``, ``TX_FRAMES``, ``REPORTS_SENT``,
       ``REQUESTS_REFUSED``
     - while the clk_eth reset is held (power-up, PLL B unlocked). The
       transmit frame-pipeline reset does not refuse them
   * - clk_rx
     - ``RX_FRAMES``, ``RX_ERRORS``
     - while the PHY reset is held, and when RXC stands still (see below).
       The receive frame-pipeline reset does not refuse them
   * - clk_adc, clk_dp, clk_sram
     - ``DESKEW_CONTROL``, ``DESKEW_STATUS``, ``SNAP_CONTROL``,
       ``SNAP_STATUS``, ``SNAP_STOP_ADDRESS``, ``SNAP_READ_GO``,
       ``DATAPATH_STATUS``
     - exactly while clk_ref holds the datapath reset (``datapath_hold``)

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Domain
     - Contents
   * - 0x0000
     - ``DEVICE_ID``
     - 32
     - R
     - 0x53530001
     - clk_ref
     - magic and version
   * - 0x0001
     - ``RESET_CONTROL``
     - 3
     - W
     - 0
     - engine
     - bit 0 datapath reset, bit 1 transmit frame-pipeline reset (clk_eth),
       bit 2 receive frame-pipeline reset (clk_rx), each issued after the
       answer has left
   * - 0x0002
     - ``SEQ_CONTROL``
     - 2
     - RW
     - 0
     - clk_ref
     - bit 0 run, bit 1 loop from ``SEQ_LAST`` back to ``SEQ_FIRST``
   * - 0x0003
     - ``SEQ_FIRST``
     - 7
     - RW
     - 0
     - clk_ref
     - first dwell table entry
   * - 0x0004
     - ``SEQ_LAST``
     - 7
     - RW
     - 0
     - clk_ref
     - last dwell table entry
   * - 0x0005
     - ``SEQ_STATUS``
     - 16
     - R
     - 0x0400
     - clk_ref
     - bits 6:0 current entry, bit 8 walk running (run set and the walk not
       yet past ``SEQ_LAST``), bit 9 waiting for the settle time, bit 10
       waiting for the clock or for the ADC programming
   * - 0x0006
     - ``CURRENT_DWELL``
     - 32
     - R
     - 0
     - clk_ref
     - dwell number of the newest dwell
   * - 0x0010
     - ``DEVICE_MAC_HIGH``
     - 16
     - RW
     - 0x025c
     - engine
     - bytes 0 and 1 of the device MAC address
   * - 0x0011
     - ``DEVICE_MAC_LOW``
     - 32
     - RW
     - 0xa0000001
     - engine
     - bytes 2 to 5
   * - 0x0012
     - ``DEVICE_IP``
     - 32
     - RW
     - 0xc0a83202
     - engine
     - device IP address
   * - 0x0013
     - ``DEVICE_PORT``
     - 16
     - RW
     - 5000
     - engine
     - command port and source port
   * - 0x0014
     - ``HOST_MAC_HIGH``
     - 16
     - RW
     - 0xffff
     - engine
     - bytes 0 and 1 of the host MAC address
   * - 0x0015
     - ``HOST_MAC_LOW``
     - 32
     - RW
     - 0xffffffff
     - engine
     - bytes 2 to 5
   * - 0x0016
     - ``HOST_IP``
     - 32
     - RW
     - 0xc0a83201
     - engine
     - destination of reports, status and streams. A read of an address
       field returns the value last written, also before it applies
   * - 0x0017
     - ``HOST_PORT``
     - 16
     - RW
     - 5001
     - engine
     - their destination port
   * - 0x0020
     - ``STREAM_CONTROL``
     - 2
     - RW
     - 0
     - clk_ref
     - bit 0 live subband on, bit 1 grid stream on
   * - 0x0021
     - ``LIVE_RASTER``
     - 5
     - RW
     - 0
     - clk_ref
     - raster of the live subband, applied at the next frame
   * - 0x0022
     - ``GRID_RASTER``
     - 5
     - RW
     - 0
     - clk_ref
     - raster of the grid stream, applied at the next interval
   * - 0x0030
     - ``SECONDS``
     - 32
     - RW
     - 0
     - clk_ref
     - a write sets the number of the current second, a read gives the
       current second
   * - 0x0031
     - ``TIMEBASE_STATUS``
     - 2
     - R
     - 0
     - clk_ref
     - bit 0 locked, bit 1 holdover, both of the clk_ref seconds count
   * - 0x0040 + lane
     - ``DESKEW_CODE[0..13]``
     - 7
     - RW
     - 0
     - clk_ref
     - ``DELAYF`` code of each lane, loaded into its cell after every
       datapath reset and every training, and written back by training
   * - 0x004e
     - ``DESKEW_CONTROL``
     - 1
     - W
     - 0
     - clk_adc
     - bit 0 starts a training on the ADC test pattern (specification,
       section ADC capture and deskew)
   * - 0x004f
     - ``DESKEW_STATUS``
     - 16
     - R
     - 0x8000
     - clk_adc
     - bits 13:0 lanes without an eye in the last training, kept through
       datapath resets, bit 14 a requested training was dropped by a
       datapath reset (cleared by the next write of ``DESKEW_CONTROL``
       with bit 0 set),
       bit 15 training pending or running (set from power-up until the
       start-up training has written its codes back)
   * - 0x0050 to 0x0053
     - ``CORR_A`` to ``CORR_D``
     - 16
     - RW
     - 16384, 0, 0, 16384
     - clk_ref
     - signed Q14 correction matrix, sent with the next dwell load. A read
       returns the 16 bits without sign extension
   * - 0x0054
     - ``DC_CONTROL``
     - 1
     - RW
     - 1
     - clk_ref
     - bit 0 removes the leaky DC estimate. With bit 0 clear the estimate
       is held at zero. Sent with the next dwell load, like the matrix
   * - 0x0060
     - ``SNAP_CONTROL``
     - 3
     - W
     - 0
     - clk_sram
     - bit 0 arm the ring, bit 1 register trigger, bit 2 stop the ring at
       once whatever ``SNAP_TRIGGER_SOURCE`` holds (bits 0 and 1 are then
       ignored)
   * - 0x0061
     - ``SNAP_TRIGGER_SOURCE``
     - 3
     - RW
     - 0b101
     - clk_ref
     - bit 0 register, bit 1 1PPS edge, bit 2 ADC clock loss
   * - 0x0062
     - ``SNAP_POST_COUNT``
     - 21
     - RW
     - 1048576
     - clk_ref
     - words written after the trigger
   * - 0x0063
     - ``SNAP_STATUS``
     - 8
     - R
     - 0
     - clk_sram
     - bits 2:0 state (0 stopped, 1 running, 2 post-trigger, 3 readback),
       bits 6:3 causes since the last arm (register trigger, 1PPS, clock
       loss, stop bit), cleared by the arm. A ring stopped during its
       post-trigger words shows the trigger and the stop
   * - 0x0064
     - ``SNAP_STOP_ADDRESS``
     - 21
     - R
     - 0
     - clk_sram
     - address after the last word written, kept through datapath resets
       and counted on while the ring writes
   * - 0x0065
     - ``SNAP_READ_START``
     - 21
     - RW
     - 0
     - clk_ref
     - first word of a readback
   * - 0x0066
     - ``SNAP_READ_COUNT``
     - 22
     - RW
     - 0
     - clk_ref
     - words to read back, up to 2^21. A write whose bits 21:0 exceed 2^21
       is refused with ``VALUE_REFUSED``. Bits 31:22 are ignored, so 2^22
       is taken as 0
   * - 0x0067
     - ``SNAP_READ_GO``
     - 1
     - W
     - 0
     - clk_sram
     - bit 0 starts the readback
   * - 0x0070
     - ``RX_FRAMES``
     - 32
     - R
     - 0
     - clk_rx
     - frames received with a good FCS
   * - 0x0071
     - ``RX_ERRORS``
     - 32
     - R
     - 0
     - clk_rx
     - frames dropped for FCS or length
   * - 0x0072
     - ``RX_OVERFLOWS``
     - 32
     - R
     - 0
     - clk_eth
     - frames dropped because the receive FIFO was full
   * - 0x0073
     - ``TX_FRAMES``
     - 32
     - R
     - 0
     - clk_eth
     - frames sent
   * - 0x0074
     - ``REPORTS_SENT``
     - 32
     - R
     - 0
     - clk_eth
     - reports sent since power-up
   * - 0x0075
     - ``DROPOUTS``
     - 32
     - R
     - 0
     - clk_ref
     - ADC clock losses since power-up
   * - 0x0076
     - ``REQUESTS_REFUSED``
     - 32
     - R
     - 0
     - clk_eth
     - requests answered ``CLOSED`` or ``RESYNC``
   * - 0x0077
     - ``DATAPATH_STATUS``
     - 32
     - R
     - 0
     - clk_dp
     - bit 0 dwell running, bit 1 settings bank, bits 31:16 ``c0`` low bits
   * - 0x0078
     - ``STATUS_DROPPED``
     - 32
     - R
     - 0
     - clk_ref
     - dwell status packets dropped because the status buffer was full
   * - 0x0079
     - ``RESTART_LOCK``
     - 32
     - R
     - 0
     - clk_ref
     - for the last dropout, or for the first start of the clock after
       power-up, microseconds from the clock's return (its first toggle
       seen by the supervisor) to the lock of PLL A
   * - 0x007a
     - ``RESTART_UPDATE``
     - 32
     - R
     - 0
     - clk_ref
     - for the last dropout, or for the first start of the clock after
       power-up, microseconds from the clock's return to the start (event
       1) of the next dwell. The last raster's first update follows 326 us
       later (339 us with 22 rasters), so the 2 ms restart limit is met
       when this reads at most 1,674 (1,661)
   * - 0x0080
     - ``FLASH_ADDRESS``
     - 24
     - RW
     - 0
     - clk_ref
     - byte address of the next flash command
   * - 0x0081
     - ``FLASH_COMMAND``
     - 3
     - W
     - 0
     - clk_ref
     - 1 read the JEDEC ID, 2 read 256 bytes into the buffer, 3 erase the
       4 KB sector, 4 program the buffer into the 256-byte page, 5 read the
       status register. See Configuration flash
   * - 0x0082
     - ``FLASH_STATUS``
     - 32
     - R
     - 0
     - clk_ref
     - bit 0 busy, bit 1 last command refused, by the checks below or by
       the flash, bit 2 last command refused by the flash, bits 15:8 the
       flash status register as last read, bits 31:16 commands completed
   * - 0x0083
     - ``FLASH_ID``
     - 24
     - R
     - 0
     - clk_ref
     - JEDEC ID from the last command 1
   * - 0x0084
     - ``FLASH_UNLOCK``
     - 32
     - RW
     - 0
     - clk_ref
     - 0x554e4c4b opens the fallback image's sectors to erase and program,
       any other value closes them. Reads 1 while open
   * - 0x0088
     - ``ADC_SETUP_COUNT``
     - 5
     - RW
     - 2
     - clk_ref
     - number of ``ADC_SETUP`` words sent, 0 to 16
   * - 0x0089
     - ``SPI_STATUS``
     - 16
     - R
     - 0
     - clk_ref
     - bit 0 ADC programming busy, bit 1 tuner programming busy, bit 2
       tuner lock input, bits 15:8 ADC programming runs, counted mod 256
   * - 0x0090 + k
     - ``ADC_SETUP[0..15]``
     - 24
     - RW
     - 0x00003c, 0x001401, then 0
     - clk_ref
     - ADC register writes sent in order at start-up and after every
       dropout, one 24-bit frame each
   * - 0x0100 to 0x013f
     - ``FLASH_BUFFER``
     - 32
     - RW
     - 0
     - clk_ref
     - 256-byte page buffer, byte ``4w`` in bits 31:24 of word ``w``
   * - 0x1000 to 0x11ff
     - ``DWELL_TABLE``
     - 32
     - RW
     - see below
     - clk_ref
     - 128 entries of four words

Counters wrap at 2^32 and reset only at power-up. ``RX_FRAMES`` and
``RX_ERRORS`` are cleared by the PHY reset as well. The MAC frame-pipeline
reset clears no counter.

A read of ``RX_FRAMES`` or ``RX_ERRORS`` is answered ``DOMAIN_IN_RESET``
at once while the PHY reset is held. When the PHY holds RXC still, the read
is answered ``DOMAIN_IN_RESET`` after 255 clk_ref cycles (10.2 us), and
every later read gets the same answer at once until RXC runs again. A read
in the first cycle after the PHY reset ends returns 0.

A received frame reaches the command engine once RXC has run one cycle for
each of its bytes after its end, plus one for each byte of earlier frames
not yet published at that end. A frame that RXC stops before then waits
until RXC runs again.

Dwell table
~~~~~~~~~~~

The dwell table is a 512 x 36 block RAM read through the register bus as
32-bit words (bits 35:32 read as zero). Entry ``e`` sits at
``0x1000 + 4e + w``. At power-up every entry holds the reset dwell of the
model, with the constants ``RESET_REQUANT_SHIFT``, ``RESET_ENERGY_SHIFT``,
``RESET_BURSTS``, ``RESET_INTERVALS`` and ``RESET_THRESHOLD`` of the
generated constants package, a tuner word of 0, a raster plan of 0 and a
settle time of 1,000 us.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Range
   * - 0
     - 31:0
     - raster plan, a label echoed in the dwell status packet
     - any
   * - 1
     - 31:0
     - tuner word, sent to the tuner over SPI
     - any
   * - 2
     - 3:0
     - requantizer shift ``q``
     - 0 to 8
   * - 2
     - 8:4
     - energy shift ``e``
     - 0 to 31
   * - 2
     - 13:9
     - bursts per interval ``B``
     - 2 to 16
   * - 2
     - 29:14
     - intervals ``K``, 0 for endless
     - any
   * - 3
     - 7:0
     - threshold ``T`` in sixteenths
     - any
   * - 3
     - 23:8
     - settle time in microseconds
     - any, but a restart after a dropout meets 2 ms only up to 1,190 us
       (1,177 us with 22 rasters)

A write of word 2 with a field out of range (``q`` above 8, ``B`` below 2
or above 16) is refused with the status ``VALUE_REFUSED`` and changes
nothing. Bits outside the fields are stored and read back, and the
sequencer does not use them.

Devices on the SPI buses
------------------------

Every SPI master runs in mode 0 (clock idle low, data changed on the falling
edge and sampled on the rising edge), most significant bit first, at 6.25
MHz (clk_ref divided by four), with chip select low for exactly one frame
and high between frames for the gap given below.

.. list-table::
   :header-rows: 1

   * - Device
     - Frame
     - Contents
   * - ADC
     - 24 bits, write only
     - bit 23 zero (write), bits 22:21 zero, bits 20:8 register address,
       bits 7:0 data
   * - Tuner
     - 32 bits, write only
     - the tuner word of the dwell table entry
   * - Configuration flash
     - byte commands of a serial NOR flash, single-bit on ``flash_d0``
       (out) and ``flash_d1`` (in), ``flash_d2`` and ``flash_d3`` driven
       high
     - 0x9f ID (3 bytes in), 0x05 status (1 byte in, bit 0 write in
       progress, bit 1 write enabled), 0x06 write enable, 0x04 write
       disable, 0x03 read
       (3 address bytes, then data in), 0x02 page program (3 address bytes,
       1 to 256 data bytes within one page), 0x20 erase the 4 KB sector
       (3 address bytes)

Chip select stays high for at least 200 ns (five clk_ref cycles) between
frames, and the master samples ``miso`` with the clk_ref edge that raises
the clock. The ADC and tuner buses carry write frames only, so their
``miso`` inputs are not read.

ADC registers used by the image: 0x000 (write 0x3c for a soft reset), 0x014
(write 0x01 for two's complement output) and 0x00d, the test pattern
(0x00 off, 0x04 on). The test pattern alternates the words 0x2aaa and 0x1555
on I from one ADC cycle to the next, with Q the bitwise inverse of I. Q of
one cycle therefore equals I of the next, and every lane changes once per
cycle, between its rising-edge and its falling-edge bit.

Programming order
~~~~~~~~~~~~~~~~~

At start-up and when the ADC clock returns after a dropout, the ADC is sent
``ADC_SETUP[0]`` to ``ADC_SETUP[ADC_SETUP_COUNT - 1]`` and then the tuner
word of the dwell to be loaded. Deskew training sends 0x000d04 before it
sweeps and 0x000d00 after it. The sequencer sends the tuner word of each
entry before the entry's settle time starts, and the settle time runs from
the end of that frame. The tuner lock input is shown in ``SPI_STATUS`` and
does not hold the sequencer. After a datapath reset without a dropout (the
register bit or a loss of lock in PLL A) the tuner word of the dwell to be
loaded is sent, and its settle time waited, only when the tuner has not
already settled on that word.

Requests for one device are served in arrival order, one frame at a time,
and a requester must wait for its done pulse before it asks again. Requests
that arrive together are given in the section Requests that meet. A run
with a count of 0 sends nothing and ends at once. A write of
``ADC_SETUP_COUNT`` above 16 is refused with ``VALUE_REFUSED``.
``SPI_STATUS`` counts a run when it ends.

.. list-table::
   :header-rows: 1

   * - Signal of ``spi_control``
     - Direction
     - Meaning
   * - ``adc_program_request``
     - in
     - one-cycle strobe, send ``ADC_SETUP[0]`` to
       ``ADC_SETUP[ADC_SETUP_COUNT - 1]``
   * - ``adc_program_done``
     - out
     - one-cycle strobe when the last frame of the run has ended
   * - ``adc_ready``
     - out
     - set when a run ends and no program request waits, cleared by
       ``adc_program_request``
   * - ``adc_word_request``, ``adc_word``
     - in
     - one-cycle strobe, and the 24-bit frame taken with it
   * - ``adc_word_done``
     - out
     - one-cycle strobe when that frame has ended
   * - ``tuner_request``, ``tuner_word``
     - in
     - one-cycle strobe, and the 32-bit frame taken with it
   * - ``tuner_done``, ``retune``
     - out
     - one-cycle strobes in the cycle after chip select rises at the end of
       the tuner frame

Configuration flash
~~~~~~~~~~~~~~~~~~~

The flash holds 16 MB. The fallback image occupies 0x000000 to 0x3fffff and
a primary image may be written from 0x400000. A command runs when
``FLASH_COMMAND`` is written and sets ``FLASH_STATUS`` bit 0 until it ends.
Erase and program send write enable first and read the status register,
and they go on only when its write-enable latch (bit 1) is set. After the
opcode they poll the status register until its write-in-progress bit
(bit 0) clears, and the latch must then be clear as well, because a
finished write clears it. Read fills the whole buffer from
``FLASH_ADDRESS``. Program writes the whole buffer to the page that contains
``FLASH_ADDRESS``, whose low byte must be zero.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Erase or program below 0x400000 while ``FLASH_UNLOCK`` is closed
     - ``VALUE_REFUSED``, nothing is sent to the flash, and bit 1 of
       ``FLASH_STATUS`` is set until the next command
   * - Program with a low address byte other than zero, or a command value
       outside 1 to 5
     - ``VALUE_REFUSED``, nothing is sent, and bit 1 of ``FLASH_STATUS`` is
       set until the next command
   * - Erase or program whose write enable leaves the latch clear (the
       status read after 0x06), or whose latch is still set once the
       write-in-progress bit has cleared (a protected block ignores the
       command)
     - the command ends refused. Bits 1 and 2 of ``FLASH_STATUS`` are set
       until the next command, and it is not counted. A latch left set is
       cleared with write disable (0x04)

The check of the latch assumes a flash that leaves its write-enable latch
set when it ignores a protected command and clears it when a write ends.
This is assumed for the part that the board will carry, which is not yet
chosen. A flash that clears the latch on an ignored command as well makes a
refused erase or program look done, so read back every erased sector and
programmed page before you rely on it.

Status polling has no time limit. A flash that never clears its
write-in-progress bit keeps ``FLASH_STATUS`` bit 0 set until the next
power-up, and the ADC and tuner buses are not affected. ``FLASH_STATUS``
bits 31:16 count the commands that ran to their end, not the refused ones.

Register requests
-----------------

Open request and answer
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Open request (type 0x10)
     - Open answer (type 0x11)
   * - 0
     - 2
     - magic 0x5353
     - magic 0x5353
   * - 2
     - 1
     - version 1
     - version 1
   * - 3
     - 1
     - type
     - type
   * - 4
     - 4
     - nonce, drawn at random at every host start
     - nonce of the request
   * - 8
     - 4
     - 0
     - session number, 0 when refused
   * - 12
     - 1
     - 0
     - 0 opened, 1 refused

Register request and answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request holds 1 to 64 operations.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Request (type 0x12)
     - Answer (type 0x13)
   * - 0
     - 4
     - magic, version, type
     - magic, version, type
   * - 4
     - 4
     - session number
     - session number of the request
   * - 8
     - 2
     - sequence number, 1 to 65535 and then 1 again
     - sequence number of the request
   * - 10
     - 2
     - operation count ``N``
     - operation count ``N``, 0 unless executed or replayed
   * - 12
     - 1
     - nonce of the session, bits 31:24
     - request status
   * - 13
     - 1
     - nonce, bits 23:16
     - bit 0 set when every operation of the final request succeeded, bit
       1 set when the final number is unknown (``CLOSED`` only, 0 in every
       other answer)
   * - 14
     - 2
     - nonce, bits 15:0
     - ``last``, the device's last sequence number of that session
       (``CLOSED`` and ``RESYNC``, 0 in every other answer)
   * - 16
     - 8 per operation
     - byte 0 kind (0 read, 1 write), byte 1 zero, bytes 2 and 3 address,
       bytes 4 to 7 write data
     - byte 0 kind, byte 1 operation status, bytes 2 and 3 address, bytes 4
       to 7 read data (0 for a write or a failure)

.. list-table::
   :header-rows: 1

   * - Request status
     - Value
     - Meaning
   * - ``EXECUTED``
     - 0
     - the request ran now, or this is the stored answer of ``last``
   * - ``CLOSED``
     - 1
     - the session was replaced, and nothing ran now
   * - ``RESYNC``
     - 2
     - the sequence number is neither ``last`` nor ``last + 1`` (0 always),
       and nothing ran
   * - ``MALFORMED``
     - 3
     - bad length, count or kind, so nothing ran and no number was used

.. list-table::
   :header-rows: 1

   * - Operation status
     - Value
     - Meaning
   * - ``OK``
     - 0
     - done
   * - ``DOMAIN_IN_RESET``
     - 1
     - the owning domain was in reset, no effect
   * - ``VALUE_REFUSED``
     - 2
     - a field out of range, no effect
   * - ``NO_REGISTER``
     - 3
     - no register at the address, no effect
   * - ``BUSY``
     - 4
     - the unit that owns the register is running a command (a snapshot
       readback or running ring, a flash command), no effect

Replay rule
~~~~~~~~~~~

Within the current session the device executes only sequence number
``last + 1``, answers a repeat of ``last`` from its stored answer without
executing it, and answers every other number with ``RESYNC``. A request of
another session, or with the current session number and another nonce, gets
``CLOSED``. The operations of a request run in order, each with its own
status, and a failed operation changes nothing. The full rules, and what the
Murphi model checked, are in the specification (section Register protocol).

The table gives the answer to every datagram that reaches the command
engine, so you can predict it for duplicated, reordered and replayed
requests. The engine classifies each datagram in ``command_engine.sv``
(signal ``outcome``, state ``ENGINE_CLASSIFY``), in the order of the rows.
A request belongs to the current session only when both its session number
and its nonce match. ``REQUESTS_REFUSED`` counts the ``CLOSED`` and
``RESYNC`` answers.

.. list-table::
   :header-rows: 1

   * - Datagram
     - Answer
     - Runs
     - Test
   * - Bad magic, version or type, or an open that is not 13 bytes
     - none
     - no
     - ``make command-test`` (bad magic and unknown type)
   * - Open with the nonce of the current session (a duplicate)
     - the same session number, with ``last`` and the stored answer kept
     - no
     - ``make command-test`` (repeated open), ``top_host``
   * - Open with the nonce of one of the three earlier sessions in the
       session table (a delayed copy)
     - refused, session number 0 and byte 12 set to 1
     - no
     - ``make command-test``, ``top_host``, ``top_replay_forgotten_nonce``
   * - Open with any other nonce, also one that has left the table after
       four newer opens
     - a new session with ``last`` 0, which replaces the current one
     - opens
     - ``make command-test``, ``top_replay_forgotten_nonce``
   * - Register request with a bad length, operation count or kind, of any
       session
     - ``MALFORMED``
     - no, and no sequence number is used
     - ``make command-test`` (malformed requests use no number)
   * - Request of one of the three earlier sessions in the table, with
       both its session number and its nonce matching that row
     - ``CLOSED`` with that session's final number and success bit
     - no
     - ``make command-test`` (two hosts, M1), ``top_replay_closed_failure``,
       ``top_replay_partial_closed``, ``top_replay_forgotten_nonce``
   * - Request of a session older than the table or never opened, or with
       the number of the current session or of an earlier one and another
       nonce
     - ``CLOSED`` with the final number unknown (byte 13 bit 1, ``last``
       0)
     - no
     - ``make command-test`` (sessions older than the table, F4),
       ``top_replay_device_restart``, ``top_replay_restart``
   * - Request of the current session with number ``last + 1``
     - ``EXECUTED`` with every operation, stored as the new answer
     - yes, once
     - ``make command-test``, every ``top_*`` scenario with host requests
   * - Request of the current session with number ``last`` (a duplicate or
       a retry), ``last`` not 0
     - the stored answer, byte for byte
     - no
     - ``make command-test`` (repeat of last, 65535), ``top_host``,
       ``top_replay_early_retry``
   * - Request of the current session with any other number, also 0 and an
       earlier number that arrives late (reordered)
     - ``RESYNC`` with ``last``
     - no
     - ``make command-test`` (stale, future and 0, M2),
       ``top_replay_early_retry``, ``top_replay_forgotten_nonce``

Outgoing packets
----------------

Every packet sent to the host starts with the magic 0x5353, version 1 and a
type byte, and then a 32-bit sequence number of its own type, counted from
power-up, so you can see loss.

Report
~~~~~~

Type 0x01. The layout is the report record of *Arithmetic and data formats*
(section Report record), 916 bytes with 20 rasters and 1,004 bytes with 22.
One report is sent per interval.

Dwell status
~~~~~~~~~~~~

Type 0x02, 48 bytes, sent when a dwell starts, ends or is marked invalid.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 4
     - 4
     - status sequence number
   * - 8
     - 4
     - dwell number
   * - 12
     - 1
     - event: 1 started, 2 ended, 3 invalid (datapath reset)
   * - 13
     - 1
     - dwell table entry
   * - 14
     - 2
     - 0
   * - 16
     - 4
     - raster plan of the entry
   * - 20
     - 4
     - ``n_dwell``, reported subband sample number of the dwell's first
       sample
   * - 24
     - 4
     - ``c0`` of the datapath epoch in which the dwell started
   * - 28
     - 4
     - intervals completed, the number of the dwell's reports whose last
       word ``eth_tx`` had accepted
   * - 32
     - 4
     - event 3: number of the next dwell to start, which restarts the
       sequence. Otherwise 0
   * - 36
     - 4
     - stamp seconds
   * - 40
     - 4
     - stamp: bit 31 valid, bit 30 holdover, bit 29 set for a clk_ref stamp
       (seconds only), bits 24:0 offset in ADC samples
   * - 44
     - 4
     - 0

.. list-table::
   :header-rows: 1

   * - Event
     - Sent
     - Stamp
   * - 1, started
     - when the dwell's first interval descriptor is issued, with
       intervals completed 0
     - the clk_dp stamp of the dwell's first sample
   * - 2, ended
     - when the dwell's last report has been committed, with intervals
       completed ``K`` for a finite dwell. A dwell that a new load ended
       gets it with the number of its complete intervals, at the new
       dwell's ``n_dwell`` (just before the new dwell's event 1) if its last
       report was committed before
     - the clk_dp stamp at that moment
   * - 3, invalid
     - when a datapath reset (register bit, loss of lock in PLL A or clock
       loss) begins while the dwell is open
     - the seconds of the clk_ref count when the reset began, bit 31 the
       lock of that count, bit 30 its holdover, bit 29 set and offset 0

A dwell gets exactly one of events 2 and 3. A reset before a loaded dwell
has started sends no packet, and the dwell is loaded again under the same
number. The dwell numbers, restarts and the order of reports and status
packets are given in the specification (section Dwell sequence and
restarts).

Live subband
~~~~~~~~~~~~

Type 0x03, sent while ``STREAM_CONTROL`` bit 0 is set, 1,040 bytes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 4
     - 4
     - stream sequence number
   * - 8
     - 4
     - subband sample number of the first sample
   * - 12
     - 1
     - raster
   * - 13
     - 1
     - bit 0 set on the first packet after a datapath reset
   * - 14
     - 2
     - sample count, 256
   * - 16
     - 4 per sample
     - 16-bit I, then 16-bit Q, from the channelizer output

A packet holds 256 consecutive subband samples of one raster. The raster
and bit 0 are taken at the end of every frame, and a change drops the
packet being filled, so the next packet starts with the next frame. A
raster that the channelizer does not produce sends nothing. The stream
buffer holds two packets. A packet that finds no room when its first sample
arrives is dropped whole, and the next packet starts 256 samples later.
Bit 0 of byte 13 stays set until a packet after the reset has been
buffered. A datapath reset drops the packet being filled and restarts the
sample numbers at 0, while the buffered packets are still sent. A
transmit frame-pipeline reset waits for the frame on the wire to end, so
no packet is cut or sent twice.

Grid stream
~~~~~~~~~~~

Type 0x04, the final grid of ``GRID_RASTER`` for every interval, in the
order in which the scanner reads it. A packet holds up to 96 consecutive
timings, counted mod 2000.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 4
     - 4
     - stream sequence number
   * - 8
     - 4
     - dwell number
   * - 12
     - 4
     - interval ``j`` in bits 15:0 (counted mod 2^16), bits 31:16 zero
   * - 16
     - 1
     - raster
   * - 17
     - 1
     - 0
   * - 18
     - 2
     - first timing
   * - 20
     - 2
     - timing count ``M``
   * - 22
     - 2
     - 0
   * - 24
     - 12 per timing
     - ``v[0][t]``, ``v[1][t]``, ``v[2][t]`` as 32-bit words

The grid of an interval is read in visits of up to 384 timings, and each
visit is sent as packets of 96 timings and a shorter last one. A grid
starts with the visit that holds timing 0, so the stream never sends part
of an interval from its middle. ``GRID_RASTER`` and bit 1 take effect once
the grid in progress has ended at timing 1999, and the new raster is sent
from its next interval that starts at timing 0. The dwell number is that of
the newest interval descriptor when the grid's first visit is read. The
stream buffer holds two visits. A visit that finds no room is dropped whole
(up to four packets), and the gap shows in the first timings of the packets
that follow. A datapath reset drops the visit being read and waits for the
next grid. An interval cut in its final pass, by a datapath reset or a load,
sends the visits read before the cut, so its grid is partial. A transmit
frame-pipeline reset waits for the frame on the wire to end, so no packet
is cut or sent twice.

Snapshot readback
~~~~~~~~~~~~~~~~~

Type 0x05, sent after ``SNAP_READ_GO`` until the count is done. Every
packet holds 256 words except the last, which holds the rest, and the
addresses wrap at 2^21.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 4
     - 4
     - stream sequence number
   * - 8
     - 4
     - SRAM address of the first word
   * - 12
     - 2
     - word count, up to 256
   * - 14
     - 2
     - bit 0 set on the last packet of the readback
   * - 16
     - 5 per word
     - the 36-bit word in the low bits of 40: I in 35:22, Q in 21:8, flags in
       7:0 (dropout, trigger, 1PPS, retune in bits 7 to 4, bits 3:0 zero).
       The dropout flag marks the first word after samples are missing,
       from a reset, a clock loss, a full FIFO or a deskew training

ARP and ICMP
~~~~~~~~~~~~

The device answers an ARP request (Ethernet type 0x0806, operation 1) for
its IP address with an ARP reply to the requester. It learns no address
from ARP. It answers an ICMP echo request (type 8) to its IP address with an
echo reply (type 0) that carries the same identifier, sequence number and
data, for data of up to 1,024 bytes. At most one ARP reply and one echo
reply are pending at a time, and a request of the same kind that arrives
meanwhile is dropped. Received frames are parsed one at a time in arrival
order, so an ARP or echo request queued behind a register request waits
until the command engine has taken that request. IPv4 frames with options
or fragments are dropped. The device sends a UDP checksum of 0 and checks a
received one when it is not 0.

Requests that meet
------------------

The command engine takes one datagram at a time and runs its operations in
order, and each operation waits for its answer before the next one is sent.
Two register accesses therefore never meet on the bus, and a register has a
second writer only where a unit updates it itself (``DESKEW_CODE``,
``SECONDS`` and ``FLASH_BUFFER``). The tables below give the outcome
wherever a request meets a unit's own activity, or two units meet on a
shared resource. The column
Decided in names the RTL file and the signal that sets the outcome. The
column Test names the check that shows it, and "no test" means that no test
checks that outcome.

Register bus
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Decided in
     - Test
   * - Two operations on one register, in one request or in requests that
       follow each other
     - They run in order. A later write replaces an earlier one, and a read
       returns what the writes before it left, for an address field the
       value written even before it applies
     - ``command_engine.sv``, ``state`` (``ENGINE_OP_EXECUTE`` to
       ``ENGINE_OP_WRITE``) and ``bus_request``
     - ``make command-test`` (a correction word written and read back in
       one request)
   * - Requests of two hosts or two sessions
     - Only the current session runs requests, so the operations of two
       hosts never interleave. The last executed write wins, and the host
       whose session was replaced learns its final outcome from ``CLOSED``
       (see Replay rule)
     - ``command_engine.sv``, ``outcome`` and ``owner``
     - ``make command-test`` (two hosts), ``top_replay_closed_failure``
   * - Request while the previous answer is still being sent or its reset
       waits to be issued
     - It waits in the receive FIFO and runs when the answer has left and
       the reset has been issued. ARP and echo requests behind it wait as
       well. A full FIFO drops frames and counts them in ``RX_OVERFLOWS``
     - ``command_engine.sv``, ``receive_ready`` (``command_ready``), and
       ``rx_parser.sv``, state ``STREAM``
     - ``make command-test`` (no request taken while an answer is on its
       way). ARP and echo behind a waiting request: no test
   * - Write of a device or host address field
     - The engine stages the fields and applies all of them together once
       the answer has left. A frame that the framer or the parser has
       started keeps the addresses it started with. Write
       both halves of a MAC address in one request, because halves written
       in two requests apply one request apart
     - ``command_engine.sv``, ``staged_device_mac`` to ``staged_host_port``
       in state ``ENGINE_RESET``, ``eth_tx.sv``, ``local_host_mac`` and the
       other copies held while ``framer_busy``, ``rx_parser.sv``,
       ``frame_mac``, ``frame_ip`` and ``frame_port``
     - ``make command-test`` (addresses unchanged while the answer leaves
       and changed after it), ``top_host`` (device address moved)
   * - ``RESET_CONTROL`` written by several operations of one request, and a
       retry of that request
     - The bits are combined, and each reset is issued once after the
       answer has left. The retry gets the stored answer and resets
       nothing. A clk_eth reset while the engine writes the answer stalls
       it, and the resets are issued once it has left after the reset. A
       clk_eth reset after the whole answer has been written into
       ``eth_tx`` issues the resets during that reset, and the answer is
       sent after it
     - ``command_engine.sv``, ``reset_request`` in states ``ENGINE_SENT``
       and ``ENGINE_RESET``
     - ``make command-test`` (a retried reset gives one reset of each kind,
       bits 1 and 2 alone), ``top_register_resets``,
       ``top_register_resets_second``. A clk_eth reset before the answer
       of a reset request has left: no test
   * - Access to a register whose domain is in reset
     - ``DOMAIN_IN_RESET`` at once, as the domain table of the register map
       gives. A snapshot request that is already on its way to clk_sram
       when the reset begins gets ``DOMAIN_IN_RESET`` then, although it may
       have run just before the reset, so read ``SNAP_STATUS`` once the
       reset is over
     - ``register_file.sv``, ``datapath_in_reset``, ``deskew_training.sv``
       and ``snapshot_registers.sv``, ``datapath_hold``, ``eth_rx.sv``,
       ``rx_hold`` and ``wait_count``, ``command_engine.sv``,
       ``eth_in_reset``
     - ``make command-test`` (during a requested reset and a dropout, and
       the first access after), ``make deskew-test`` (during the hold and
       in its first cycle after), ``make snapshot-test``, ``make
       eth-smoke`` (``RX_FRAMES`` and ``RX_ERRORS``). The snapshot request
       cut on its way: no test

Dwell table, sequencer and dwell control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Decided in
     - Test
   * - Host write of a dwell table entry while the sequencer reads it
     - The sequencer reads an entry's four words only between two requests.
       Its read waits while a request that has reached the register file is
       open, and an access that arrives during the five-cycle read waits for
       it. A dwell uses the entry as it was before or after the whole
       request, so rewrite an entry in one request
     - ``register_file.sv``, ``request_open``, ``entry_pending`` and state
       ``FILE_ENTRY``
     - ``make command-test`` (entry read only between requests), ``make
       sequencer-smoke`` (table write during the entry read)
   * - Write to the dwell table entry of the running dwell
     - The running dwell keeps the words that the sequencer read. The write
       takes effect at the next read of the entry, which is a later load of
       it or the restart after a reset that cut a started dwell. A dwell
       that had not started when the reset came is loaded again with the
       settings it had, unless the reset also cut an older dwell
     - ``dwell_sequencer.sv``, ``entry_settings``, ``kept_settings`` and
       ``keep``
     - no test
   * - Write to ``CORR_A`` to ``CORR_D`` or ``DC_CONTROL`` during a dwell
     - The next load takes the five registers as they stand in the clk_ref
       cycle in which ``dwell_control`` accepts it, not when the entry is
       read. A request that rewrites the matrix can straddle that cycle,
       and the dwell then gets part of the old and part of the new matrix.
       Rewrite the matrix while ``SEQ_CONTROL`` bit 0 is clear and no
       datapath reset is pending
     - ``dwell_sequencer.sv``, ``load_settings``, and ``dwell_control.sv``,
       ``load_step`` and ``held_settings``
     - ``top_retunes`` and ``top_correction`` (matrix written between
       loads). A straddled load: no test
   * - Datapath reset (register bit, loss of lock in PLL A or clock loss)
       while a dwell is open
     - Every open dwell gets event 3, the older one first, naming the
       number of the dwell that restarts, and the sequencer resumes from
       the entry of the oldest cut dwell. A reset between a load and the
       dwell's start sends no packet for that dwell. If no dwell is cut, it
       loads the same number and settings again. If one is, the cut dwell's
       entry restarts under the loaded dwell's number, and the loaded entry
       is dropped. A later walk step then runs after the restarted dwell
       ends, and a walk start is armed again (specification, section Dwell
       sequencer). The reset is held until the dwells are judged and the
       next load is in place, and a reset request during the hold extends
       it. Which dwell events and committed reports a reset or a stop of
       clk_dp still delivers is given in the specification (sections Dwell
       events and Record commit)
     - ``dwell_control.sv``, ``phase``, ``cut_step``, ``restart_keep`` and
       ``restart_busy``, ``dwell_sequencer.sv``, ``starting`` and
       ``start_again``, ``dwell_timer.sv``, ``first_issue`` and
       ``end_issue``, ``dwell_datapath.sv``, ``report_send``,
       ``clock_supervisor.sv``, ``request_hold``
     - ``top_register_resets``, ``top_register_resets_second``,
       ``top_replay_partial_closed``, ``top_two_open_dwells``,
       ``top_dropout_after_dwell``, ``make dwell-control-test`` (reset in
       each clk_dp clock around a dwell's first descriptor and in each of
       the first clocks after a report's accept or a dwell's end, as a
       report commits, and again in the first cycle after the release;
       a clock stop in each clk_dp clock around each of the three strobes),
       ``make sequencer-smoke`` (a dropout or a register reset during a walk
       start), ``make model-test`` (reset during a walk start)
   * - Dwell events that arrive in clk_ref together (a dwell end, a dwell
       start, a committed report, a reset cut and a load)
     - They are judged one at a time while the status writer is idle, in
       the order end, start, report, cut, load, and each status packet is
       written whole. A packet that finds the status buffer full is dropped
       and counted in ``STATUS_DROPPED``
     - ``dwell_control.sv``, ``end_step``, ``start_step``,
       ``report_step``, ``cut_step``, ``load_step`` and ``room``
     - ``make dwell-control-test`` (status packets around resets). The
       full buffer: no test
   * - Clearing ``SEQ_CONTROL`` bit 0 during a dwell
     - No further dwell is loaded, and a load whose settle time has not
       ended is cancelled, while a tuner word already sent stays in the
       tuner. A finite dwell runs on to its end, and an endless dwell runs
       on until bit 0 is set again, which loads ``SEQ_FIRST``. Bit 0 does
       not hold the restart after a datapath reset, which loads a dwell at
       frame 0 as with bit 0 set (the cut dwell under a new number, or else
       the entry that the walk had reached)
     - ``dwell_sequencer.sv``, ``run`` and ``load_pending`` in state
       ``SETTLE``, ``restart_wanted``
     - ``top_endless_stop``, ``make sequencer-smoke`` (walk with loop and
       stop). The reset with bit 0 clear: no test
   * - Setting ``SEQ_CONTROL`` bit 0 again while a dwell runs
     - The tuner word of ``SEQ_FIRST`` is sent at once, and the running
       dwell goes on until the new dwell's ``n_dwell``. Its samples from the
       end of the tuner frame on are retuned, and an interval that
       completes in that time is reported as usual. Only the interval cut
       at ``n_dwell`` is withdrawn. If the running dwell is endless,
       discard its reports that arrive after the write, or use a finite
       dwell. A write with bit 0 set while it is already set starts
       nothing
     - ``dwell_sequencer.sv``, ``first_pending`` and ``take_first``
     - ``top_endless_stop``, ``make sequencer-smoke`` (U7)
   * - ``SEQ_FIRST`` or ``SEQ_LAST`` written during the walk
     - The walk reads ``SEQ_FIRST`` when bit 0 is set and at every loop
       back, and ``SEQ_LAST`` at every step. With ``SEQ_LAST`` set below
       the current entry, the walk steps on through entry 127 and 0 until
       it reaches ``SEQ_LAST``
     - ``dwell_sequencer.sv``, ``next_entry`` and ``walk_ends``
     - no test

Deskew training
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Decided in
     - Test
   * - Write to ``DESKEW_CONTROL`` while a dwell runs
     - The capture writes no sample for about 0.63 ms. The datapath is not
       reset and counts samples, not ADC cycles, so the open dwell goes on
       with every later timing shifted by the gap, and the interval that
       contains the gap splits each cell's energy between two timings.
       Neither matches the model, and the dwell is not marked invalid. The
       next 1PPS edge falls outside the window, so the stamps go on in
       holdover, one gap late, until two edges realign them. Stop the
       sequencer first, or request a datapath reset after the training,
       which ends the dwell with event 3 and restarts it under a new number
     - ``deskew_training.sv``, ``halt_pulse``, and ``adc_capture.sv``,
       ``sample_gap``
     - no test
   * - Write to ``DESKEW_CONTROL`` while a training is pending or runs
     - Answered ``OK``. A write that comes before the codes are written
       back joins the training in progress. A write in the cycle of the
       write-back or later starts another training
     - ``deskew_training.sv``, ``pending`` in state ``REF_WRITE_BACK``
     - no test
   * - Datapath reset during a training
     - The training stops and the test pattern is switched off. After the
       reset the cells take the codes of ``DESKEW_CODE`` (the last trained
       or written codes), and no training runs until ``DESKEW_CONTROL`` is
       written again. ``DESKEW_STATUS`` bit 14 shows the dropped training.
       Only the start-up training starts again from the beginning once the
       reset has ended and the ADC is programmed, and a dropout during it
       therefore restarts later than 2 ms
     - ``deskew_training.sv``, ``cut`` and ``pending`` in state
       ``REF_HELD``
     - ``make deskew-test`` (datapath reset during training, training
       requested again after the cut)
   * - Write to ``DESKEW_CODE``, also in the cycle in which a training
       writes its codes back
     - The cell takes the code at the next datapath reset or at the end of
       the next training. At the write-back every lane takes the training's
       code, and a lane without an eye takes the code it held when the
       sweep ended. A host write from the end of the sweep up to and
       including the write-back cycle is therefore lost
     - ``register_file.sv``, ``deskew_write`` after ``write_now``, and
       ``deskew_training.sv``, ``deskew_trained``
     - ``top_dropout`` (codes written before the dropouts read back
       unchanged). A write that meets the write-back: no test

Snapshot
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Decided in
     - Test
   * - Arm, register trigger or readback start while a readback runs
     - refused with ``BUSY``, and the readback goes on
     - ``snapshot_ring.sv``, ``reply_status`` for ``state`` readback
     - ``make snapshot-test`` (arm and a second start refused during a
       readback). The trigger: no test
   * - Readback start while the ring runs or waits for its post-trigger
       words
     - refused with ``BUSY``. Stop the ring first (``SNAP_CONTROL`` bit 2)
     - ``snapshot_ring.sv``, ``command.read_go`` with ``state``
     - ``make snapshot-test`` (register trigger case)
   * - Arm while the ring runs or waits for its post-trigger words
     - refused with ``BUSY``, and the ring goes on
     - ``snapshot_ring.sv``, ``command.arm`` with ``state``
     - ``make snapshot-test`` (register stop case)
   * - Register trigger while the ring is stopped or already triggered, or
       with ``SNAP_TRIGGER_SOURCE`` bit 0 clear
     - no effect, answered ``OK``
     - ``snapshot_ring.sv``, ``command.trigger`` with ``source``
     - ``make snapshot-test`` (bit 0 clear). Stopped or already triggered:
       no test
   * - Stop (``SNAP_CONTROL`` bit 2) while the ring runs or waits for its
       post-trigger words, also with bits 0 and 1 set
     - The ring stops at once with cause bit 6 set, and the stop address
       follows the last word written. Stopped already, it has no effect and
       is answered ``OK``. During a readback it is refused with ``BUSY``
     - ``snapshot_ring.sv``, ``command.stop``
     - ``make snapshot-test`` (register stop case: a stop with bits 0 and 1
       set, after a trigger, while stopped and during a readback)
   * - Readback start just after a readback
     - ``SNAP_STATUS`` reads readback until the last packet has been handed
       to the transmitter, so the start is refused with ``BUSY`` until then
       and the packets of two readbacks never mix
     - ``snapshot_ring.sv``, ``packets_idle`` and ``packets_idle_before``
     - no test of a start in that window
   * - A register command and a captured word in the same clk_sram cycle
     - The command runs first and the word waits one cycle in the FIFO. A
       register trigger therefore wins over a word with the 1PPS flag in
       that cycle, the cause shows the register trigger only, and that word
       is the first post-trigger word
     - ``snapshot_ring.sv``, ``command_new`` in ``take_word``
     - no test
   * - Write to ``SNAP_TRIGGER_SOURCE`` or ``SNAP_POST_COUNT`` while the ring
       runs, or to ``SNAP_READ_START`` or ``SNAP_READ_COUNT`` during a
       readback
     - The running ring or readback keeps what it started with. The arm and
       the readback start take these registers as they stand when the
       command is sent
     - ``snapshot_registers.sv``, ``command`` loaded in state
       ``SLAVE_LAUNCH``
     - no test
   * - A retune and a snapshot trigger in one cycle
     - They are independent, and a retune is never a trigger. The retune
       flag goes on the first word that reaches the snapshot path in clk_dp
       after the retune strobe of a tuner frame's end, and that word's
       sample can be up to 2 ADC cycles older than the end. The trigger
       flag goes on the first post-trigger word, so one word can carry
       both. A strobe that reaches clk_dp in the cycle in which a word is
       written marks the next word
     - ``snapshot.sv``, ``retune_pending``, and ``snapshot_ring.sv``,
       ``mark_next`` and ``pps_hit``
     - ``make snapshot-test`` (one retune flag near its pulse, 2,000
       samples before the trigger). The same cycle: no test

SPI masters and the flash buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Decided in
     - Test
   * - Bus read of ``FLASH_BUFFER`` in the cycle in which a read command
       stores a word
     - The read returns the buffer as it stands before that store, so the
       word being stored reads as its old value and shows from the next
       read on
     - ``spi_flash.sv``, ``buffer_memory``, ``read_word`` and
       ``store_word``
     - no test
   * - Bus read of ``FLASH_BUFFER`` while a program command fetches its next
       word
     - The bus read takes the buffer's read port first and the fetch waits
       one cycle, which the 128-cycle word time absorbs
     - ``spi_flash.sv``, state ``ENGINE_FETCH`` and ``buffer_read``
     - no test
   * - ``FLASH_COMMAND`` or ``FLASH_BUFFER`` write while a command runs
     - refused with ``BUSY``, no effect. A buffer write never meets a store,
       because the last word of a read is stored two cycles before busy
       falls
     - ``spi_control.sv``, ``flash_busy``
     - ``make spi-test`` (a command and a buffer write while the flash ID is
       read), ``make spi-smoke``
   * - ``FLASH_ADDRESS`` or ``FLASH_UNLOCK`` write while a command runs
     - accepted. The running command keeps the address and the lock state
       that it started with
     - ``spi_flash.sv``, ``address``, and ``spi_control.sv``,
       ``protected_page`` checked when ``FLASH_COMMAND`` is written
     - no test
   * - ADC program request and deskew word request in the same cycle
     - The program run goes first and the word follows. Otherwise the ADC
       bus serves requests in arrival order. A program request that
       arrives while another one waits joins it and gets one done pulse
     - ``spi_control.sv``, ``word_first`` and ``program_waiting``
     - ``make spi-test`` (a run and a word one cycle apart), ``make
       spi-smoke`` (words and a run in arrival order). The same cycle: no
       test
   * - Tuner request while another one waits
     - Its word replaces the waiting word, and one frame is sent
     - ``spi_control.sv``, ``tuner_held``
     - no test
   * - ``ADC_SETUP`` or ``ADC_SETUP_COUNT`` written during a run
     - The run reads the count when it starts and each word shortly before
       its frame, so a write can reach the frames still to come
     - ``spi_control.sv``, ``program_count`` and ``setup_read_index``
     - no test

Timebase
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Decided in
     - Test
   * - Write to ``SECONDS``
     - The clk_ref count takes the value as the number of its current second
       at once. While that count is locked, the value plus one is handed to
       clk_dp at once, so the stamps follow the written value from the next
       second of the clk_dp count. A handover that falls due in the cycle of
       the write waits one cycle and carries the written value plus one, and
       two handovers are at least four clk_ref cycles apart
     - ``timebase_ref.sv``, ``seconds``, ``send_now`` and ``guard``
     - ``top_seconds_write``
   * - Write to ``SECONDS`` in the clk_ref cycle in which the count starts a
       new second (a 1PPS edge or a counted second)
     - The write wins and the new second is not added, so the count holds
       the written value for the second that has just begun. A write one
       cycle earlier is counted on to the value plus one. A write cannot be
       placed on a clk_ref cycle, so write ``SECONDS`` well inside a second,
       for example half a second after the 1PPS edge
     - ``timebase_ref.sv``, ``seconds_write`` ahead of ``advance``
     - no test (``top_seconds_write`` writes away from an edge)

Transmit framer
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Decided in
     - Test
   * - A report, a dwell status packet, a register answer, an ARP reply, an
       echo reply and a stream packet ready in the same clk_eth cycle
     - One framer sends them one frame at a time in the fixed order report,
       status, answer, ARP reply, echo reply, stream packet. A frame that has
       started is never cut, so a report waits at most for the frame on the
       wire
     - ``eth_tx.sv``, ``first`` and ``select`` over the sources
       ``REPORTS`` to ``STREAMS``
     - No test checks the order. ``make eth-verify`` and ``top_echo_flood``
       show every report within 1 ms under stream and echo load
   * - Snapshot readback, grid stream and live subband packets ready
       together
     - They leave in turn, one packet each, in that order, and the turn
       moves on past the type just sent
     - ``eth_tx.sv``, ``stream_pick`` and ``stream_turn``
     - ``make eth-smoke`` (packet counts of the three types within one of
       each other)
   * - Transmit frame-pipeline reset (``RESET_CONTROL`` bit 1) while a frame
       is sent
     - The frame is finished, no new frame starts until the reset is over,
       and no report, status or stream packet is lost. Every sequence
       number goes on from where it was
     - ``eth_tx.sv``, ``reset_pending`` and ``arbiter_idle``,
       ``udp_framer.sv``, ``payload_open``
     - ``make eth-verify`` (each kind of frame on the wire),
       ``tests/cases/reset_tx_pipeline.toml`` (``make tb-resets``)
   * - Receive frame-pipeline reset (``RESET_CONTROL`` bit 2) while a frame
       arrives
     - The frame is received whole, and the reset takes place after it
     - ``eth_rx.sv``, ``reset_pending`` and ``mac_idle``
     - ``make eth-verify``, ``make eth-smoke`` (the reset waits for the end
       of a frame, which is received whole),
       ``tests/cases/reset_rx_pipeline.toml`` (``make tb-resets``)
