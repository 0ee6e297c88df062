Interface
=========

The tablet sees the image through one 8-bit synchronous FIFO bridge. It writes
eight-byte commands that read or write 32-bit registers, and it reads a single
byte stream of records: a reply to every command, the image lines, idle
records that keep data on offer, and status records. Tables (geometry,
windows, transmit delays, pulse pattern, mux groups) are loaded through two
registers. The transmit side of the board sees 64 pulser controls and the
four HV multiplexer lines. This note gives everything that is visible at
those pins and registers. The behaviour behind it is in the control
specification.

Figures marked *assumed* are taken from the bridge and switch parts the board
is expected to carry. They are not checked by any run here and must be
confirmed against the parts' data sheets.

Bridge pins
-----------

The bridge works in the FT245 style synchronous FIFO mode, with its 60 MHz
clock output as ``clk_usb``. All outputs below are registers on ``clk_usb`` and
all inputs are captured by a register on the rising edge. ``usb_txe_n`` is
also used straight from the pin, as described below.

===============  ====  ============================================================
Pin              Dir   Use
===============  ====  ============================================================
``usb_clk``      in    60 MHz from the bridge, ``clk_usb``
``usb_data``     io    driven by the FPGA only in write cycles (``usb_data_oe``)
``usb_rxf_n``    in    low while the bridge holds a byte from the host
``usb_txe_n``    in    low while the bridge can take a byte for the host
``usb_rd_n``     out   low to read, one byte per rising edge while ``usb_rxf_n`` is low
``usb_wr_n``     out   low to write, one byte per rising edge while ``usb_txe_n`` is low
``usb_oe_n``     out   low to let the bridge drive ``usb_data``
``usb_siwu_n``   out   one-cycle low pulse to send the bridge buffer to the host at once
===============  ====  ============================================================

The unit has separate ``usb_data_in``, ``usb_data_out`` and ``usb_data_oe``
ports and one tristate control per data pin, ``usb_data_release`` (the
inverse of ``usb_data_oe``, from the pin's I/O register), and the top level
joins them in eight instantiated bidirectional pin buffers. Every input passes
the delay line of its I/O cell and every output leaves an I/O register
(timing budgets, section USB bridge).

Bus cycles
~~~~~~~~~~

A byte moves from the bridge on a rising edge at which ``usb_rd_n`` and
``usb_rxf_n`` are both low, and it is on ``usb_data`` at that edge. A byte
moves to the bridge on a rising edge at which ``usb_wr_n`` and ``usb_txe_n``
are both low. ``usb_txe_n`` is used combinationally from the pin, so the byte
after an accepted one is already on the bus at the next edge and nothing is
written twice or lost when the bridge fills.

- Read: ``usb_oe_n`` goes low one cycle before ``usb_rd_n``. Both return high
  together when ``usb_rxf_n`` was high at the previous edge or the receive
  queue has fewer than four free places.
- Write: ``usb_data_oe`` and ``usb_wr_n`` go low together, the FPGA then
  writes one byte per cycle while the bridge takes them, and both return high
  together when the queue empties, when ``usb_txe_n`` was high at the previous
  edge, or once the burst has written 64 bytes, at an edge where host data is
  waiting and the receive queue has at least four free places.
- Turnaround: one idle cycle separates the end of a write (bus released) from
  ``usb_oe_n`` low, and the end of a read (``usb_oe_n`` high) from the FPGA
  driving the bus. A read is started first when both directions are waiting.
- ``usb_siwu_n`` pulses low for one cycle when a record has ended with nothing
  else pending and every byte has been taken by the bridge. Pending means a
  status record, a reply ready to send, the first byte of another line record
  at the line crossing, an idle record due or idle fill owed, as seen in the
  cycle after the record's last byte has left. A command being read or
  executed and host bytes waiting in the bridge do not hold the pulse back.

Timing budget
~~~~~~~~~~~~~

========================================================  ===============  =================
Quantity                                                  Value            Source
========================================================  ===============  =================
``usb_clk`` period                                        16.67 ns         assumed
bridge outputs (data, RXF#, TXE#) valid after the edge    1 to 7.15 ns     assumed
setup of RD#, WR#, OE# and data at the bridge             8 ns             assumed
hold at the bridge                                        0 ns             assumed
bridge drives or releases ``usb_data`` after OE#          within 1 cycle   assumed
bridge buffer towards the host                            1 KiB            assumed
sustained rate to the tablet                              35 MB/s          assumed
input path, pin to register (data, RXF#)                  at most 9.5 ns   16.67 - 7.15
``usb_txe_n``, pin through one LUT to write registers     at most 9.5 ns   16.67 - 7.15
clock to pin for every output                             at most 8.6 ns   16.67 - 8 - board
========================================================  ===============  =================

The output budget includes the insertion delay of ``usb_clk``, so the output
registers must sit in or next to their I/O cells. These paths are checked
from the routed design of the top level.

Commands
--------

The host sends commands of eight bytes:

====  =============  =====================================================
Byte  Field          Value
====  =============  =====================================================
0     sync           ``0x5A``
1     op             ``0x01`` write, ``0x02`` read
2     address high   register address bits 15 to 8
3     address low    register address bits 7 to 0
4-7   data           ``d3 d2 d1 d0``, most significant byte first (ignored by a read)
====  =============  =====================================================

Bytes that arrive where a sync byte is expected and are not ``0x5A`` are
dropped, so eight bytes other than ``0x5A`` (``0x00``, say) realign the host
with the parser whatever came before. A command that they complete is executed
and answered. Commands are executed one at a time in arrival order, and every
command is answered by exactly one reply record.

Records
-------

Every record starts with the same eight-byte header, and the payload length in
the header is the whole rest of the record. Records never interleave: once a
record's first byte has left, all of its bytes leave before any byte of
another record.

====  ==============  ========================================================
Byte  Field           Meaning
====  ==============  ========================================================
0     mark            ``0xA5``
1     type            see below
2     flags           per type
3     line index      ``4t + b`` for an image line, the slot for a frame record,
                      otherwise 0
4-5   frame number    16 bits, least significant byte first (0 unless a line or a
                      frame record)
6-7   length          payload bytes, least significant byte first
====  ==============  ========================================================

====  ==============  ========  ==============================================================
Type  Record          Length    Payload and flags
====  ==============  ========  ==============================================================
0x01  register reply  8         status, op, address high, address low, ``d3 d2 d1 d0``
0x02  image line      N         N pixels, flags of the detection unit (bit 0 invalid pixels,
                                bit 1 frame cut short), and bit 2 set when the line comes
                                from a playback
0x03  idle            0         none, sent when no other record has started for 1 ms, and as
                                fill after a short image line
0x04  status          0         flags bit 0: the previous record was padded after a crossing
                                reset, bit 1: padded because a new record began inside it
0x06  frame           2         line count, lines per frame (0 for a pass that a processing reset
                                cut before its frame end). Byte 3 is the slot, bytes 4-5 the
                                frame number. Flags bit 0 incomplete, bit 1 playback, bit 2
                                playback refused
====  ==============  ========  ==============================================================

A reply carries the command's op and address. Its data is the register value
for a read and the command's own data for a write. A read answered with status
1 carries zero data.

Image lines reach the tablet through the cine ring, which stores each record
exactly as the detection unit made it. The stream sends a frame's lines as they
are stored and closes every frame it sent with a frame record. A frame record
with flags bit 1 opens a playback and is followed by the stored lines of that
slot, each with flags bit 2 set. A playback of a slot that does not hold a
complete frame is answered by a frame record with flags bits 1 and 2 (0x06),
frame number 0 and lines per frame 0. When the
tablet reads too slowly the stream skips whole frames and counts their lines in
``STREAM_DROPPED``.

Type ``0x05`` (frame end, 8 bytes, no payload) is used only between the
detection unit and the ring and never reaches the bridge. Its flags bit 1 marks
a frame cut short, byte 3 holds the lines per frame and bytes 4-5 the frame
number.

Every image line takes at least 256 bytes of the stream, so that the records
of one transmit fill the bridge buffer at every line length. When an image line
or frame record of ``L`` bytes ends (header and any padding included) and ``L`` is below
256, the sender owes ``8 ceil((256 - L) / 8)`` bytes of fill, and it pays them
as idle records of 8 bytes. The owed count stops growing at 1,024 bytes. A fill
record starts only when no status record, reply or image line is waiting, so
the fill of one line may follow later lines. Any record restarts the 1 ms idle
interval.

======  ==============================================================
Status  Meaning
======  ==============================================================
0       done
1       unknown address, a write to a read-only register, a read of a
        write-only register, or a table entry outside the table
2       refused while imaging (or while a transmit is still running)
3       target in reset
4       unknown op
======  ==============================================================

When the line crossing from the record source is reset inside an open image
line, the rest of that record is sent as ``0x00`` bytes up to the length
already declared, and a status record with flags bit 0 follows before anything else.
The type byte is the exception. If it is among the padding it is sent as
``0x02``, so the record is still an image line. If the reset comes before
bytes 6 and 7 have left, those bytes are among the padding, so the record ends
as a header that declares no payload. A line whose first byte had not yet been
queued for the bridge pins when the reset came is lost whole and causes no
status record. A new first byte inside an open line (the source restarted
without a crossing reset) ends the open line the same way, with flags bit 1.

Register map
------------

Registers are 32 bits at word addresses. Bits not listed read 0 and are
ignored on writes. *held* marks registers that refuse writes with status 2
while imaging is enabled.

=======  =====================  ======  ==============  ========================================
Address  Name                   Access  Reset           Content
=======  =====================  ======  ==============  ========================================
0x0000   ``ID``                 R       ``0x56424631``  identity
0x0001   ``VERSION``            R       ``0x00010000``  major in [31:16], minor in [15:0]
0x0002   ``CONTROL``            RW      0               imaging enable, realign request
0x0003   ``STATUS``             R       live            locks, permit, faults, states
0x0004   ``RESETS``             RW      0               one bit per resettable domain
0x0005   ``FAULTS``             RW1C    0               sticky fault events
0x0006   ``FRAME``              R       0               number of the last frame started
                                                        (0 before the first) in [15:0]
0x0010   ``N_PIXELS``           RW      512             pixels per line in [9:0], held
0x0011   ``N_TRANSMITS``        RW      32              transmits per frame in [5:0], held
0x0012   ``PRI``                RW      550             transmit period in baseband samples
                                                        in [15:0]
0x0013   ``TLAT``               RW      0               ``TLAT``, Q7.8 signed in [15:0], held
0x0014   ``LOG_OFFSET_F``       RW      3072            ``O`` of the fundamental in [12:0]
0x0015   ``LOG_GAIN_F``         RW      32              ``G`` of the fundamental in [9:0], Q2.8
0x0016   ``LOG_OFFSET_H``       RW      3072            ``O`` of the harmonic in [12:0]
0x0017   ``LOG_GAIN_H``         RW      32              ``G`` of the harmonic in [9:0], Q2.8
0x0020   ``PULSE_LENGTH``       RW      0               pattern steps per pulse in [6:0], held
0x0021   ``MUX_SETTLE``         RW      320             ``clk_tx`` cycles in [15:0], held
0x0022   ``STALL_LIMIT``        RW      5996489         ``clk_core`` cycles in [31:0], held
0x0030   ``LINES_DROPPED``      RC      0               lines lost by the detection unit
0x0031   ``LATE_LINES``         RC      0               lines that stretched the PRI
0x0032   ``REFUSED_TRANSMITS``  RC      0               transmit commands answered refused
0x0033   ``INVALID_LINES``      RC      0               lines started and marked invalid
0x0034   ``STREAM_DROPPED``     R       0               lines lost on the way to the stream,
                                                        cleared by the ``clk_hram`` and core
                                                        processing resets (cine note)
0x0040   ``TABLE_SELECT``       RW      0               table id and start address
0x0041   ``TABLE_DATA``         W       none            table entry, address moves on
0x0050   ``CINE_PLAYBACK``      W       none            slot to play back, or end the playback
0x0051   ``CINE_STATUS``        R       live            write slot, ring and playback state
=======  =====================  ======  ==============  ========================================

RC counters are 32 bits, wrap, and are cleared by a write of any value. An
event in the cycle of the clearing write is counted after the clear.

A write that is refused changes nothing and still gets its reply. Values
outside a register's range are stored clamped: ``N_PIXELS`` to 1..512,
``N_TRANSMITS`` to 1..32 and ``PULSE_LENGTH`` to 0..64, each on the whole
32-bit value written (a ``PULSE_LENGTH`` write of 0x80 stores 64). A ``PRI``
whose bits [15:0] are 0 is stored as 1.

``INVALID_LINES`` counts every line that a fault or a refused command met while
the line was open, from its command until ``line_busy`` falls. That includes a
line whose pixels had all been formed, whose records then carry flags 0.

``CONTROL``

===  ===========  ======================================================
Bit  Name         Meaning
===  ===========  ======================================================
0    imaging      1 enables imaging. Reads back.
1    realign      writing 1 starts the converter alignment once. Reads 0.
===  ===========  ======================================================

``STATUS``

=====  ====================  ===================================================
Bit    Name                  Meaning
=====  ====================  ===================================================
3:0    converter lock        converter ``c`` has no fault
4      receive ok            all converters aligned and paired
5      permit                fire permit
6      bridge stall          no byte accepted by the bridge for ``STALL_LIMIT``
7      transmit ready        transmit crossing out of reset
8      transmit stopped      no transmit command or transmit in progress
9      frame open            a frame is being acquired
10     processing in reset   the core processing reset is asserted
11     frame incomplete      the current or last frame was cut short
=====  ====================  ===================================================

``RESETS``. A set bit holds its domain in reset, and the domain leaves reset on
its own clock after the bit is cleared.

=====  ===================
Bit    Domain
=====  ===================
0      core processing
1      ``clk_tx``
2      ``clk_hram``
7:4    ``clk_word[3:0]``
=====  ===================

``FAULTS``. A bit is set by its event and stays set until a write with a 1 in
that bit clears it. A bit whose cause is still present stays set.

=====  ==========================================================
Bit    Event
=====  ==========================================================
3:0    converter ``c`` reported a fault
4      ``receive_ok`` fell
5      a bridge stall began
6      a transmit command was refused
7      a frame was cut short
=====  ==========================================================

``TABLE_SELECT`` holds the table id in [19:16] and the entry address in
[11:0]. A read returns the address the next ``TABLE_DATA`` write will use.

``CINE_PLAYBACK`` takes the slot (0 to 128) in [7:0]. A write with bit 31 set
ends the playback in progress instead. The reply waits until the request has
reached the ring, a few microseconds, and its status is the ring's answer:

======  ==============================================================
Status  Meaning
======  ==============================================================
0       taken (a slot that is not complete is then refused in the stream)
1       slot above 128
2       a playback is already in progress
3       ``clk_hram`` in reset or the ring not ready
======  ==============================================================

Playback is taken whether imaging runs or not. The writer passes over the slot
being played back.

``CINE_STATUS``

=====  ====================  ===================================================
Bit    Name                  Meaning
=====  ====================  ===================================================
7:0    write slot            slot of the writer's newest pass
8      ring ready            memory configured and the ring running
9      playback              a playback is in progress
10     pass open             the writer has a pass open
=====  ====================  ===================================================

Tables
------

A table is loaded by writing ``TABLE_SELECT`` with its id and first address
and then one ``TABLE_DATA`` write per entry. Each accepted ``TABLE_DATA``
write goes to every unit that owns the table and moves the address on by one.
A refused write leaves the address where it was, so the host can repeat it.
Ids, sizes and word layouts are those of the unit boundaries specification
(section *Tables*). The transmit tables are laid out as follows:

======  ==============  ========  ===================================================
Id      Table           Entries   Word
======  ==============  ========  ===================================================
9       mux group       64        ``G[t][k]`` in bits ``2(k mod 16)+1 : 2(k mod 16)``,
                                  channels 0-15 at address ``2t``, 16-31 at ``2t+1``
11      transmit delay  1024      ``TD[t][c]`` in [10:0] at address ``32t + c``
12      pulse pattern   64        ``PAT[j]`` in [1:0], bit 0 positive, bit 1 negative
======  ==============  ========  ===================================================

Every table write is refused with status 2 while imaging is enabled. Writes
to tables 9, 11 and 12 are also refused with status 2 until the transmit side
reports stopped (``STATUS`` bit 8), which follows the end of imaging within
1 us. Writes to tables 0 to 10 are refused with status 3 while the core
processing is in reset, and writes to tables 9, 11 and 12 while the transmit
crossing is in reset. Table 9 is held by both the beamformer and the transmit
unit, so it is refused when either is in reset.

The beamformer, detection and the transmit sequencer each take a table write
through a registered copy of the encoded write beside them, one ``clk_core``
cycle after the register file issues it; each unit then decodes and registers
it before its table (the pulse pattern table five cycles after the register
file). None of this is visible at the bridge, whose reply follows later.

Transmit pins
-------------

``pulser[2c]`` is the positive and ``pulser[2c + 1]`` the negative drive of
transmit channel ``c``. Each is an I/O register on ``clk_tx`` whose D input is
``pulser_d`` of the transmit sequencer, so a pin shows a pattern step one
``clk_tx`` cycle after ``pulser_d``. Every pulser is low in reset, and all go
low within 43.75 ns of the fire permit register falling.

The HV multiplexer takes 128 bits per transmit, bit ``e`` closing the switch
of element ``e``. Element ``e`` is closed exactly when ``e = 32 G[t][k] + k``
for ``k = e mod 32``. Bits are shifted from element 127 down to element 0, so
after a load the stage ``n`` places from ``hvmux_data`` (counting from 1)
holds element ``n - 1``.

=================  ==============================================================
Pin                Timing (``clk_tx`` cycles of 6.25 ns)
=================  ==============================================================
``hvmux_clk``      40 MHz while shifting, idle low. Falls with each data change,
                   rises 2 cycles later.
``hvmux_data``     changes 2 cycles after a rising clock edge, so 12.5 ns of setup
                   and of hold
``hvmux_latch``    high for 4 cycles, rising 6 cycles after the last rising clock
                   edge
``hvmux_clear_n``  low in ``clk_tx`` reset (every switch open), high otherwise
=================  ==============================================================

The switch parts are assumed to take a 40 MHz shift clock with 12.5 ns of
setup and hold and a 25 ns latch pulse. The shift takes 3.2 us and happens in
the dead time before each transmit.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Meeting
     - Outcome
   * - Table or held register written while imaging is enabled
     - Status 2. Nothing is written and the table address stays.
   * - Transmit table written after imaging was disabled, before the transmit
       side reports stopped
     - Status 2. A table write never overlaps a table read.
   * - Table written while the unit that owns it is in reset
     - Status 3, nothing written.
   * - Register reply and image lines waiting together
     - At a record boundary the order is: pending status record, reply, image
       line, idle record (fill or 1 ms). A reply waits for at most the one
       open line or idle record.
   * - Next command sent before the previous reply
     - Its bytes wait in the bridge and in the port's receive queue, and the
       parser takes none of them while a command is in progress. Commands are never reordered.
   * - Core processing reset while an image line is on its way
     - The ring discards the record it was taking whole and streams what it
       had stored. Lines not yet started are lost, and ``LINES_DROPPED``
       counts any the detection unit loses.
   * - ``clk_hram`` reset while a record is on its way to the bridge
     - The open record is padded and a status record (flags bit 0) follows.
       The ring restarts empty, and until the HyperRAM controller's power-up
       wait (150 us) has ended it drops the lines it receives and counts them
       in ``STREAM_DROPPED``.
   * - Register domain reset while a command is in progress
     - Reply with status 3. A write answered this way may or may not have
       been done.
   * - Bridge domain reset
     - Everything not yet on the pins is lost, and an open record ends short
       on the wire. The host finds the next ``0xA5`` mark with a valid type
       and resumes there, and resends commands it has no reply for.
   * - Transmit command and a falling permit
     - The command is answered fired or refused, never held. It is fired if
       the transmit side saw the request before the permit fell and refused
       otherwise (in simulation, fired when the permit register falls one
       ``clk_core`` cycle or more after the request toggle, refused when on
       the same edge). A fired transmit stops at once when the permit falls
       and never latches a partial mux pattern. Either way the line is marked
       invalid and the frame is cut.
   * - Transmit command while the previous transmit is still running
     - Refused. The line is marked invalid and the frame is cut.
   * - Transmit command while ``clk_tx`` is in reset
     - Refused in the next ``clk_core`` cycle, without preparation. A command
       already in preparation or waiting for its answer when the reset comes
       is refused as well.
   * - Counter cleared in the cycle of an event
     - The event is counted after the clear.
   * - ``FAULTS`` bit cleared while its cause is present
     - The bit stays set.
   * - ``STALL_LIMIT`` written
     - Takes effect when the next byte is accepted by the bridge.
