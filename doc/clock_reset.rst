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

Edge clock start
----------------

Each converter has a ``deser_start`` sequence on ``clk_watchdog``. While its
restart input is high, the ECLKSYNCB is stopped and the CLKDIVF is held in
reset. After the restart ends, the divider leaves reset while the edge clock is
still stopped, two oscillator periods later the edge clock starts, and two
periods after that the converter is ready and its word reset begins to release.
This starts the word clock in a fixed phase to the edge clock. Converter D has
no divider, and its sequence also restarts whenever its PLL is out of lock.

Clock crossings
---------------

The crossings of the full design are listed below. Synchronizers and FIFOs
come from ``rtl/common``. A crossing is reset as a unit, so either side's
reset clears both sides, and neither side accepts a transfer until both have
seen the release.

====================  ================  ============================================  =========================================================
From                  To                Data                                          Method
====================  ================  ============================================  =========================================================
``clk_word[c]``       ``clk_core``      8 samples of 12 bits at 40 MSa/s              ``cdc_fifo`` (Gray pointers)
``clk_word[c]``       ``clk_core``      frame lock, clock activity toggle             ``sync_bit``, activity timeout in clk_core
``clk_core``          ``clk_word[c]``   realign request                               toggle on ``sync_bit`` with an echo back
``clk_core``          ``clk_tx``        transmit index and start, fire permit         request and acknowledge with held data, permit as a level
``clk_tx``            ``clk_core``      fire or refuse answer                         toggle on ``sync_bit`` in ``transmit_link``
``clk_usb``           ``clk_core``      register requests and responses               four-phase handshake with held data
``clk_core``          ``clk_usb``       line records (until the cine ring is built)   ``cdc_fifo`` of bytes, padded by the bridge on reset
``clk_hram``          ``clk_usb``       stream and playback data (cine, not built)    ``cdc_fifo``
``clk_usb``           ``clk_hram``      playback requests (cine, not built)           handshake
``clk_usb``           ``clk_core``      bridge progress toggle                        ``sync_bit``, 50 ms timeout in clk_core
``clk_core``          ``clk_tx``        transmit delays and mux groups                held data with the transmit request
``clk_core``          ``clk_tx``        pulse pattern                                 dual-clock LUT RAM, written only while stopped
``clk_hram_capture``  ``clk_hram``      read data                                     capture registers, then a fixed phase step
watched clocks        ``clk_watchdog``  activity levels of clk_ref, clk_core, clk_tx  ``sync_bit`` in the watchdog
system PLL lock       ``clk_watchdog``  lock level                                    ``sync_bit`` in the watchdog
``clk_watchdog``      every domain      resets                                        ``reset_sync`` in each domain
====================  ================  ============================================  =========================================================

The HyperRAM rows belong to the cine ring, which is not built yet. Until it is,
the capture registers feed only a status bit. nextpnr times a path between two
clocks only when they share one driver, so it does not check the crossings.
Their routed delays are not yet bounded.

Resets
------

===================================================  ===========================  ================================================================================  =================================================
Reset                                                Clock                        Asserted by                                                                       Holds
===================================================  ===========================  ================================================================================  =================================================
``rst_watchdog``                                     ``clk_watchdog``             power-on counter (16 periods, 6.6 us)                                             watchdog, reset control, edge clock sequences
``rst_core``                                         ``clk_core``                 watchdog trip, power-on                                                           register file, interlock, core side of crossings
``rst_core_processing``                              ``clk_core``                 as ``rst_core``, register bit                                                     band split to detection
``rst_tx``                                           ``clk_tx``                   watchdog trip, power-on, register bit                                             transmit sequencer, HV mux, every pulser register
``rst_hram``, ``rst_hram_90``, ``rst_hram_capture``  ``clk_hram`` and its phases  power-on, memory PLL out of lock, register bit                                    HyperRAM controller, cine ring
``rst_usb``                                          ``clk_usb``                  power-on only                                                                     bridge, command parser
``rst_word[c]``                                      ``clk_word[c]``              watchdog trip, power-on, register bit, edge clock sequence, converter D PLL lock  deserializer and alignment of converter ``c``
===================================================  ===========================  ================================================================================  =================================================

The power-on counter runs on the internal oscillator, which starts at the end
of configuration, and its register takes its zero from configuration. The
watchdog starts tripped and releases once the reference, ``clk_core`` and
``clk_tx`` run and the system PLL has locked, for 32 oscillator periods (13 us).
The memory PLL must likewise be locked for 32 periods. The power-on sequence
ends when both have happened, and from then on a memory PLL loss resets the
``clk_hram`` domains alone. Every domain reset releases three edges of its own
clock later, so a domain whose clock does not run stays in reset.

``rst_core_processing`` clears about 20,000 flip-flops spread over the whole
die, and ``rst_tx`` clears the pulser registers on the top and left edges. Each
synchronizer drives a DCCA, so these two resets reach their flip-flops on
global lines instead of taking general routing from every tile. The release
still comes from the synchronizer's last register. nextpnr times it against
the domain's clock like any other path, with one delay for every sink of the
global line.

The pulser drives are cleared in every reset, because their I/O registers take
``rst_tx`` on their asynchronous clear. During configuration the I/O registers
hold their global-reset value of zero and the board pull-downs keep the pulser
lines low.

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
  FIFO refuses lines and counts them as dropped, and the USB side reports no
  stream data. The bridge and the register bus keep running.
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
