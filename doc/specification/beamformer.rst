Beamformer
==========

The beamformer turns the baseband stream of the band split into one complex sum
per beam, band and pixel. It contains the pixel scheduler, the delay unit, six
distribution copies, 32 channel units, 16 phasor tables and two adder trees,
all on ``clk_core``. Each channel unit holds both band buffers of its channel
and two multipliers, and every pair of units shares one phasor table. The units
run in lockstep. The trees add the 32 results of one beam per cycle. The
arithmetic is that of *Datapath arithmetic*, sections *Channel buffers*, *Phase
rotation and interpolation* and *Adder trees*. The ports are those of *Unit
boundaries*, section *Beamformer*.

A pixel goes through four steps:

1. The delay unit computes the pixel ahead of time into a slot of its emission
   buffers, with ``need_index`` and ``least_index`` of the pixel.
2. Once the slot is complete, the buffers hold index ``need_index`` of the line
   and the previous emission is at least 48 cycles old, the scheduler asserts
   ``emit``.
3. The delay unit puts the pixel on the delay bus, beam ``b`` of channel ``k``
   ``8b + k`` cycles after the first entry. The bus reaches the channel units
   through the distribution copies. Each unit latches its own entry of each
   beam and processes the four beams at fixed cycles of the emission.
4. The trees sum each beam and the scheduler attaches the pixel, beam,
   transmit and invalid tags.

No channel unit ever waits for samples, because a pixel is emitted only when
its samples are in the buffers. The delay unit may compute up to three pixels
ahead while an emitted pixel is processed or a later one waits for data.

Channel buffers
---------------

Each band of a channel has one DP16KD in 512 x 36 mode with one write port and
one read port. An entry is ``I`` sign-extended to 18 bits in ``[35:18]`` and
``Q`` in ``[17:0]``. All 64 buffers are written in the same cycle from the held
``bb_fund`` and ``bb_harm`` words, four cycles after ``bb_valid``. The scheduler
keeps the single write address for all of them, ``(bb_index - line_base) mod
512``, so index ``k`` of a line is at address ``k mod 512``. The base is taken
at ``line_start``, and a ``bb_valid`` in the same cycle as ``line_start``
already uses the new base. ``bb_index`` and ``line_base`` arrive late in the
cycle, so the write side runs two cycles behind them. The sample is registered
first, its offset is formed in the next cycle against the held base, which by
then holds the new base if the line started with the sample, and the order
check below follows a cycle later. ``written`` and the late start are delayed
to match, so every sample is treated as it would be in its own cycle.

Alongside the address the scheduler keeps ``written``, the number of outputs of
the current line in the buffers. It restarts at zero on ``line_start`` and
becomes ``k + 1`` one edge before the distribution copies write index ``k``,
saturating at 4095. A pixel may read index ``N`` only while ``N < written`` and
``N`` has not been overwritten by index ``N + 512``. The first read of a pixel
comes 39 cycles after ``emit``, long after the write that ``written`` already
counts.

Only the next index of the line is written (``k = written``), or index 1 when
index 0 passed before ``line_start``. Any other sample is dropped and sets
fault bit 3, because taking it would move ``written`` past samples that never
arrived. The band split produces consecutive indices, so this only catches a
sample held across a reset of the core. On a late line (fault bit 1) every
sample is taken, as before, and the line is marked invalid.

The reads of one pixel end 68 cycles after ``emit``, so at most two writes land
between the emission and its last read. A write goes to an address that the
pixel does not read unless the overwrite check below fails. The buffers are
therefore marked ``no_rw_check`` so that synthesis adds no collision logic.

Depth margin
~~~~~~~~~~~~

The buffer holds 512 samples, 204.8 us at 2.5 MSa/s. A line at 16 cm needs
about 520 samples, so the addresses wrap within a line. Only the samples that
the pixel in progress reads must be present, which are indices
``least_index`` to ``need_index``.

A pixel is emitted at a count ``written = need_index + 1 + lag``, where ``lag``
is the number of samples the scheduler trails the data. The two writes that can
arrive during its reads overwrite indices ``written - 512`` and ``written -
511`` at most. When the write of index ``written - 1`` is still in the copies
at the emission, the two writes overwrite ``written - 513`` and ``written -
512`` instead. In either case ``least_index`` survives when::

    lag + (need_index - least_index) <= 509

The spread ``need_index - least_index`` is bounded by geometry. Within one
beam the transmit path is shared by all channels and two receive paths differ
by at most the distance between their elements. Between the four beams of a
transmit the pixel positions differ by at most the separation ``B`` of the
outer beams, which counts twice (transmit and receive). With an active
aperture chord ``A``, and one sample for the second read and one for
rounding::

    need_index - least_index <= (A + 2B) / lambda0 + 2

The lag stays small. While the scheduler waits for data a pixel is emitted at
``lag = 0``. While data is ahead it emits one pixel every 48 cycles, which is
one baseband period, and the pixel spacing of at least one sample of two-way
path makes ``least_index`` grow by about one sample per pixel, so the lag does
not accumulate. The buffer therefore holds every pixel for which ``A + 2B`` is
below about 505 wavelengths (311 mm). The check in the scheduler can only fire
on element or line tables that spread one pixel's delays that far.

Delay bus
---------

The bus carries, for each beam, the fields of *Unit boundaries*, section *Delay
bus*, with its own ``valid`` and ``channel``. The delay unit reads the four
beams from separate emission buffers, beam ``b`` starting ``8b`` cycles after
beam 0, so beam ``b`` of channel ``k`` is on the bus ``3 + 8b + k`` cycles
after ``emit``. Emission cycles below are counted at the channel units from
four cycles after ``emit``, and the two register stages of the distribution
tree bring that entry to its unit in emission cycle ``8b + k + 1``. An
emission lasts 56 cycles and emissions start
at least 48 cycles apart, so the last beams of one pixel share the bus with the
first beams of the next. That is why each beam has its own ``valid`` and
``channel`` rather than one count for the whole bus.

The bus carries the phase and not the phasor. The harmonic phase is
``(2 phi_f) mod 256``, which is the low seven bits of ``phi_f`` shifted by one,
because ``2D mod 256 = 2 (D mod 256) mod 256``. A bus entry is 57 bits per
beam, against 121 bits with both phasors.

Distribution copies
-------------------

The delay bus and the buffer write port (``write_enable`` and
``write_address``) reach the channel units through six copies, one for each
tier and half of the die. Channel ``c`` is in tier ``c mod 3``, and the left
half holds channels 0 to 17 (triples 0 to 5) and the right half channels 18 to
31 (triples 6 to 10). Copy ``2 x tier + half`` feeds the units of its tier and
half, with half 0 on the left:

====  =====  =============================
Copy  Tier   Channels
====  =====  =============================
0     0      0, 3, 6, 9, 12, 15
1     0      18, 21, 24, 27, 30
2     1      1, 4, 7, 10, 13, 16
3     1      19, 22, 25, 28, 31
4     2      2, 5, 8, 11, 14, 17
5     2      20, 23, 26, 29
====  =====  =============================

Each copy takes the delay bus through a trunk register of its own, so the bus
passes two register stages (delay unit, trunk, copy, unit). Within one copy at
most one beam loads in a cycle, so the trunk selects the 57-bit entry of the
loading beam (``index``, ``frac``, ``phase``, ``weight_f`` and ``weight_h``)
before its register, and the trunk and the copy each carry one entry instead of
the 228 bits of all four beams. The beamformer repeats the entry in all four
slots of the unit's bus ports. The write port (10 bits) passes the copy alone.
For each unit it feeds, the tree also holds the unit's ``bus_load[3:0]`` in the
trunk and again in the copy, and its ``bus_begin`` in the copy. ``valid`` and
``channel`` of the bus are not copied. ``write_enable`` and the load and begin
bits are cleared by the copy's leaf of the reset tree (``rst_copy``), and the
other bits are not reset. The trunks and copies are placed by name
(``distribution[k]``) between the centre of the die and their units, so each
route from the delay unit and the scheduler to the units is cut, and each copy
drives only the five or six units of its own tier and half.

The delay unit forms the load bits in registers aligned with the bus. Beam
``b`` selects channel ``c`` when ``valid[b]`` is high and its ``channel``
equals ``c``. The channel of each beam is decoded a stage earlier into a
one-hot group (bits 4 and 3, with ``valid``) and a one-hot member (bits 2 to
0), so each load bit is a gate of two registers. The load bits reach the unit
in the same cycle as the entry. The trunk selects its entry by a two-bit
register of the loading beam, which is set a cycle ahead from ``valid`` and
``channel`` of the bus. Beam ``b`` loads in the next cycle when it carries the
channel just before one of the copy's own. Copy 0 also holds channel 0, which
beam ``b + 1`` carries in the cycle after beam ``b`` carries channel 7. Beam 0
is the select when no other beam loads, so its start is not needed. The route
from the delay unit to the trunk therefore ends in a 4:1 select of registers,
where it used to pass the OR of the copy's load bits and their encoding as
well. The begin bit is taken one cycle early, when beam 0 carries channel 30,
and passes the trunk and the copy, so it reaches the units in cycle 31, one
cycle ahead of the entry of beam 0 for channel 31. The units used to decode
``valid`` and ``channel`` themselves, and synthesis shared these identical
terms between units. In the first routed image (``runs/full-pnr``) a single
``begin_pixel`` LUT drove units on both sides of the die, with 12.7 ns of
routing on seed 1, and a shared term of the load decodes did the same on
seed 2. Behind a copy each unit has only its own flip-flops on these nets.

Every unit sees the bus two cycles and its buffer writes one cycle later than
the delay unit and the scheduler issue them. The tree delays all units alike,
so the units stay in lockstep. ``bb_fund`` and ``bb_harm`` do not pass through
the copies. They hold from ``bb_valid`` until the next ``bb_valid``, at least
48 cycles later, so they are still valid for the write four cycles after
``bb_valid``.

The six copies have the same inputs, and synthesis merges such registers into
one. Each trunk's and copy's ``always_ff`` blocks therefore carry the ``keep``
attribute, because on the signal declaration it does not stop the merge. The
same holds for the begin bits, which are equal in all 32 units. The load and
begin bits also carry ``keep`` on their declaration. Without it synthesis drops
the name of their nets, the begin flip-flops are named after a channel unit,
and the floorplan, which finds the copies by name, misses them. For the same
reason the unit's ``running`` and ``step`` registers carry ``keep``. Their
names are otherwise lost and taken from a neighbouring net, which was the begin
bit of the copy for unit 2.

Channel unit
------------

========================  ====  ==========  =================================================
Port                      Dir   Width       Meaning
========================  ====  ==========  =================================================
``write_enable``          in    1           write both buffers
``write_address``         in    9
``write_fund``            in    34          ``{I[16:0], Q[16:0]}``
``write_harm``            in    34
``bus_load``              in    4           beam ``b`` carries this channel, one per beam
``bus_begin``             in    1           start the pixel (cycle 31)
``bus_index``             in    4 x 9       ``n``
``bus_frac``              in    4 x 8       ``f``
``bus_phase``             in    4 x 8       ``phi_f``
``bus_weight_f``          in    4 x 16      ``w_f``
``bus_weight_h``          in    4 x 16      ``w_h``
``table_address``         out   8           phasor table address
``table_cosine``          in    18          ``COS256`` of the address, one cycle later
``out_valid``             out   1           one beam, both bands
``out_fund_i/q``          out   18 each     ``oI``, ``oQ`` of the fundamental
``out_harm_i/q``          out   18 each     ``oI``, ``oQ`` of the harmonic
========================  ====  ==========  =================================================

The unit holds one latch entry per beam (228 bits in all) and writes beam
``b`` when ``bus_load[b]`` is high. Processing starts on ``bus_begin`` in cycle
31, one cycle before beam 0 of channel 31 reaches its unit, so all 32 units run
the same schedule in the same cycles. The ``CHANNEL`` parameter names the unit
in the simulation checks. With ``SLICED`` set, as in the beamformer, every slot
of the bus ports carries the loading beam's entry. The unit testbench leaves it
clear and drives each beam in its own slot.

The latches are distributed RAM (``TRELLIS_DPR16X4``) with one synchronous
write port and one asynchronous read port. ``index``, ``phase`` and the job
fields (``frac``, ``weight_f`` and ``weight_h``) are read for different beams,
and each field is a memory of its own. At most one load bit is high in a cycle,
because the beams of one emission reach channel ``k`` eight cycles apart and
the next emission starts at least 48 cycles later. The loading beam is
therefore the write address, and without ``SLICED`` it also selects its slice
of the bus as the write data. A read in the cycle of a write to the same entry
returns the old entry, as a register would.

Schedule
~~~~~~~~

Cycles below are emission cycles. Each beam has a fundamental job starting in
cycle ``J = 40 + 8b`` and a harmonic job starting in ``J + 4``. A job uses each
multiplier for four cycles. Multiplier 0 forms ``(b1 - b0).Q x f``, ``w x
cos``, ``(b1 - b0).I x f`` and ``w x sin``, in this order, and multiplier 1
forms ``Qi x pc``, ``Ii x ps``, ``Qi x ps`` and ``Ii x pc`` of the same job
four cycles later. Both are ``dsp_mult`` instances, whose product is available
two cycles after the operands are presented. Registers in the last column load
at the end of the cycle. For the harmonic job, add 4 to every cycle.

=====  =====================  =====================  =====================  ====================================================
Cycle  Latch read             Multiplier 0 operands  Multiplier 1 operands  Loaded
=====  =====================  =====================  =====================  ====================================================
J - 6  ``n``                                                                read address ``n``
J - 5                                                                       read address ``n + 1``
J - 4                                                                       ``b0`` = buffer word ``n``
J - 3                                                                       ``b1``
J - 2  ``phi``                                                              difference ``(b1 - b0).Q``, table address (cos)
J - 1  ``f``, ``w``                                                         ``A = (b1 - b0).Q``, fraction ``f``, weight ``w``
J      ``phi``                ``A x f``                                     ``A = w``, difference ``(b1 - b0).I``,
                                                                            table address (sin), table word
J + 1  ``f``, ``w``           ``w x cos``                                   ``A = (b1 - b0).I``, fraction, weight, low ``b0.Q``
J + 2                         ``A x f``                                     ``Qi``, ``A = w``, table word
J + 3                         ``w x sin``                                   ``pc``, low ``b0.I``
J + 4                                                ``Qi x pc``            ``Ii``
J + 5                                                ``Ii x ps``            ``ps``
J + 6                                                ``Qi x ps``            previous = ``Qi pc``
J + 7                                                ``Ii x pc``            ``oQ`` = previous + ``Ii ps``
J + 8                                                                       previous = NOT ``Qi ps``
J + 9                                                                       ``oI`` = ``Ii pc`` + previous + 1
=====  =====================  =====================  =====================  ====================================================

``A`` is the multiplier 0 operand register. Each band has its own pair of
sample registers ``b0`` and ``b1``, loaded straight from its buffer, because
the block RAM's clock-to-output (4.26 ns) leaves no room for a multiplexer
before a register at 160 MHz. The registers keep 17 bits of ``I`` and of
``Q`` and drop the sign copies in bits 35 and 17. One read address serves both
buffers, so the harmonic buffer is read four cycles after the fundamental one.
Its pair is loaded at ``J`` and ``J + 1`` and last read at ``J + 7``, and the
fundamental pair is last read at ``J + 3`` and reloaded at ``J + 4``.

One multiplexer picks the half of ``b0`` for the differences and for the
interpolation adder. The selected half (low) and the difference ``b1 -
b0`` are registered in every cycle, a cycle ahead of their use, so the band and
half selectors and the subtraction stay off the multiplier operand paths.
``Ii`` and ``Qi`` lie between ``b0`` and ``b1`` and are kept in 17 bits. The
fraction and the weight are likewise read from the latches a cycle early into
registers of their own, and the fraction register holds zero in the cycles in
which the table word is the multiplier 0 operand. The table word register is
cleared in the cycles in which ``f`` is the operand, so that the two meet in
an OR gate. Every select and load enable of the unit is a register decoded
from the next step, so the step counter drives only these registers.

Multiplier 1 takes the two terms of each output in adjacent cycles, so one
34-bit register and one adder form both outputs. The register loads every
cycle. It holds ``Qi pc`` for ``oQ`` and the inverted ``Qi ps`` for ``oI``,
whose adder adds a carry of 1 to complete the negation. Only bits 33 to 16 of
the 37-bit results are kept, so the 34 low bits are exact. This order needs
``ps`` in cycle ``J + 5``, the cycle in which it leaves multiplier 0, so
multiplier 1 takes it there from the product and in cycle ``J + 6`` from its
register.

The outputs of beam ``b`` are all valid in cycle ``54 + 8b``, in which
``out_valid`` is high. They load in cycles ``J + 7`` to ``J + 13``, after the
previous beam's ``out_valid`` in ``J + 6``. Each multiplier issues one product
per cycle, 32 per pixel, multiplier 0 from cycle 40 to 71 and multiplier 1
from 44 to 75.

Latch lifetime
~~~~~~~~~~~~~~

Unit ``k`` loads beam ``b`` at the end of cycle ``8b + k + 1``, behind the
distribution tree, so the latest load is at the end of cycle ``8b + 32``. The
next emission starts at least 48 cycles later, so the next load of beam ``b``
is at the end of cycle ``49 + 8b + k`` or later. In every unit the latch of
beam ``b`` therefore holds the entry of the current pixel from cycle
``8b + 33`` to cycle ``8b + 49``. The unit reads it from ``J - 6 = 34 + 8b``
(the buffer address of the fundamental job) to ``J + 5 = 45 + 8b`` (the last
weight of the harmonic job). With the job start ``P = 40`` the condition is
``P - 6 >= 33`` and ``P + 5 <= 49``, so ``P`` may lie in 39 to 44. We take 40,
which leaves one cycle at the start and four at the end.

An assertion in the channel unit counts the loads of each beam and the pixels
begun, and fails when a latch field is read while its beam has been loaded
more or fewer times than the pixel being processed. A second assertion fails
when two load bits are high in one cycle. With the previous schedule, whose
margins were three cycles at the start and two at the end, the first assertion
failed with processing begun four cycles early in unit 31 (index of beam 0
read before its load) and with processing begun three cycles late in unit 0
(weight of beam 0 read after the next load). These runs have not been
repeated with the present schedule.

Phasor tables
~~~~~~~~~~~~~

``COS256`` is one 256 x 18 ROM in a DP16KD for each pair of units. The two
units of a pair sit in the same tier and in neighbouring column groups, so
table ``p`` below 15 serves channels ``c`` and ``c + 3`` with ``c = 6 (p div 3)
+ (p mod 3)``, that is 0 and 3, 1 and 4, 2 and 5, 6 and 9, up to 26 and 29.
Table 15 serves channels 30 and 31, which are in different tiers. Port A of
``phasor_table`` serves the lower channel and port B the higher one, and
synthesis may map either of them to either port of the DP16KD. ``SIN256[i] =
COS256[(i - 64) mod 256]`` holds for every entry, which
``scripts/generate_phasor_table.py`` checks when it writes
``rtl/beam/phasor_table.sv``. Each unit reads its port every second cycle: the
cosine and then the sine of the fundamental, then of the harmonic (``phi_h = 2
phi_f mod 256``). The sine address is the phase with 1 subtracted from its two
top bits.

Pixel scheduler
---------------

The scheduler accepts ``line_start`` only while ``line_busy`` is low. It then
latches ``line_base``, ``line_transmit`` and ``pixel_count`` (limited to 1 to
512), clears ``written``, and in the same cycle tells the delay unit to start
the line (``line_begin``), which also samples ``tlat``. It then emits pixels 0
to ``pixel_count - 1`` in order:

- The delay unit answers for the next pixel whether its slot is complete, with
  its ``need_index`` and ``least_index``, one cycle late.
- A pixel is emitted when its slot is complete, the previous emission began at
  least 48 cycles before, and ``written > need_index``. The result therefore
  does not depend on when the samples arrived. ``emit`` is a gate of five
  registers, and the data check is formed a cycle ahead from ``written`` as it
  will be after the edge. The check also needs ``emit_ready`` in the two cycles
  before, so a pixel that waits for its slot is emitted two cycles after
  ``emit_ready`` rises.
- At emission the pixel is checked for ``written > least_index + 510``. This
  flags a sample that may be overwritten before it is read (see Depth margin).
  The pixel is still produced.
- ``line_busy`` stays high from the cycle after ``line_start`` to the cycle of
  the last ``bf_valid`` of the line. Every pixel of an accepted line is
  produced.

``bf_invalid`` is sticky for the rest of the line. It is set for a pixel when
``line_invalid`` was high at any time from ``line_start`` to its emission, when
its least index was overwritten, or when ``line_start`` came late. Once set it
stays set for every later pixel of the line, so a consumer can drop the line
from its first invalid pixel onwards.

``line_start`` is late when a ``bb_valid`` of index ``line_base + 1`` or later
came before it, because that sample was written at an address of the previous
base. Index 0 of a line is never read (``N`` is at least 1, since ``D`` is not
negative and the filter lag adds 288), so ``line_start`` may share the cycle of
the ``bb_valid`` of index ``line_base`` or follow it.

The scheduler keeps four sticky fault flags, cleared only by reset. The
beamformer has no port for them, and assertions report the first three in
simulation.

===  ==========================================================
Bit  Fault
===  ==========================================================
0    a pixel emitted after its least index may be overwritten
1    ``line_start`` after index ``line_base + 1`` was written
2    ``line_start`` while ``line_busy`` (the start is ignored)
3    a sample out of order during a line, dropped
===  ==========================================================

Adder trees
-----------

Each band has one complex tree of 32 inputs. Each of its two real halves has
five registered levels of 16, 8, 4, 2 and 1 adders, 19 to 23 bits wide, so the
sums are exact and there is no rounding. Inputs are paired in channel order.
Every level is registered, so the first two can be placed next to the channel
units that feed them, which spread over the EBR and DSP rows. The tree takes
one beam per cycle with a latency of five cycles. The valid of channel unit 0
travels with the sums, because the units run in lockstep.

Line timing
-----------

From ``emit`` in cycle ``G``, beam ``b`` leaves on ``bf_valid`` in cycle ``G +
63 + 8b``. When a pixel waits for data, ``emit`` comes four cycles after the
``bb_valid`` of index ``need_index``, so its last beam leaves 91 cycles (0.758
us) after that ``bb_valid``.

The delay unit finishes a pixel 75 cycles after its job starts and starts a
job every 44 cycles at most, so from pixel 1 of a line the slots fill faster
than the scheduler empties them. Pixel 0 is ready 76 cycles after
``line_start``. At 16 cm a line needs about 520 samples (207.8 us of two-way
time and the filter lag). The last of them reaches the buffers about 208.5 us
after time zero of the line and the last beam leaves 0.758 us later, inside the
220 us transmit period. The 512 pixels take 204.8 us at 48 cycles each, less
than the 208 us over which their samples arrive, so the line is paced by the
data.

Verification
------------

The unit testbench (``tests/unit/beamformer``) compares every ``bf_*`` word
with the model. It covers a realistic line, a line whose pixels are all ready
at once (48 cycles per pixel from pixel 2 on), a 512-pixel line whose reads and
writes wrap the buffers, a one-pixel line, ``line_invalid`` at the start and
rising mid-line, lines starting with or just after their first sample, and a
reset mid-line with the next line in the first cycle after the release. The
last case sends one sample of the old stream after the release, which fault
bit 3 drops. We also ran the same testbench on lines of 300 and 299 pixels,
with one of them at 48 cycles per pixel and one following the previous line
with no gap. Every run matched the model.

Resources
---------

We synthesized the beamformer with the delay unit, with the settings that the
project flow had then (``read_slang -D ECP5_DSP`` and ``synth_ecp5 -nowidelut``;
it now uses wide LUTs and keeps inferred synchronous resets off the LSR
inputs), and
counted the cells of each block in the flattened netlist by their names and
source attributes. A CCU2C holds two LUT4. Per-unit figures are one
thirty-second of the 32 units. The table was taken before the latches moved
into distributed RAM (see below), and no DPR16X4 was used then. It also
predates the trunk stage of the distribution tree and the registers that the
scheduler, the delay unit and the channel unit took for timing closure
(sections Channel buffers, Distribution copies and Schedule). The beamformer
has not been synthesized again since, so every figure in this section is from
before them.

===============================  ======  =====  ======  ===  ===
Block                            LUT4    CCU2C  FF      EBR  DSP
===============================  ======  =====  ======  ===  ===
Channel unit                     412     44     609     2.5  2
Distribution copies (all six)    0       0      1,588   0    0
Adder trees (both bands)         5       1,272  2,469   0    0
Delay unit                       1,688   1,128  5,894   15   12
Beamformer                       15,280  3,886  29,573  95   76
===============================  ======  =====  ======  ===  ===

About 180 LUT4 of the scheduler and result tags and the 164 LUT4 of the load
and begin decode carry no block name and are counted only in the total. CCU2C
cells take the names of their outputs, so they are counted by source file. The
channel unit synthesized alone gives 413 LUT4, 44 CCU2C, 609 FF, no PFUMX, 2
DP16KD and 2 MULT18X18D. The scheduler's parallel offsets, which came after
this count and added 14 CCU2C, have since given way to its sample pipeline.

In that netlist each copy kept all of its flip-flops under its own name
(``distribution[k]``), 238 for the bus fields and the write port and five for
each of its units, so 258 to 268 per copy. The netlist held 32 begin and 128
load flip-flops, each in the copy of its unit, and no LUT4 behind the copies
was driven by the load or begin bits of more than one unit. By the RTL a copy
with its trunk now holds 127 flip-flops for the two entries, the write port, the
loading beam and the trunk's begin bit, and nine for each of its units (eight
load bits and the begin bit), so 163 to 181 per copy and 1,050 for all six.

Moving the load and begin decode from the units into the copies took the
beamformer from 15,365 LUT4 and 29,557 FF to 15,280 LUT4 and 29,573 FF. Each
copy lost the 24 flip-flops of ``valid`` and ``channel`` (144 in all) and
gained five per unit (160), and the channel unit alone went from 423 to 413
LUT4. The adder tree and delay unit rows are kept from the previous
synthesis, because their logic did not change. Counted by name they moved by
up to 67 LUT4 and 32 FF, since cells without a name of their own take one from
a neighbouring net.

Before that change, without the copies the same synthesis gave 15,269 LUT4,
3,886 CCU2C, 27,985 FF, 95 DP16KD and 76 MULT18X18D. The FF count rises by
exactly the 1,572 of the copies and the LUT4 count by 96.

The channel unit had 388 LUT4, 60 CCU2C and 689 FF before the schedule above.
Reordering multiplier 1 to pair the terms of each output, which removes a
34-bit register and an adder, and taking ``b0`` for the interpolation adder
from the sample registers gave 440 LUT4, 44 CCU2C and 619 FF. The inversion
of ``Qi ps`` and the three-way operand select of multiplier 1 account for most
of the added LUT4. Dropping the sign copies and the top bit of ``Ii`` and
``Qi``, and clearing the table word, then gave the figures above. The LUT
positions (LUT4 plus two per CCU2C) go from 508 to 511 and the FF count falls
by 80, 2,560 over the 32 units. The beamformer total moved by about 32 times
these changes.

Against the previous design (two latches of 121 bits per beam, all four beams
processed in one 40-cycle slot) the beamformer went from 25,805 LUT4, 5,429
CCU2C and 52,140 FF to 14,141 LUT4, 4,393 CCU2C and 30,535 FF, before the
channel unit changes above. The latches
then took 228 FF per unit (7,296 in all, from 30,976), and the operand selection
of the two multipliers shrinks because each job uses one beam and one band.
The EBR count rises by 21: 16 phasor tables and 5 more in the delay unit
(*Delay unit*, section *Tables and buffers*).

We then moved the latches from flip-flops into distributed RAM, because the
image is limited by its flip-flops and by routing congestion inside the units.
The channel unit synthesized alone with the flip-flop legalisation of the
project flow gives:

===============  =========  ===============
Cell             Registers  Distributed RAM
===============  =========  ===============
TRELLIS_FF       609        381
LUT4             451        479
PFUMX            82         128
CCU2C            44         44
TRELLIS_DPR16X4  0          15
DP16KD           2          2
MULT18X18D       2          2
===============  =========  ===============

The FF count falls by exactly the 228 latch bits, 7,296 over the 32 units.
The 4:1 read multiplexers are gone, but the write data passed a 4:1
multiplexer of the bus slices, so the LUT4 count rose by 28. In the beamformer
the trunk stage now makes that selection, once per copy. With
``synth_ecp5 -nowidelut`` the unit goes from 432 to 460 LUT4, with the same
FF, CCU2C and DPR16X4 counts. The beamformer has not been synthesized again
since the change.

Clock rate
~~~~~~~~~~

Out of context at a 160 MHz target (nextpnr-ecp5 0.11.1, speed grade 8, with
``--timing-allow-fail`` for exploration), after ``synth_ecp5 -nowidelut``:

========================  ======  ======  ======
Block                     Seed 1  Seed 2  Seed 3
========================  ======  ======  ======
Channel unit, static      171.6   192.3   189.4
Channel unit, heap        172.7   170.3   173.9
Delay unit, static        177.5   172.8   190.5
========================  ======  ======  ======

Figures are in MHz. In the channel unit the critical path on every run is a
buffer read, from the block RAM's output (4.26 ns clock-to-output) straight
into a sample register. The static seed 1 run placed a harmonic sample register
14 rows from its block RAM, with 1.73 ns of routing on that net. Before the
reordering of multiplier 1 the same runs gave 189.1, 191.0 and 188.8 MHz
(static) and 166.6, 166.6 and 172.9 MHz (heap), with the same critical path.
The product of multiplier 0 that now goes straight to multiplier 1 is not the
critical path on any run. An earlier version with one sample pair for both bands
put a band multiplexer on this path and reached 152 to 155 MHz with the heap
placer. Its static placer runs made no progress on block RAM overlap and were
stopped.

The whole beamformer (static placer, seed 1) placed with an estimated 96.5 MHz
before routing, with a spread of negative slack down to -4.1 ns at 160 MHz.
Its routed figure and critical path are not yet recorded here. In that run the
delay bus reached all 32 units from one set of registers. It now reaches them
through the distribution tree, which has not been through a routed run of the
beamformer alone.

Reset
-----

The unit takes three leaves of the processing reset tree, released in the same
cycle (clock and reset plan, section Reset trees): ``rst_core`` for the
scheduler, the delay unit and the adder trees, ``rst_copy[k]`` for copy ``k``
of the delay bus and ``rst_unit[c]`` for channel unit ``c``. Below, ``rst_core``
stands for all three. It clears the scheduler (no line, ``line_busy`` low, ``written``
zero, no pixel pending, its sample pipeline empty, fault flags clear), the
delay unit's slots, jobs and emission, the load, begin and write enable bits of
the distribution trunks and copies, the processing sequencers of the channel
units and the valid pipelines of the trees, so ``bf_valid`` is low throughout
reset and after it. Buffer contents, the multipliers' own registers and the
delay unit's datapath registers are not reset. The datapath registers of the
channel units are cleared by ``rst_unit[c]``, the unit's own leaf below the
stage of its band split group, only so that the unit's region holds one
control set (floorplan note, Flip-flop control sets); no result depends on it.
The latches are distributed RAM and are not reset. Until its first loads a
unit's latches keep their old contents (unknown in simulation). An idle unit
sits at step 46 and reloads ``table_address`` from ``phase[1]``, its weight
register and multiplier 0 operand from ``weight_h[0]`` and ``read_address``
from ``index[1]`` in every cycle, and the first jobs of a pixel read entries of
later beams before their loads, but all of these reach only registers whose
results are overwritten before the next ``out_valid``. No stale
sample is ever read, because a pixel reads only indices below ``written``,
which restarts with each line.

A reset during a line drops that line with no further ``bf_valid``.
``line_start`` is ignored while ``rst_core`` is high and accepted in the first
cycle after it. Samples that arrive during reset are not written, and a line
accepted after reset counts only the samples of that line written after its
``line_start``.
