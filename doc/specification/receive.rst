Converter front end
===================

The front end (``adc_frontend``) takes the 32 serial lanes and four frame clocks
of the four eight-channel converters and delivers all 32 channels as one
sample every three ``clk_core`` cycles. Each converter has its own word domain
(``clk_word[i]``, 120 MHz) with nine IDDRX2F deserializers, a word gearbox per
lane and the alignment logic, and writes one 96-bit entry per sample into its
own dual-clock FIFO. In ``clk_core`` the four FIFOs are paired once after every
alignment and then read together at a fixed point, so that the 32 samples of
one read were taken on the same oscillator edge. The core also runs the
converter serial port, the alignment sequence and the fault watch. The RTL is
in ``rtl/receive``.

========================  ===============================================================
Module                    Function
========================  ===============================================================
``adc_frontend``          four converters, their crossings, sequence, serial port, combine
``adc_word``              one converter in its word domain: deserializers, gearboxes,
                          alignment, FIFO writes, activity toggle
``adc_lane``              gearbox of one lane (or of the frame clock)
``adc_serial``            write-only serial port master
``adc_sequence``          realignment sequence in ``clk_core``
``adc_combine``           pairing, common read, sample index, faults
========================  ===============================================================

Ports
-----

The ports are those of *Unit boundaries*, section *Converter front end*, with
the core clock and reset and the serial port spelled out.

=====================  ====  =========  ==============================================
Port                   Dir   Width      Meaning
=====================  ====  =========  ==============================================
``clk_core``           in    1          120 MHz
``rst_core``           in    1          asynchronous, active high, released synchronously
``rst_converter``      in    4          core side of each converter's crossings and watch
``rst_serial``         in    1          serial port
``clk_word[3:0]``      in    4          word clocks, 120 MHz, one per converter
``eclk[4:0]``          in    5          edge clocks, 240 MHz (A, B, C, D bank 2, D bank 3)
``rst_word[3:0]``      in    4          word domain resets, also the IDDRX2F resets
``lane[31:0]``         in    32         serial lanes after the LVDS buffers, channel order
``frame[3:0]``         in    4          frame clocks after the LVDS buffers
``sample_valid``       out   1          one cycle in three while paired
``samples``            out   32 x 12    two's complement, channel 0 in the low bits
``sample_index``       out   32         ``m``, 0 for the first sample after a core reset
``receive_ok``         out   1          all four converters aligned and paired, no fault
``converter_fault``    out   4          one bit per converter, held until the next pairing
``realign``            in    1          a cycle with ``realign`` high (re)starts the sequence
``conv_sclk``          out   1          serial clock, idle low
``conv_sdio``          out   1          serial data, always driven (writes only)
``conv_csb[3:0]``      out   4          chip selects, all four driven together
=====================  ====  =========  ==============================================

Converter D has its frame clock and lanes 0 to 2 in bank 2 on ``eclk[3]`` and
lanes 3 to 7 in bank 3 on ``eclk[4]``. Its word clock ``clk_word[3]`` serves
both banks. The clock primitives and the order in which the edge clocks and
``rst_word`` are released belong to the top level.

Word gearbox
------------

Each IDDRX2F delivers four bits per ``clk_word`` cycle with ``Q0`` the earliest.
A sample is 12 bits MSB first, so a converter produces one sample per three
word cycles. A converter-wide phase counter runs 0, 1, 2, and every lane and
the frame clock have a position ``P`` from 0 to 11 that selects the bit offset
``b = P mod 4`` within the four-bit group and the capture phase
``p = 2 - P div 4``. The lane shifts its bit-aligned groups into a 12-bit word
and captures it in phase ``p``. In phase 0 all nine words are complete, and the
eight lane words are written to the FIFO as one entry (lane 0 in the low bits).
A larger position is an older word, by one bit per step.

The frame clock reads ``12'hFC0`` at the right position, because it is high for
the first six bits of a sample. Its word is always taken in the middle group
(``P = 4 + b``), and its search steps the bit offset and, after the fourth
offset, slips the phase counter by one word cycle. The 12 frame positions are
therefore visited in 12 steps, and every lane of the converter can then be
found anywhere from ``b`` to ``b + 8`` without wrapping into the neighbouring
sample. A lane found outside that range is rejected.

Bank 3 of converter D may start its edge clock or its deserializer reset one
240 MHz cycle after bank 2. Its groups are then two bits off, and its lanes
align at ``P + 2`` or ``P - 2`` of the frame. Every lane is aligned on its own,
so nothing else changes.

Alignment sequence
------------------

A cycle with ``realign`` high restarts the sequence. ``adc_sequence`` puts all
four converters in test mode with one serial write, waits for the pattern, and
toggles the alignment request of every word domain. Each word domain first
finds the frame position, then sweeps the eight lanes through all 12 positions
together, each lane keeping the position at which it read the deskew word
``12'hA5C`` for four consecutive words. The pattern is aperiodic under rotation,
so exactly one position matches. The converter counts as aligned only after all
eight lanes and the frame clock read correctly for 64 consecutive words. The
core then writes normal mode, waits again and pairs the converters.

========================  ===============  =======================================
Step                      Cycles           Time
========================  ===============  =======================================
test mode write           400 core         3.33 us (CSB low for 392 cycles)
test pattern settle       240 core         2.00 us (assumed converter figure)
request crossing          3 to 5 word      about 40 ns
frame search              6 to 39 words    0.15 to 0.98 us
lane sweep                72 words         1.80 us
verify                    64 words         1.60 us
aligned flag to core      3 core           25 ns
normal mode write         400 core         3.33 us
data settle               240 core         2.00 us (assumed converter figure)
pairing                   about 225 core   1.9 us
total                                      16.1 to 17.1 us
========================  ===============  =======================================

A word is one sample time (25 ns). A frame position that does not match costs
three words, the matching one six. If a word domain loses its frame during the lane sweep or a lane
fails the sweep or the verify, it starts again at the frame search. The core
waits until all four converters are aligned, or at most 4096 cycles (34.1 us).
From then on every converter must stay locked, and one that is not is faulted.
Normal mode is written in both cases.

Converter D's word domain is held in reset while its PLL is out of lock. The
PLL's lock time is taken as 15 ms, an assumed figure: the device family data
sheet (section *sysCLOCK PLL Timing*) was not at hand to confirm it. That is
far longer than the 34.1 us limit. A converter whose word domain is in reset
at ``REQUEST`` takes its request when the reset ends, if that is within the
limit. A converter not aligned at the limit is faulted, and the host realigns
it with ``CONTROL`` bit 1.

The word domain compares the nine words in the cycle in which they are complete
(phase 0), combines the lane results in the next cycle and judges them in the
one after. A new offset or lane position therefore takes effect before the
next words are complete, and the two words after a step that can still mix old
and new positions are the two that settle. A wrong frame word after alignment
clears the aligned flag two word cycles after it is complete.

The request is a toggle into the word domain. The word domain clears its
aligned flag one word cycle before it echoes the toggle back, so the core,
which counts a converter as locked when its aligned flag is high and the echo
matches its request, never sees a stale aligned flag with a new echo.

Converter serial port
---------------------

``adc_serial`` writes one 24-bit frame, MSB first, to all four converters at
once. The frame is ``{1'b0, 2'b00, address[12:0], data[7:0]}``. ``conv_csb``
falls with the first bit on ``conv_sdio``, ``conv_sclk`` rises in the middle of
each bit and falls at its end, where ``conv_sdio`` moves to the next bit.
``conv_csb`` rises half a period after the last falling edge and stays high for
at least half a period before the next frame. The half period is 8 core cycles,
so ``conv_sclk`` runs at 7.5 MHz against the 10 MHz limit, and ``conv_sdio``
has 66.7 ns of setup and hold around each rising edge.

Pairing
-------

The four converters sample on the same oscillator edge, but their words reach
``clk_core`` at different times. After each alignment ``adc_combine`` measures
the arrival phase of every FIFO for 192 cycles (64 samples) while it drains
them, with one count per arrival in one of three bins of the core's own phase
counter. The mean arrival is taken around the most frequent bin, in 1/64 of a
cycle, modulo one sample (192). An arrival is seen from two registered levels of
the FIFO and the entries that were read, one cycle after it happens, which
shifts every converter by the same cycle.

The word of a converter is written up to three bits after the sample ends,
depending on where the sample boundary falls in its four-bit groups. This bit
delay (the frame offset ``b``) is known after alignment, so it is subtracted
(16 per bit) before the choice. Each converter is then tried in turn as the
earliest, and the choice that gives the smallest spread of the four corrected
arrivals decides which arrival of each converter belongs to the same sample.
Adding the bit delay back gives each converter's observed arrival ``u_c`` in
that sample, from 0 to 6.7 cycles.

The pairing is correct when the corrected arrivals of one sample lie within
less than 1.5 cycles of each other, because the arrival of the next or the
previous sample is then at least 1.5 cycles further. The crossing makes each
measured arrival up to one cycle later than the true one, so the frame clocks
of the four converters, as seen at their deserializers, must lie within half a
core cycle (4.17 ns) of each other. We call the largest difference between two
of them the skew. A skew beyond this range is caught by the pairing check
below.

From an epoch that starts on core phase 0, converter ``c`` keeps draining until
epoch cycle ``4 + ceil(u_c)``, which lies one cycle after its previous arrival
and one cycle before the paired one. The first common read is at epoch cycle
``9 + ceil(max u_c)``, three cycles after the latest paired arrival. From then
on all four FIFOs are read in the same cycle every three cycles, and a sample
waits at least three cycles in the latest FIFO. A converter may therefore
arrive up to two cycles later than at pairing before a read finds its FIFO
empty, and a one-cycle move across a core edge changes neither the read nor
the samples. The FIFO holds at most four entries at a read and has 16.

A measured count of arrivals outside 63 to 65 is a fault of that converter.

Skew budget
~~~~~~~~~~~

The four converters take one sample clock, so the skew is the spread of their
output delays plus the board and the clock paths in the device.

==============================================  =======  ======================================
Term                                            Skew     Source
==============================================  =======  ======================================
converter clock to frame clock delay            3.80 ns  2.7 to 6.5 ns (assumed, see below)
sample clock fan-out skew                       0.05 ns  assumed board figure
clock and LVDS trace length mismatch, 10 mm     0.07 ns  assumed board figure, 6.9 ps/mm
edge clock and word clock paths in the device   0.10 ns  assumed
total                                           4.02 ns  against 4.17 ns
==============================================  =======  ======================================

The converter term is the clock propagation delay ``tPDI`` (one-wire, 12X
serialization) of *ADC322x Dual-Channel, 12-Bit, 25-MSPS to 125-MSPS,
Analog-to-Digital Converters*, section *Timing Requirements: LVDS Output*. It
stands in for the eight-channel ultrasound converter until that part's own
figure is entered. The data sheet gives no matching between devices, so the
whole minimum-to-maximum spread is taken, which also covers converters at
different temperatures. The budget leaves 0.15 ns.

Pairing check
~~~~~~~~~~~~~

Arrivals are known only modulo one sample, so no timing check can tell a
converter that is late by most of a sample from one that is early by the rest.
The check therefore aims at every skew up to half a sample (12.5 ns). Within
that, the one-cycle resolution of the crossing is what lets the choice go
wrong, so the check measures each arrival to half a cycle.

Every word clock runs at the core rate, so all edges of one word clock fall at
the same point of the core cycle. Besides its rising-edge synchronizer, the
activity toggle of each converter passes two registers on the falling edge of
``clk_core`` and then one on the rising edge. When the toggle changes, the
falling-edge path shows the new level in the same cycle as the rising-edge
path if the word clock edge lies in the first half of the core cycle before
the capturing edge, and one cycle later if it lies in the second half. The
FIFO pointers are captured by the same rising edge as the toggle, so the half
also locates the arrival within its cycle. During the measurement every toggle
change is classed, and the half that most changes fall in gives the fine
arrival: the measured arrival less 3/4 cycle (48) in the first half, less 1/4
cycle (16) in the second. A fine arrival lies within 1/4 cycle of the true
one, and the fine arrivals of two converters differ from their true
difference by less than half a cycle.

After the choice, the fine arrivals of the four converters in the chosen
sample are compared. A spread of one cycle (64) or more sets all four fault
bits at the end of the pairing, so ``receive_ok`` stays low and, through the
fault bits, the core realigns and stops firing.

=========================  ==============================================================
Skew                       Result
=========================  ==============================================================
below 4.17 ns              pairing correct, fine spread below one cycle, never faulted
4.17 to 12.5 ns            pairing correct, with or without the fault, or wrong and
                           faulted
above 12.5 ns              not covered, a converter is then nearer in time to the
                           neighbouring sample of the others than to its own
=========================  ==============================================================

A wrong choice pairs some converters with the neighbouring sample of the
others. In the chosen sample they then lie three cycles less their true
distance from another converter, at least 3 - 1.5 = 1.5 cycles for a skew up
to 12.5 ns, and their fine arrivals at least one cycle apart. A correct choice
with a skew below 4.17 ns gives a fine spread below 0.5 + 0.5 = 1 cycle. A
skew above 12.5 ns is 8.5 ns beyond the budget.

The half-cycle classing assumes that the falling-edge registers, the
rising-edge synchronizer and the FIFO pointer synchronizers of a converter see
a word clock edge at the same time. A difference of ``d`` cycles in their
routed delays narrows both limits of the table by ``2d``. The crossing delays
are not yet bounded by the flow.

Common read and sample index
----------------------------

A read is decided two cycles ahead, and each converter takes a registered copy
of the read strobe beside it, which reads its FIFO and loads its 96 sample bits
from the FIFO head. ``sample_valid`` follows one cycle later with the samples
and ``sample_index``. ``m`` is 0 for the first sample after a core reset and
one more for every later ``sample_valid``. It keeps counting across
realignments, and ``sample_valid`` stops while the converters are not paired.
While paired, ``sample_valid`` comes exactly every three cycles, also while a
converter is faulted, and the channels of a faulted converter are then not
valid.

Faults
------

A fault sets its bit of ``converter_fault``. The bit holds until the next
pairing starts, which clears all four, and a cause that is still present sets
its bit again in the next cycle. ``receive_ok`` is high only while the
converters are paired and no bit is set. The core decides when to assert
``realign``, and a fault requests realignment only through the fault bits.

=====================================  ============================================================
Cause                                  Rule and bound
=====================================  ============================================================
no clock activity                      the word domain toggles a flag every 4 word cycles and the
                                       core faults after 120 cycles (1 us) without a change, within
                                       1.05 us of the last word clock edge
crossing not ready                     either side of the FIFO or control crossing in reset
frame pattern wrong                    after alignment, one frame word other than ``12'hFC0`` clears
                                       the aligned flag, faulted within 7 core cycles
converter not locked                   after the alignment wait, aligned flag low or echo not matching
empty read                             a common read with no entry a cycle earlier, faulted with that
                                       sample, so ``receive_ok`` is low when it is presented
whole-sample level move                the FIFO level summed over 8 reads (24 cycles) differs from the
                                       first such sum after pairing by 16 or more, that is by a mean
                                       wait of two cycles, found at most 51 cycles (0.43 us) after
                                       the move
pairing count                          64 samples measured as fewer than 63 or more than 65 arrivals
pairing skew                           fine arrivals of the chosen sample spread by one cycle or more,
                                       all four bits at the end of the pairing (*Pairing check*)
=====================================  ============================================================

The level sum over a window is the total time its samples wait, so a move of
the arrival by one cycle changes the mean wait by one cycle and a whole-sample
slip by three. A one-cycle move changes each observed wait by at most one
cycle, and the window mean by one cycle plus the share of its samples whose
crossing happens to resolve a cycle late, so it stays below the bound of two.
A slip alone always exceeds it. A slip that coincides with an opposite move of
a whole cycle can stay below the bound until the next window in which the move
has ended. A slip does not change the frame pattern, so the level watch is its
only detector. Between the slip and its fault up to 17 reads carry the wrong
sample of that converter with ``receive_ok`` still high, so a line must be
marked invalid when a fault rises up to 0.43 us after its last sample.

Resets
------

==================  ==================================================================
Reset               Behaviour
==================  ==================================================================
``rst_word[i]``     resets the deserializers, gearboxes and alignment of converter
                    ``i``, and jointly with ``rst_converter[i]`` its FIFO and control
                    crossing. All but the deserializers take it through one register
                    stage, so they leave reset together one word cycle after the
                    deserializers. The core sees the crossing not ready and faults
                    converter ``i``. The converter stays idle until the next
                    ``realign``.
``rst_core``        resets the sequence, the pairing and ``m``. While it is asserted
                    ``sample_valid``, ``receive_ok`` and ``converter_fault`` are low
                    and ``realign`` is ignored. ``rst_serial``, released in the same
                    cycle, resets the serial port (``conv_csb`` high, ``conv_sclk``
                    low). ``rst_converter[i]``, also released in that cycle, resets
                    the reads, histogram, level watch and fault causes of converter
                    ``i`` and the core side of its two crossings, jointly with their
                    word side. After release all four
                    crossings report not ready for a few cycles, so all four fault
                    bits are set until the next pairing. The word domains keep their
                    alignment, and the next ``realign`` repeats it anyway.
==================  ==================================================================

The register stage is a leaf of the word reset in the sense of the clock and
reset plan, section *Reset trees*. It is placed beside the word logic of its
converter, two copies of it are placed beside the gearboxes of lanes 0 to 3
and 4 to 7, and two more beside the word registers of those lanes, which the
FIFO can pull far from their lanes. The release from the synchronizer in the
top level thus reaches five registers, and every word-domain flip-flop of the
converter, the word side of its FIFO and of its control crossing included,
sits one stage below ``rst_word[i]``. The deserializers keep ``rst_word[i]`` itself, because the top
level orders its release against the start of the edge clock.

A crossing resets as a unit through ``crossing_reset``. The FIFO accepts no
write and offers no entry until both sides have seen the release, and the
request toggle and its echo restart together. ``realign`` in the first cycle
after ``rst_core`` is accepted, and the alignment request is sent only once
each control crossing is ready.

Clock crossings
---------------

=================  =================  =======================================  ==========================
From               To                 Data                                     Method
=================  =================  =======================================  ==========================
``clk_word[i]``    ``clk_core``       8 x 12-bit samples, one entry a sample   ``cdc_fifo``, 16 entries
``clk_word[i]``    ``clk_core``       aligned flag, request echo               ``sync_bit``
``clk_word[i]``    ``clk_core``       activity toggle                          ``sync_bit``, and two
                                                                               falling-edge registers
``clk_word[i]``    ``clk_core``       frame offset, 2 bits                     ``sync_bit`` per bit
``clk_core``       ``clk_word[i]``    alignment request toggle                 ``sync_bit``, echo back
=================  =================  =======================================  ==========================

The frame offset bits cross separately. They settle at least 136 words before
the aligned flag rises and are read only while the converter is locked.

Assumed converter figures
-------------------------

These figures are assumptions about the converter and the board, not taken
from a data sheet.

=========================================  ==================================================
Assumption                                 Value
=========================================  ==================================================
test mode register                         address ``0x00D``, data ``0x00`` normal,
                                           ``0x01`` deskew word
deskew word                                ``12'hA5C`` on every lane
write frame                                24 bits as above, write takes effect at
                                           ``conv_csb`` rising without a transfer command
serial clock limit                         10 MHz, ``conv_sdio`` sampled on the rising edge
frame clock                                high for 6 bits and low for 6, sample MSB first
                                           after its rising edge
pattern and data settle after a write      2 us
frame clock skew between converters        4.02 ns at the deserializers (*Skew budget*)
word clock rate                            equal to ``clk_core`` on average (one oscillator)
=========================================  ==================================================

Resources and timing
--------------------

The figures of this section were taken before the per-converter copies of the
pairing controls and the read strobe, the registered lane position commands and
the reset leaf copies, and have not been measured again. ``synth_ecp5`` of
``adc_frontend`` gives 2,357 LUT4, 484 CCU2C, 399 PFUMX, 45 L6MUX21, 96
TRELLIS_DPR16X4, 3,175 flip-flops and 36 IDDRX2F, with no EBR.
The FIFO storage is distributed RAM because ``cdc_fifo`` reads asynchronously,
so the eight EBRs of the plan are not used. Packed out of context with
``-nowidelut`` the unit takes 4,359 logic cells and 96 RAM write ports, against
6,400 LUT4 in the plan. The parts below are synthesized alone with
``-nowidelut``, the word domain without its deserializers.

======================  ==========  =========  =========  ==========
Part                    LUT4        CCU2C      FFs        DPR16X4
======================  ==========  =========  =========  ==========
``adc_word``, each      296         4          351        0
``cdc_fifo``, each      28          12         66         24
``adc_combine``         931         412        1,316      0
``adc_sequence``        38          7          23         0
``adc_serial``          47          3          36         0
======================  ==========  =========  =========  ==========

nextpnr cannot place an IDDRX2F out of context, so for timing
``flow/ooc_frontend.sh`` replaces it by four fabric flip-flops on ``clk_word``
and makes the five domain resets with ``reset_sync`` as the top level does. With
``--freq 160`` on placer seeds 1 to 3 the figures are as follows.

===============  ===========  ===========  ===========
Clock            Seed 1       Seed 2       Seed 3
===============  ===========  ===========  ===========
``clk_core``     190.7 MHz    174.3 MHz    179.2 MHz
``clk_word[0]``  201.9 MHz    207.3 MHz    211.8 MHz
``clk_word[1]``  200.4 MHz    195.2 MHz    210.9 MHz
``clk_word[2]``  202.4 MHz    201.6 MHz    218.8 MHz
``clk_word[3]``  200.3 MHz    190.6 MHz    207.3 MHz
===============  ===========  ===========  ===========

The word domains are limited by the judgement, from the registered lane results
and the request handshake through the alignment state machine to the enables
of the lane positions, four LUT levels. ``clk_core`` is limited by the arrival
compare into the histogram enables, the half vote into the fine arrivals and
the pairing faults into ``converter_fault``. Within the unit the FIFO level is
registered before any use, the read strobe is decided two cycles ahead, and the
pairing arithmetic runs one register stage per step, with the spread of the
candidates and the fine arrivals taken pairwise. Each converter's reads,
histogram, level watch and fault causes now take registered copies of the
pairing controls beside them, decoded a cycle ahead from the state and
``clear``, and the word domains move their lane positions on registered
commands decided in the compare cycle. The selection steps are enabled from a
register of their own that follows the SELECT state, the sequence compares its
timer a cycle ahead, and each lane captures its word on an enable registered
from the next phase and position, so the word register can sit beside the FIFO
away from its lane.
