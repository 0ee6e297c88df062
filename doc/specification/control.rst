Control
=======

The control side paces the image and guards the pulsers. The line controller
commands one transmit at a time on the sample grid, at PRI intervals, and
tells the beamformer where each line starts. The transmit sequencer on
``clk_tx`` loads the HV multiplexer and fires the 32 channels with their
delays and the shared pulse pattern. The interlock forms the fire permit from
the imaging enable, the converter health and the progress of the USB bridge,
and the transmit side turns every pulser off within a few ``clk_tx`` cycles of
the permit falling. The bridge unit on ``clk_usb`` carries register commands
to the register file and sends replies, image lines, idle and status records
to the tablet. Ports, registers and record formats are in the interface note.

=========================  =========================  ==========================================
Module                     Clocks                     Function
=========================  =========================  ==========================================
``line_control``           ``clk_core``               frames, lines, transmit commands
``interlock``              ``clk_core``               fire permit, bridge stall timer
``registers``              ``clk_core``               register file, table writes, counters
``transmit_sequencer``     ``clk_core``, ``clk_tx``   command preparation, HV mux, pulsers
``transmit_link``          ``clk_core``, ``clk_tx``   command request and answer crossing
``usb_bridge``             ``clk_usb``, ``clk_core``  bridge unit: port, parser, sender, crossings
                           ``clk_stream``
``usb_port``               ``clk_usb``                bridge pins, receive and transmit queues
``command_parser``         ``clk_usb``                eight-byte commands, replies
``record_sender``          ``clk_usb``                record choice, padding, idle and status
``register_link``          ``clk_usb``, ``clk_core``  four-phase register request crossing
=========================  =========================  ==========================================

The RTL is in ``rtl/core``, ``rtl/transmit`` and ``rtl/usb``.

Resets and connections
----------------------

========================================  ================================================================
Module port                               Connected to
========================================  ================================================================
``registers`` ``rst_core``                ``rst_core`` (power-on only)
``interlock`` ``rst_core``                ``rst_core``
``line_control`` ``rst_core``             a leaf of the processing reset tree
``transmit_sequencer`` ``rst_core``       a leaf of the processing reset tree
``transmit_sequencer`` ``rst_core_edge``  a processing reset leaf per pulser edge
``transmit_sequencer`` ``rst_tx``         ``rst_tx``, a leaf of the ``clk_tx`` reset tree
``transmit_sequencer`` ``rst_tx_permit``  a ``clk_tx`` reset leaf for the permit synchronizer
``transmit_sequencer`` ``rst_tx_edge``    a ``clk_tx`` reset leaf per group of four channels
``usb_bridge`` ``rst_usb``                ``rst_usb``
``usb_bridge`` ``rst_core``               ``rst_core``
``usb_bridge`` ``clk_stream``             clock of the line record source (``clk_hram``, the ring)
``usb_bridge`` ``rst_stream``             reset of the line record source (``rst_hram``)
``registers`` ``processing_in_reset``     level of ``rst_core_processing``
front end ``realign``                     OR of ``line_control.realign`` and ``registers.realign_request``
``registers`` ``reset_*``                 register-bit inputs of the reset control
========================================  ================================================================

The core side of the transmit crossing belongs to the core processing, so a
processing reset also resets the crossing and stops a transmit in progress.

Line control
------------

A tick is a cycle with ``sample_valid`` high and ``m mod 16 = 0``. Every
command, and so every line, starts on a tick, and the line's ``line_base`` is
``m >> 4`` of that tick. The controller keeps the number of ticks since the
last command, and issues the next command on the first tick on which all of
these hold:

- at least ``PRI`` ticks have passed since the last command,
- ``line_busy`` is low and the last ``line_start`` was at least 63 cycles ago,
- the previous command has been answered,
- the permit is high, ``receive_ok`` is high, no ``converter_fault`` bit is
  set and the transmit crossing is out of reset.

In the cycle after that tick ``line_start``, ``command_valid``,
``line_base``, ``line_transmit`` and ``pixel_count`` (``N_PIXELS``) change
together, and ``line_invalid`` goes low. Transmits run from 0 to
``N_TRANSMITS - 1``. A frame starts with transmit 0 (``frame_start``, with
``frame_number`` counting up from 0 after a processing reset) and ends when
the line of its last transmit has finished (``frame_end``). The first line of
the next frame follows at the next PRI, so a frame of ``n`` transmits takes
``n`` PRIs.

The 63-cycle guard lets the beamformer raise ``line_busy`` after a
``line_start``, and it must do so within 62 cycles, because the controller
registers ``line_busy`` once before it uses it. With the shortest PRI the
next command is at least 16 samples (48 cycles) away anyway.

A line whose ``line_busy`` is still high when the PRI has passed is late. The
next command waits for it, so the PRI stretches, and ``late_line`` pulses once
for that line.

Cut frames
~~~~~~~~~~

A fault is a low permit, a low ``receive_ok``, a set ``converter_fault`` bit or
a transmit crossing in reset. A fault or a refused command while a line is
open (from its command until ``line_busy`` falls) does the following:

1. ``line_invalid`` rises (``invalid_line`` pulses) and stays high until the
   next ``line_start``. The beamformer finishes the line to full length with
   every pixel marked invalid.
2. ``frame_incomplete`` rises at once and stays high until the next frame
   starts. This holds even on the last transmit of the frame.
3. No further command is issued. When the open line has finished,
   ``frame_end`` pulses with ``frame_incomplete`` high.

A fault between two lines of a frame ends the frame the same way, without an
invalid line. A stop (imaging disabled) is a fault, because it clears the
permit. A frame is never resumed. Once the permit, ``receive_ok`` and the
transmit crossing are back, the controller starts a new frame at transmit 0 on
the first tick allowed by the PRI.

If a converter fault is still present when no line is open, the controller
pulses ``realign`` once. It pulses again only after ``receive_ok`` has
returned and another fault has come. The alignment itself, and its retries,
belong to the front end, and ``CONTROL`` bit 1 requests one by hand.

Transmit
--------

Command path
~~~~~~~~~~~~

A command (``command_valid`` with the transmit ``t``, accepted while
``command_idle``) is first prepared on ``clk_core``. The sequencer reads the
32 delays ``TD[t][c]`` and the two mux group words of ``t`` from its tables
into held registers, which takes 35 cycles, and then flips the request toggle
of ``transmit_link``. The held registers cross as held data with the request,
and they do not change until the answer has come back.

On ``clk_tx`` the request is seen on the second or third edge after the toggle
flipped. In that cycle the transmit side decides once and answers at once:

- fired, if it is idle and the synchronized permit, registered once more, is
  high,
- refused, if the permit is low or a transmit is still running.

A refused command is dropped. It is never kept for a later permit. The answer
crosses back by the acknowledge toggle, and ``answer_valid`` pulses once with
``answer_fired``, about 40 ``clk_core`` cycles after the command.

A command taken while the crossing is in reset on either side
(``transmit_ready`` low) is not prepared, and ``answer_valid`` pulses refused
in the next cycle. A command that the reset catches during its preparation is
answered refused in the cycle after the preparation ends, and one caught while
it waits for its answer in the cycle after the reset reaches the core side.
Every command therefore gets exactly one answer.

Permit falling near a command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The permit and the request reach ``clk_tx`` through separate two-stage
synchronizers, so either may arrive first. The sequence reads the permit
through one more register beside it, while the pulser gate takes the
synchronizer output as well. The decision is made in the single ``clk_tx``
cycle in which the request is seen. If the registered permit has already
fallen there, the answer is refused. If not, it is fired, and the sequence
stops one cycle after the permit is seen low. The request is only followed by
3.2 us of mux loading before any pulse, so a transmit stopped this way drives
no pulser, and its partial mux pattern is never latched. The line controller,
which saw the permit fall first, marks the line invalid and cuts the frame
whatever the answer. In simulation, with the permit register falling one
``clk_core`` cycle before the edge that flips the request toggle the answer
was refused, and on that edge or up to six cycles later it was fired and then
stopped.

Sequence
~~~~~~~~

Times are ``clk_tx`` cycles after the cycle in which the request was fired,
with ``S`` the value of ``MUX_SETTLE``.

==================  ======================================================================
Cycle               Event
==================  ======================================================================
1                   mux shift starts, element 127 first
514 - 4e            ``hvmux_data`` holds the bit of element ``e``, ``hvmux_clk`` falls
516 - 4e            ``hvmux_clk`` rises
522 to 525          ``hvmux_latch`` high
526 to 526 + S      settle
532 + S + s         ``pulser_d`` shows pattern step ``s`` (the pin one cycle later)
2644 + S            idle again, ``transmit_stopped`` follows
==================  ======================================================================

Channel ``c`` plays ``PAT[j]`` at ``j = s - TD[t][c]`` for
``0 <= j < PULSE_LENGTH``, as the datapath specification defines. Outside that
window both of its outputs are low, and a ``PULSE_LENGTH`` of 0 fires nothing.
Every channel sees the same pipeline, so the delays between channels are exact
to the ``clk_tx`` cycle. The channels of each pulser bank (0 to 15 on bank 1,
16 to 31 on bank 7) read the step counter, the gate and the pulse settings
through two levels of copy registers, a relay for each edge placed on the way
and a copy for each group of four channels beside its pulsers, so no register
reaches both banks or a whole bank in one cycle. The step counter runs one
cycle ahead of the channels' view, which makes up for the second level. The
pins then differ only by their routed delays, which the top level keeps within
1 ns.

The line's time zero is the tick of its command. The pulse for ``s = 0``
leaves the pins 35 ``clk_core`` cycles plus 2 or 3 ``clk_tx`` edges plus
``533 + S`` ``clk_tx`` cycles after the command. With the reset value
``S = 320`` this is 5.64 us, or 14.1 baseband samples, which ``TLAT`` must
include together with the front end's own latency. The uncertainty of one
``clk_tx`` cycle comes from the synchronizer and is common to all channels.

The transmit side is busy for ``2644 + S`` cycles (18.5 us at ``S = 320``), so
a PRI shorter than about 48 samples has every second command refused.

``PULSE_LENGTH`` and ``MUX_SETTLE`` cross from ``clk_core`` without a
synchronizer. They are sampled one ``clk_tx`` cycle after a request is fired,
and the register file accepts writes to them only while imaging is disabled,
which holds the permit low, so they never change near a fired request.

Tables
~~~~~~

The delay table (1024 x 11 bits) and the mux group table (64 x 32 bits) are
block RAMs on ``clk_core``, written by the table port and read only while a
command is prepared. The pulse pattern has one copy per channel in LUT RAM,
written on ``clk_core`` and read on ``clk_tx`` every step. The register file
accepts writes to these tables only while ``transmit_stopped`` is high, which
requires the core side idle (no command being prepared or waiting for its
answer) and the transmit side idle, so no table is written while it is read.
A pattern write is registered in the sequencer, again in the edge's relay and
again beside the channel group, and reaches the LUT RAM three ``clk_core``
cycles after the table bus. A command accepted after it is prepared for 35
cycles before its request, so it always finds the new pattern.

Reading the delay and mux tables on ``clk_core`` keeps block RAM output
timing off ``clk_tx``. Without an output register, which synthesis does not
infer, a block RAM read leaves too little of a ``clk_tx`` cycle.

Stopping
~~~~~~~~

The transmit side stops when the synchronized permit or the crossing's ready
register is low. The gate registers of the edge relays fall at once, followed
one cycle later by their copies beside the channel groups. The sequence returns
to idle and ``hvmux_clk`` and ``hvmux_latch`` go low at the same time for a low
ready register, and one cycle later for a low permit, which the sequence reads
through its own register. A rise of ``hvmux_clk`` or ``hvmux_latch`` due in
that cycle is still issued, so a permit falling at the latch slot of a complete
pattern can give a latch pulse of one ``clk_tx`` cycle while the pulser gate is
already closed. In
``rst_tx`` every pulser register and ``hvmux_clear_n`` are cleared
asynchronously.

Interlock
---------

The permit is a register on ``clk_core``::

    permit = imaging_enable and receive_ok and (converter_fault = 0) and not stall

A second register with the same input, ``permit_transmit``, sits beside the
transmit sequencer and feeds both of its two-stage synchronizers into
``clk_tx``, the sequencer's and the driver enable's.

The bridge progress toggle changes on every byte the bridge accepts and is
synchronized into ``clk_core``. Every change loads the stall counter with
``STALL_LIMIT``, and the counter counts down to zero and stops. ``stall``
rises in the cycle after it reaches zero and falls at the next change of the
toggle, so imaging resumes as soon as the bridge takes data again.

The reset value of ``STALL_LIMIT`` and the line fill of the bridge, which
together stop firing within one PRI of 50 ms without reading at every line
length, are derived in the specification (*Bridge stall limit*).

Bounds
~~~~~~

=========================================  =========================================
From                                       To every pulser pin low
=========================================  =========================================
permit register falls                      at most 7 ``clk_tx`` edges, 43.75 ns
``receive_ok`` or ``converter_fault``      at most 52.1 ns (one more ``clk_core`` cycle)
last byte accepted by the bridge           ``STALL_LIMIT`` ``clk_core`` cycles plus
                                           0.127 us, 49.971 ms at the reset value
``rst_tx`` asserted                        at once (asynchronous clear)
core processing reset asserted             at most 6 ``clk_tx`` edges, 37.5 ns
=========================================  =========================================

The first row counts two synchronizer stages and one more for a metastable
first stage, the gate register in the edge relay, its copy for the channel
group, ``pulser_d`` and the I/O register. The last row counts the transmit
side's ready register, one more edge for a reset inside its setup time, the
relay's gate register, the group's copy, ``pulser_d`` and the I/O register.
The transmit testbench drops the permit and asserts the processing reset in the
middle of a pulse and checks every pin low by these bounds. Every row is far
inside one PRI of 220 us. The front end's own detection time (1 us for a lost
clock) comes before the second row.

Bridge
------

The port keeps a receive queue of eight bytes and a transmit queue of four.
It reads while the host has data and at least four places are free, because
a read stopped now can still return bytes for three more edges. The parser
takes one command at a time. While a command is in progress it takes no
bytes, so further commands wait in the bridge.

A register command crosses to ``clk_core`` by a four-phase handshake: request
level with held fields, then acknowledge level with the held answer, then both
low again. The register file answers three ``clk_core`` cycles after it sees
the request. In simulation the first reply byte reached the bridge 15
``clk_usb`` cycles after the last command byte.

Image lines cross from the record source on ``clk_stream`` through a
``cdc_fifo`` of 32 entries, each a byte and its ``rec_first`` flag, with one
more byte held ahead of the sender. ``clk_stream`` is ``clk_hram`` and the
source is the cine ring's stream reader (:doc:`cine`).
The sender takes the record length from bytes 6 and 7 as they pass, and ends
the record after that many payload bytes. Bytes outside a record, that is
without ``rec_first`` where a record should begin, are dropped.

When the line crossing resets inside a line, the sender pads the line with
``0x00`` bytes to the length already declared. A type byte among the padding
is sent as ``0x02``, because a record cut after its mark would otherwise have
no valid type. Padding applies only once the first byte of the line has gone
into the transmit queue. A line whose first byte is still waiting at the
sender is dropped whole, with no status record.

At every record boundary the sender chooses, in this order: a pending status
record, a waiting register reply, an image line whose first byte is waiting,
an idle record if fill is owed or no record has started for ``IDLE_PERIOD``
cycles (60,000, 1 ms). Fill is owed after every image line shorter than
``LINE_FILL`` bytes (256), as the interface note gives under *Records*, and
stops growing at four times that. The progress toggle changes once for every
byte accepted by the bridge, idle records included.

Register file
-------------

A request takes three ``clk_core`` cycles. The first registers the held
fields and decodes the address to one register, the second forms the status
and the read value, and the third makes the write and answers. Status is
decided in this order: unknown address, read of ``TABLE_DATA``, write to a
read-only register, then for ``TABLE_DATA`` the table check (unknown table or
entry, imaging, target in reset, transmit not stopped), and for other
registers imaging against a held register. A write with a nonzero status
changes nothing.

An accepted ``TABLE_DATA`` write raises ``table_we`` for one cycle with
``table_id``, ``table_address`` and ``table_data``, and the address moves on in
the next cycle. Every unit takes the writes for its own table ids.

The ``RESETS`` bits are levels for the reset control, which asserts each
domain's reset while its bit is set and releases it on the domain's own clock.

Reset of one domain
-------------------

=========================  ===============================================  ==================================================
Reset                      Effect                                           Ports that refuse while it lasts
=========================  ===============================================  ==================================================
``rst_tx``                 pulsers and ``hvmux_clear_n`` low at once,       transmit commands (answered refused in the next
                           sequence idle, transmit crossing reset on        cycle), writes to tables 9, 11 and 12
                           both sides                                       (status 3)
core processing            line control idle, frame lost, transmit          writes to tables 0 to 12 (status 3), the line
                           crossing and line record crossing reset, a       record crossing (``rec_ready`` low)
                           running transmit stopped, an open record
                           padded by the sender
``rst_usb``                port, parser and sender idle, register and       register requests (none can arrive), the line
                           line crossings reset, records on the wire cut    record crossing (``rec_ready`` low)
``rst_core`` (power-on)    every register to its reset value, imaging       register commands (status 3 from the USB side)
                           off, permit low, stall counter at the limit
=========================  ===============================================  ==================================================

The register file and the bridge are never reset by a converter fault or a
stall. Each crossing is reset as a unit through ``crossing_reset``, so after
either side's reset both sides restart together, and neither side accepts a
transfer until both have seen the release. A command issued in the first
cycle in which ``transmit_ready`` is high after a ``clk_tx`` reset is fired
normally.

Crossings
---------

===================  ==============  ==================================  ===================================================
From                 To              Data                                Method
===================  ==============  ==================================  ===================================================
``clk_core``         ``clk_tx``      transmit request, delays, groups    toggle through ``sync_bit``, held registers
``clk_tx``           ``clk_core``    fired or refused                    toggle through ``sync_bit``, held answer bit
``clk_core``         ``clk_tx``      fire permit                         ``sync_bit`` level
``clk_core``         ``clk_tx``      pulse pattern                       LUT RAM written on ``clk_core``, read while stopped
``clk_core``         ``clk_tx``      ``PULSE_LENGTH``, ``MUX_SETTLE``    quasi-static, sampled when a request is fired
``clk_tx``           ``clk_core``    transmit side stopped               ``sync_bit`` level
``clk_usb``          ``clk_core``    register request                    four-phase, ``sync_bit``, held fields
``clk_core``         ``clk_usb``     register answer                     four-phase, ``sync_bit``, held answer
``clk_stream``       ``clk_usb``     line record bytes                   ``cdc_fifo``
``clk_usb``          ``clk_core``    bridge progress                     toggle, ``sync_bit`` in the interlock
===================  ==============  ==================================  ===================================================

Held data is sampled at least one destination cycle after its request level
or toggle has passed two synchronizer stages, so the routed delay of each held
path must stay below one cycle of the faster clock (6.25 ns). The top-level
runs report these delays.

Resources and timing
--------------------

Each module was synthesized alone (``synth_ecp5 -nowidelut``) and placed and
routed out of context on the LFE5U-85F, speed grade 8, with ``clk_tx`` at
213.33 MHz and the other clocks at 160 MHz. The transmit sequencer and the line
control have since taken registers for timing closure (in the sequencer the
second copy level, the rotating mux field, the registered window counts and
the registered pattern banks), and their rows below are from before them.

======================  ==========  =====  ===  ==========================================================
Module                  LUT cells   FFs    EBR  Fmax in MHz, seeds 1 to 4 (transmit) or 1 to 3 (others)
======================  ==========  =====  ===  ==========================================================
``transmit_sequencer``  2609        1689   2    ``clk_tx`` 224 to 238, ``clk_core`` 171 to 173
``line_control``        205         115    0    204 to 210
``interlock``           87          38     0    251 to 268
``registers``           801         476    0    225 to 238
``usb_bridge``          642         461    0    ``clk_usb`` 159 to 178, ``clk_core`` 215 to 229
======================  ==========  =====  ===  ==========================================================

LUT cells are the nextpnr ``TRELLIS_COMB`` count. In the transmit sequencer
512 of them hold the 32 copies of the pulse pattern as LUT RAM. On seed 3 the
bridge's ``clk_usb`` missed the 160 MHz exploration target by 1 MHz, on a
domain that runs at 60 MHz.

Open points
-----------

- The stall bound rests on the assumed 1 KiB bridge buffer. At transmit
  periods under about 29 us the line fill asks for more than the assumed
  35 MB/s to the tablet.
- The bridge pin timing and the switch timing are assumed figures, and the
  bridge output budget needs the output registers next to their pins.
- The transmit sequencer uses 2609 LUT cells against the 2,500 of the plan,
  the 512 LUT RAM cells of the pulse pattern included.
