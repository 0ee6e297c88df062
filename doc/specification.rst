Specification
=============

The image receives 32 channels from four eight-channel converters, splits
every channel into a fundamental band at 2.5 MHz and a second-harmonic band at
5 MHz, and forms four receive beams per transmit in each band. The eight
band-lines of a transmit are detected, log-compressed and blended by depth into
four 8-bit image lines, which leave as records over an 8-bit synchronous USB
FIFO bridge that also carries the register bus. The same image drives the 64
pulser controls and the HV multiplexer that connects 32 of the 128 elements for
each transmit. It runs on an LFE5U-85F (CABGA381, speed grade 8) with the core
at 120 MHz.

Samples arrive at 40 MSa/s on 32 LVDS lanes. The front end deserializes them in
four word domains and delivers all 32 channels together, one sample every three
core cycles. The band split mixes each channel to baseband twice and decimates
by 16, giving 64 complex band-channels at 2.5 MSa/s, and each band-channel
fills its own 512-entry buffer. For every pixel the delay unit computes the
delay and apodization of each channel for four beams, the 32 channel units
interpolate and rotate their samples, and one adder tree per band sums them.
Detection takes magnitude and logarithm of the eight band-lines, blends the
bands and sends every finished line as a record. The line controller paces the
transmits on the sample grid and the transmit sequencer fires them on
``clk_tx``.

The parts are specified in these notes:

- arithmetic of every stage, bit for bit: :doc:`specification/datapath`
- unit ports and the table map: :doc:`specification/units`
- converter front end: :doc:`specification/receive`
- band split: :doc:`specification/bandsplit`
- delay and apodization: :doc:`specification/delay`
- channel units, adder trees and pixel scheduler: :doc:`specification/beamformer`
- detection and line records: :doc:`specification/detection`
- line control, interlock, register file and transmit: :doc:`specification/control`
- cine ring: :doc:`specification/cine`
- HyperRAM controller: :doc:`specification/hyperram`
- timing budgets of the pulsers, crossings and pins: :doc:`specification/timing`
- ports, registers and record formats: :doc:`interface`
- clocks, resets and crossings: :doc:`clock_reset`
- pins and banks: :doc:`pin_plan`
- floorplan: :doc:`floorplan`
- review findings: :doc:`design_review`

Clocks
------

=========================  =========  ========================================================
Clock                      MHz        Logic
=========================  =========  ========================================================
``clk_core``               120        band split to detection, line control, interlock,
                                      register file
``clk_tx``                 160        transmit sequencer, HV mux, pulser I/O registers
``clk_word[3:0]``          120        deserializer words and alignment, one per converter
``eclk[4:0]``              240        IDDRX2F edge clocks, two for converter D (one a bank)
``clk_hram`` and phases    100        HyperRAM controller, CK and CK#, read capture
``clk_usb``                60         bridge port, command parser, record sender
``clk_ref``                40         system PLL reference
``clk_watchdog``           2.42       pulser watchdog, reset and edge clock sequencing
=========================  =========  ========================================================

Sources, PLL settings and crossings are in :doc:`clock_reset`.

Units and their estimates
-------------------------

The requirements give a resource estimate per unit. We keep it as an estimate,
not a target. The plan's multiplier count is shown beside it, and the last row
gives the device.

=============================  ==================  ======  ====  =====  ==========
Unit                           Count               LUTs    RAMs  Mults  Plan DSPs
=============================  ==================  ======  ====  =====  ==========
LVDS receive, word alignment   4 converters        6,400   8     0      0
Band split                     64 band-channels    14,000  0     44     43
Delay and apodization          4 beams             6,000   8     8      12
Channel buffers and rotation   64 buffers          8,000   64    56     64
Complex adder trees            2 bands             4,000   0     0      0
Detection and blending         8 band-lines        3,500   20    6      6
Transmit and mux               32 channels         2,500   4     0      0
Cine, bridge, registers        1                   4,200   8     0      0
Total                                              48,600  112   114    125
LFE5U-85F                                          83,640  208   156    156
=============================  ==================  ======  ====  =====  ==========

The unit notes report their synthesized sizes. The first whole synthesis of
the image needed 92,383 flip-flops, more than the 83,640 of the device, because
the channel units held double-buffered delay-bus latches and the band split
held its comb delays in flip-flops. The latches moved into an emission buffer in
the delay unit and the comb delays into distributed RAM (design review rows 16
to 23). The whole image now synthesizes to 58,826 flip-flops and 47,083 LUT
positions (``runs/full-pnr``).

Rates and sizes
---------------

The speed of sound is 1540 m/s. The fundamental wavelength is 0.616 mm, so one
baseband sample (0.4 us) is one wavelength of two-way path.

==============================  ==============================  =========================================
Quantity                        Value                           Derivation
==============================  ==============================  =========================================
Two-way time at 16 cm           207.8 us                        2 x 0.16 m / 1540 m/s
Transmit period (PRI)           220 us nominal                  register ``PRI``, 550 baseband samples
Transmits, lines                32, 128                         four beams per transmit
Frame rate                      142.0 frames/s                  1 / (32 x 220 us) = 1 / 7.04 ms
Image                           128 x 512 pixels                ``N_PIXELS`` is 1 to 512
Baseband rate                   2.5 MSa/s complex               40 MSa/s / 16, per band-channel
Pixel spacing at 16 cm          0.3125 mm, 0.406 us             160 mm / 512, two-way time
Finest pixel spacing            0.308 mm, 0.400 us              one baseband sample of two-way path
Core cycles per pixel           48.7 at 16 cm, 48 at finest     0.406 us x 120 MHz
Output stream                   9.31 MB/s                       128 x 512 bytes x 142.0
Output with line headers        9.45 MB/s                       128 x 520 bytes x 142.0
Converter lane rate             480 Mb/s                        12 bits x 40 MSa/s
LVDS input pairs                40                              4 x (8 lanes, bit clock, frame clock)
Channel buffer                  512 entries, 204.8 us           512 / 2.5 MSa/s
==============================  ==============================  =========================================

The pixel spacing comes from the line step table. It may not be finer than one
baseband sample of two-way path (0.308 mm), so every unit from the channel
buffers on has at least 48 core cycles per pixel. The beamformer starts at
most one pixel every 48 cycles and the detection queue is sized for that rate.
Shallower images use fewer pixels per line, not a finer grid.

Channel buffer margin
~~~~~~~~~~~~~~~~~~~~~

A pixel reads every channel between its least and its largest index, and the
beamformer note requires the lag of the scheduler plus this spread to stay
within 510 samples. The spread is bounded by the aperture chord ``A`` and the
separation ``B`` of the outer beams, as ``(A + 2B) / lambda0 + 2`` samples. For
the model probe (radius 60 mm, pitch 0.4 mm, 32 elements) ``A`` is 12.4 mm, and
the outer beams of a transmit lie three line steps apart, 0.02 rad, which is
``B = 4.4 mm`` at 16 cm depth, 220 mm from the centre of curvature. The bound
is then 36 samples. On the model's standard scan the largest spread is 22
samples. With a lag of two samples a pixel needs at most 38 of the 510 entries,
a margin of 472 samples (189 us).

Line and frame timing
~~~~~~~~~~~~~~~~~~~~~

The line controller commands a transmit on a baseband tick, and that sample
index is the line's time zero. The transmit sequencer first reads the transmit
tables, shifts the 128 mux bits out and waits ``MUX_SETTLE``, so the pulse
leaves the pins about 5.6 us after the command. ``TLAT`` carries this latency,
the transmit delay at the transmit origin and the sample latency of the
converter and front end, so it is about 14 samples plus the receive latency.

The deepest pixel of the standard scan at 16 cm has a two-way path of 522
samples (208.8 us), a little more than 520 because the outer elements are
farther from it. With ``TLAT`` of 14 samples, the filter lag of 1.125 samples
and one more sample for the second read, the line needs index 538. The times
below are for 16 cm with the register reset values (``PRI`` 550,
``MUX_SETTLE`` 320) and without the receive latency.

=========================================  ==============  ==============================================
Event                                      After command   Derivation
=========================================  ==============  ==============================================
command, sample ``t0`` (multiple of 16)    0
request reaches ``clk_tx``                 0.30 us         36 core cycles of table reads, crossing
mux shifted and latched                    3.58 us         131 slots of 4 ``clk_tx`` cycles
settle ends, fire step 0                   5.59 us         ``MUX_SETTLE + 1`` cycles of ``clk_tx``
pulse at the pins (delay 0)                5.62 us         match, drive, output and I/O registers
deepest echo at the array                  214.4 us        plus 208.8 us
``bb_valid`` of index 538                  215.7 us        sample ``16 x 538 + 15``, band split 14 cycles
last beam, ``line_busy`` falls             216.5 us        91 cycles
next command                               220.0 us        ``PRI``
last record leaves detection               234.0 us        32 cycles, then 4 records of 520 bytes
last byte taken by the bridge              about 251 us    2,080 bytes at one a ``clk_usb`` cycle
=========================================  ==============  ==============================================

A line at 16 cm therefore ends 3.6 us (about 9 samples) before the next
command, less the receive latency. A line that is still busy when the period
ends delays the next command and counts as a late line. The records of a
transmit reach the bridge during the first 31 us of the next period, which the
buffering margin of the detection note covers.

A frame opens with the command for transmit 0 and closes when the line of its
last transmit is done. The next frame opens on the next command, so frames
follow each other every 7.04 ms and the last record of a frame reaches the
bridge about 7.07 ms after its first command.

Figures that disagree
---------------------

Where two figures of the requirements or the plan disagree we keep the external
one and record the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figures
     - Kept
     - Arithmetic
   * - About 140 frames a second against 142 frames/s
     - About 140
     - 1 / (32 x 220 us) = 142.0 frames/s, which is about 140. All rates
       here use 142.0.
   * - CIC droop at 0.5 MHz, 2 dB against 2.3 dB
     - 2.3 dB
     - (sin(0.2 pi) / (16 sin(0.0125 pi)))^4 is 2.308 dB. The model measures
       2.305 dB.
   * - Bridge stall, 50 ms of the tablet not reading against a limit counted
       from the last accepted byte
     - 50 ms from the stop
     - The limit is 50 ms less the fill time of the bridge buffer, 5,996,489
       cycles (see Bridge stall limit).
   * - 156 DSPs and 208 EBRs in the plan's table header against its column
       sums
     - 156 and 208 as the device's totals
     - 0 + 43 + 12 + 64 + 0 + 6 + 0 + 0 = 125 DSPs and
       8 + 0 + 8 + 64 + 0 + 20 + 4 + 8 = 112 EBRs.
   * - 114 multipliers in the requirements against 125 in the plan
     - 114 as the estimate, 156 as the limit
     - The band split needs ceil(128 / 3) = 43, not 44. The delay unit needs
       three a beam, 12, because 66 squared distances and 33 window products
       exceed the 96 slots of two. The channel units need two each, 64, for
       64 products a pixel in 48 cycles. The RTL so far uses 43 + 12 + 64 + 2
       = 121, since detection needs two of its six.
   * - 8 EBRs for LVDS receive against none in the receive unit
     - 112 as the estimate
     - ``cdc_fifo`` reads asynchronously, so its storage is distributed RAM
       (96 ``TRELLIS_DPR16X4``). With detection at 4 of its 20, the units
       written so far need 24 fewer EBRs than estimated.
   * - About 48,600 LUTs against the table
     - 48,600
     - 6,400 + 14,000 + 6,000 + 8,000 + 4,000 + 3,500 + 2,500 + 4,200 =
       48,600. The unit notes already reach about 47,700 LUT4 equivalents for
       the front end, band split, beamformer without its delay unit, and
       detection.

Safety interlock
----------------

Firing needs the fire permit, a level registered in ``clk_core`` that is high
only while imaging is enabled, all four converters are aligned and paired with
no fault bit set, and the bridge is not stalled. These clear it:

- a converter clock without activity for 1 us (:doc:`specification/receive`)
- converter D's PLL out of lock, which resets its word domain, so its crossing
  reports not ready and the converter is faulted
- a lost frame lock (wrong frame pattern, empty read or whole-sample slip)
- a bridge that accepts no byte for ``STALL_LIMIT`` core cycles

The permit crosses to ``clk_tx`` through a two-flop synchronizer. When it
falls the sequencer abandons a transmit one cycle later and never latches a
partly shifted mux pattern, a gate register forces the 64 pulser register
inputs low, and the I/O registers follow on the next edge. The driver enable
is the synchronized permit behind one more register, in its own I/O register. From the permit register's edge to
every pulser off takes at most seven ``clk_tx`` cycles (43.75 ns), up to three
for the synchronizer and one each for the gate in the edge relay, its copy for
the channel group, the register input and the I/O register.

A stopped oscillator also stops ``clk_tx`` and the PLL clocks that these paths
use, so the watchdog on the internal oscillator clears the pulser registers
asynchronously (:doc:`clock_reset`).

========================================  ===========================================  =================
Fault                                     Counted from                                 Pulsers off by
========================================  ===========================================  =================
converter clock stops                     the last word clock edge                     1.1 us
frame pattern wrong, empty read           the first wrong word or the empty read       0.1 us
whole-sample slip                         the move of the arrival                      0.48 us
converter D bit clock stops               the last bit clock edge                      1.1 us
bridge stall                              the last byte the bridge accepted            49.971 ms + 0.13 us
``clk_ref``, ``clk_core`` or ``clk_tx``   the last edge of the stopped clock           2.9 us
system PLL out of lock                    the fall of LOCK                             1.9 us
========================================  ===========================================  =================

Each converter bound is the detection time of the receive note plus one core
cycle for the permit and 43.75 ns in ``clk_tx``. Converter D's PLL may keep
running for a while after its bit clock stops and hold the activity toggle
alive. Its frame words then go wrong at once and fault the converter, and the
loss of LOCK restarts the word domain. If the PLL output stops instead, the
activity watch applies. The last two rows are the watchdog bounds of
:doc:`clock_reset`. Every bound is far inside one transmit period.

Imaging resumes by these rules:

- A converter fault ends the open line, which the beamformer still finishes
  marked invalid, and closes the frame as incomplete. The line controller then
  asks for one realignment. Once the converters are paired again the permit
  returns and the next command opens a new frame with transmit 0.
- A stall closes the open line and the frame the same way, without a
  realignment. The permit returns with the first byte the bridge accepts, and
  the next command opens a new frame.
- A watchdog trip resets the register file together with every domain on the
  system PLL and the converter clocks, so imaging stays off until the tablet
  enables it again. ``clk_hram`` and ``clk_usb`` are not reset by a trip.
- The USB domain is reset only at power-on. Neither a converter fault, a stall
  nor a watchdog trip resets it, so the tablet keeps its link and register
  access throughout.

Bridge stall limit
~~~~~~~~~~~~~~~~~~

The requirement counts 50 ms from the moment the tablet stops reading. The
interlock counts from the last byte the bridge accepted, because that is what
it can see. After the stop the bridge keeps accepting bytes until its own
buffer is full, so firing stops at the stop plus the fill time of that buffer
plus the limit. We keep the limit at 50 ms less 1 KiB at the sustained rate::

    STALL_LIMIT = (50 ms - B / R) x 120 MHz

with a transmit buffer of ``B = 1 KiB`` in the bridge and a sustained rate of
``R = 35 MB/s`` (both assumed figures, interface note, *Timing budget*).
``B / R`` is 29.26 us, or 3,510.9 core cycles, and the limit is
6,000,000 - 3,510.9 = 5,996,489 cycles rounded down, the reset value of the
``STALL_LIMIT`` register. After the limit the stall flag and the permit take
two more core cycles, the progress toggle two ``clk_usb`` cycles and its
synchronizer and reload four core cycles, and the ``clk_tx`` path 43.75 ns, so
the pulsers are off 49,970.87 us after the last accepted byte. The requirement
is therefore met when the buffer is full within one transmit period ``P`` plus
50,000 - 49,970.87 = 29.13 us of the stop.

The buffer fills only as fast as we offer bytes. The stream offers each
transmit's four line records together, one period after the previous
transmit's, and a record of ``8 + N_PIXELS`` bytes, so four records reach
1 KiB only for ``N_PIXELS`` of 248 or more. Shorter lines are made up with fill,
which is idle records owed by the record sender (interface note, *Records*):
every line record shorter than 256 bytes is followed by idle records that bring
it to 256 bytes or more. Each transmit then offers at least 1,024 bytes
whatever the line length.

The first transmit whose records begin after the stop begins within ``P`` of
it. From there the bytes go out back to back:

=====================================================  =====================  ====================
Term                                                   Cycles of ``clk_usb``  Time
=====================================================  =====================  ====================
first byte from the record source to the bridge pins   10                     0.17 us
1,024 bytes in records of 8 bytes or more, each        1,408                  23.47 us
record costing at most 3 cycles beside its bytes
(one sender cycle between records and two when the
port's queue runs empty and the write restarts)
fill time after the first record begins                1,418                  23.63 us
=====================================================  =====================  ====================

The buffer is then full within ``P + 23.63 us`` of the stop and firing stops
within ``P + 49,994.51 us``, 5.49 us inside the requirement. This holds for
every ``N_PIXELS`` from 1 to 512, every ``PRI`` and every ``N_TRANSMITS``,
because ``P`` is the actual spacing of the transmit commands. Every command
yields its four line records, a refused one as invalid lines, and a late line
only lengthens ``P``. At the shortest line (``N_PIXELS`` = 1) a
transmit offers four records of 9 bytes and 124 idle records, 1,028 bytes, and
at 248 pixels and above four line records and no fill.

The bound takes these conditions:

- Once a record source has offered the first byte of a record, it offers the
  rest at no less than 60 MB/s, and the four records of a transmit follow each
  other with no more than the fill between them. The detection reader sends
  one byte per ``clk_core`` cycle with five cycles between records. The cine
  stream reader, which will replace it, must keep the same pace.
- The tablet sends no commands while it does not read. A command read
  interrupts a write, and its reply is not part of the 1,024 bytes.
- If imaging is off at the stop, the same bound holds from the first transmit
  after the stop instead, because until then the bridge is offered only an idle
  record every 1 ms.

A transmit period shorter than about 29 us offers fill faster than the 35 MB/s
the tablet is assumed to sustain. The bridge then holds back, fill never
delays an image line by more than one idle record, and the owed fill stops
growing at 1,024 bytes.

Resets
------

Every domain has its own reset, asserted asynchronously and released on its own
clock. A crossing resets as a unit, and neither side accepts a transfer until
both have seen the release (:doc:`clock_reset`).

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Reset
     - Asserted by
     - A reset of this domain alone
   * - ``rst_watchdog``
     - power-on counter only
     - Never alone. It holds every other domain.
   * - ``rst_core``
     - watchdog trip, power-on
     - Never alone, since a trip also resets ``clk_tx``, the word domains and
       core processing. It clears the register file, the interlock and the
       core side of every crossing, so imaging is disabled afterwards.
   * - ``rst_core_processing``
     - register bit, and with ``rst_core``
     - Band split, beamformer, detection, line control and the core side of
       the transmit link restart from zero. The line in progress is dropped,
       the open record is cut and frame numbers restart at 0. A transmit in
       progress stops with every pulser off, because the transmit side sees
       its link in reset. The register file, the interlock and the bridge keep
       running.
   * - ``rst_tx``
     - register bit, watchdog trip, power-on
     - Every pulser and the driver enable go low at once and the HV mux is
       cleared. The transmit link restarts on both sides, the open line is
       cancelled and the frame closes incomplete. Imaging resumes at the next
       frame start after the release.
   * - ``rst_hram`` and its phases
     - register bit, memory PLL out of lock, power-on
     - The cine writer and readers stop, CK stops and CS# stays high. Lines are
       dropped and counted, and the bridge sends no stream data. The bridge and
       the register bus keep running.
   * - ``rst_usb``
     - power-on only
     - Never alone. The bridge pins idle with RD#, WR# and OE# high and the bus
       released.
   * - ``rst_word[c]``
     - register bit, watchdog trip, power-on, edge clock start, converter D
       PLL lock
     - Converter ``c`` is faulted, which clears the permit. Imaging resumes at
       the next frame start after it is realigned and paired.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Port
     - Logic behind it
     - While that logic is in reset
   * - Register bus (``clk_usb`` to ``clk_core``)
     - register file
     - A request that meets the crossing in reset, or is cut by a reset, is
       answered with the in-reset status (3) and zero data. A write cut this
       way may or may not have been done.
   * - Table writes
     - beamformer tables (0 to 10), transmit tables (9, 11, 12)
     - Answered with the in-reset status while core processing or the transmit
       link is in reset.
   * - Transmit command (``clk_core`` to ``clk_tx``)
     - transmit sequencer
     - Answered refused. The line controller cancels the line and counts it as
       a refused transmit.
   * - Converter FIFO (``clk_word[c]`` to ``clk_core``)
     - word domain
     - Reports not ready and offers no entry, and the converter is faulted.
   * - Cine FIFO (``clk_core`` to ``clk_hram``)
     - cine writer
     - Refuses lines, which are dropped and counted.
   * - Line records to the bridge
     - detection
     - The crossing reports not ready. The bridge pads the open record to its
       declared length and follows it with a status record.

A port on a divided clock gets that clock or its phase at the boundary:

- ``clk_word[c]`` of converters A to C comes from CLKDIVF on the edge clock.
  Every IDDRX2F gets both ``eclk[c]`` (ECLK) and ``clk_word[c]`` (SCLK), and
  ``adc_frontend`` gets both sets as ports. The divider leaves reset while the
  edge clock is stopped, so the word clock starts in a fixed phase to it.
- Converter D's PLL makes ``eclk[3]``, ``eclk[4]`` and ``clk_word[3]`` from one
  VCO, and its IDDRX2F get them the same way.
- The HyperRAM controller gets ``clk_hram``, ``clk_hram_90`` for the CK and CK#
  ODDRX1F, and ``clk_hram_capture`` for the read capture registers, each with
  its own reset. Captured data moves to ``clk_hram`` by a fixed phase step.
- The converter serial clock is a data output made in ``clk_core`` (16 core
  cycles a bit), so its timing is counted in core cycles.

IR drop does not apply to this image. It is an FPGA image on a vendor device,
and no power grid is designed here.

Cine ring
---------

The cine ring keeps the last 128 frames in the HyperRAM and is the stream's
elastic buffer (:doc:`specification/cine`). A writer, a stream reader and a
playback reader share the memory through one arbiter on ``clk_hram``. Their
ordering rules are a main job of the unit, so they were model-checked in Murphi
before the RTL was written.

A slot of 196 KiB holds a frame header, 128 line records of at most 520 bytes
and room for the per-frame data of the element-health snapshot. The 129 slots
(24.7 MiB of the 32 MiB part) are one more than the 128 frames promised,
because the slot being written never holds a complete frame. A line record is
one burst of at most 260 words, which keeps CS# low for at most 2.75 us with
double latency, inside the 4 us limit (assumed part figure, :doc:`specification/hyperram`).

- Every frame is written once, line by line, into the next slot.
- The writer skips a slot that a reader holds.
- A frame cut short by a stop is marked incomplete in its header.
- The stream reader sends each transmit's lines as soon as they are committed.
  A reader that falls behind skips forward and counts the lines it dropped.
- Playback reads any complete stored frame, while imaging runs or is stopped.

The bandwidth budget of the cine note puts the image writes, the stream and a
playback at the bridge's rate at 24.6 percent of the HyperRAM's 200 MB/s, with
command, latency and recovery cycles counted.

Element-health snapshot
~~~~~~~~~~~~~~~~~~~~~~~

A later addition sends one channel's baseband IQ per transmit, the channels in
turn, through the cine path. It carries both bands at 16 bits, 520 samples x 2
bands x 2 components x 2 bytes = 4,160 bytes a transmit and 133,120 bytes a
frame at 16 cm, 18.9 MB/s. The stream then rises to 28.2 MB/s of payload
against the assumed 35 MB/s of the bridge, which leaves 6.8 MB/s, and the
HyperRAM carries 56 MB/s in all, 28 percent of its peak.

External interfaces
-------------------

Each interface has a budget in which the figures we assume are marked. Pin
names and the bridge's signal timing are in :doc:`interface`. The budgets with
the routed figures and the margin of each are in :doc:`specification/timing`,
which takes precedence where the two differ.

Converter LVDS inputs
~~~~~~~~~~~~~~~~~~~~~

Each lane runs at 480 Mb/s with a bit clock (DCO) of 240 MHz, centred in the
data eye (assumed converter figure). The IDDRX2F of converters A to C is
clocked from the PCLK pin through ECLKSYNCB, the centred generic DDRX2 receive
case of the device.

=====================================================  ==========
Item                                                   ps
=====================================================  ==========
unit interval                                          2,083
half unit interval each side of the clock edge         1,042
IDDRX2F setup or hold, centred interface (device)      320
left each side for converter skew, board and jitter    722
=====================================================  ==========

The device figure is the one given for ``GDDRX2_RX.ECLK.Centered`` in *ECP5
and ECP5-5G High-Speed I/O Interface*, section Receive Centered Interface.
Converter D's edge clock comes from its PLL, whose phase at the IDDRX2F is not
that case, so its budget is open until the PLL phase is trimmed against the
routed delays. Across converters the frame clocks must meet the pairing bound
of :doc:`specification/receive`.

HyperRAM
~~~~~~~~

DQ and RWDS are driven from ODDRX1F on ``clk_hram`` and CK from ODDRX1F on
``clk_hram_90``, so each CK edge falls 2.5 ns after the data changes, in the
middle of the 5 ns byte. Bank 8 has no differential output, so CK and CK# are
two ODDRX1F with complementary data on the R1/T1 pair. Both registers see the
same ``clk_hram_90`` arrival in the routed skeleton, so their skew is that of
the two output buffers and the board.

=====================================================  ==========
Write item                                             ns
=====================================================  ==========
data before and after each CK edge                     2.5
output skew among the bank 8 pins (assumed)            0.3
CK and CK# skew, buffers and board (assumed)           0.2
left for the part's setup or hold                      2.0
=====================================================  ==========

For reads the part drives DQ and RWDS edge-aligned a clock-to-data delay after
each CK edge. We capture on ``clk_hram_capture`` at ``CAPTURE_PHASE`` (steps of
7.5 degrees, 208 ps) and then move the data to ``clk_hram``. The capture window
is 5 ns less the spread of the part's clock-to-data delay, the round trip
through pins and board, and the capture register's setup and hold.
``CAPTURE_PHASE`` is placed in the middle of what is left. The part is not
chosen yet, so this budget is open. If the part's delay spread leaves no window
at 100 MHz, capture has to follow RWDS instead.

USB bridge
~~~~~~~~~~

The bridge runs the FT245 synchronous protocol on its own 60 MHz clock, a
period of 16.67 ns. Every bridge output must reach our input registers, and
every output of ours the bridge, within one period less the bridge's
clock-to-output or setup time (assumed bridge figures, in :doc:`interface`), the
board delay and our own pad delays. ``TXE#`` is used straight from the pin in
the same cycle to select the next byte, so its path through the fabric is the
tightest of the port. The sustained rate to the tablet is an assumed 35 MB/s
against the 9.45 MB/s stream of today.

Pulser outputs
~~~~~~~~~~~~~~

The 64 pulser outputs must stay within 1 ns of each other in routed delay. All
of them sit in I/O registers on ``clk_tx`` with one I/O standard, drive and
slew rate, so their data paths are alike and only the clock and the output
differ. nextpnr reports the ``clk_tx`` arrival at each I/O register from its
branch wire, and ``flow/clock_arrival.py`` collects the spread. nextpnr does
not model the clock network above the branch wires (the spines to the top and
left edges), the clock-to-output difference between the SIOLOGIC cells of bank
1 and the IOLOGIC cells of bank 7, the package, or the board traces. Those
terms take the rest of the 1 ns, from the device's primary clock skew and the
board's trace matching (assumed figures).

Verification
------------

Every number above that a test needs appears once in this note or in the unit
note it belongs to. The tests live here:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Tests
     - Run by
     - What they check
   * - ``tests/model``
     - ``make model-test``
     - The bit-exact model against the double-precision reference, the lateral
       widths and the band split response.
   * - ``tests/unit``
     - ``make unit-test``
     - Each unit's RTL against vectors from the model, bit for bit, and the
       unit's reset behaviour.
   * - ``tests/top``
     - ``make top-test``, ``make full-frame``
     - The whole image against the model with converter, bridge and primitive
       models: drifting converter phases, a late converter D bank, converter
       and oscillator loss, slips, bridge stalls, each reset alone in
       mid-traffic with an access in the first cycle after it, and a reset of
       the record source in mid-record. The stall at its reset limit and
       full-length frames run outside CI.
   * - ``tests/pins``
     - ``make pins``
     - The pin rules of :doc:`pin_plan` on the constraints and on edited copies.
   * - ``scripts/faults.py``, ``faults/table.csv``
     - ``make faults``
     - Planted faults from the committed table, at least three live rows and
       one of them in the constraints, each caught by its check.
   * - ``model/murphi``
     - ``make model``, outside CI
     - The ordering rules of the cine ring, before its RTL.
