Design review
=============

The plan was reviewed before any RTL was written, by readers who had only the
requirements and the plan. Each row below is a fault they showed with a
concrete case, the fix that the plan or the specification now carries, and the
test or run that covers it. A second reading of the plan added rows 12 to 15.
Rows 16 to 23 come from the review of a later change, which moved the
double-buffered delay-bus latches of the channel units into an emission buffer
in the delay unit because the image did not fit the device by flip-flops.
Rows 24 to 29 come from the review of the regional copies of the delay bus and
the buffer write port, added because these nets crossed the die in one cycle
in the first routed image. Rows 30 to 33 are defects that the first full image
left open, each found by a testbench run or by reasoning, rows 34 to 40 come
from the review of the cine ring as built, and rows 41 to 47 from a review of
the reset trees and the table write copies, made after their RTL (commit
9104ca5) by a reader who had no part in them. Rows 48 to 51 come from a review
of the flip-flop control set change (one reset leaf for every register of a
band split group and its channel units, synchronous resets kept out of the LSR
inputs, one control set per floorplan region), also made after its RTL by a
reader who had no part in it. Rows 52 to 55 come from a review of the channel
units' delay bus latches in distributed RAM, made after its RTL by a reader
who had no part in it. Rows 56 to 60 come from a review of the timing changes
of run p24 (pipeline registers, register trees and reset leaves in every unit
that the endpoint timing of run p23 named), also made after their RTL by a
reader who had no part in them. Rows 61 to 64 come from the review of the
second round (commits 428473a and 2346023), made the same way.
Status is that of the commit the README names.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by (status)
   * - 1
     - Converters B, C and D are all on the right side, which has only two
       CLKDIVF, so converter D has no word clock. Two converters a side would
       put all four side banks at 2.5 V.
     - critical
     - Converter D's bit clock enters the upper-right PLL input pair in bank 2
       and its own PLL makes the 240 MHz edge clock and the 120 MHz word
       clock. Its lock joins the interlock.
     - Skeleton place and route (``runs/skeleton``), passed. Top-level
       scenario ``converter_clock`` stops converter D's bit clock, passed.
   * - 2
     - The oscillator stops during a burst. It clocks the system PLL, so
       ``clk_tx`` stops with a pulser register high, and the timeout and the
       permit synchronizer stop with it.
     - critical
     - Watchdog on the OSCG oscillator clears every pulser register
       asynchronously and drops the driver enable.
     - Top-level scenario ``oscillator`` stops ``clk_ref`` with a pulser high,
       passed. The four-state run of the whole image is not built.
   * - 3
     - The tablet stops reading just after a whole frame. A stall timer that
       runs only while data is pending starts up to 7 ms late.
     - critical
     - Lines are streamed per transmit, idle records keep data on offer, and
       the timer counts from the last accepted byte. Limit is 50 ms less the
       bridge buffer fill time.
     - Top-level scenario ``stall`` stops reading after a frame and in
       mid-frame with a shortened limit, passed. ``make top-long`` runs it at
       the reset value of the limit, passed once.
   * - 4
     - Four converters read at one core phase. A converter whose write lands
       within jitter of a core edge alternates phase and was taken as a frame
       lock fault, so drift stops imaging.
     - major
     - Converters are paired once by sample count and read together at a fixed
       level with a sample of margin. Only a whole-sample level change or a bad
       frame pattern is a fault.
     - Top-level scenarios ``normal`` (drift across core edges) and ``slip``,
       passed.
   * - 5
     - A word domain reset alone can leave the core with a half-cleared Gray
       pointer, and a ``clk_tx`` reset flips the acknowledge toggle, which the
       core takes as a transmit.
     - major
     - Each crossing resets as a unit (``crossing_reset``) and neither port
       accepts a transfer until both sides have seen the release.
     - Top-level scenario ``resets`` and the unit benches of the receive,
       transmit and bridge units, passed.
   * - 6
     - An interlock stop in mid-frame leaves 127 complete frames and one slot
       that mixes new and old lines, which a slow reader can be sent.
     - major
     - 129 slots, a writer that skips a slot a reader holds, and an
       incomplete mark in the slot header.
     - Murphi models of the ring (``runs/murphi``), passed. The playback test
       waits for the cine RTL, which is not built.
   * - 7
     - The per-frame IQ data (133,120 bytes a frame) fits neither a 128 KiB
       slot nor a 128 Mb part.
     - major
     - 256 Mb HyperRAM, 196 KiB slots, stream budget against an assumed
       35 MB/s bridge rate.
     - Stream budget in the specification. The address map test waits for the
       cine RTL, which is not built.
   * - 8
     - Bank 3 was asked for converter C and seven lanes of converter D, 17
       pairs, but it has 16.
     - major
     - Converter D's clock, frame and three lanes in bank 2, five lanes in
       bank 3, 15 pairs in each bank.
     - Pin check and the skeleton run, passed.
   * - 9
     - At 48 cycles a pixel, two multipliers a beam give 96 slots but the
       delay unit needs 66 for squared distances and 33 for the window
       coordinate.
     - minor
     - Three multipliers a beam, 12 in the delay unit.
     - Beamformer unit test at 48 cycles a pixel, passed.
   * - 10
     - Bank 8 has no differential output, so HyperRAM CK and CK# cannot be one
       LVCMOS18D output.
     - minor
     - Two LVCMOS18 outputs from ODDRX1F with complementary data, their skew
       in the HyperRAM budget.
     - Skeleton run, passed. The HyperRAM budget in the specification carries
       the CK to CK# skew as an assumed figure.
   * - 11
     - The CIC droop at 0.5 MHz is 2.3 dB, not 2 dB.
     - minor
     - Figure corrected.
     - Band-split response from the model (``tests/model``), passed.
   * - 12
     - Converter D spans two banks on two edge clocks. If bank 3 starts its
       deserializers one 240 MHz cycle after bank 2, its four-bit groups are
       two bits off. Alignment taken only from the frame clock declares lock
       while five channels mix neighbouring samples.
     - major
     - Every lane is aligned on its own to the converter test pattern after
       each realignment, and lock is declared only when all eight lanes read
       the pattern.
     - Receive unit test with bank 3 two bits late and early, and the
       top-level scenario ``normal`` with bank 3 late, passed.
   * - 13
     - A converter fault during the last transmit of a frame leaves four bad
       lines in a frame that looks complete, and a stopped converter clock
       leaves lines short, which shifts every later line of a burst writer.
     - major
     - The beamformer finishes every open line to full length with its
       invalid flag, and the frame is marked incomplete even on its last
       transmit.
     - Control unit test and top-level scenario ``converter_clock`` with a
       fault in the last transmit, passed.
   * - 14
     - A transmit command that meets a falling permit has no defined outcome.
       Holding it fires an old line later, dropping it silently stores noise.
     - major
     - Every command is answered "fired" or "refused". A refused command is
       discarded, and the core cancels that line.
     - Transmit unit test with the permit dropped from three cycles before to
       six after the request, passed.
   * - 15
     - Resetting the domain that feeds the bridge in mid-record clears the
       crossing, so the tablet loses the rest of the record and then its
       framing.
     - major
     - The bridge side keeps the open record's length, pads it, and follows
       it with a status record before anything else.
     - Bridge unit test and top-level scenario ``feed_reset``, passed.
   * - 16
     - The latch lifetime window counted a beam's first use at its job start,
       but the buffer read takes the index five cycles earlier. With the
       processing start at 32, units 27 to 31 read the previous pixel's index.
     - major
     - Processing starts 40 cycles after the latch input, inside the corrected
       window of 37 to 41, and a simulation assertion checks that every latch
       field is read after its load and before the next one.
     - Beamformer unit test at 48 cycles a pixel, with the assertion, passed.
   * - 17
     - The delay unit computes one pixel ahead. On a 300-pixel line, pixel 300
       is computed into an emission half that is never emitted, so the next
       line either stalls with a half held or emits stale entries.
     - major
     - Ahead jobs stop at the last pixel, slots carry a transmit and pixel tag,
       are freed only after their last read and are cleared at line accept and
       reset.
     - Beamformer unit test with a one-pixel line, passed. Lines of 299 and 300
       pixels were run once outside the committed tests.
   * - 18
     - A 256 x 36 phasor table read on both ports is not a DP16KD mode, so the
       shared table costs two blocks per pair.
     - minor
     - Only the cosine is stored and the sine is read a quarter turn away, on
       the next cycle, from a 256 x 18 table.
     - Generator check of the quarter-turn identity and the beamformer unit
       test, passed.
   * - 19
     - The emission buffer entry is wider than 36 bits, so one block per beam
       is not enough.
     - minor
     - Two blocks per beam, and the harmonic phase is derived by wiring.
     - Synthesis of the beamformer, 95 block RAMs.
   * - 20
     - With both band buffers read in the same cycles, the next beam's reads
       overwrite the harmonic base sample while the harmonic job still uses
       it.
     - minor
     - Each band has its own sample registers and the harmonic buffer is read
       four cycles after the fundamental one.
     - Beamformer unit test, passed.
   * - 21
     - With staggered beams, one valid and one channel field no longer
       describe the delay bus.
     - minor
     - Each beam has its own valid and channel fields.
     - Unit boundary note and the beamformer unit test, passed.
   * - 22
     - Comb delays in distributed RAM lose their reset to zero, so the first
       four baseband outputs after a reset differ from the model, and they cost
       about 5,400 LUT sites, not 3,600.
     - minor
     - A clearing sweep or a primed bit restores the zero start, and the cost
       is budgeted at its real size.
     - Band split unit test with resets in mid-stream, passed.
   * - 23
     - The per-unit LUT figure and the beamformer total were taken from
       different runs, so they did not add up.
     - minor
     - Figures are taken from the flattened run.
     - Beamformer resource table.
   * - 24
     - Six identical copy registers through ``synth_ecp5`` came out as one
       (9 flip-flops instead of 54 in a reduced case), so the copies would not
       exist and the route would stay as long, one cycle later.
     - major
     - Each copy's ``always_ff`` carries ``(* keep *)``, and so do the
       declarations of the per-unit decode registers of row 26, which
       otherwise took the name of other logic.
     - Beamformer synthesis, six copies of 262 flip-flops named
       ``distribution[k]``.
   * - 25
     - The delay unit's emission buffers and the scheduler's write registers
       were spread from X = 26 to 107, so a copy between them and its units
       saves nothing.
     - major
     - The floorplan keeps the scheduler and delay unit in the middle of the
       die. Regions for the copies themselves stalled the placer's
       legalisation, so the placer puts them.
     - Floorplan region ``centre``, place and route in ``runs/full-pnr``.
   * - 26
     - Behind a copy the channel units still decode ``load`` and
       ``begin_pixel`` before a clock enable spread over up to 23 tiles, about
       6.4 to 9.2 ns against 8.33 ns, and synthesis shares these decodes
       between units.
     - medium
     - The copies decode ``load`` and ``begin_pixel`` for each of their
       units and register them with the bus, so every unit has its own five
       flip-flops and no decode logic between the copy and the unit. The
       channel unit takes them as ports. The decode ahead of the copies is
       still shared between copies by synthesis and limits ``clk_core`` on
       some seeds. Decoding behind each copy instead kept router2 from
       converging and was reverted.
     - Beamformer and channel unit benches, passed; netlist check of 32 begin
       and 128 load flip-flops under their copies; ``runs/full-pnr``. Still
       open, in the README known issues.
   * - 27
     - One phasor table per unit would exceed the requirements' total of 112
       block RAMs. The slow table paths came from tables placed far from their
       units, not from pairing.
     - medium
     - 16 tables kept, each shared by units ``c`` and ``c + 3`` of one tier,
       and placed on that tier's block RAM row between them.
     - Beamformer unit test, passed; floorplan regions ``table0`` to
       ``table15``.
   * - 28
     - The scheduler's write registers, result counters, the line control's
       ``frame_open`` and the delay unit's ``line_begin`` also took 10.8 to
       13.6 ns in the routed image, which the copies do not touch.
     - medium
     - The scheduler and delay unit are placed in the middle of the die
       together.
     - Place and route in ``runs/full-pnr``. The scheduler and line control
       paths still limit ``clk_core`` by their logic depth.
   * - 29
     - The extra cycle made statements false: the buffer write is two cycles
       after ``bb_valid``, the last read 69 cycles after ``emit``, a line ends
       89 cycles after its last ``bb_valid``, and ``written`` now leads the
       write by one edge.
     - minor
     - Beamformer note, line timing table and the scheduler comment updated.
     - Beamformer unit test reports the 89-cycle tail, passed.
   * - 30
     - A reset of the far side asserted inside the setup window of a transfer:
       ``crossing_reset`` dropped its ready outputs combinationally, and the
       transmit link, the register link and the bridge's line holder sampled
       them in more than one register, so a command could get two answers or
       none.
     - major
     - Each side's ready is one register without a reset in its own clock, so
       every user sees one value per cycle (clock and reset plan, *Crossing
       reset*).
     - Crossing unit bench, far reset swept from 4 cycles before to 6 after a
       transfer on three crossings, passed; it fails on the old module.
   * - 31
     - The tablet stops reading while lines of fewer than 248 pixels stream:
       four records a transmit do not fill the bridge's 1 KiB buffer, so the
       stall count starts periods late and firing stops well after 50 ms plus
       one PRI.
     - major
     - The record sender adds idle fill after every line record shorter than
       256 bytes, so every transmit offers at least 1 KiB (specification,
       *Bridge stall limit*).
     - Top-level ``stall`` scenario with a shortened limit (64 pixels),
       passed; ``make top-long`` at the reset value, host stopped after the
       last byte of a frame: pulsers off 50.186 ms after the stop with
       256-pixel lines, 49.990 ms with 1-pixel lines and 50.169 ms with
       512-pixel lines (bound 50.220 ms), each passed.
   * - 32
     - Converter D's frame clock 12.3 ns late: pairing by the smallest spread
       picks the neighbouring sample, and ``receive_ok`` stays high with every
       converter D channel one sample off.
     - major
     - The receive unit times each word clock to a quarter core cycle during
       pairing and faults all converters when the chosen pairing spreads by a
       cycle or more (receive note, *Pairing check*).
     - Receive unit bench, sweep of converter D from 10.9 ns early to 12.4 ns
       late, passed; it fails on the old RTL at 12.4 ns. A top-level run with
       converter D 12.3 ns late faults every converter and fires nothing
       (``runs/receive-skew``).
   * - 33
     - An ``emit`` while ``emit_ready`` is low would break the delay unit's
       slot state, and the port does not refuse it.
     - minor
     - The delay note proves that the scheduler never raises ``emit`` then,
       and the assertion stays in every bench that builds the unit.
     - Delay unit and beamformer benches, passed, each with a run that
       violates the handshake and stops on the assertion.
   * - 34
     - A playback of an empty slot while the bridge is stalled and the output
       buffer holds four 504-pixel lines: the refusal record is pushed without
       room, the buffer count wraps, and the next lines overwrite unsent
       bytes. The tablet gets a fragment whose header declares 6,424 bytes.
     - major
     - The playback header is requested only when the output buffer has room
       for a frame record, like every other frame record.
     - Cine unit bench, case ``output_full_refusal`` (24 fill levels, refusals
       at 4 to 0 free words), passed; it fails on the old ring.
   * - 35
     - A ``CINE_PLAYBACK`` write while the core processing reset is held is
       never answered, because the answer flops took that reset, and the
       register bus waits for the answer, so every later command hangs.
     - major
     - The answer flops take the register file's reset, a new port of the
       unit.
     - Cine unit bench, case ``core_reset_held``, passed (answers within
       0.08 us); it fails on the old control.
   * - 36
     - ``STREAM_DROPPED`` reads 0 through a ``clk_hram`` reset while records
       are dropped at the crossing, and a core processing reset clears the
       crossing's part, so a host taking differences sees it fall.
     - minor
     - No change to the logic. The cine note and the register table say when
       each part is cleared and when it is copied.
     - Cine unit bench, ``hram_reset_write`` and ``core_reset`` cases, passed.
   * - 37
     - The cine note claimed every line write ends within 5.74 us of its
       record. With both readers busy, the fourth record of a transmit is
       written 9.91 us after it arrives, and three records wait at a frame's
       first transmit.
     - minor
     - The note carries the worst case, 780 of the line FIFO's 1,058 words.
     - Review arithmetic only.
   * - 38
     - Stale statements after the cine landed: the interface note still had a
       processing reset padding the open record, refusals as flags bit 2
       alone, header bytes 3 to 5 as 0 for every record but a line, and fill
       after image lines only; the specification still had playback only while
       stopped.
     - minor
     - The interface note, the specification and the cine note's reset table
       now describe what the ring does.
     - Top-level scenarios ``cine_stream``, ``cine_playback``, ``cine_cut``
       and ``feed_reset``, passed.
   * - 39
     - The tablet asks for playback while imaging runs, which the plan refused.
       The writer must then pass over the held slot while the stream holds
       another.
     - medium
     - Playback is taken in both states. The two Murphi models were run again
       without the guard and still pass, with a cover point for a request while
       imaging runs, and their six broken variants still fail.
     - ``make model``; cine unit bench ``playback_running`` and
       ``playback_imaging``; top-level scenario ``cine_playback``, passed.
   * - 40
     - Fourteen global buffers, of which ``clk_core`` and the two resets need
       lines that reach block RAM, multiplier and reset inputs: nextpnr's global
       router gave the first eight lines to clock-only nets and left those
       three unrouted without an error in every earlier full-image run.
     - critical
     - Promotion stays on, ``clk_core`` and ``clk_hram`` are left to it, and
       every clock-only net has a DCCA in the RTL, so the router takes the two
       first; both resets use general routing (clock and reset plan, *Global
       lines*). The timing summary fails a run with an unrouted buffer.
     - ``runs/full-pnr``, run p7: all twelve clocks on lines; the summary
       fails on the earlier runs' logs.
   * - 41
     - The tree stages have no place of their own. All first stages share the
       synchronizer as their reset net, so the placer put them in one tile in a
       corner (run p10); hops from there to the loads were estimated at 7 to
       11 ns against 8.33 ns. A hop that fails releases some flip-flops a cycle
       late, and the channel units would leave lockstep.
     - major
     - Regions for the stages (run p11) left strict legalisation unfinished on
       three of four seeds, so the processing stages are plain registers with
       no set or reset net, which the placer can put beside their loads (clock
       and reset plan, *Reset trees*); the ``clk_tx`` stages keep their
       asynchronous set.
     - Run p13 of ``runs/full-pnr`` (long connections before routing); the
       release hops are timed by nextpnr only in a routed run, which none has
       yet given (open, README).
   * - 42
     - The documents said the assertion reaches every flip-flop at once; it
       passes through up to three set-to-output hops.
     - minor
     - The clock and reset plan states the assertion of each tree (three
       ``clk_core`` cycles for the processing since row 41's fix, one set hop
       for ``clk_tx``) and why no transfer is taken meanwhile.
     - Review; four-state run (watchdog trip clears every pulser with no
       clock), passed.
   * - 43
     - The register file's sampled processing reset was cleared to "not in
       reset" by ``rst_core`` and read so for two cycles at power-up, while
       the leaves were still in reset.
     - minor
     - Its synchronizer now takes 1 from ``rst_core`` and configuration.
     - Top-level ``resets`` and ``domain_resets`` scenarios, passed.
   * - 44
     - A write to tables 0 to 10 in the two cycles after the processing reset
       ends is refused, which the documents did not say.
     - minor
     - The clock and reset plan says so; the refusal is allowed (no port may
       accept a transfer in reset, a refusal after it is answered with status
       3).
     - Top-level ``resets`` scenario (refusals within eight cycles of the
       release), passed.
   * - 45
     - The top bench watched only the register file's table write, not the
       copies that reach the units, so a copy arriving in a unit's reset would
       pass.
     - minor
     - The bench checks the beamformer's and detection's copies against their
       units' reset leaves.
     - Top-level ``resets`` scenario, passed; seen to fail on a register file
       that takes writes in the processing reset.
   * - 46
     - The interface note gave one cycle for a table write to reach its table;
       the pulse pattern table is written four cycles after the register file.
     - minor
     - The note gives the arrival per unit.
     - Review only.
   * - 47
     - Stale text: reset release edges, the pulser registers' clear, the
       transmit link's reset, the reset table, the beamformer's reset ports,
       the bridge's record source clock, two code comments.
     - minor
     - Corrected in the clock and reset plan, the beamformer, unit and control
       notes and the comments.
     - Review only.
   * - 48
     - With a reset on every register the channel units' result registers
       and 216 bits of a band split half's sample copy took the names of
       adder tree and front end nets, so 1,332 flip-flops fell outside their
       regions and the group leaves had to reach them across the die.
     - major
     - The result registers are kept under the unit's name, and each half
       copies only the samples of its own groups. ``flow/control_sets.py``
       fails when the channel regions do not hold the same flip-flops of one
       control set.
     - ``make pack`` runs the check on every synthesis; it fails on the
       netlist before the fix (channel regions of 536 to 608 flip-flops) and
       passes after it.
   * - 49
     - With synchronous resets turned into logic, the clear of the phasor
       table word put a LUT between the phasor table's block RAM and its
       register in every channel unit.
     - minor
     - The word is registered as read, and the clear is a mask after the
       register, in the LUT that already joins the fraction.
     - Beamformer unit testbench, passed.
   * - 50
     - The region rule frees flip-flops whose driving LUT stays in the
       region, and for the delay bus copies it would free the load, begin and
       write bits that the copies exist to hold near their units.
     - minor
     - The freed flip-flops of the centre are control bits of the scheduler
       and delay unit; the copies have no region (part ``bus`` stays off).
     - Review only.
   * - 51
     - The band split and beamformer notes still said the input, waiting and
       latch registers were not reset; the floorplan note gave die totals as
       per-triple figures.
     - minor
     - Corrected in both notes and in the floorplan note.
     - Review only.
   * - 52
     - The latch write data now passes a 4:1 selector of the bus slices, and
       its select an encoding of the load bits, on the hop from the delay bus
       copies, which was among the longest of the image: about 1.0 to 1.5 ns
       more on the data and 1.5 to 2.5 ns on the selects.
     - major
     - Within one copy at most one beam loads in a cycle, so the trunk stage
       of each copy selects the loading beam's 57-bit entry before its
       register and the copy carries that entry alone. The units write it
       without a selector, and only their write address is encoded from the
       load bits, after the copy's own register beside the unit.
     - Beamformer and channel unit benches, passed. Routed in runs p24 and
       p25 of ``runs/full-pnr``: no copy-to-unit endpoint fails on either
       routed seed of p25.
   * - 53
     - The Reset section said that only ``table_address`` keeps stale latch
       contents; an idle unit also reloads its multiplier operands and
       ``read_address`` from unloaded entries, and the first jobs of a pixel
       read entries of later beams before their loads.
     - minor
     - The beamformer note names each of them. All reach only registers whose
       results are overwritten before the next ``out_valid``; the unit benches
       start from random memory contents.
     - Beamformer and channel unit benches, seeds 1 to 4, passed; a
       four-state run of three pixels gave the same valid outputs before and
       after the change.
   * - 54
     - The Resources section mixed figures of the earlier flow (without wide
       LUTs) and of the current one.
     - minor
     - It says which flow each table used.
     - Review only.
   * - 55
     - The code comment said one memory per read beam, the note one per group;
       the code has one per field.
     - minor
     - Both now say one memory per field.
     - Review only.
   * - 56
     - With ``MUX_SETTLE`` at 0 the settle lasts one cycle, and the channels,
       which now compare ``step`` through two copy levels four cycles late,
       saw in the first FIRE cycle the step left from the previous transmit
       (2118, or the step of an aborted one). A channel with delay 0 did not
       fire, and after an abort a channel whose delay equalled the left step
       fired twice.
     - major
     - ``step`` is cleared in SHIFT, so it is zero through every settle.
     - Transmit unit testbench with transmit 0 (all delays 0) fired at a
       settle of 0 after a complete transmit: failed before the fix, passed
       after. The aborted case follows from the same clear and was not
       simulated.
   * - 57
     - Synthesis merged several registers meant as copies placed apart with
       the original, because only the copy carried ``keep``: ``pending`` of
       the transmit link, ``tick`` of the word logic, the combine stage's read
       strobe, final selection flag and ``running``, and the sequencer's
       ``pair_start``. Behaviour was unchanged, but one register then drove
       both places.
     - minor
     - The originals are kept as well, and the combine stage's copies now
       also take their converter's reset leaf.
     - The transmit link synthesized alone keeps ``pending`` and its copy as
       two registers; unit and top-level benches passed.
   * - 58
     - The clock and reset plan, the control note and code comments still
       gave ``clk_tx`` one reset stage, one copy level of the sequence and
       the old latch load bound (8b + 48); the timing table gave 89 cycles
       from the last beam to ``line_busy`` falling.
     - minor
     - Corrected: two stages, two copy levels, 8b + 49, 91 cycles.
     - Review only.
   * - 59
     - The crossing list named the two synchronizers of the permit as
       alternatives, though both now always exist, with different resets.
     - minor
     - The row names both.
     - Crossing check of the routed runs.
   * - 60
     - A loss of the converter D PLL's lock shorter than one oscillator
       period (413 ns) can now pass the new synchronizer unseen, where it
       used to restart converter D at once.
     - minor
     - Accepted and written in the clock and reset plan. A lasting loss acts
       two to three oscillator periods later, far inside one PRI, and the
       front end faults a converter whose frame lock or activity suffers.
     - Review only.
   * - 61
     - The sequence now reads the permit through a register of its own, so a
       rise of ``hvmux_clk`` or ``hvmux_latch`` due in the cycle the
       synchronized permit falls is still issued; at the latch slot of a
       complete pattern this gives a latch pulse of one ``clk_tx`` cycle
       after the permit was seen low. The pulser gate takes the synchronizer
       directly and is closed.
     - minor
     - Accepted and written in the control note (Stopping). Runt latch pulses
       from a permit falling inside the latch window existed before.
     - Directed simulation of the sequencer and link, permit swept across a
       command; the transmit bench's permit-to-pin bounds passed.
   * - 62
     - At ``MUX_HALF_PERIOD`` 2 the first mux bit now has no spare cycle
       (fields loaded a cycle after accept); at 1 it is wrong, as it was
       before the change.
     - minor
     - The top level uses 2. No check stops a smaller value.
     - Review only.
   * - 63
     - The specification, the control note and the crossing reset table still
       described the enable as the synchronized permit in its I/O register,
       one permit synchronizer and ``rst_usb`` on the register crossing.
     - minor
     - Corrected.
     - Review only.
   * - 64
     - A permit falling on the same edge as a request is now answered fired
       instead of refused, with no clock, latch or pulse.
     - minor
     - Written in the control note; the line control sees the permit fall
       first and marks the line invalid whatever the answer.
     - Transmit bench (87 fired, 19 refused), passed.
