Place and route of the whole image
==================================

The whole image places and routes at full size on the LFE5U-85F (CABGA381,
speed 8), with no ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``
option. Timing is not closed. On the three of four seeds that routed,
``clk_core`` reaches 83.9 to 94.0 MHz against 120 MHz and ``clk_tx`` 120.7 to
135.4 MHz against 160 MHz, and every seed misses 120 MHz on one or two word
clocks. nextpnr therefore ends each run with an error after writing its routed
netlist and report. Router2 did not converge on seed 3.

The netlist is that of commit bfaf542, synthesized by ``flow/synth.tcl``, and
the flow is ``flow/pnr.sh`` with the floorplan of ``doc/floorplan.rst``
(static placer, router2), with three threads a seed and the four seeds side by
side.

Results
-------

Routed maximum frequency in MHz:

====================  ======  ======  ======  ======
Clock                 Target  Seed 1  Seed 2  Seed 4
====================  ======  ======  ======  ======
``clk_core``          120     94.0    83.9    87.8
``clk_tx``            160     135.4   121.6   120.7
``clk_word[0]``       120     122.1   157.4   133.4
``clk_word[1]``       120     126.8   132.6   103.5
``clk_word[2]``       120     108.5   115.4   132.0
``clk_word[3]``       120     115.7   117.1   116.4
``usb_clk``           60      120.2   118.0   124.7
``clk_hram``          100     620.3   739.1   739.1
``clk_hram_90``       100     464.0   447.0   426.4
``clk_hram_capture``  100     374.1   414.6   416.3
====================  ======  ======  ======  ======

Seed 3 placed like the others, but router2's overused wires fell to 933 at
pass 30 and rose again (2,117 at pass 41, when the run was stopped), so it has no routed
figures.

The logs contain no hold violation report. Utilization after packing (all
seeds):

.. code-block:: text

    Info:     Total LUT4s:     47205/83640    56%
    Info:         logic LUTs:  21395/83640    25%
    Info:         carry LUTs:  18688/83640    22%
    Info:           RAM LUTs:   4748/10455    45%
    Info:      Total DFFs:     59374/83640    70%
    Info:               DP16KD:     101/    208    48%
    Info:           MULT18X18D:     121/    156    77%
    Info:           TRELLIS_IO:     152/    365    41%
    Info:                 DCCA:      14/     56    25%

The routed seeds took 20 to 24 minutes each with the four seeds sharing the
machine, of which 7.7 to 10.0 minutes went to the annealing part of placement
and 5.6 to 7.4 minutes to router2. Router2 started at 75,500 to 76,800
overused wires and reached zero in 78 to 120 passes. ``ecppack`` packed the
routed configuration of commit f9ac2e1 (step 3 below) into a bitstream of
2,161,843 bytes in 2 seconds; the bitstream is not kept.

The picture shows seed 1 after routing. Channel units are white, band split
green, the delay unit and scheduler cyan, the adder trees yellow, receive blue,
detection magenta and transmit red.

.. image:: placement.png

Worst paths
-----------

.. code-block:: text

    seed 4, clk_core, 11.39 ns
      routing  3.74  Net beams.delays.valid_delay_..._LUT4_C_Z[2] (56,31) -> (92,59)
      routing  6.35  Net beams.bus_select[127] (92,59) -> (10,6)
      setup    0.00  beams.distribution[0].unit[3].decode.begin_pixel ... .M
    seed 2, clk_core, 11.9 ns
      beams.delays.line_begin (73,65) -> lines.frame_open ... (55,20), 3.40 ns
      of routing, then the register file's read data
    seed 1, clk_core, 10.6 ns
      register_file.table_we -> detection.table_write decode (four LUT
      levels) -> (66,6), 1.60 ns of routing on the last hop
    seed 4, clk_word[1]
      routing  8.98  Net rst_word[1] (71,19) -> the deserializers at the pins
    seed 2, clk_tx
      transmit.link reset release chain, 3.78 ns of routing on one hop

The causes:

- The load and pixel-start decodes ahead of the distribution copies are
  shared by synthesis, so the begin term of beam 0 and channel 31 drives the
  begin registers of all 32 units from one LUT in the middle of the die.
- The delay unit's ``line_begin`` reaches the line control and the register
  file across the die in one cycle, and the table write decode of detection
  takes four LUT levels before a long hop.
- The word-domain resets start in the crossing reset beside the core and reach
  the deserializers at the pins in one cycle.
- The transmit sequencer's link and shared registers reach logic on both
  pulser edges in one cycle.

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
\+ decode behind the copies, parallel       1c1466c    not routed   not routed
scheduler offsets (note 2)
f9ac2e1 with parallel scheduler offsets     bfaf542    83.9 - 94.0  120.7 - 135.4
(results above, seed 3 not routed)
==========================================  =========  ===========  ==============

Note 1: a netlist of the changes of commits c2ea046 to c4db10d, synthesized
before the band split's lane loop was rewritten for Icarus (the same logic
under other cell names), with the floorplan of c23b47a. Two of its seeds held
the band split groups to their columns and two left them free, with no clear
difference (93.1 and 83.3 MHz against 91.6 and 86.7 MHz).

Note 2: the placer estimated ``clk_core`` at 69.8 to 87.2 MHz, against 68.0
to 77.0 MHz for f9ac2e1, but router2 did not converge on any seed. The overused
wires fell to between 371 and 3,564 and then rose again (2,023 to 4,143 when
the runs were stopped after 21 to 69 passes). The decode behind the copies was reverted
(commit bfaf542).

In the first routed run the worst ``clk_core`` paths were a clock enable of
the band split top level into all 43 lanes (14.5 ns), the delay bus
(12 to 15 ns), decodes shared by all 32 channel units (12.7 ns) and router
detours inside the channel unit regions; ``clk_tx`` was limited by the
transmit reset (8.9 ns of general routing). The second step removed those. The
decode change of the third step moved the shared decode ahead of the copies,
where it limited seeds 1 and 3 of that step and seed 4 of the last.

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

- Have the delay unit register the load and begin selects a cycle early, so
  that no decode sits between the delay unit and the copies (decoding behind
  the copies kept router2 from converging).
- Register ``line_begin`` between the delay unit, the line control and the
  register file, and pipeline detection's table write decode.
- Release the word-domain resets from a register beside each converter bank.
- Give the transmit sequencer a copy of its link and shared registers on each
  pulser edge.
- Find why router2 converges on some seeds and not on others of the same
  netlist. The runs that diverged already used 1.22 to 1.23 million wires
  when they were stopped, more than the 1.18 to 1.19 million of the runs that
  finished since the floorplan of c23b47a.

Not checked
-----------

The pulser skew in the full image, the routed delays of the clock crossings
and I/O timing at the pins.
