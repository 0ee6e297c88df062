Unit boundaries
===============

All units below the converter FIFOs run on ``clk_core`` (120 MHz) with the
asynchronous, active-high reset ``rst_core``. A unit that spans much of the
die takes more leaves of the same reset tree beside it (``rst_converter`` of
the front end, ``rst_group`` of the band split, ``rst_copy`` and ``rst_unit`` of
the beamformer), all released in the same cycle (clock and reset plan, section
Reset trees), and its flip-flops reset exactly as with one ``rst_core``.
Buses that carry one item per
channel are packed vectors with channel 0 in the low bits. A ``valid`` strobe is
one cycle wide unless stated.

Converter front end (``adc_frontend``)
--------------------------------------

=====================  ====  =========  ==============================================
Port                   Dir   Width      Meaning
=====================  ====  =========  ==============================================
``clk_word[3:0]``      in    4          word clocks, 120 MHz
``eclk[4:0]``          in    5          edge clocks, 240 MHz (A, B, C, D bank 2, D bank 3)
``rst_word[3:0]``      in    4          word domain resets
``lane[31:0]``         in    32         serial lanes after the LVDS buffers, channel order
``frame[3:0]``         in    4          frame clocks after the LVDS buffers
``sample_valid``       out   1          one cycle in three, all 32 samples valid
``samples``            out   32 x 12    two's complement
``sample_index``       out   32         ``m``, increments with each ``sample_valid``
``receive_ok``         out   1          all four converters aligned and paired
``converter_fault``    out   4          clock lost, frame lock lost or whole-sample slip
``realign``            in    1          start the alignment sequence
``conv_sclk``, ...     out              converter serial port (test pattern mode)
=====================  ====  =========  ==============================================

Converter D uses ``eclk[3]`` for the bit clock, frame clock and lanes 0 to 2,
and ``eclk[4]`` for lanes 3 to 7. Every lane is aligned separately on the test
pattern, so the two banks may start their deserializers on different edges.

Band split (``band_split``)
---------------------------

=====================  ====  =========  ==============================================
Port                   Dir   Width      Meaning
=====================  ====  =========  ==============================================
``sample_valid``       in    1
``samples``            in    32 x 12
``sample_index``       in    32         only ``m mod 16`` and ``m >> 4`` are used
``bb_valid``           out   1          one cycle per 16 samples, all 64 outputs valid
``bb_index``           out   28         ``(m >> 4)`` of the last input sample
``bb_fund``            out   32 x 34    ``{I[16:0], Q[16:0]}`` per channel, fundamental
``bb_harm``            out   32 x 34    same for the harmonic band
=====================  ====  =========  ==============================================

``bb_valid`` follows the sample with ``m mod 16 = 15`` by a fixed latency of at
most 24 cycles, and the outputs hold until the next ``bb_valid``.

Beamformer (``beamformer``)
---------------------------

Contains the four delay generators, the geometry tables, the pixel scheduler,
the 32 channel units and the two adder trees.

=====================  ====  =========  ==============================================
Port                   Dir   Width      Meaning
=====================  ====  =========  ==============================================
``rst_copy``           in    6          reset leaves of the delay bus copies
``rst_unit``           in    32         reset leaves of the channel units
``bb_*``               in               from the band split
``line_start``         in    1          pulse, one line begins
``line_base``          in    28         ``t0 >> 4``, first baseband index of the line
``line_transmit``      in    5          transmit index ``t``
``line_invalid``       in    1          level, a converter fault hit this line
``pixel_count``        in    10         pixels per line, 1 to 512
``tlat``               in    16         ``TLAT``
``line_busy``          out   1          pixels of the current line still pending
``table_we``           in    1          table write from the register file,
                                        through a registered copy beside the unit
``table_id``           in    4
``table_address``      in    12
``table_data``         in    32
``bf_valid``           out   1          one beam of one pixel, both bands
``bf_beam``            out   2
``bf_pixel``           out   9
``bf_transmit``        out   5
``bf_invalid``         out   1
``bf_fund_i/q``        out   23 each
``bf_harm_i/q``        out   23 each
=====================  ====  =========  ==============================================

A pixel is started only once the buffers hold index ``N_max + 1`` of that pixel,
so the result never depends on the arrival time of the samples. After
``line_start`` every pixel of the line is produced, even when ``line_invalid``
rises part way, and ``bf_invalid`` marks the pixels of such a line. Once such
a line has had no baseband sample written for 768 cycles (16 baseband
periods), its remaining pixels no longer wait for their samples and carry
whatever the buffers hold, so a stopped converter cannot hold a line open.

Delay bus (delay generator to channel units, one per beam)
-----------------------------------------------------------

========================  =====  ================================================
Field                     Width  Meaning
========================  =====  ================================================
``valid``                 1      one channel of one pixel for this beam
``channel``               5      channel ``k``
``index``                 9      ``n``
``frac``                  8      ``f``
``phase``                 8      ``phi_f``, the harmonic phase is ``(2 phi_f) mod 256``
``weight_f``              16     ``w_f``
``weight_h``              16     ``w_h``
========================  =====  ================================================

Beam ``b`` of channel ``k`` is on the bus ``8b + k`` cycles after beam 0 of
channel 0, so an emission lasts 56 cycles and emissions start at least 48
cycles apart. Each beam therefore has its own ``valid`` and ``channel``.

Detection and line output (``detect_blend``)
--------------------------------------------

Takes the ``bf_*`` stream, the log offsets and gains and the blend table, and
produces line records as a byte stream (``rec_data[7:0]``, ``rec_valid``,
``rec_first``, ``rec_ready``) in the record format of the interface
specification, one record per line, the four lines of a transmit in beam order.

Tables
------

==  ================  =======  ==========================================
Id  Table             Entries  Word layout (32-bit register writes)
==  ================  =======  ==========================================
0   element           128 x 2  word 0: ``EX`` [17:0]; word 1: ``EZ`` [17:0]
1   element arc       128      ``ES`` [17:0]
2   line origin       128 x 2  ``OX``, ``OZ``
3   line step         128 x 2  ``SX``, ``SZ``
4   line arc          128      ``LS`` [17:0]
5   transmit origin   32 x 2   ``TX``, ``TZ``
6   aperture scale    512      ``A`` [16:0]
7   window, fund.     256      ``WF`` [15:0]
8   window, harm.     256      ``WH`` [15:0]
9   mux group         32       ``G[t][k]`` two bits per channel, channels 0-15
                               in word ``2t``, 16-31 in word ``2t+1``
10  blend curve       512      ``B`` [8:0]
11  transmit delay    32 x 32  ``TD[t][c]`` [10:0], entry ``32t + c``
12  pulse pattern     64       ``PAT[j]`` [1:0]
==  ================  =======  ==========================================

Entry ``i`` of a table with two words per entry is at addresses ``2i`` and
``2i + 1``.
