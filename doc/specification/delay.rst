Delay unit
==========

The delay unit computes, for the four beams of a transmit, the read position,
the phase and the two apodization weights of every channel of a pixel, keeps
them in its emission buffers, and puts a pixel on the delay bus of *Unit
boundaries*, section *Delay bus*, when the scheduler asks for it. The
arithmetic is exactly that of *Datapath arithmetic*, section *Delay and
apodization*. The unit runs on ``clk_core`` with the asynchronous reset of the
core processing and holds the geometry tables 0 to 9 of *Unit boundaries*,
section *Tables*.

We split the work in two. A job computes the 33 distances (the transmit path
and 32 receive paths) and the 32 window coordinates of one pixel for all four
beams, adds ``TLAT``, forms the read position and the phase, looks up the
windows, and writes the 32 channel entries of each beam into one slot of the
emission buffers. The emission reads a slot back and drives the bus, each beam
eight cycles after the one before. Jobs run ahead of the emissions, pixel
``p`` into slot ``p mod 4``, from pixel 0 to ``pixel_count - 1`` of the line.

Ports
-----

===================  ====  ==========  ====================================================
Port                 Dir   Width       Meaning
===================  ====  ==========  ====================================================
``clk``              in    1           ``clk_core``
``rst``              in    1           asynchronous, active high, released synchronously
``table_we``         in    1           table write, taken in any cycle outside reset
``table_id``         in    4           0 to 9, other ids are ignored
``table_address``    in    12          entry address, addresses beyond a table are ignored
``table_data``       in    32          layout of *Unit boundaries*, section *Tables*
``line_begin``       in    1           start a line, clears every slot
``line_transmit``    in    5           ``t``, sampled with ``line_begin``
``line_total``       in    10          pixels of the line, 1 to 512, sampled with ``line_begin``
``tlat``             in    16          ``TLAT``, signed Q7.8, sampled with ``line_begin``
``emit_pixel``       in    9           next pixel to be emitted
``emit_ready``       out   1           ``emit_pixel`` is complete in its slot
``need_index``       out   11          of ``emit_pixel``: largest ``N`` over beams and channels, plus 1
``least_index``      out   11          of ``emit_pixel``: smallest ``N``
``emit``             in    1           emit ``emit_pixel``, only while ``emit_ready``
``bus_valid``        out   4           one per beam
``bus_channel``      out   4 x 5       ``k`` of each beam, beam 0 in the low bits
``bus_index``        out   4 x 9       ``n``
``bus_frac``         out   4 x 8       ``f``
``bus_phase``        out   4 x 8       ``phi_f``
``bus_weight_f``     out   4 x 16      ``w_f``
``bus_weight_h``     out   4 x 16      ``w_h``
===================  ====  ==========  ====================================================

``emit_ready``, ``need_index`` and ``least_index`` are registered answers for
the ``emit_pixel`` of the cycle before. Emissions must be at least 48 cycles
apart.

The pixel position is accumulated, ``X[p] = X[p-1] + SX`` from ``X[0] =
OX << 8``, and the jobs of a line run pixel 0 and then consecutive pixels, so
every job gets its own position.

Slots
-----

The emission buffers have four slots of 32 entries per beam. Each slot carries
a tag: the pixel and transmit of its job, and whether it is taken and
complete.

- A job for pixel ``p`` starts when the job sequencer is idle, ``p`` is below
  the line's pixel count, and slot ``p mod 4`` is not taken. The job takes the
  slot and writes its tag.
- The slot becomes complete three cycles after the job's last position is
  written, when the read index range of the pixel is known and stored with it.
- ``emit_ready`` is high when the slot of ``emit_pixel`` is complete and its
  tag names ``emit_pixel`` and the line's transmit.
- ``emit`` clears the slot's complete flag. The slot is given back in the cycle
  in which beam 3 reads its last entry, so a job never writes a slot that is
  still being read.
- ``line_begin`` and reset clear every slot. The jobs stop at the line's last
  pixel, so no slot is left holding a pixel that will not be emitted.

A job takes 75 cycles from its start to a complete slot, and jobs start at
least 44 cycles apart. Pixel ``p + 4`` can start its job once pixel ``p`` has
been read, 56 cycles after its ``emit``, and is complete 131 cycles after that
``emit``, well before the 192 cycles that four emissions take at the finest
spacing. Two slots would not keep up: the job of pixel ``p + 2`` would only
finish 131 cycles after the ``emit`` of pixel ``p``, against 96.

Emission handshake
------------------

``emit`` has no ready of its own and is never refused. The unit takes it as a
command, and in simulation it asserts that the slot of ``emit_pixel`` is
complete, that ``emit_ready`` is high and that beam 0 is not reading. The
assertion sits in the unit, outside synthesis, so every testbench that builds
the unit (the unit, beamformer and top-level testbenches) checks it on every
``emit``. It cannot fail behind the scheduler of *Beamformer*, section *Pixel
scheduler*, for the reasons below.

The scheduler runs on the unit's clock and reset and drives ``emit``,
``emit_pixel`` and ``line_begin`` without registers in between. It raises
``emit`` in cycle ``G`` only while ``emit_ready`` is high and at least 48
cycles after its previous ``emit`` (its slot timer, which may not be set below
48). ``emit_ready`` in ``G`` answers for the ``emit_pixel`` of cycle ``G - 1``,
so it suffices that nothing it depends on changes at the edge between the two
cycles.

- ``emit_pixel`` is the same in both cycles. It is the scheduler's count of
  emitted pixels, which changes only with ``emit`` and with ``line_begin``.
  There is no ``emit`` in ``G - 1``, and a ``line_begin`` in ``G - 1`` makes
  ``emit_ready`` low in ``G``.
- The slot stays complete. Its complete flag is cleared at that edge only by
  ``emit`` or ``line_begin`` in ``G - 1``, both ruled out, or by a job starting
  on the slot. A job starts only on a slot that is not taken, and a complete
  slot is always taken, because it became complete at the end of its own job,
  which took it, and it is given back only 56 cycles after the ``emit`` that
  clears the flag.
- Beam 0 reads from one to 32 cycles after an ``emit``, so it is idle 48
  cycles after the previous one.

The second point needs every job to belong to the current line, that is no
job in flight at ``line_begin``. The unit asserts that as well, and the
scheduler ensures it because it accepts a line only after the last result of
the previous one. The unit testbench drives ``emit`` itself by the same rules,
and its ``+emit_unready`` run offers one ``emit`` while ``emit_ready`` is low to
show that the assertion stops the simulation.

Timing
------

Cycle 0 below is the cycle of ``line_begin``.

==========================================  ==============
Event                                       Cycle
==========================================  ==============
job of pixel 0 starts                       1
pixel 0 complete, ``emit_ready``            76
job of pixel ``p`` starts (no emission)     ``1 + 44p``
==========================================  ==============

From ``emit`` in cycle ``G``, beam ``b`` reads entry ``k`` of the slot in
cycle ``G + 1 + 8b + k`` and carries channel ``k`` on the bus in cycle
``G + 3 + 8b + k``. The slot is given back at the end of cycle ``G + 56``.

Jobs
----

A job runs through 43 steps on one sequencer. Steps 0 to 8 read the line,
transmit and pixel parameters, step 9 copies them to the job context, and
steps 10 to 42 issue one distance per cycle, the transmit distance first and
then channels 0 to 31. Jobs start at least 44 cycles apart. The element of
channel ``k`` is ``32 * G[t][k] + k``. The mux group word of the transmit is
read at steps 0 and 1 and shifted by two bits per issued channel, so the
element address needs no multiplexer.

======  ============================  ============================  ==============================
Step    Point table                   Scalar table                  Origin table
======  ============================  ============================  ==============================
0       group word ``2t``             ``A[p]``                      ``OX, OZ`` of line 4t
1       group word ``2t + 1``         ``LS`` of line 4t             ``OX, OZ`` of line 4t+1
2-3     ``SX, SZ`` of lines 4t, 4t+1  ``LS`` of lines 4t+1, 4t+2    ``OX, OZ`` of lines 4t+2, 4t+3
4       ``SX, SZ`` of line 4t+2       ``LS`` of line 4t+3
5       ``SX, SZ`` of line 4t+3
10      ``TX, TZ``
11-42   ``EX, EZ`` of channel k       ``ES`` of channel k
======  ============================  ============================  ==============================

Data come back three steps after the step that forms their address. Each beam
loads its line origin (pixel 0) or adds its line step (other pixels) to its
position registers ``X`` and ``Z`` (27-bit Q10.16), and the context takes
``xp = X[25:8]`` and ``zp = Z[25:8]``. The position therefore advances once
per job, and every job of a line is emitted.

Stage ``s`` below counts from the cycle after the step that issues the item.
The table address goes to the block RAM in that step without a register, and
the data reach the beams through two registers after the block RAM's own.

=======  ================================================================
Stage    Work
=======  ================================================================
2        table data, ``dx``, ``dz`` into the multiplier operand registers,
         ``LS - ES``
3        ``dx * dx``, ``dz * dz``, ``ds = |LS - ES|``
4        products registered, window operands into the third multiplier
5        radicand ``dx^2 + dz^2`` (36 bits), window product
6-7      window product registered, then plus its correction
6-23     square root, one root bit per stage
8        ``u``
9        ``u`` is the window table address
11       ``{w_h, w_f}`` written to the weight buffer, channel items only
24       ``r``, and ``r_tx + TLAT`` and ``r_tx + TLAT + 288`` from item 0
25       ``r`` plus these sums
26       ``n``, ``f`` and ``phi_f`` written to the position buffer,
         ``N`` into the index range of its beam
27       index range of each beam, copied to the centre of the unit
28       the four beam ranges compared at once, the pick registered
29       index range of the pixel picked and stored with the slot
=======  ================================================================

Multiplier schedule
~~~~~~~~~~~~~~~~~~~

Each beam has three ``dsp_mult`` instances with fixed tasks. Multiplier 1
squares ``dx`` and multiplier 2 squares ``dz`` for the 33 items of a job, in
33 consecutive cycles. Multiplier 3 forms ``ds * A[p]`` in the same 33 cycles,
and its product for the transmit item is discarded. Per pixel and beam the
arithmetic needs 33 + 33 + 32 = 98 products. Two multipliers offer 96 slots in
48 cycles, which is not enough. Three offer 144, and with the fixed tasks each
multiplier needs 33 consecutive slots in every job period of at least 44
cycles, so the schedule holds at the finest pixel spacing with 11 spare cycles
per multiplier. The unit uses 12 multipliers.

Square root
~~~~~~~~~~~

``r`` is the floor of the square root of the 36-bit radicand (at most
``2^35``), computed by the non-restoring method with one root bit per stage
and 18 stages. After stage ``i`` the remainder lies in ``-2^(i+2)`` to
``2^(i+2) - 1`` and is kept in ``i + 3`` bits. A stage subtracts ``4 * root +
1`` after a non-negative remainder and adds ``4 * root + 3`` after a negative
one. Both are one adder, because ``-(4 * root + 1)`` is the bit complement of
``4 * root``. The root bit is the inverted sign of the new remainder. The
method gives the exact floor root, and the final remainder is not needed.

Window coordinate
~~~~~~~~~~~~~~~~~

``ds = |LS - ES|`` is formed exactly. *Datapath arithmetic* requires tables
that keep ``ds`` below ``2^17``, but 18-bit arc positions let it reach
``2^18 - 1``, and the unit gives the exact result for those tables too.
Below ``2^17`` the multiplier forms ``ds * A[p]`` directly. From ``2^17`` on it
forms ``(ds >> 1) * 2A[p]`` and adds ``A[p]`` for an odd ``ds``, so both
factors stay within the signed 18-bit inputs. When ``A[p] >= 2^16`` as well,
the product is at least ``2^33`` and ``u`` is 255 whatever the multiplier
returns. Then ``u = min(255, (ds * A[p]) >> 16)``.

Position and phase
------------------

``D = max(0, r_tx + r + TLAT)`` is negative exactly when ``r_tx + r + TLAT``
is, and then ``P = 288``. ``n = P[16:8]``, ``f = P[7:0]`` and ``phi_f =
D mod 256``. The harmonic phase is not stored, because the channel units
derive it by wiring. Each beam keeps the running range of its read index
with its own registered copies of ``N``, of the latencies and of the range
strobes. The copy of ``N`` is separate from the position register that feeds
the position buffer, because the two are placed apart. The four ranges are
then copied to the centre of the unit without logic and compared at once, each
pair in parallel. The one-hot pick of the first largest and smallest value is
registered, and the picked range is stored with the slot when it completes,
three cycles after the last position. The beam ranges do not change between
the compare and the pick, because the next job writes its first position much
later. The slot holds the largest ``N``, and ``need_index`` adds one as the
slot is read.

The phasor lookups are no longer in this unit. The channel units read
``COS256`` from block RAMs shared by pairs of units (*Beamformer*, section
*Phasor tables*).

Tables and buffers
------------------

All memories are DP16KD with one write port and one read port, so table writes
never take a read cycle. The point, scalar and origin tables take their read
address without a register, and their data pass two registers outside the
block RAM, one beside the table and then a copy for each beam and one for the
job sequencer. The beams lie along the block RAM rows, so each takes its own copy
rather than one broadcast into its adders and multipliers. The other memories
have one output register outside the block RAM.

==============  ==========  ============================================  ==================
Memory          Shape       Contents (word address)                       Reads per pixel
==============  ==========  ============================================  ==================
point           512 x 36    ``{EZ, EX}`` element 0-127,                   39
                            ``{SZ, SX}`` line 128-255,
                            ``{TZ, TX}`` transmit 256-287,
                            group words 384-447
scalar          1024 x 18   ``ES`` 0-127, ``LS`` 128-255, ``A`` 512-1023  37
origin          128 x 36    ``{OZ, OX}`` line 0-127                       4
window, x4      256 x 32    ``{WH, WF}``, one copy per beam               32 per copy
weight, x4      128 x 32    ``{w_h, w_f}`` of one beam, entry {slot, k}   32 per beam
position, x4    128 x 25    ``{n, f, phi_f}`` of one beam, entry          32 per beam
                            {slot, k}
==============  ==========  ============================================  ==================

Every beam reads both windows for every channel, four 32-bit reads per cycle,
so each beam has its own copy. Every table write goes to all four, through a
registered copy of the write beside each. The element and transmit coordinates
share the point table because the transmit origin is read in the one issue
cycle in which no element is read. The line step and the
group words use the same table in the setup steps. The line origin has its own
block RAM so that the setup fits in nine steps. Each 18-bit value comes from
bits ``[17:0]`` of its register word. A table with two words per entry keeps
``X`` in the low half and ``Z`` in the high half of one 36-bit word, written
with lane enables.

A channel entry is 57 bits, wider than one 36-bit port, so each beam has two
emission buffers, written at different stages of the job and read with one
address. Each beam reads its own slot entry in a different cycle from the other
beams, so the four beams cannot share a buffer. Each beam's pair of buffers
takes its own registered copies of the write strobes. Every entry has a single
writer per pixel and the slot protocol above keeps a job out of a slot until
the last read, so no read meets a write of the same entry.

Resources
---------

Synthesis of the unit alone with the settings of the project flow
(``read_slang -D ECP5_DSP`` and ``synth_ecp5 -nowidelut``), and nextpnr out of
context for the COMB count. A CCU2C holds two LUT4. The figures of this section
predate the per-beam copies of the table data, latencies, write strobes and
index ranges and the registered address decode, and have not been measured
again.

======================  ==========  ==========  ======================
Resource                This unit   Before      Budget (requirements)
======================  ==========  ==========  ======================
LUT4                    1,730
CCU2C                   1,128
LUT4 (nextpnr COMB)     4,560       6,886       6,000
Flip-flops              5,874       7,187
DP16KD                  15          10          8
MULT18X18D              12          12          8 (12 in the plan)
======================  ==========  ==========  ======================

The quarter-wave phasor lookups (about 500 LUT4 per beam) have left the unit,
and the emission buffers cost five more block RAMs than the result buffers
they replace. The square root pipelines still hold more than a third of the
flip-flops.

Clock rate
~~~~~~~~~~

Out of context at a 160 MHz target (nextpnr-ecp5 0.11.1, speed grade 8,
static placer, with ``--timing-allow-fail`` for exploration), after
``synth_ecp5 -nowidelut``:

======  ======  ======
Seed 1  Seed 2  Seed 3
======  ======  ======
177.5   172.8   190.5
======  ======  ======

Figures are in MHz. On seeds 1 and 2 the critical path is the per-beam stage
of the read index range, an 11-bit comparison whose result selects the next
register value.

Reset
-----

The reset clears the line state, the slot tags, the job sequencer and its load
strobes, the job token pipeline, the emission readers, ``bus_valid``,
``emit_ready``, ``need_index`` and ``least_index``. A table write in the first
cycle after the release is taken, and one presented during reset is dropped.

A reset in the middle of an emission stops it at once. Channels already on the
bus stay emitted. Jobs in flight are forgotten. The tables, the position
registers and the emission buffers keep their contents, and the next line
starts with ``line_begin`` from pixel 0.

Table writes while imaging
--------------------------

The unit takes a table write in every cycle outside reset and never stalls
for it. The write reaches the block RAM on the third clock edge after
``table_we``. Jobs in progress go on
and may use old values, new values or a mix, and a read of the entry being
written in the same cycle returns undefined data (no bypass is built). Up to
four pixels computed before the write may be emitted after it. We propose that the register file refuses table writes while
imaging is enabled, so that every line of a frame uses one set of tables.
