Detection and line output
=========================

The ``detect_blend`` unit turns the beamformer's ``bf_*`` stream into 8-bit
image lines. The stream is pixel-interleaved. For every pixel the four beams of
a transmit arrive in one ``bf_valid`` cycle each, and each cycle carries both
bands. We detect all eight band-lines of a pixel in one pipeline that takes one
band value per cycle, so a beam occupies it for two cycles, fundamental first.
Magnitude, logarithm, band gain and depth blending follow the arithmetic of the
datapath specification (sections Detection and log compression, and Depth
blending) bit for bit. The blended pixels are written into a line store that
holds two lines per beam, and every completed line leaves as one record on an
8-bit stream towards the cine FIFO. After the last line of every frame a
frame-end record follows on the same stream.

All logic runs on ``clk_core`` with the asynchronous, active-high core reset.

Ports
-----

======================  ====  =====  ==================================================
Port                    Dir   Width  Meaning
======================  ====  =====  ==================================================
``clk``                 in    1      ``clk_core``, 120 MHz
``rst``                 in    1      core processing reset, released synchronously
``bf_valid``            in    1      one beam of one pixel, both bands
``bf_beam``             in    2      beam ``b``
``bf_pixel``            in    9      pixel ``p``
``bf_transmit``         in    5      transmit ``t``
``bf_invalid``          in    1      a converter fault hit the line
``bf_fund_i/q``         in    23     fundamental band, two's complement
``bf_harm_i/q``         in    23     harmonic band
``log_offset_f``        in    13     ``O`` of the fundamental
``log_gain_f``          in    10     ``G`` of the fundamental, Q2.8
``log_offset_h``        in    13     ``O`` of the harmonic
``log_gain_h``          in    10     ``G`` of the harmonic
``frame_number``        in    16     level from the line controller
``pixel_count``         in    10     pixels per line, 1 to 512
``frame_incomplete``    in    1      level, marks the lines of a frame cut short
``frame_end``           in    1      pulse from the line controller, complete or cut
``lines_per_frame``     in    8      ``4 * N_TRANSMITS``, taken with ``frame_end``
``table_we``            in    1      table write strobe
``table_id``            in    4      only table 10 (blend curve) is taken
``table_address``       in    12     entry 0 to 511
``table_data``          in    32     ``B`` in [8:0]
``rec_data``            out   8      record byte
``rec_valid``           out   1      ``rec_data`` holds a byte
``rec_first``           out   1      the byte is byte 0 of a record
``rec_ready``           in    1      the cine FIFO takes the byte
``lines_dropped``       out   16     lines lost to a full line store, saturating
======================  ====  =====  ==================================================

A byte is transferred in every cycle in which ``rec_valid`` and ``rec_ready``
are both high. Once ``rec_valid`` is high, the byte and ``rec_first`` hold
until the transfer. ``rec_valid``, ``rec_data`` and ``rec_first`` leave from
registers, and ``rec_ready`` ends at that output stage and its skid entry of
one byte, so the stages before it see a registered ready.

Pipeline
--------

=====================  ======  ===========================================================
Stage                  Cycles  Work
=====================  ======  ===========================================================
Beam queue             1       16 beams in distributed RAM, one beam leaves every 2 cycles
Band select            1       I and Q of the fundamental, then of the harmonic
Absolute value         1       ``x0 = |I| << 2``, ``y0 = |Q| << 2``
CORDIC                 12      one iteration per stage, 27-bit ``x`` and ``y``
Leading one            2       normalization by 16 and 8, then by 4, 2 and 1
Table                  2       ``LOG2T`` in block RAM, then a register
Offset and gain        3       ``L - O``, product with ``G``, clamp to 0..255
Blend                  3       ``B[p]`` and ``P_f - P_h``, product, rounding and sum
Line store             1       slot lookup, then the write
=====================  ======  ===========================================================

The stages add up to 26 cycles, and the harmonic trails its fundamental by one
cycle. A beam accepted in cycle ``c`` into an empty queue therefore has its
pixel written into the line store at the end of cycle ``c + 27``. Every beam
waiting ahead of it in the queue adds two cycles. When the last pixel of a
line has been written, its record starts on ``rec_valid`` five cycles later if
the reader has been idle for a cycle and ``rec_ready`` is high, so the first
header byte appears 32 cycles after the line's last beam was accepted. Such a
reader issues header byte 0 (``0xA5``) together with the descriptor, which
makes up for the cycle of the output stage. The reader then sends one byte per
cycle and leaves one idle cycle between records.

The beam queue drains four beams in eight cycles. The beamformer delivers at
most four beams per pixel and at least 48 cycles per pixel, so the queue never
holds more than a few beams. A beam that finds all 16 entries in use is
discarded, which cannot happen at 48 cycles per pixel.

The fundamental and harmonic of one beam pass the pipeline in consecutive
cycles. The band pixel of the fundamental is held for one cycle and meets its
harmonic in the blend stage. The weight ``B[p]`` is read from the blend table
while the fundamental passes, and used with the harmonic.

Arithmetic notes
----------------

The CORDIC keeps ``x`` and ``y`` in 27-bit registers as specified. ``x`` never
reaches ``2^26`` (a gain of 1.647 on at most ``sqrt(2) * 2^24``), so ``mag`` is
taken as bits 25 to 2 of ``x12``. The magnitude of ``-2^22`` is formed at 24
bits, so full-scale negative inputs need no special case.

The leading-one search drops, after each shift, the bits that can no longer
reach the table index. A zero magnitude gives exponent 0 and index 0, and
``LOG2T[0] = 0``, so ``L = 0`` without a separate select. ``L`` is the
concatenation of the 5-bit exponent and the 8-bit table value, which equals
``256 * e + LOG2T[k]`` because every table value is below 256.

The table ``LOG2T`` is produced by ``rtl/detect/log2_table.py``, which writes
``rtl/detect/detect_log2_table.sv``. The generated file says so in its first
line, and ``log2_table.py --check`` fails when it is out of date.

``P_band`` uses one multiplier for both bands, a signed 14 by 11 product of
``L - O`` and ``G`` (``rtl/common/dsp_mult.sv``). The blend uses a second, a
signed 10 by 9 product of ``B[p]`` and ``P_f - P_h``.

Blend curve table
-----------------

The blend curve is table 10 of the unit boundaries, written through the common
table port. A write with ``table_id = 10`` and an address below 512 stores
``table_data[8:0]`` into ``B`` one cycle later. Other tables and addresses are
ignored. The specification limits ``B`` to 0..256, and we store a written value
above 256 as 256, so a pixel never leaves the range between its two band
values. The tablet should load the curve between frames, because a pixel whose
weight is written in the same cycle may use either the old or the new weight.

Line reorder
------------

The line store holds eight slots of 512 bytes in two block RAMs, two slots per
beam. We keep the state of each beam's open line (slot, length, transmit, frame
number, flags) and a busy flag per slot.

- Pixel 0 of a beam opens a line. It takes a free slot of its beam and latches
  ``pixel_count``, ``frame_number`` and the transmit.
- Each pixel of an open line is written at its index.
- The pixel with index ``pixel_count - 1`` closes the line. Its record
  descriptor (slot, flags, line index, frame number, length) enters a queue of
  eight entries, in the order in which lines close.
- The reader takes descriptors in that order, sends the header and the slot's
  pixels, and frees the slot when the read of the last pixel is issued.

The beamformer sends the four beams of a pixel in beam order, so the four
records of a transmit leave in beam order. Records follow the order in which
the beams of the last pixel arrive.

The flags are collected over the line. Bit 0 is set if any pixel of the line
came with ``bf_invalid``, and bit 1 if ``frame_incomplete`` was high while any
pixel of the line was written.

When pixel 0 of a line finds both slots of its beam still waiting for the
reader, the line is dropped. None of its pixels are written, no record is sent,
and ``lines_dropped`` counts it. A pixel 0 that arrives while the beam's line is
still open closes that line without a record, and it is counted as a dropped
line as well. This cannot happen while the beamformer delivers every pixel of
a line. The counter saturates at 65,535 and clears only with the reset. A slot
is looked up one cycle before pixel 0 is written, so a slot freed in that cycle
counts as busy.

Frame-end records
-----------------

The line controller pulses ``frame_end`` once the last beam of a frame has
left the beamformer, for a complete and for a cut frame alike. We then take
``frame_number``, ``frame_incomplete`` and ``lines_per_frame`` into a queue of
four pending frame ends. A frame end is due 60 cycles after its pulse, counted
at the output. The merge stage runs one cycle ahead of the output stage, so it
takes the entry as due after ``DRAIN_CYCLES`` = 59 cycles. By then
every beam of the frame has reached the line store, because the last beam
came at least two cycles before the pulse and takes at most 57 cycles with a
full beam queue (section Pipeline). Pulses are at least 64 cycles apart, one
line's busy guard in the line controller, so only the newest entry can still
be waiting.

The frame-end record must follow the frame's last line record and come before
the first line record of the next frame. A merge stage after the record
reader passes the line records through unchanged while no frame end is due.
While one is due, it acts at the next record boundary:

- A line record that starts is held back, its header bytes 0 to 5 are read
  into a buffer, and the frame number in bytes 4 and 5 decides. A record of
  the due frame is sent on, and the check repeats at its end. A record of a
  later frame waits while the frame-end record goes out, then leaves from the
  buffer.
- When no line record has been offered for 16 cycles while the frame end is
  due, the record reader is idle and its descriptor queue is empty, so the
  frame-end record goes out at once. The 16 cycles are counted from the later
  of the due time and the last byte offered. The reader never leaves more than six idle cycles inside a record
  or between two queued records.

A byte already offered on ``rec_valid`` is never withdrawn, so a record whose
byte 0 was waiting when the frame end became due is sent on. It can only be a
record of the due frame or an earlier one, because the next frame's first line
starts after the pulse and its pixel 0 alone takes more than 76 cycles from
``line_start`` (beamformer specification, section Line timing).

The check costs eight cycles between two line records, one at the boundary
and seven in which the buffered header bytes are read and sent on, so records
that leave 2 cycles apart leave 10 apart while a frame end is due (the unit
testbench measures 10). Without a due frame
end the records keep the timing of section Pipeline. A pulse that finds the
queue full is dropped, and the cine writer then closes the frame incomplete
when the next frame's line 0 arrives. This needs four frames to pass while the
stream is stalled.

Buffering margin
----------------

A transmit's lines close together with its deepest pixel, and their slots must
be free again when pixel 0 of the transmit two later arrives. Between the two
events lie two transmit periods less the time over which a line's pixels
arrive. Within that time the reader must send the four records, so a stall of
the reader that begins just as a transmit closes loses nothing if it is no
longer than

    ``S = 2 * PRI - T_line - T_start - T_send``

With the figures of a 16 cm image:

============  ===========================  =====================
Term          Value                        Cycles at 120 MHz
============  ===========================  =====================
``PRI``       220 us                       26,400
``T_line``    511 pixels of 0.406 us       24,886
``T_start``   descriptor to first read     5
``T_send``    4 records of 520 bytes       2,084
``S``         215 us                       25,825
============  ===========================  =====================

The margin is 215 us, or 0.98 of a transmit period. A stall of one full
transmit period from the worst starting point costs the records of beams 2 and
3 of one transmit. Shallower images have a shorter ``T_line`` and keep more
margin at the same period. In normal operation the reader sends each transmit
in 17.4 us, 8 percent of a period.

Record format
-------------

Every record is an 8-byte header followed by the payload. The same header is
used for other record types on the stream.

========  ===============  ==========================================================
Byte      Field            Value
========  ===============  ==========================================================
0         sync             ``0xA5``
1         type             ``0x02``, image line
2         flags            bit 0 line invalid, bit 1 frame incomplete, others 0
3         line index       ``4t + b``, 0 to 127
4, 5      frame number     little-endian
6, 7      payload length   bytes of payload, little-endian, equal to ``pixel_count``
8 ...     pixels           ``pixel_count`` bytes, pixel 0 first
========  ===============  ==========================================================

The frame number and the length are the values latched at pixel 0 of the line.
``rec_first`` is high with byte 0 only.

The frame-end record has the same header and no payload:

========  ===============  ==========================================================
Byte      Field            Value
========  ===============  ==========================================================
0         sync             ``0xA5``
1         type             ``0x05``, frame end
2         flags            bit 1 frame cut short (``frame_incomplete`` at the pulse)
3         lines per frame  ``lines_per_frame`` at the pulse
4, 5      frame number     ``frame_number`` at the pulse, little-endian
6, 7      payload length   0
========  ===============  ==========================================================

Reset
-----

The reset clears the beam queue, the pipeline valid flags, the line states,
the slot flags, the descriptor queue, the reader, the pending frame ends, the
merge stage, the output stage and ``lines_dropped``. A frame end that was
pending is lost. The cine unit sees the reset of its line crossing and closes
that frame as cut.
``rec_valid`` falls as soon as the reset is asserted, so the stream ends after
the last byte that was transferred before it, and a record in progress is cut
at that byte boundary. Lines in the pipeline or the line store are lost and
are not counted in ``lines_dropped``. The first byte after the reset is byte 0
of a new record, with ``rec_first`` high.

While the reset is asserted, ``bf_valid`` and table writes are ignored. Both are
taken again from the first cycle after its release. The contents of the blend
table survive the reset.

Resources and timing
--------------------

The unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context with nextpnr-ecp5 for the LFE5U-85F, speed grade 8, at a
160 MHz target. That run predates the output stage, the registered frame-end
head and queue flags, the earlier band select of offset and gain, and the slot
bank formed in the lookup stage. The figures below are from it and have not
been measured again.

================  ========  =========================================
Resource          Used      Notes
================  ========  =========================================
Logic cells       2,956     LUT4, carry and distributed RAM
Flip-flops        1,564
Block RAM         4         line store 2, blend table 1, ``LOG2T`` 1
Multipliers       2         gain and blend products
================  ========  =========================================

The frame-end records take 238 of the logic cells and 31 of the flip-flops,
against the same unit synthesized without them. The maximum frequency was
177.0, 181.4, 181.8 and 172.1 MHz for placer seeds 1 to 4. The block RAM
outputs (about 4.3 ns from the clock) each go straight into a register, and
in three of the four seeds the longest path ends at the blend product.
