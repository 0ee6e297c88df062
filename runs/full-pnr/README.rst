Place and route of the whole image
==================================

The whole image places and routes at full size on the LFE5U-85F (CABGA381,
speed 8) on four seeds, with no ``--timing-allow-fail`` or
``--lpf-allow-unconstrained`` option. Timing is not closed. ``clk_core``
reaches 79.9 to 84.7 MHz against 120 MHz and ``clk_tx`` 105.9 to 133.0 MHz
against 160 MHz, and every seed misses 120 MHz on one or two word clocks.
nextpnr therefore ends each run with an error after writing its routed netlist
and report.

The netlist is that of commit f9ac2e1, synthesized by ``flow/synth.tcl``, and
the flow is ``flow/pnr.sh`` of commit c23b47a (static placer, router2, the
floorplan of ``doc/floorplan.rst``), with three threads a seed and the four
seeds side by side.

Results
-------

Routed maximum frequency in MHz:

====================  ======  ======  ======  ======  ======
Clock                 Target  Seed 1  Seed 2  Seed 3  Seed 4
====================  ======  ======  ======  ======  ======
``clk_core``          120     79.9    80.1    81.2    84.7
``clk_tx``            160     133.0   121.5   105.9   110.4
``clk_word[0]``       120     128.8   121.8   147.2   137.0
``clk_word[1]``       120     142.3   128.4   124.7   132.0
``clk_word[2]``       120     109.4   112.6   121.0   114.2
``clk_word[3]``       120     131.0   112.6   104.4   111.4
``usb_clk``           60      131.8   128.1   132.0   124.5
``clk_hram``          100     1011.1  708.2   862.8   623.1
``clk_hram_90``       100     554.0   344.8   419.5   471.9
``clk_hram_capture``  100     522.5   431.4   424.3   420.9
====================  ======  ======  ======  ======  ======

The logs contain no hold violation report. Utilization after packing (all
seeds):

.. code-block:: text

    Info:     Total LUT4s:     47215/83640    56%
    Info:         logic LUTs:  21433/83640    25%
    Info:         carry LUTs:  18660/83640    22%
    Info:           RAM LUTs:   4748/10455    45%
    Info:      Total DFFs:     59374/83640    70%
    Info:               DP16KD:     101/    208    48%
    Info:           MULT18X18D:     121/    156    77%
    Info:           TRELLIS_IO:     152/    365    41%
    Info:                 DCCA:      14/     56    25%

Each seed took 19 to 22 minutes with the four seeds sharing the machine, of
which 8.5 to 10.5 minutes went to the annealing part of placement and 4 to 5
minutes to router2. Router2 started at 75,800 to 78,700 overused wires and
reached zero in 70 to 99 passes. ``ecppack`` packed the configuration of seed 1
into a bitstream (2,161,843 bytes) in 2 seconds; the bitstream is not kept.

The picture shows seed 1 after routing. Channel units are white, band split
green, the delay unit and scheduler cyan, the adder trees yellow, receive blue,
detection magenta and transmit red.

.. image:: placement.png

Worst paths
-----------

.. code-block:: text

    seed 1, clk_core, 12.52 ns
      routing  3.11  Net beams.delays.valid_delay_..._LUT4_C_1_Z[2] (57,31) -> (92,54)
      routing  8.25  Net beams.bus_select[127] (92,54) -> (52,11)
      setup    0.00  beams.distribution[0].unit[15].decode.begin_pixel ... .M
    seed 4, clk_core, 11.81 ns
      beams.delays.line_begin -> lines.frame_open -> scheduler offset_now
      (28-bit subtract) -> in_order compare -> scheduler.write_enable
    seed 2, clk_core
      beams.unit[20].channel_unit.multiplier_1 P13 -> product_1[13], 3.68 ns
      of routing from the multiplier into the output adder
    seed 2, clk_word[2], 8.47 ns
      routing  7.59  Net rst_word[2] (65,19) -> (117,84)
    seed 4, clk_tx, 9.06 ns
      routing  8.67  Net transmit.copy (74,8) -> (81,53)

The causes:

- The load and pixel-start decodes ahead of the distribution copies are
  shared by synthesis, so the begin term of beam 0 and channel 31 drives the
  begin registers of all 32 units from one LUT in the middle of the die.
- The line control and scheduler decide a buffer write in one cycle through
  the delay unit's ``line_begin``, a 28-bit subtraction and a compare.
- Multiplier outputs in the channel units reach their adders through crowded
  routing.
- The word-domain resets start in the crossing reset beside the core and reach
  the deserializers at the pins in one cycle.
- The transmit sequencer's shared registers reach logic on both pulser edges
  in one cycle.

Steps
-----

The same flow on four seeds at each step:

==========================================  =========  ===========  ==============
Step                                        Commit     clk_core     clk_tx
==========================================  =========  ===========  ==============
channel units in tiers (first routed run)   1620385    55.5 - 73.4  111.7 - 143.7
\+ band split copies, bus copies, transmit  note 1     83.3 - 93.1  111.8 - 128.7
reset on a global line, scheduler and
delay unit in the middle
\+ per-unit decode in the copies            f9ac2e1    79.9 - 84.7  105.9 - 133.0
==========================================  =========  ===========  ==============

Note 1: a netlist of the changes of commits c2ea046 to c4db10d, synthesized
before the band split's lane loop was rewritten for Icarus (the same logic
under other cell names), with the floorplan of c23b47a. Two of its seeds held
the band split groups to their columns and two left them free, with no clear
difference (93.1 and 83.3 MHz against 91.6 and 86.7 MHz).

In the first routed run the worst ``clk_core`` paths were a clock enable of
the band split top level into all 43 lanes (14.5 ns), the delay bus
(12 to 15 ns), decodes shared by all 32 channel units (12.7 ns) and router
detours inside the channel unit regions; ``clk_tx`` was limited by the
transmit reset (8.9 ns of general routing). The second step removed those. The
decode change of the third step moved the shared decode ahead of the copies,
where it now limits seed 1 and seed 3.

Earlier attempts
----------------

All on seed 1, before the first routed run. Runs A to C used the netlist of
commit 70e85e9 and no floorplan, D to G the netlists before and after the
processing reset went onto a global line (commits 388cb6c and 67daf24).

====  ========================================  ==========================================
Run   Placer and floorplan                      Outcome
====  ========================================  ==========================================
A     static, none, router1                     84,000 router1 steps in 25 minutes with the
                                                queue flat near 271,000, stopped
B     static, none                              overused wires 87,044 to 19,308 in nine
                                                passes, then rising (22,848 at pass 14)
C     heap with ``--placer-heap-beta 0.6``,     26,188 at pass 6, then rising
      none
D     static, each channel triple in one        fell to 7,256 at pass 15, then rising; the
      column group over the full height         same with the reset on a global line
E     static, each channel unit and its band    the placer's flip-flop overlap rose from
      split lanes in their tiers                26% to 34% over 2,000 iterations, stopped
F     heap, column groups                       no legal position for a channel unit
                                                flip-flop after 10,000 attempts
G     static, each channel unit in its tier,    routed, 96 passes; ``clk_core`` 62.3 MHz,
      lanes free, reset on a global line        ``clk_tx`` 104.4 MHz
H     static, G plus regions for the six bus    legalisation ran for more than 25 minutes
      copies (netlist of note 1)                on all four seeds, stopped
====  ========================================  ==========================================

Without a floorplan every channel unit was spread over 30 to 40 columns
(standard deviation of its cells), and router2 stalled in every variant. Run G
became the flow of the first routed run.

Next
----

- Decode the pixel start and loads from each copy's own registered bus, or
  have the delay unit register them a cycle early, so no decode is shared
  across the die.
- Register ``line_start`` and the line base between the line control and the
  scheduler, and precompute the offset compare.
- Release the word-domain resets from a register beside each converter bank.
- Give the transmit sequencer a copy of its shared registers on each pulser
  edge.

Not checked
-----------

The pulser skew in the full image, the routed delays of the clock crossings
and I/O timing at the pins.
