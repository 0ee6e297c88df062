Clocks and resets
=================

The image has three PLLs, four converter word clocks, five edge clocks, the
bridge clock and the internal oscillator. Every pair of clock domains is
treated as asynchronous, and every domain has its own reset, asserted
asynchronously and released on its own clock by ``reset_sync``. The clock
primitives sit in ``rtl/top/clocking.sv`` (module ``clock_generator``, because
``clocking`` is a reserved word), the resets in ``rtl/top/reset_control.sv``
and the pulser watchdog in ``rtl/safety/watchdog.sv``.

Clocks
------

====================  =========  =======================================  ================================================
Clock                 Frequency  Source                                   Logic
====================  =========  =======================================  ================================================
``clk_ref``           40 MHz     oscillator, ball A6 (ULC_GPLL1 input)    system PLL reference, watchdog
``clk_core``          120 MHz    system PLL CLKOP                         band split to detection, registers, interlock
``clk_tx``            160 MHz    system PLL CLKOS                         transmit sequencer, pulser I/O registers, HV mux
``clk_hram``          100 MHz    memory PLL CLKOP                         HyperRAM controller
``clk_hram_90``       100 MHz    memory PLL CLKOS, 90 degrees             HyperRAM CK and CK# ODDRX1F
``clk_hram_capture``  100 MHz    memory PLL CLKOS2, ``CAPTURE_PHASE``     HyperRAM read capture
``clk_usb``           60 MHz     bridge clock, ball B11 (PCLKT0_0)        bridge FIFO port, command parser
``eclk[2:0]``         240 MHz    bit clocks of A to C through ECLKSYNCB   IDDRX2F of converters A to C
``clk_word[2:0]``     120 MHz    CLKDIVF (DIV 2.0) on ``eclk[2:0]``       deserializer words, alignment
``eclk[4:3]``         240 MHz    converter D PLL CLKOP through ECLKSYNCB  IDDRX2F of converter D, banks 2 and 3
``clk_word[3]``       120 MHz    converter D PLL CLKOS                    deserializer words, alignment
``clk_watchdog``      2.42 MHz   OSCG, 310 MHz / 128                      watchdog, reset sequencing
====================  =========  =======================================  ================================================

``clk_ref_mem`` (ball P3, LLC_GPLL0 input) is the second copy of the
oscillator and feeds only the memory PLL.

PLL settings
------------

All three PLLs take their feedback from CLKOP, so CLKOP equals the reference
divided by ``CLKI_DIV`` and multiplied by ``CLKFB_DIV``, and the VCO runs at
CLKOP times ``CLKOP_DIV``. The VCO must stay between 400 and 800 MHz.

===========  =========  ========  =========  ========================  ========================================
PLL          Reference  CLKI_DIV  CLKFB_DIV  VCO                       Outputs
===========  =========  ========  =========  ========================  ========================================
system       40 MHz     1         3          40 x 3 x 4 = 480 MHz      CLKOP / 4 = 120 MHz, CLKOS / 3 = 160 MHz
memory       40 MHz     2         5          40 / 2 x 5 x 6 = 600 MHz  CLKOP, CLKOS, CLKOS2 / 6 = 100 MHz
converter D  240 MHz    1         1          240 x 1 x 2 = 480 MHz     CLKOP / 2 = 240 MHz, CLKOS / 4 = 120 MHz
===========  =========  ========  =========  ========================  ========================================

No single VCO in range divides to 100, 120 and 160 MHz, which is why the
memory clocks have their own PLL. The phase of a secondary output is set
relative to CLKOP in VCO periods (CPHASE) and eighths of a VCO period (FPHASE).
At 600 MHz one VCO period is 60 degrees of ``clk_hram``, so ``clk_hram_90``
uses CPHASE 4 and FPHASE 4 against CPHASE 3 on CLKOP (1.5 periods, 2.5 ns).
``clk_hram_capture`` takes ``CAPTURE_PHASE`` in steps of 7.5 degrees, 180
degrees (5 ns) by default, until the HyperRAM timing budget fixes it. The system
PLL has ``PLLRST_ENA`` set, and the watchdog holds it in reset while the
reference is missing.

Converter D has no divider left, because the right side has two CLKDIVF and
converters B and C use them. Its PLL makes both the 240 MHz edge clock and the
120 MHz word clock from one 480 MHz VCO, with CLKOS rising on every second
CLKOP edge. The PLL drives edge clock 1 of bank 2 and edge clock 0 of bank 3.

The LPF gives ``FREQUENCY`` constraints for the reference ports, the bit
clocks and ``usb_clk``, and for every PLL, divider and edge clock net. nextpnr
also derives the PLL and divider outputs from the reference constraints, and
the OSCG frequency from its divider.

Global lines
------------

nextpnr's global router takes the DCCAs one by one and gives each the lowest
free line of the 16, but only lines 0 to 7 reach inputs other than slice
clocks (block RAM and multiplier clocks, slice resets). A net that needs such a
line and finds none left is skipped without an error and stays unrouted. It
takes the buffers in the reverse of the order in which its promotion step
lists them, and that step lists the DCCAs of the netlist first and the buffers
it inserts itself after them. Promotion must stay on, because without it
router2 does not treat the nets of the netlist's DCCAs as global and fails on
their first arc.

``clk_core`` and ``clk_hram`` reach block RAM and multiplier clocks, so the
RTL leaves them to nextpnr's promotion, and every clock-only net has a DCCA in
the clock unit: ``clk_tx``, ``clk_hram_90``, ``clk_hram_capture``,
``clk_usb``, ``clk_watchdog`` and the four ``clk_word``.
nextpnr then inserts buffers for ``clk_core``, ``clk_hram`` and ``clk_ref``
(which reaches the system PLL input), the global router takes those three
first, and all twelve get a line. The core processing and ``clk_tx`` resets use
general routing, because a reset on a DCCA would need a fabric line as well.
``flow/timing_summary.py`` fails a run in which fewer buffers are routed than
placed.

Earlier runs broke this. With the two resets on DCCAs of the netlist and every
clock promoted by nextpnr, ``clk_core`` and both resets were left unrouted in
every full-image run (``runs/full-pnr``).

Edge clock start
----------------

Each converter has a ``deser_start`` sequence on ``clk_watchdog``. While its
restart input is high, the ECLKSYNCB is stopped and the CLKDIVF is held in
reset. After the restart ends, the divider leaves reset while the edge clock is
still stopped, two oscillator periods later the edge clock starts, and two
periods after that the converter is ready and its word reset begins to release.
This starts the word clock in a fixed phase to the edge clock. Converter D has
no divider, and its sequence also restarts whenever its PLL is out of lock. The
lock is synchronized to ``clk_watchdog`` beside the PLL, so the restart and
``rst_word[3]`` follow a lock loss two to three oscillator periods later. A
loss shorter than one oscillator period (413 ns) can pass unseen. The word
clock then runs on, and a converter whose frame lock or activity is disturbed
by it is faulted by the front end, as on any other converter.

Clock crossings
---------------

The crossings of the full design are listed below. Synchronizers and FIFOs
come from ``rtl/common``. A crossing is reset as a unit, so either side's
reset clears both sides, and neither side accepts a transfer until both have
seen the release.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 12 30

   * - From
     - To
     - Data
     - Kind
     - Cells
   * - ``clk_word[c]``
     - ``clk_core``
     - 8 samples of 12 bits at 40 MSa/s
     - Gray FIFO
     - ``adc.converter[c].samples_fifo``, its joint reset merged in synthesis
       with ``adc.converter[c].control_reset``
   * - ``clk_word[c]``
     - ``clk_core``
     - converter control crossing, joint reset and releases
     - crossing reset
     - ``adc.converter[c].control_reset``
   * - ``clk_word[c]``
     - ``clk_core``
     - frame lock
     - level
     - ``adc.converter[c].aligned_sync.chain[0]``
   * - ``clk_word[c]``
     - ``clk_core``
     - frame offset, two bits, settled before frame lock rises
     - level
     - ``adc.converter[c].offset_sync_low.chain[0]``,
       ``adc.converter[c].offset_sync_high.chain[0]``
   * - ``clk_word[c]``
     - ``clk_core``
     - realign echo
     - toggle
     - ``adc.converter[c].serviced_sync.chain[0]``
   * - ``clk_word[c]``
     - ``clk_core``
     - clock activity, and its copy on the falling edge
     - toggle
     - ``adc.converter[c].activity_sync.chain[0]``,
       ``adc.converter[c].activity_fall_chain[0]``
   * - ``clk_core``
     - ``clk_word[c]``
     - realign request
     - toggle
     - ``adc.converter[c].word.request_sync.chain[0]``
   * - ``clk_core``
     - ``clk_tx``
     - transmit link crossing, joint reset and releases
     - crossing reset
     - ``transmit.link.link_reset``
   * - ``clk_core``
     - ``clk_tx``
     - transmit request
     - toggle
     - ``transmit.link.request_cross.chain[0]``
   * - ``clk_core``
     - ``clk_tx``
     - transmit delays and mux groups held with the request, ``PULSE_LENGTH``
       and ``MUX_SETTLE`` (written only while stopped)
     - held data
     - ``transmit.link.request_cross.chain[0]``, from ``transmit.held[*].delay[*]``,
       ``transmit.held_group`` and ``register_file.mux_settle``, into
       ``transmit.last_index``, ``transmit.length_nonzero`` and
       ``transmit.window_long``
   * - ``clk_core``
     - ``clk_tx``
     - pulse pattern, written only while stopped
     - LUT RAM
     - ``transmit.channel[*].pattern``
   * - ``clk_core``
     - ``clk_tx``
     - fire permit, from its copy ``permit_transmit``
     - level
     - ``permit_tx_cross.chain[0]`` and ``transmit.permit_cross.chain[0]``
   * - ``clk_tx``
     - ``clk_core``
     - fire or refuse answer
     - toggle
     - ``transmit.link.acknowledge_cross.chain[0]``
   * - ``clk_tx``
     - ``clk_core``
     - fired flag held with the answer
     - held data
     - ``transmit.link.acknowledge_cross.chain[0]``, from
       ``transmit.fire_ready_TRELLIS_FF_DI``
   * - ``clk_tx``
     - ``clk_core``
     - transmit side stopped
     - level
     - ``transmit.stopped_cross.chain[0]``
   * - ``clk_usb``
     - ``clk_core``
     - register link crossing, joint reset and releases
     - crossing reset
     - ``bridge.registers.link_reset``
   * - ``clk_usb``
     - ``clk_core``
     - register request, four-phase
     - level
     - ``bridge.registers.request_cross.chain[0]``
   * - ``clk_usb``
     - ``clk_core``
     - request write flag, address and data held with the request
     - held data
     - ``bridge.registers.request_cross.chain[0]``, from
       ``bridge.registers.held_write``, ``bridge.registers.held_data``,
       ``fire_interlock.stall_LUT4_B_Z_TRELLIS_FF_Q_1_DI_LUT4_Z_D*`` and
       ``register_file.pending_LUT4_A_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_B*``
   * - ``clk_core``
     - ``clk_usb``
     - register acknowledge, four-phase
     - level
     - ``bridge.registers.acknowledge_cross.chain[0]``
   * - ``clk_core``
     - ``clk_usb``
     - answer status and data held with the acknowledge
     - held data
     - ``bridge.registers.acknowledge_cross.chain[0]``, from
       ``bridge.registers.answer_status`` and ``bridge.registers.answer_data``
   * - ``clk_usb``
     - ``clk_core``
     - bridge progress
     - toggle
     - ``fire_interlock.progress_cross.chain[0]``
   * - ``clk_core``
     - ``clk_hram``
     - line records into the cine ring, 18-bit words
     - Gray FIFO
     - ``ring.store.line_in.crossing``
   * - ``clk_core``
     - ``clk_hram``
     - cine control crossing, joint reset and releases
     - crossing reset
     - ``ring.store.control.joint_reset``
   * - ``clk_core``
     - ``clk_hram``
     - playback request, and the echo of a status copy
     - toggle
     - ``ring.store.control.request_sync.chain[0]``,
       ``ring.store.control.echo_sync.chain[0]``
   * - ``clk_core``
     - ``clk_hram``
     - playback slot and stop held with the request
     - held data
     - ``ring.store.control.request_sync.chain[0]``, from
       ``ring.store.control.slot_held`` and ``ring.store.control.stop_held``
   * - ``clk_hram``
     - ``clk_core``
     - playback answer, and the status copy
     - toggle
     - ``ring.store.control.answer_sync.chain[0]``,
       ``ring.store.control.copy_sync.chain[0]``
   * - ``clk_hram``
     - ``clk_core``
     - answer status held with the answer, ``CINE_STATUS`` and ring drop count
       held with the copy
     - held data
     - ``ring.store.control.answer_sync.chain[0]``,
       ``ring.store.control.copy_sync.chain[0]``, from
       ``ring.store.ring.answer_valid_TRELLIS_FF_CE*`` and
       ``ring.store.control.copy_held``
   * - ``clk_hram``
     - ``clk_usb``
     - cine stream and playback records to the bridge
     - Gray FIFO
     - ``bridge.lines``
   * - ``clk_hram_capture``
     - ``clk_hram``
     - read data, both halves of a capture period
     - phase step, 2.5 ns
     - ``ring.memory.phy.first``, ``ring.memory.phy.second`` (launching)
   * - ``clk_hram``
     - ``clk_hram_90``
     - CK enable, from the falling edge into the CK and CK# ODDRX1F
     - phase step, 7.5 ns
     - ``hram_ck$tr_io$IOL``, ``hram_ck_n$tr_io$IOL``
   * - ``clk_ref``
     - ``clk_watchdog``
     - clock activity
     - toggle
     - ``pulser_watchdog.ref_monitor.level_cross.chain[0]``
   * - ``clk_core``
     - ``clk_watchdog``
     - clock activity
     - toggle
     - ``pulser_watchdog.core_monitor.level_cross.chain[0]``
   * - ``clk_tx``
     - ``clk_watchdog``
     - clock activity
     - toggle
     - ``pulser_watchdog.tx_monitor.level_cross.chain[0]``
   * - ``clocks.system_pll`` LOCK
     - ``clk_watchdog``
     - system PLL lock
     - level
     - ``pulser_watchdog.lock_cross.chain[0]``
   * - ``clocks.memory_pll`` LOCK
     - ``clk_watchdog``
     - memory PLL lock
     - level
     - ``resets.mem_lock_cross.chain[0]``
   * - ``clocks.converter_d_pll`` LOCK
     - ``clk_watchdog``
     - converter D PLL lock, for its edge clock restart and ``rst_word[3]``
     - level
     - ``resets.d_lock_cross.chain[0]``
   * - ``clk_watchdog``
     - ``clk_core``
     - ``rst_core``: power-on, watchdog trip
     - reset
     - ``resets.core_reset.chain[0]``
   * - ``clk_watchdog``
     - ``clk_core``
     - ``rst_core_processing``: power-on, watchdog trip (the register bit is
       on ``clk_core``)
     - reset
     - ``resets.processing_reset.chain[0]``
   * - ``clk_watchdog``, ``clk_core``
     - ``clk_tx``
     - ``rst_tx``: power-on, watchdog trip, register bit
     - reset
     - ``resets.tx_reset.chain[0]``
   * - ``clk_watchdog``
     - ``clk_usb``
     - ``rst_usb``: power-on
     - reset
     - ``resets.usb_reset.chain[0]``
   * - ``clk_watchdog``, ``clk_core``
     - ``clk_hram``
     - ``rst_hram``: power-on, memory PLL lock, register bit
     - reset
     - ``resets.hram_reset.chain[0]``
   * - ``clk_watchdog``, ``clk_core``
     - ``clk_hram_90``
     - ``rst_hram_90``, as ``rst_hram``
     - reset
     - ``resets.hram_90_reset.chain[0]``
   * - ``clk_watchdog``, ``clk_core``
     - ``clk_hram_capture``
     - ``rst_hram_capture``, as ``rst_hram``
     - reset
     - ``resets.hram_capture_reset.chain[0]``
   * - ``clk_watchdog``, ``clk_core``
     - ``clk_word[c]``
     - ``rst_word[c]``: power-on, watchdog trip, register bit, edge clock start
     - reset
     - ``resets.word[c].word_reset.chain[0]``
   * - ``clk_watchdog``
     - ``clk_ref``
     - reset of the activity toggle of ``clk_ref``
     - reset
     - ``pulser_watchdog.ref_monitor.monitored_reset.chain[0]``
   * - ``clk_watchdog``
     - ``clk_core``
     - reset of the activity toggle of ``clk_core``
     - reset
     - ``pulser_watchdog.core_monitor.monitored_reset.chain[0]``
   * - ``clk_watchdog``
     - ``clk_tx``
     - reset of the activity toggle of ``clk_tx``
     - reset
     - ``pulser_watchdog.tx_monitor.monitored_reset.chain[0]``
   * - ``clk_core``
     - ``clk_watchdog``
     - edge clock restart of converter ``c``, register bit
     - reset
     - ``clocks.start[c].sequencer.restart_hold.chain[0]``
   * - ``clk_watchdog``
     - ``eclk[0-2]``
     - edge clock stop of converters A to C
     - clock control
     - ``clocks.converter[0-2].edge_sync``
   * - ``clk_watchdog``
     - ``clk_word[0-2]``
     - divider reset of converters A to C
     - clock control
     - ``clocks.converter[0-2].word_divider``
   * - ``clk_watchdog``
     - ``eclk[3]``
     - edge clock stop of converter D, bank 2
     - clock control
     - ``clocks.edge_sync_d_bank2``
   * - ``clk_watchdog``
     - ``eclk[4]``
     - edge clock stop of converter D, bank 3
     - clock control
     - ``clocks.edge_sync_d_bank3``
   * - ``clk_watchdog``
     - ``clocks.system_pll``
     - system PLL reset while the reference is missing
     - clock control
     - ``clocks.system_pll``

The Cells column names the first synchronizer stage of each crossing by its
hierarchy in the synthesized netlist, or the instance of a FIFO, crossing reset,
RAM or clock primitive. A phase step names its capturing cell or its launching
registers, because synthesis renames the registers that take the captured data. ``[c]`` stands for each converter, 0 to 3, and
``[0-2]`` for the converters listed. Held data have no synchronizer of their
own. Their row names the control synchronizer they travel with, then the held
registers, either by the cells that launch them (after "from") or by the cells
that take them (after "into"). The row covers only the paths of the registers it
names, and every other data path between its two clocks is an unlisted crossing.
Where synthesis has dropped a held register's own name, the row gives the cell
name that synthesis made (``transmit.fire_ready_TRELLIS_FF_DI`` is the fired
flag ``fired_held``), and ``*`` stands for any part of one hierarchy level.
Synthesis merges two synchronizers with the same inputs, so a row may give two
control names, either of which is enough.

nextpnr times a path between two clocks only when they share one driver, so it
checks none of these. ``flow/crossings.py`` reads this table and checks every
row against the routed design with the bounds of :doc:`specification/timing`,
and it fails on a crossing path that no row covers.

Crossing reset
--------------

Every two-sided crossing is reset through one ``crossing_reset``. Either
side's reset clears the registers of both sides at once, asynchronously, so
pointers and toggles always restart together. Each side then leaves reset on
its own clock through ``reset_sync``, and each side has a ready flag, which is
a single register clocked by that side's clock. Its input is high when the
side has left reset and the other side's release has passed a two-stage
``sync_bit`` into this clock. The ready register has no reset of its own, so
it changes only on a clock edge, and configuration starts it low.

Ready is the only readiness signal of a crossing. A unit that offers or accepts
a transfer decides from ready alone, and never from the reset outputs of
``crossing_reset`` or from anything that falls asynchronously with a reset. Any
number of registers may use ready, because they all see the same value in a
given cycle. The reset outputs drive only the crossing's own registers.

==================  ==================================================================
Event               Ready on side A (clock ``clk_a``)
==================  ==================================================================
either reset        falls on the first ``clk_a`` edge after the reset asserts, and is
asserts             still high in the ``clk_a`` cycle in which it asserts
both resets low     rises on the first ``clk_a`` edge at which side A has left reset
                    and the release of side B has passed the synchronizer, that is
                    the fourth ``clk_a`` edge after both resets are low, or the third
                    ``clk_a`` edge after side B leaves reset if that is later
==================  ==================================================================

The same holds for side B with the clocks exchanged. A side leaves reset on
the third edge of its own clock after both resets are low. In hardware a reset
that asserts within the setup time of an edge can leave ready high for one
more edge, and a synchronizer that resolves late adds one edge to the rise.
Simulation shows neither.

A transfer taken in the last cycle in which ready is high meets a crossing that
is already in reset, so it is lost together with everything else in the
crossing, and the unit's own rule decides what follows. The crossings built
this way are:

=====================  ======================================  ======================================  ====================================================
Crossing               Side A                                  Side B                                  Transfer taken in the cycle in which a reset asserts
=====================  ======================================  ======================================  ====================================================
transmit command       ``clk_core``, its processing leaf,      ``clk_tx``, ``rst_tx``, ready gates     With ``rst_tx``, a new command is prepared and then
(``transmit_link``)    ready is ``transmit_ready``             the request and the sequence            answered refused in the cycle after its preparation
                                                                                                       ends, and one waiting for its answer is answered
                                                                                                       refused in the cycle after ready falls.
register request       ``clk_usb``, its leaf                   ``clk_core``, ``rst_core``              With ``rst_core``, a request taken on the USB side is
(``register_link``)    ``usb_registers_leaf``                                                          answered with status 3 in the cycle after ready
                                                                                                       falls.
bridge line records    ``clk_stream``, ``rst_stream``,         ``clk_usb``, the bridge's leaf, ready   A byte written is lost with the FIFO. On the read
(``cdc_fifo``)         ready with the FIFO not full is         is ``line_ready`` of the record sender  side the FIFO shows no entry as soon as the reset
                       ``rec_ready``                                                                   asserts, the byte held ahead of the sender can still
                                                                                                       be sent in that cycle, and the open record is padded
                                                                                                       from the next one.
converter control      ``clk_word[c]``, ``rst_word[c]``        ``clk_core``, ``rst_core``              A realign request toggle is lost, and the converter
(``adc_frontend``)                                                                                     is faulted in the cycle after ready falls at the
                                                                                                       latest.
converter samples      ``clk_word[c]``, ``rst_word[c]``        ``clk_core``, ``rst_core``              A word written is lost with the FIFO. The read side
(``cdc_fifo``)                                                                                         shows no entry as soon as the reset asserts.
=====================  ======================================  ======================================  ====================================================

The crossing's own registers still clear asynchronously, so in hardware a
reset within the setup time of an edge can leave the entry taken at that edge
half cleared. The unit rules keep one outcome even then. A line byte taken
that way is either dropped with its record or sent inside a record that is
padded and followed by a status record, a transmit command gets exactly one
answer, and a register request gets either status 3 or its whole answer,
because the held answer of ``register_link`` has no reset.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 11 19 19 35

   * - Reset
     - Clock
     - Asserted by
     - Holds
     - Ports while asserted
   * - ``rst_watchdog``
     - ``clk_watchdog``
     - power-on counter (16 periods, 6.6 us)
     - watchdog, reset control, edge clock sequences
     - Every other domain is held in reset behind it.
   * - ``rst_core``
     - ``clk_core``
     - watchdog trip, power-on
     - register file, interlock, core side of crossings
     - The permit is low. A register request from the bridge is answered with
       status 3, and the core side of every crossing is held in reset.
   * - ``rst_core_processing`` and the leaves of its tree
     - ``clk_core``
     - as ``rst_core``, register bit
     - front end core side, line control, band split to detection, the ring's
       line input, the transmit sequencer's core side
     - The converter sample FIFOs and the transmit link are reset from their
       core side, so no sample is read and every transmit command is refused.
       Detection offers no record byte to the ring, and a record the ring has
       only partly received is discarded whole. Table writes to tables 0 to 12
       are refused with status 3. The register file, the interlock and the ring
       stay up.
   * - ``rst_tx``
     - ``clk_tx``
     - watchdog trip, power-on, register bit
     - transmit sequencer, HV mux, every pulser register
     - Every pulser and the driver enable are low and ``hvmux_clear_n`` is low.
       The transmit link takes no command (one in flight is answered refused),
       and table writes to tables 9, 11 and 12 are refused with status 3.
   * - ``rst_hram``, ``rst_hram_90``, ``rst_hram_capture``
     - ``clk_hram`` and its phases
     - power-on, memory PLL out of lock, register bit
     - HyperRAM controller, cine ring
     - CS# is high and CK stops low, so a burst is cut. ``STREAM_DROPPED`` is
       cleared as the reset begins. The ring's line input keeps taking
       detection's records, drops them whole and counts their lines in
       ``STREAM_DROPPED``. The ring's output to the bridge is reset, so the open
       record on the wire is padded and followed by a status record.
       ``CINE_PLAYBACK`` is answered with status 3 until the ring is ready
       again, and every stored frame is given up.
   * - ``rst_usb``
     - ``clk_usb``
     - power-on only
     - bridge, command parser
     - The bridge pins are idle and the register and record crossings into
       ``clk_usb`` are held in reset. ``RESETS`` has no bit for this domain, so
       the tablet cannot reset it.
   * - ``rst_word[c]``
     - ``clk_word[c]``
     - watchdog trip, power-on, register bit, edge clock sequence, converter D
       PLL lock
     - deserializer and alignment of converter ``c``
     - The sample FIFO and the alignment crossing of converter ``c`` are reset
       from both sides, so no word is written or read and no alignment request
       is taken. The converter is flagged faulted, which clears the permit.

The power-on counter runs on the internal oscillator, which starts at the end
of configuration, and its register takes its zero from configuration. The
watchdog starts tripped and releases once the reference, ``clk_core`` and
``clk_tx`` run and the system PLL has locked, for 32 oscillator periods (13 us).
The memory PLL must likewise be locked for 32 periods. The power-on sequence
ends when both have happened, and from then on a memory PLL loss resets the
``clk_hram`` domains alone. Every domain reset releases three edges of its own
clock later, so a domain whose clock does not run stays in reset; the core
processing, ``clk_tx`` and the word logic behind the deserializers release
three, two and one edges later again, through their reset trees (section
Reset trees).

Reset trees
-----------

The core processing reset clears about 21,000 flip-flops spread over the whole
die, and the ``clk_tx`` reset clears the pulser registers on the top and left
edges. Neither takes a global line (section Global lines), and on general
routing one net from the synchronizer to every flip-flop crosses the die in one
cycle. Both therefore reach their flip-flops through a tree of
``reset_stage`` registers, each releasing one cycle after the stage before it.
Every flip-flop of one domain sits the same number of stages below the
synchronizer, so the whole domain leaves reset in one cycle, as it did from the
synchronizer alone, and each hop of the release is a path of one cycle from
one register to the few registers or the one region it feeds.

A band split group's leaf resets every register of the group and of its
lanes, and each channel unit has a leaf of its own for all of its registers,
the data registers included, so that the flip-flops of each floorplan region
share one control set (floorplan note, Flip-flop control sets).

The ``clk_tx`` stages set asynchronously with the stage before them, so the
pulsers clear without any clock. The core processing stages are plain
registers: the processing enters reset three ``clk_core`` cycles after its
synchronizer, as it leaves it three cycles after, and only while ``clk_core``
runs. Without a clock the processing holds still and the pulsers are cleared
by their own reset. Every unit is reset together and every crossing keeps its
own ready flags, so no transfer is taken in those three cycles.

============================  ======  ==================================================================
Domain                        Depth   Stages, from the synchronizer
============================  ======  ==================================================================
core processing               3       band split: the unit, each of the 11 groups, then one leaf per
                                      group for its copies and its lanes (four, three in group 10) and
                                      one for each channel unit of its column group (three, two in
                                      group 10);
                                      beamformer: the unit, each of the six copies of the delay bus,
                                      then the copy, and the scheduler, delay unit and adder trees
                                      through two more stages of the unit; front end: the core side of
                                      each converter's crossings and its watch in the combine stage
                                      through ``converter_stage`` (two stages) and then
                                      ``converter_leaf[c]``, the serial port through ``serial_leaf``
                                      (three stages) beside its pins, the rest through three stages
                                      (``adc_leaf``); line control, detection, the ring's line input and
                                      the top level's ``rst_core_processing``: three stages each;
                                      transmit sequencer: ``transmit_stage``, then ``transmit_leaf``
                                      (two stages) for its core side and one ``edge_leaf`` (two
                                      stages) for the pattern write copies of each pulser edge
``clk_tx``                    2       the sequence registers and the edge relays through ``tx_leaf``
                                      (two stages, ``rst_tx``); the sequencer's permit synchronizer
                                      through ``permit_leaf`` (two stages); the driver enable and its
                                      permit synchronizer through ``enable_leaf`` (two stages); each
                                      edge (channels 0 to 15 and the pulser I/O registers 0 to 31 on the
                                      top edge, 16 to 31 and 32 to 63 on the left edge) through its
                                      ``edge_stage`` and then one ``group_leaf`` for each group of four
                                      channels, its copies, channels and eight pulser I/O registers
                                      (``rst_tx_edge``)
``clk_usb``                   1       the bridge through ``usb_leaf``, the USB side of its register
                                      crossing through ``usb_registers_leaf``, both setting
                                      asynchronously
``clk_word[c]``               1       the converter's word logic, its control crossing and its FIFO
                                      write side, through ``rst_word_leaf`` of the front end, the
                                      gearboxes of lanes 0 to 3 and 4 to 7 through one copy each
                                      (``lane_leaf[0]``, ``lane_leaf[1]``) and their word registers
                                      through one more copy each (``capture_leaf[0]``,
                                      ``capture_leaf[1]``), all setting
                                      asynchronously; the deserializers keep ``rst_word[c]`` itself,
                                      released in the order of the edge clock start
============================  ======  ==================================================================

nextpnr places only flip-flops with the same clock and the same reset net in
one logic tile, so every leaf is another set of tiles the placer must keep
apart. A leaf per lane (43) beside a leaf per channel unit (32) in the same
column groups left the static placer's strict legalisation unfinished on four
seeds after 16 minutes (run p9 of ``runs/full-pnr``), while the netlist before
the trees, with one reset net, legalised on three of the four seeds of run p7
and on both seeds of the placement-only run p7-place. The leaves therefore
follow the floorplan regions: one for each band split group, which releases
the group's triple, and one for each channel unit, which releases the unit's
own region. A single leaf for a whole column group drove about 3,200
flip-flops over the full height of the die, and its routes of up to 9.9 ns
missed ``clk_core`` in the routed images. The same rule made the
placer put stages that set asynchronously from one parent into one tile: in
run p10 the first stages of the processing tree sat together in a corner of
the die, 110 to 125 tiles from part of what they drive. Floorplan regions for
the stages left strict legalisation unfinished on three of four seeds (run
p11). The processing stages are therefore plain registers without a set or
reset net of their own, which any tile of ``clk_core`` flip-flops without a
reset can take, so the placer puts each beside what it drives.

The units take their stages as ports (``rst_group`` of the band split,
``rst_copy`` and ``rst_unit`` of the beamformer, ``rst_converter`` of the
front end, ``rst_tx_edge`` of the transmit sequencer), so a unit still resets
exactly with its inputs and its bench drives every leaf from one reset. The
release of the domain comes three ``clk_core`` cycles (two ``clk_tx`` cycles)
later than from the synchronizer alone. The register file samples
``rst_core_processing``, a leaf of the same depth, through a two-stage
synchronizer that configuration and ``rst_core`` set, so it never reports the processing as out of reset before
the units are, and reports the release two cycles after them: a write to
tables 0 to 10 in those two cycles is refused with status 3.

The pulser drives are cleared in every reset, because their I/O registers take
their channel group's leaf of the ``clk_tx`` tree (``rst_tx_edge``) on their
asynchronous clear, and the driver enable takes ``enable_leaf``. During
configuration the I/O registers hold their global-reset value of zero and the
board pull-downs keep the pulser lines low.

Register-bit resets
-------------------

The register file on ``clk_core`` will own one bit per resettable domain: core
processing, ``clk_tx``, ``clk_hram`` and each ``clk_word[c]``. The register
file itself and ``clk_usb`` have no reset bit. A bit holds its domain in reset
while it is set, and the domain releases on its own clock after the bit is
cleared. The intended behaviour of each reset alone is:

- Core processing: the band split, beamformer and detection restart from zero
  (the filter state of the datapath specification), the line in progress is
  dropped and the register file, the interlock and every crossing stay up.
- ``clk_tx``: every pulser and the driver enable go low at once, the HV mux is
  cleared, and the fire acknowledge crossing restarts on both sides, so the
  core sees no transmit and does not take a toggle for one. The core commands
  the next transmit after the release.
- ``clk_hram``: the cine writer and readers stop, the core side of the cine
  takes the line records and drops them whole, counting them for
  ``STREAM_DROPPED``, and the bridge pads the record it was sending. The bridge
  and the register bus keep running.
- ``clk_word[c]``: converter ``c``'s FIFO reports not ready, the converter is
  flagged as faulted, which clears the fire permit, and imaging resumes after
  it has been realigned and paired again.

Until the register file exists, the skeleton takes these bits from a USB
command byte (bit 0 fire permit, bit 1 core processing, bit 2 ``clk_tx``,
bit 3 ``clk_hram``, bits 7 to 4 the word domains). The skeleton testbench
(``sim/primitives/skeleton_tb.sv``) sets the ``clk_tx`` bit while firing and
checks that every pulser and the enable go low while ``rst_core`` stays
released, and that firing resumes when the bit clears.

Pulser watchdog
---------------

The oscillator also clocks the system PLL, so a stopped oscillator stops
``clk_tx`` with a pulser register possibly driving. The watchdog runs on the
OSCG and needs no PLL clock. It watches ``clk_ref``, ``clk_core``, ``clk_tx``
and the system PLL lock, and on any loss it raises ``trip``, which presets the
``rst_tx`` synchronizer at once and so clears every pulser register and the
driver enable asynchronously. Only the normal reset sequence releases it: the
watchdog clears ``trip`` after 32 healthy oscillator periods, and ``rst_tx``
then releases on ``clk_tx``.

Each watched clock toggles a level every 600 ns in its own domain (24 periods of
``clk_ref``, 72 of ``clk_core``, 96 of ``clk_tx``), and the watchdog samples it
through ``sync_bit``. A clock counts as lost when the sampled level has not
changed for two comparisons. The OSCG is assumed to be within 15 percent of
2.42 MHz (a period of 360 to 485 ns). A 600 ns level is longer than the longest
period, so every level is sampled, and it is shorter than two of the shortest
periods, so a running clock never shows three equal samples. The scheme
tolerates an oscillator from 31 percent slow to 38 percent fast. The lock is
lost on a single low sample.

========================  ==================================  =========================
Loss                      Bound from the loss to pulsers off  Measured in the testbench
========================  ==================================  =========================
LOCK falls                4 oscillator periods, 1.9 us        0.92 to 1.09 us
clock stuck, PLL locked   6 oscillator periods, 2.9 us        1.74 to 2.37 us
========================  ==================================  =========================

The bounds take the slowest oscillator and a synchronizer that resolves late,
and count from the fall of LOCK or from the last edge of the stopped clock. The
testbench stops the reference, which the PLL model answers by dropping LOCK
within 38 ns, and forces ``clk_tx`` high with the PLL locked, at the nominal
oscillator and 15 percent either way. Both are far inside one transmit period
(220 us). While the reference is missing, the watchdog also holds the system
PLL in reset, so the PLL relocks from reset once the reference returns.
