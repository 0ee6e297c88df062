Cine ring
=========

The cine ring keeps the last 128 frames in the HyperRAM and is also the
stream's elastic buffer. It has 129 slots of 196 KiB. One writer stores the
frames from the beamformer, a stream reader sends each transmit's lines to the
tablet as soon as they are committed, and a playback reader sends any complete
stored frame at any time, while imaging runs or is stopped. One arbiter in
``clk_hram`` grants the HyperRAM to one of the three for each burst. A line is
one burst, and so is a slot header.

The first part of this note fixes the ordering rules of the ring. They were
checked in Murphi before the RTL was written, and the checks are listed at the
end with the directed tests that follow from them. The unit that implements
them (``rtl/cine``) is described from the section Unit onwards.

Ring state
----------

The arbiter owns the ring state. It is kept on chip, so no decision waits for a
header read.

=====================  =======================================================
Register               Meaning
=====================  =======================================================
write slot             slot of the writer's newest pass
pass open              a pass is open on the write slot
last cut               the last pass closed incomplete
commit                 sequence number of the next line to be committed, 32 bits
slot table             per slot: header state and lines committed in this pass
stream hold            slot the stream reader holds, and a valid bit
playback hold          slot the playback reader holds, and a valid bit
=====================  =======================================================

Every committed line gets the next sequence number, so the lines of
consecutive frames, cut frames included, are numbered without gaps. Line 0 of
the writer's newest frame is ``commit`` less that slot's line count.

Each slot has one of four header states. The slot table holds the same state as
the header in the HyperRAM, and the two change in the same burst.

==============  ===============================================================
State           Meaning
==============  ===============================================================
empty           nothing written since reset
open            a pass is being written, the lines are not one frame yet
complete        all 128 lines of one frame, from one pass
incomplete      a pass cut short by a stop, with its line count
==============  ===============================================================

Writer
------

The writer opens a pass when line 0 of a frame arrives, so a stop between
frames leaves no empty pass. Each pass is written in this order:

1. The header, with the state open and the frame number. It must land before
   any line, because a slot whose header still said complete would be taken by
   playback while new lines replace the old ones.
2. Lines 0 to 127 in order. A line counts as committed only when its burst has
   ended, and only then does the slot's line count move.
3. The closing header, complete when all 128 lines were committed, otherwise
   incomplete with the line count. Lines from the line count onwards belong to
   an older pass and are never sent.

The next slot follows the write slot, except after a cut frame. The cut frame's
slot is reused, so a stop costs no complete frame and the ring still holds 128
complete frames after any number of stops. The writer then passes over every
slot that a reader holds. Two readers hold at most two slots, so a free slot is
always found. A frame that the detector marked incomplete (row 13 of the
design review) also closes incomplete, even with all 128 lines, and its slot
is reused in the same way. The models cover only frames cut short.

Holds
-----

The writer never starts a pass in a held slot. It may keep writing the lines
of its open pass while the stream holds that slot, because the stream reads
only committed lines of that pass.

- The stream reader takes its hold when it moves to a frame and keeps it until
  it has sent the frame.
- The playback reader takes its hold in the grant of its header read, and only
  if the slot table says complete. A slot in any other state is refused, and
  the tablet sees the refusal. The hold is released after the last line.

Both holds, the write slot and the open state change when the arbiter grants
the burst, not when the burst ends. The line count and ``commit`` change when a
line's burst ends. The order in which the arbiter grants waiting requests is
free, since both models allow any order.

Stream reader
-------------

The stream reader keeps the sequence number of the next line it will send and
the line it has reached in its held frame.

- When its frame has no committed line left to send, the reader waits. When the
  frame is closed and every line has been sent, it releases the slot.
- With no slot held, it moves to the writer's newest frame and starts at its
  line 0. Every line between its own sequence number and that line 0 is dropped,
  and the drop counter adds the difference. A stream that keeps up therefore
  drops nothing, and a slow one loses whole frames.
- A stream whose slot the writer passes over keeps its hold and sends the rest
  of its frame unchanged. Nothing is dropped at that point.
- After a frame closes, the stream reader sends that frame's closing header, so
  the tablet learns whether the frame was cut. This header record is not part of
  the models.

Because the stream always moves to the newest frame, it lags the writer by
about two frames at most while it keeps up with whole frames. Its slot is
passed over only when the bridge keeps taking bytes for a whole lap (about
0.9 s) without the stream finishing one frame. In the models, with three slots,
this happens within a few frames.

Playback reader
---------------

A playback request is taken while imaging runs and while it is stopped. The
writer passes over the held slot, so a playback costs the writer nothing but
the slot it skips. The reader sends the header and the 128 lines, then
releases the slot. The tablet may end a playback at any line.

Retained frames
---------------

The ring holds the last 128 complete frames, with one exception. If the stream
still holds a cut frame when imaging resumes, the writer passes over that slot
and the cut frame stays behind. The ring then holds one complete frame fewer
until the writer comes round to that slot again. A slot that a reader held
while complete still counts, so a playback hold costs nothing.

Unit
----

The unit ``cine`` runs on ``clk_core`` at its input and control side and on
``clk_hram`` everywhere else. It has five parts:

- The line input packs the detection records into 16-bit words in
  ``clk_core``, crosses them into ``clk_hram`` and collects whole records in a
  record buffer.
- The ring holds the ring state and the slot table. Its arbiter also steps
  the writer, the stream reader and the playback reader.
- The output buffer takes whole records from the readers and sends them to
  the bridge one byte per cycle.
- The control crossing carries playback requests into ``clk_hram`` and the
  answers, the status and the drop count back to ``clk_core``.
- The HyperRAM controller (``hyperram_controller``, see the HyperRAM
  specification) runs the bursts.

Ports
~~~~~

=====================================================  =====  =====  ======  ===============================================================
Port                                                   Dir    Width  Domain  Meaning
=====================================================  =====  =====  ======  ===============================================================
``clk_core``                                           in     1      core    120 MHz
``rst_stream``                                         in     1      core    core processing reset, asynchronous
``rst_core``                                           in     1      core    register file reset, asynchronous, for the answer flops
``rec_data``                                           in     8      core    record byte from detection
``rec_valid``                                          in     1      core    ``rec_data`` holds a byte
``rec_first``                                          in     1      core    the byte is byte 0 of a record
``rec_ready``                                          out    1      core    the byte is taken in this cycle
``playback_request``                                   in     1      core    pulse, with ``playback_slot`` and ``playback_stop``
``playback_slot``                                      in     8      core    slot to play back, held in the cycle of the request
``playback_stop``                                      in     1      core    end the playback in progress, held with the request
``playback_answer``                                    out    1      core    pulse, the request was taken or refused
``playback_status``                                    out    8      core    0 taken, 1 bad slot, 2 busy, 3 in reset, valid with the answer
``cine_status``                                        out    11     core    ``CINE_STATUS`` bits 10 to 0
``stream_dropped``                                     out    32     core    ``STREAM_DROPPED``
``clk_hram``, ``clk_hram_90``, ``clk_hram_capture``    in     1      hram    memory clocks, 100 MHz
``rst_hram``, ``rst_hram_90``, ``rst_hram_capture``    in     1      hram    their resets, asynchronous, asserted together
``out_data``                                           out    8      hram    record byte to the bridge
``out_valid``                                          out    1      hram    ``out_data`` holds a byte
``out_first``                                          out    1      hram    the byte is byte 0 of a record
``out_ready``                                          in     1      hram    the bridge takes the byte in this cycle
``hram_ck``, ``hram_ck_n``, ``hram_cs_n``              out    1      hram    HyperRAM pins
``hram_rwds``                                          io     1      hram    HyperRAM pin
``hram_dq``                                            io     8      hram    HyperRAM pins
=====================================================  =====  =====  ======  ===============================================================

Both byte streams move a byte in every cycle in which valid and ready are
high. Once valid is high, the byte and its first flag hold until the transfer.
Records never interleave on either stream.

A request is answered in ``clk_core`` by one ``playback_answer`` pulse. It
comes within about 20 ``clk_core`` cycles through the crossing, in the next
cycle for a slot above 128, and in the cycle of the request while the control
crossing is in reset.

Registers
~~~~~~~~~

The register file decodes these addresses and passes the playback fields to
the unit.

=======  ==================  ======  =====================================================
Address  Name                Access  Content
=======  ==================  ======  =====================================================
0x0034   ``STREAM_DROPPED``  R       lines lost on the way to the stream, 32 bits, wraps
0x0050   ``CINE_PLAYBACK``   W       [7:0] slot 0 to 128, [31] end the playback now
0x0051   ``CINE_STATUS``     R       [7:0] write slot, [8] ring ready, [9] playback in
                                     progress, [10] pass open
=======  ==================  ======  =====================================================

A write of ``CINE_PLAYBACK`` waits for ``playback_answer`` and replies with its
status:

======  ======================================================================
Status  Meaning
======  ======================================================================
0       taken. With bit 31 set, the playback in progress ends after the burst
        that is running, and a write with bit 31 and no playback is also 0.
1       slot above 128, nothing done
2       a playback is in progress (bit 31 clear), nothing done
3       ``clk_hram`` in reset or the ring not ready, nothing done
======  ======================================================================

A taken request is served whatever the slot holds. A slot that is not
complete is answered on the stream by a refusal record, so the register reply
says only that the request reached the ring.

``STREAM_DROPPED`` counts the lines that were committed and that the stream
reader skipped, the line records the writer discarded, and the line records
dropped while ``clk_hram`` was in reset or the ring was not ready. The ring's
part starts again from zero when a ``clk_hram`` reset begins. The crossing's
part is counted on the core side and cleared by the core processing reset as
well, so the register can fall after that reset. While ``clk_hram`` is in reset
the register reads 0, and the records dropped at the crossing appear once the
copy from the ring resumes after the release. ``CINE_STATUS`` reads 0
while ``clk_hram`` is in reset. Its bit 9 is set from the request until the
playback has released its slot.

Memory layout
~~~~~~~~~~~~~

Addresses are byte addresses, and the word address is half of it. A word
carries the byte at the lower address in bits 15 to 8.

=================  ==============================  ========================================
Part               Slot offset                     Content
=================  ==============================  ========================================
header             0 to 15                         one burst of 8 words, below
line ``l``         ``512 + 520 l``, ``l`` < 128    the line record as detection sent it
per-frame IQ       67,584 to 200,703               not written
=================  ==============================  ========================================

Slot ``s`` starts at byte ``200,704 s`` (word ``100,352 s``), and the ring
ends at byte 25,890,816 of the 33,554,432 of the part. A line record of
``8 + N`` bytes takes ``ceil((8 + N) / 2)`` words. When ``N`` is odd its last
word carries one byte, and the low byte is masked in the write.

=====  ==================  ===============================================================
Byte   Field               Value
=====  ==================  ===============================================================
0, 1   mark                ``0x56``, ``0x43`` (``VC``)
2      state               0 empty, 1 open, 2 complete, 3 incomplete
3      line count          lines committed in the pass, 0 in the open header
4, 5   frame number        little-endian, the frame number of line 0
6, 7   record length       ``8 + N`` of the pass's line records, little-endian
8      slot                ``s``
9      lines per frame     from the frame-end record that closed the pass, otherwise 0
10-15  zero
=====  ==================  ===============================================================

Records
~~~~~~~

Records use the header of the interface specification (section Records). The
unit takes two record types from detection and sends two to the bridge.

==========  ====  =========  =======  ==================================================================
Record      Type  Direction  Length   Fields
==========  ====  =========  =======  ==================================================================
image line  0x02  in         ``N``    as in the detection specification, byte 3 line index ``l``
frame end   0x05  in         0        flags bit 1 frame cut short, byte 3 lines per frame, bytes 4-5
                                      frame number
image line  0x02  out        ``N``    the stored record. Playback sets flags bit 2.
frame       0x06  out        2        flags bit 0 incomplete, bit 1 playback, bit 2 playback refused,
                                      byte 3 slot, bytes 4-5 frame number, payload line count and lines
                                      per frame
==========  ====  =========  =======  ==================================================================

The stream reader sends a frame record after the last line of every frame it
sent, with flags bit 0 set when the frame closed incomplete. Playback sends a
frame record with flags bit 1 before its lines, taken from the slot header. A
refused playback sends a frame record with flags bits 1 and 2, the slot, frame
number 0, the slot's line count and 0 lines per frame, and nothing else.

Line input
~~~~~~~~~~

The line input packs the record bytes in pairs in ``clk_core``. It reads the
record length from bytes 6 and 7, so it knows where every record ends, and
marks each word as the first, a middle or the last word of a record. The last
word of an odd record carries one byte and is sent at once. Each word waits one
cycle in a register, and a ``cdc_fifo`` of 32 words of 18 bits carries the
words into ``clk_hram``, where a holding register and a record buffer of 1,024
words (2,048 bytes, one block RAM) collect them. The buffer takes one word per
``clk_hram`` cycle, faster than the at most 60 M words a second that the packer
can send, and the writer reads one word per cycle from it. The line FIFO
therefore holds 1,058 words (2,116 bytes), four records of 520 bytes.
``rec_ready`` is a register. It is high while the crossing has three free words
or is down, because one cycle pushes one word at most and one word can wait in
the register.

- A record enters the buffer word by word and counts only when its last word
  is in. Its type, flags, line index, frame number and length go into a queue
  of eight records beside the buffer, so the writer knows every burst before
  it starts. A frame-end record goes only into the queue.
- A record that the next first word interrupts, or that a crossing reset
  cuts, is removed from the buffer and is never stored. A crossing reset also
  queues a cut mark, on which the writer closes its open pass incomplete.
  Whole records that were still in the crossing are lost with it, and
  records already in the buffer are written.
- A record that is not an image line of 1 to 512 pixels with a line index
  below 128, or a frame-end record of length 0, is read to its end and
  discarded.

The packer decides at byte 0 of every record. While the crossing reports not
ready, which is the case throughout a ``clk_hram`` reset, it keeps
``rec_ready`` high, discards the record whole and counts it. A record whose
crossing goes down part-way is discarded to its end in the same way and
counted. Detection therefore never stalls on the memory. While the buffer is
full, ``rec_ready`` is low and detection waits, with the margin of its line
store (detection specification, section Buffering margin).

Writer
~~~~~~

The writer takes the records from the queue in order. A line is written as
one burst, requested only once the whole record is in the buffer, so a write
never stalls. It keeps the pass's frame number, record length, line count and
a cut flag, which any line flagged frame incomplete (flags bit 1) sets.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Record
     - Writer
   * - line ``l`` of the open pass's frame, with ``l`` equal to its line count
       and the pass's length
     - Writes the line and commits it at the end of the burst.
   * - any other line while a pass is open
     - Closes the pass incomplete, then takes the line as with no pass open.
   * - line 0 with no pass open
     - Opens a pass (open header), then writes the line.
   * - another line with no pass open
     - Discards it and counts it in ``STREAM_DROPPED``.
   * - frame end with a pass open
     - Closes the pass, complete when flags bit 1 is clear, the frame numbers
       match, the line count equals the lines per frame and no line was cut,
       otherwise incomplete.
   * - frame end with no pass open
     - Nothing.
   * - cut mark
     - Closes the open pass incomplete.

A pass therefore holds lines 0 to its line count less one, each at the offset
of its line index, and the readers read the lines in that order. A frame whose
line 0 never arrives is not stored, and its lines are counted as dropped.
While the ring is not ready, the writer discards every record and counts the
line records.

Arbiter
~~~~~~~

The arbiter serves one request at a time. It takes the request, changes the
ring state as the model's grant does, runs the burst, if any, and applies the
burst's end (the line commit, the closing header state) before it looks at
the next request. A decision and the running burst never overlap, which is
one of the interleavings of ``cine_pipeline``. The arbiter registers the
waiting requests and decides in its second idle cycle, so every request is
formed from the state after the last burst. The grant, two cycles for the
burst address and the command take four more cycles, and the burst end one,
so the arbiter adds seven ``clk_hram`` cycles to every burst.

Waiting requests are granted in this order:

1. Writer: open header, line, closing header.
2. Stream reader: move to the newest frame, frame record and release, line.
3. Playback reader: header, frame record, line, release.

The writer comes first because its buffer is the only one that fills from
outside. After a writer burst, a waiting reader goes ahead of the writer, so
the writer takes at most every other burst even when its buffer is full, and
a writer request waits for at most one running burst. Steps without a burst
(the stream's move, the playback grant, the frame records, the releases) go
through the arbiter too, so every change of the ring state is made by one
process.

The slot table is one block RAM entry per slot with the header state and the
line count. The writer keeps the line count of its open pass in a register
and writes the table when it opens and closes a pass. After a ``clk_hram``
reset the arbiter writes every entry empty (129 cycles) and the ring is ready
once that is done and the controller reports ready.

The playback header grant reads the slot's table entry. When it says complete,
the arbiter takes the hold and reads the header burst, whose frame number,
record length, line count and lines per frame the playback reader uses. A slot
in any other state gets the refusal record. A stop from the tablet takes
effect after the burst that is running, and the reader then releases its
slot. The stream reader keeps the frame number, record length and line count
of its frame from the writer's registers, so it never reads a header.

Output
~~~~~~

A read burst is requested only when the output buffer has room for the whole
record, and a frame record only when it has room for five words. The buffer
holds 1,024 words of 18 bits (one block RAM), and every entry carries a
first-word flag and a one-byte flag for the last word of an odd record. Read
data and frame records enter it only from the arbiter's sequence, so the
records in it are whole and never interleave. A serializer sends the high
byte, then the low byte, of every word to the bridge, with ``out_first`` on
byte 0. The playback reader sets bit 2 of byte 2 of its line records as the
words enter the buffer.

HyperRAM bandwidth
~~~~~~~~~~~~~~~~~~

The budget is for the full image of the requirements: 141.7 frames a second
of 128 lines of 512 pixels at 16 cm, with 32 transmits. A line record is 520
bytes, 260 words, and the part moves one word per CK cycle (10 ns). We count
every burst with the worst overhead (assumed, HyperRAM figures of the
controller specification):

=================================  ======  ===============================================
Overhead per burst                 Cycles  Origin
=================================  ======  ===============================================
command-address                    3       48 bits on 6 edges
initial latency                    8       2 x 4, refresh collision assumed on every burst
CS# high and read-write recovery   4       40 ns ``tRWR``, which covers ``tCSHI``
controller start and end           5       assumed
arbiter                            7       this unit, section Arbiter
total                              27      0.27 us
=================================  ======  ===============================================

A line burst then takes 260 + 27 = 287 cycles (2.87 us, inside the 4 us of
``tCSM``) and a header burst 8 + 27 = 35 cycles (0.35 us).

==================  ===================================  ============  =========
Traffic             Rate                                 Bus time      Share
==================  ===================================  ============  =========
line writes         141.7 x 128 = 18,138 lines/s         x 2.87 us     5.21 %
header writes       2 x 141.7 = 283 bursts/s             x 0.35 us     0.01 %
stream reads        18,138 lines/s                       x 2.87 us     5.21 %
playback reads      49,170 lines/s (below)               x 2.87 us     14.11 %
playback headers    49,170 / 128 = 384 bursts/s          x 0.35 us     0.01 %
total                                                                  24.6 %
==================  ===================================  ============  =========

The stream sends 141.7 x (128 x 520 + 10) bytes, 9.43 MB/s, and playback can
use the rest of the bridge's 35 MB/s (assumed, interface specification,
section Timing budget), 25.57 MB/s or 49,170 lines a second. The memory is
therefore busy a quarter of the time at most, and the bridge, not the
HyperRAM, limits playback.

A transmit's four records reach the line input in 17.4 us (detection
specification, section Buffering margin), one every 4.35 us. The arbiter lets
a waiting reader go after every writer burst, so with both readers busy each
line write can follow a reader burst of up to 287 cycles. The writes then end
574, 1,148, 1,722 and 2,296 cycles after the first record, and the fourth is
done 9.91 us after it arrived. At a frame's first transmit the open header goes
first, and three records (1,560 bytes) can wait at once. The line FIFO holds
2,116 bytes, so at most 780 of its 1,058 words are used, and the next transmit
comes 220 us later.

Resets
~~~~~~

Each reset acts on the part of the unit in its domain, and every crossing
restarts on both sides when either side is reset. ``rst_usb`` does not reach
the unit. It acts through the bridge, which stops taking bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - ``clk_hram`` reset
     - Core processing reset
     - ``clk_usb`` reset
   * - ``rec_ready``, ``rec_*``
     - High. Line records are dropped whole and counted, the one that the
       reset cuts in the packer included.
     - High. Nothing arrives. A record cut in the crossing is removed from the
       buffer, and the writer closes its open pass incomplete.
     - No effect.
   * - ``playback_answer``, ``playback_status``
     - A request is answered with status 3 in its own cycle. A request
       waiting for its answer gets status 3 at once.
     - No effect. Playback continues, and requests are answered, because the
       flops that hold an answer take the register file's reset
       (``rst_core``) and not this one.
     - No effect.
   * - ``cine_status``
     - Reads 0 until the crossing is up and the first copy has arrived.
     - No effect.
     - No effect.
   * - ``stream_dropped``
     - The stream reader's part reads 0. Dropped records are counted from the
       start of the reset.
     - The count of records dropped at the crossing clears.
     - No effect.
   * - ``out_valid``, ``out_data``, ``out_first``
     - ``out_valid`` falls at once and a record in progress ends there. The
       bridge pads it to its declared length and sends its status record.
     - The stream goes on with the committed lines, then sends the cut
       frame's frame record.
     - ``out_ready`` is low while the bridge's crossing is down. The readers
       wait and then go on where they were, so the output resumes inside the
       record it had begun, and the bytes lost in the bridge are lost to the
       tablet. ``rst_usb`` is asserted only at power-on, so this case does not
       arise alone.
   * - ring state and slot table
     - Cleared. After the release every slot is empty, so playback of any
       slot is refused, and the first frame goes into slot 0. The write slot
       reads 128 until then. Records that were in the line FIFO are lost and
       not counted.
     - Kept. The open pass closes incomplete, and its slot is reused.
     - Kept.
   * - HyperRAM pins
     - The controller's reset: CS# high, CK stopped, the bus released.
     - No effect.
     - No effect.

A ``clk_hram`` reset in the middle of a burst cuts the burst. The memory
contents are no longer trusted after it, which is why the ring starts empty.

Clock crossings
~~~~~~~~~~~~~~~

==============  ==============  =======================================  ===============================================
From            To              Data                                     Method
==============  ==============  =======================================  ===============================================
``clk_core``    ``clk_hram``    line words, 16 bits and a 2-bit tag      ``cdc_fifo`` of 32 entries
``clk_core``    ``clk_hram``    playback request, slot and stop          toggle on ``sync_bit``, fields held
``clk_hram``    ``clk_core``    playback answer and status               toggle on ``sync_bit``, status held
``clk_hram``    ``clk_core``    ``CINE_STATUS`` and the drop count       copy loop of request and acknowledge toggles
                                                                         on ``sync_bit``, 43 bits held
==============  ==============  =======================================  ===============================================

The line crossing is reset by ``rst_stream`` and ``rst_hram``. The other three
form the control crossing, whose ``crossing_reset`` takes ``rst_hram`` alone,
so the playback control and the status stay up through a core processing
reset. Its core side is reset with every ``clk_hram`` reset, which includes
power-on, and the flops that hold an answer for the register file with
``rst_core``, so a ``CINE_PLAYBACK`` write is answered while the processing
reset is held.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The unit was synthesized alone with ``synth_ecp5 -nowidelut``, with and
without the HyperRAM controller.

================  ===================  ====================  =====================================
Resource          Without controller   With controller       Notes
================  ===================  ====================  =====================================
LUT4              1,270                1,504                 logic
Carry cells       333                  354                   CCU2C
LUT RAM           20                   20                    DPR16X4, crossing and record queue
Flip-flops        1,160                1,366
Block RAM         3                    3                     record buffer, output buffer, table
DDR outputs       0                    11                    ODDRX1F of the controller
================  ===================  ====================  =====================================

The version without the controller, which brings the controller's port out,
was placed and routed out of context with nextpnr-ecp5 for the LFE5U-85F,
speed grade 8, at 133 MHz on both clocks. It takes 2,056 LUT4 after packing.
With the controller the out-of-context run stops in packing, because its DDR
output cells must drive top-level pins.

=====  ====================  ====================
Seed   ``clk_hram`` (MHz)    ``clk_core`` (MHz)
=====  ====================  ====================
1      151.6                 173.1
2      142.7                 176.9
3      159.4                 173.7
4      149.6                 167.4
=====  ====================  ====================

Every seed meets 133 MHz, a third above the 100 MHz of ``clk_hram``. The slot
choice for a new pass, the arbiter's requests, the end address of the head
record and the room checks of the record buffer are computed one cycle ahead,
from registers that change only in steps followed by an idle cycle.

Model check
-----------

Two models are checked with Rumur. They sit in ``model/murphi`` and
``make model`` runs both with the planted faults below (outside CI).

- ``cine_ring.m`` models the messages between the writer, the two readers and
  the arbiter. Every request and answer is a message, and a unit that receives
  an answer it does not expect is an error. Each burst is one atomic step in
  the arbiter.
- ``cine_pipeline.m`` models the arbiter as a decide stage, a burst stage and a
  completion stage, with one decided burst waiting while another runs. Every
  stage transfer and every step of a unit is a separate step, and the steps
  interleave freely, which covers every cycle-level timing of the stages.

Ghost variables record, for every line in the memory, whether it was written in
its slot's current pass, and the number of committed lines that the stream has
neither sent nor dropped. Fields of an idle unit are left undefined, and a read
of an undefined field is an error.

The checked properties are these:

- Ownership. No pass starts in a held slot, and no line is written into a slot
  that playback holds.
- Data. Every line a reader gets was written in the pass that its frame
  belongs to, and playback gets only complete frames. A complete slot holds
  all its lines from one pass, and an incomplete slot holds fewer.
- Order. The stream sends lines in commit order, and its drop counter accounts
  for every committed line that it does not send.
- Retention. The ring keeps the promised number of complete frames, except
  after the case above.
- Deadlock. No state is stuck, and from every state the stream can catch up,
  the writer can take its input and playback can finish.

The tablet may ask for a playback in any state, while imaging runs as well as
while it is stopped. Cover points make sure that the collisions occur: the
writer passing over a stream slot a lap behind, over a cut slot that the
stream still reads and over a playback slot, a stop after line 0, a playback
request while imaging runs, one while a cut frame is being closed and one for
the slot being written. Every cover point is reached.

Model sizes
~~~~~~~~~~~

=======================  ===============  ===============  ==================
Quantity                 Design           ``cine_ring``    ``cine_pipeline``
=======================  ===============  ===============  ==================
Slots                    129              3                3
Complete frames kept     128              2                not checked
Lines per frame          128              2                2
Sequence counter         32 bits          modulo 8         not modelled
Frame number             16 bits          not modelled     modulo 4
Stream lag               stall limit      at most 5 lines  unbounded
=======================  ===============  ===============  ==================

Three slots are the fewest in which the writer can come round to a slot that a
reader holds, and two lines the fewest in which a stop cuts a frame after
a committed line. In ``cine_ring`` the beamformer offers no line while the
stream lags five lines, which stands for the stall limit. That is enough for
the writer to lap the stream and keeps the sequence counter of 8 unambiguous.

The models leave out the resets, the clock crossings on either side of the
arbiter, the per-frame IQ data, the line flags and record formats, the
stream's idle records and closing headers, the depth of the line FIFO from the
core, the HyperRAM timing and the wrap of the 32-bit counter. Deadlock is
checked as reachability (from every state a good state can be reached), so
starvation under a fixed grant priority is not checked. Playback picks a slot,
not a frame number. ``cine_pipeline`` does not check the stream's order or the
retained frames, which ``cine_ring`` covers.

Results
~~~~~~~

Both models pass. The times are for 15 threads.

=================  ==========  ============  ======
Model              States      Rules fired   Time
=================  ==========  ============  ======
``cine_ring``      5,325,572   20,122,697    28 s
``cine_pipeline``  4,175,970   13,283,331    23 s
=================  ==========  ============  ======

Each rule above was also checked by removing it. Every such variant fails:

==================  ==================  ===================================================
Variant             Model               Failure
==================  ==================  ===================================================
no skip             ``cine_ring``       writer starts a pass in a slot a reader holds
no spare slot       ``cine_ring``       the ring keeps fewer complete frames than promised
no open header      ``cine_ring``       line written into the playback slot
no reuse            ``cine_ring``       the ring keeps fewer complete frames than promised
late hold           ``cine_ring``       line written into the playback slot
late ownership      ``cine_pipeline``   open header written into a slot the stream holds
==================  ==================  ===================================================

The spare slot variant keeps three slots but promises three frames, which is
the case of 128 slots for 128 frames.

Test plan
---------

Each counterexample becomes a directed test for the cine unit testbench. The
testbench also asserts the properties above on every burst: no burst writes
into a held slot other than the stream's hold on the open pass, every line sent
to the tablet carries the frame number and line index of its frame's header,
and the stream's lines arrive in sequence with the drop counter accounting for
every gap.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Test
     - Stimulus
     - Expected
   * - Cut frame still streamed
     - Stall the bridge, stop imaging after line 1 of a frame, resume while the
       stream still holds the cut slot, then release the bridge.
     - The new frame goes into the next slot. The stream sends the cut frame's
       committed lines and its incomplete header, then the new frame, with
       no drop.
   * - Spare slot
     - Run 140 complete frames, stop in the middle of the next one, then play
       back every slot.
     - 128 slots play back complete with consecutive frame numbers, and the
       cut slot is refused.
   * - Open header
     - Stop imaging with the stream holding the cut slot, request playback of
       the slot after it, and resume imaging before the header read is granted.
     - The playback request is refused with the header open, or it is granted
       and the writer passes over that slot. No line of the new pass reaches
       playback.
   * - Two stops in one lap
     - Run 140 complete frames, stop in the middle of a frame, resume, stop
       again in the middle of the next frame, then play back every slot.
     - The second frame reuses the first cut slot. 128 complete frames play
       back, and one slot is incomplete.
   * - Hold in the grant
     - Stop imaging between frames, request playback of the slot after the
       write slot, and
       resume so that the writer's open is granted right after the header read.
     - The writer passes over the playback slot. The playback frame matches the
       frame stored before the stop.
   * - Playback while imaging
     - Run 140 complete frames, then, with imaging running, request playback
       of the slot after the write slot and of the write slot itself, each
       once the previous playback has ended.
     - The first is played back complete and the writer passes over it. The
       second is refused with the header open. No line of a new pass reaches
       playback.
   * - Hold against an open in flight
     - Stop after line 1 with the stream behind, resume, and release the bridge
       so that the stream looks for a frame while the open header burst of the
       reused cut slot is running.
     - The stream holds the new pass or the writer chose another slot. No open
       header lands in a slot that a reader holds.
