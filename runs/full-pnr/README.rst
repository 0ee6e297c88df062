Place and route of the whole image
==================================

The whole image now places and routes at full size on the LFE5U-85F (CABGA381,
speed 8) on four seeds, with no ``--timing-allow-fail`` or
``--lpf-allow-unconstrained`` option. Timing is far from closed. ``clk_core``
reaches 55.5 to 73.4 MHz against 120 MHz and ``clk_tx`` 112 to 144 MHz against
160 MHz, and on two seeds one word clock misses 120 MHz. nextpnr therefore ends
each run with an error after writing its routed netlist and report.

The netlist is that of commit 1620385, synthesized by ``flow/synth.tcl``, and
the flow is ``flow/pnr.sh`` of commit 1052f59 (static placer, router2, the
floorplan of ``doc/floorplan.rst``), with three threads a seed and the four
seeds side by side.

Results
-------

Routed maximum frequency in MHz:

====================  ======  ======  ======  ======  ======
Clock                 Target  Seed 1  Seed 2  Seed 3  Seed 4
====================  ======  ======  ======  ======  ======
``clk_core``          120     55.5    66.2    73.4    64.6
``clk_tx``            160     111.7   127.2   143.7   135.0
``clk_word[0]``       120     145.3   150.1   111.7   135.6
``clk_word[1]``       120     147.3   139.7   129.1   121.8
``clk_word[2]``       120     124.0   141.5   128.4   127.4
``clk_word[3]``       120     114.3   135.8   125.4   128.4
``usb_clk``           60      128.4   119.6   125.5   140.3
``clk_hram``          100     845.3   817.7   738.6   873.4
``clk_hram_90``       100     587.9   654.9   649.4   586.2
``clk_hram_capture``  100     309.6   389.4   428.4   408.5
====================  ======  ======  ======  ======  ======

The logs contain no hold violation report. Utilization after packing (all
seeds):

.. code-block:: text

    Info:     Total LUT4s:     47199/83640    56%
    Info:         logic LUTs:  21417/83640    25%
    Info:         carry LUTs:  18660/83640    22%
    Info:           RAM LUTs:   4748/10455    45%
    Info:      Total DFFs:     56266/83640    67%
    Info:               DP16KD:     101/    208    48%
    Info:           MULT18X18D:     121/    156    77%
    Info:           TRELLIS_IO:     152/    365    41%
    Info:                 DCCA:      13/     56    23%

Each seed took 22 to 25 minutes with the four seeds sharing the machine, of
which 7.6 to 9.8 minutes went to the annealing part of placement and 8.0 to
10.5 minutes to router2. Router2 started at about 74,000 overused wires and reached zero in
67 to 167 passes. ``ecppack`` packs the configuration of seed 3 into a
bitstream in 2 seconds; the bitstream is not kept.

The picture shows seed 1 after routing. Channel units are white, band split
green, the delay unit and scheduler cyan, the adder trees yellow, receive blue,
detection magenta and transmit red. Each channel unit sits in its tier, and the
band split lanes fill the space around them beside their multipliers.

.. image:: placement.png

Worst paths
-----------

.. code-block:: text

    seed 1, clk_core, 18.01 ns
      routing 12.73  Net beams.unit[0].channel_unit.begin_pixel (26,33) -> (112,17)
      setup   0.00   beams.unit[30].channel_unit.step_next ... .DI
    seed 2, clk_core, 15.10 ns
      routing  6.24  Net beams.bus_channel[6] (93,49) -> (14,49)
      routing  6.68  Net beams.unit[2].channel_unit.load_LUT4_Z_1_B[0] (14,49) -> (113,12)
    seed 3, clk_core, 13.62 ns
      routing  8.38  Net beams.unit[16].channel_unit.interp_q_..._Z (51,41) -> (52,41)
    seed 4, clk_core, 15.48 ns
      routing 15.09  Net beams.bus_weight_h[11] (54,47) -> (108,67)
    seed 1, clk_tx, 8.95 ns
      routing  8.26  Net transmit.channel[12].window_LUT4_Z_D[1] (61,25) -> (33,29)
    seed 3, clk_word[0], 8.95 ns
      routing  8.45  Net rst_word[0] (57,29) -> (0,83)

The causes, from these paths and from the routed delay of every net in the
reports (8,175 ``clk_core`` nets above 5 ns on seed 1):

- Synthesis merges the identical ``begin_pixel`` and ``load`` decodes of all
  32 channel units into one, so a single LUT drives units on both sides of the
  die.
- The delay bus goes from the delay unit to every channel unit in one cycle
  (12 to 15 ns), as do the buffer write port (11.4 ns) and the band split
  controls (``comb_step`` 14.5 ns, ``integrate_early`` 14.7 ns, the input
  samples into the lanes' multiplexers 12.5 ns).
- The delay unit and scheduler are not constrained, and their registers spread
  over most of the die width.
- Inside the channel unit regions the router detours around congestion, so
  even nets between neighbouring tiles take 8 ns or more.
- ``clk_tx``: the transmit sequencer's shared registers reach channel logic on
  both pulser edges in one cycle. ``clk_word``: the word-domain resets start in
  the crossing reset near the core and reach the deserializers at the pins.

Earlier attempts
----------------

All on seed 1. Runs A to C used the netlist of commit 70e85e9 and no floorplan,
D to F the netlists before and after the processing reset went onto a global
line (commits 388cb6c and 67daf24).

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
====  ========================================  ==========================================

Without a floorplan every channel unit was spread over 30 to 40 columns
(standard deviation of its cells), and router2 stalled in every variant. Run G
is the flow of the results above.

Next
----

- Regional copies of the delay bus and the buffer write port, with the
  scheduler and delay unit placed in the middle of the die.
- Per-lane copies of the band split controls and registered samples at the
  lanes.
- The transmit reset on a global line, and local copies of the transmit
  sequencer's shared registers on each pulser edge.
- Word-domain resets released by a register beside each converter bank.

Not checked
-----------

The pulser skew in the full image, the routed delays of the clock crossings
and I/O timing at the pins.
