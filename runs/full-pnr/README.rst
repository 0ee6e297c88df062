Place and route of the whole image
==================================

The whole image, now with the HyperRAM cine ring, places with every clock on a
global line since run p7, but it has not yet routed on any seed with that flow
and timing is not closed. Runs before this record's run p5 left ``clk_core``
and the two resets unrouted without an error, because nextpnr's global router
had given all eight lines that reach block RAM, multiplier and reset inputs to
clock-only nets before it came to them. Their ``clk_core`` figures (83.9 to
96.5 MHz routed) therefore assumed an ideal clock, and their bitstream would
not have run. In run p7 every one of the twelve clocks got a line, but router2
diverged on the three seeds that placed (seed 1 fell to 16 overused wires at
pass 100 and rose to 1,408 at pass 222), and seed 4 had not finished
legalisation after 25 minutes. The placer estimated ``clk_core`` at 78.3 to
88.1 MHz.

Runs p9 to p14 followed the reset trees and the table write copies (commits
c512073 to b1b2903). On the netlist of c512073 (run p10) router2 again fell to
3,560 to 6,690 overused wires by pass 16 and then rose; its congestion maps put
the overuse on the right half of the die (section Congestion of run p10). The
static placer's strict legalisation, which finished on three of four seeds of
p10, did not finish on any seed of the later netlists (p13, p14) nor with
regions for the reset stages (p11). The long connections of run p12's
placement (``flow/long_nets.py``) named the band split's shared controls and
the first reset stages as the longest one-cycle hops, which commit f16c68c
shortens.

Every run used ``flow/pnr.sh`` (static placer, router2, the floorplan of
``doc/floorplan.rst``), three threads a seed and the four seeds side by side,
on netlists synthesized by ``flow/synth.tcl`` from snapshots of the working
tree between the commits this record names.

The commits c512073, a6c7073, ee1733d, f16c68c and b1b2903 that runs p9 to
p17 name are not in the history. Their changes were committed again as
9104ca5 (reset trees, table write copies, band split halves and the fixes of
their review), 77739fe (bridge port I/O registers), b9a578b (converter front
end), fbe9632 (report scripts and floorplan) and 9239651 (records); the tree
of 9239651 holds all of them.

Runs of this record
-------------------

==========  ====================================  =============================================
Run         Netlist and flow                      Outcome
==========  ====================================  =============================================
heat s1,    bfaf542 plus the registered load and  routed on both seeds, router2 converged in
heat s3     begin bits of the delay unit, the     125 and 78 passes; ``clk_core`` 96.5 and
            registered ``line_busy`` and an       93.4 MHz, ``clk_tx`` 111.8 and 112.3 MHz
            early state of the crossing ready     (``clk_core`` and both resets unrouted)
            change, with ``--router2-heatmap``
p1          the changes of c540edd with word and  stopped during placement, replaced by p2
            pulser regions
p2          p1 with the cine and every clock      strict legalisation unfinished on all four
            buffered in the RTL                   seeds after 10 minutes, stopped
p3          p2 with small word and pulser         legalisation unfinished on seeds 1, 3 and 4
            regions                               after 16 minutes; seed 2 routed globals but
                                                  gave ``clk_core``, ``clk_hram`` and both
                                                  resets no line, and router2 failed on
                                                  ``rst_tx``
p4          p3 with the buffers renamed and the   global router again left the four fabric
            regions off                           nets without a line, stopped
p5          3580e55: eight global buffers,        every buffer routed; router2 failed on one
            resets on general routing             word-clock arc on every seed
p6          p5 with the word clocks on general    every buffer routed; router2 failed on the
            routing                               first arc of ``clk_core`` or ``clk_tx`` on
                                                  every seed
p7          82dcc8c: promotion on, ``clk_core``   all twelve clocks on global lines;
            and ``clk_hram`` left to it, every    router2: seed 1 at 16 overused wires at
            clock-only net on a DCCA of the RTL   pass 100, then rising (1,408 at pass 222),
                                                  seeds 2 and 3 rising (6,483 at pass 55,
                                                  3,486 at pass 32), seed 4 still in strict
                                                  legalisation after 25 minutes
p7-place    the netlist of p7, placement only     legalised on both seeds (seeds 1 and 2);
            (``--no-route``), to read the         ``clk_core`` estimated 78.3 and 86.1 MHz;
            critical paths                        nextpnr writes no critical path without
                                                  routing, so none could be read
p9          c512073 with one reset leaf per       strict legalisation unfinished on all four
            band split lane and per channel       seeds after 16 minutes, stopped
            unit (43 and 32 reset nets)
p10         c512073: one leaf per column group,   legalised on seeds 1, 2 and 4 (seed 3 not
            the table write copies;               after 27 minutes); ``clk_core`` estimated
            ``--router2-heatmap`` on seed 1       82.2 to 84.4 MHz; router2 fell to 4,348,
                                                  3,560 and 6,690 overused wires at passes 15
                                                  to 16 and then rose on every seed (stopped)
p11         p10's netlist with the reset tree     strict legalisation unfinished on seeds 1 to
            stages in floorplan regions           3 after 15 minutes (stopped); seed 4
                                                  placed with ``clk_core`` estimated at 66.3
                                                  MHz; the tree regions were turned off
p12         p10's netlist with the split 7-4      strict legalisation unfinished on seeds 1
            (``FLOORPLAN_SPLIT``, seven triples   and 2 after 16 minutes (stopped); seed 3:
            left of the centre), seeds 1 to 3     ``clk_core`` estimated 81.4 MHz, router2 fell
                                                  to 12,374 overused wires at pass 11 and rose
                                                  (stopped at pass 13), worse than p10
p13         f16c68c: band split shared logic      strict legalisation unfinished on all three
            per die half on the reset leaves of   seeds after 20 minutes (stopped)
            groups 0 and 6, processing reset
            stages as plain registers; seeds 1
            to 3
p14         p13 with each half's shared logic on  strict legalisation unfinished on all four
            the leaf of group 3 and 8 and in      seeds after 15 minutes (stopped)
            that group's triple
p15         b1b2903 with the processing stages    strict legalisation unfinished on all three
            setting asynchronously again, seeds   seeds after 10 minutes (stopped)
            1 to 3
p16         b1b2903 with the band split of        strict legalisation unfinished on all four
            c512073 (no halves)                   seeds after 15 minutes (stopped)
p17         b1b2903 with the bridge port of       strict legalisation finished on seed 4 only
            c512073 (no I/O registers or delay    (seeds 1 to 3 stopped after 20 minutes);
            lines)                                seed 4: ``clk_core`` estimated 72.0 MHz,
                                                  ``clk_tx`` 84.9, word clocks 94.4 to 148.0,
                                                  router2 at 21,859 overused wires at pass 6
                                                  (p10: 12,616 to 15,104)
p18         fc9aee8 (the tree of b1b2903), seeds  strict legalisation unfinished on both
            1 and 2                               seeds after 19 and 12 minutes (stopped)
p18 nofp,   fc9aee8 without a floorplan, and      both legalised; chan:
p18 chan    with channel regions only             ``clk_core`` 74.0 MHz, router2 fell to
                                                  5,937 overused wires at pass 9 and rose
                                                  (13,451 at pass 36, stopped)
p18 nolsr   fc9aee8 with every flip-flop's LSR    legalised, HPWL 46,527 above
            input tied off (an experiment on the  the solved placement (others 166,000 to
            netlist, not a design)                218,000); ``clk_core`` 84.4 MHz, every word
                                                  clock above 138 MHz; router2 at 6,021 to
                                                  7,111 from pass 15, not falling (stopped)
p19         fc9aee8 synthesized without           seed 2 legalised (``clk_core`` 83.9 MHz,
            synchronous resets on LSR, seeds 1    ``clk_tx`` 122.2, word clocks 99.6 to
            to 3                                  138.6), router2 near 20,000 from pass 6;
                                                  seeds 1 and 3 unfinished after 40 and 17
                                                  minutes (stopped)
p19 u1,     p19's netlist with every flip-flop    both legalised within 6 minutes;
u2, h1      of a triple or the centre on the      ``clk_core`` 63.8 and 69.7 MHz (the
            region's reset leaf (experiment)      centre's leaf reached 5,800 flip-flops);
                                                  router2 fell to 6,385 at pass 13 (h1, with
                                                  heat maps) and rose on both seeds
p19 t1      p19's netlist with the triples on     legalised; ``clk_core`` 89.1 MHz,
            their leaves only (experiment) and    ``clk_tx`` 118.6, word clocks 112.4 to
            the region rule of flow/floorplan.py  150.5 (stopped in routing)
p19 hp1     u1's netlist with the heap placer     still in its analytical placer after 20
                                                  minutes (stopped)
p20         working tree after fc9aee8: no        legalised on all four seeds;
            synchronous resets on LSR, every      ``clk_core`` 84.4, 80.2 and 77.9
            register of a band split group and    MHz on seeds 1 to 3, ``clk_word[1]`` 73.6
            its channel units on the group leaf,  to 79.0 (its lane logic placed in the
            the region rule                       middle of the die); router2 on seed 1 fell
                                                  to 271 overused wires at pass 35 and rose
                                                  (3,819 at pass 70), seed 2 rose from
                                                  9,015 at pass 14 (both stopped)
p21         p20's netlist with regions for the    strict legalisation unfinished after 11
            group leaves and the delay bus        minutes (stopped)
            copies
p22         f5de973 (result registers kept in     legalised on seeds 1 to 3; ``clk_core``
            their units), seeds 1 to 3            83.1, 88.6 and 87.7 MHz; router2 least
                                                  14,962 and 14,792 overused wires at passes
                                                  10 and 11 (seeds 1, 2), 29,790 at pass 6
                                                  (seed 3), stopped
p22 w1      f5de973 with the converters' word     strict legalisation unfinished after 6
            logic in the word regions             minutes (stopped)
p22 split   f5de973 with the split 7-4, seeds 1   legalised on all four; ``clk_core`` 77.9,
            to 4, heat maps on seed 3             96.0, 83.9 and 74.9 MHz; router2 least 583,
                                                  5,200, 10,891 and 4,981 overused wires at
                                                  passes 29, 14, 12 and 14, rising after
                                                  (stopped)
p22 nt      split seed 1 with ``--no-tmdriv``     ``clk_core`` estimated 47.1 MHz; router2
                                                  at 19,421 at pass 7 (stopped)
p22 heap    f5de973, heap placer with             still in its analytical placer after 15
            ``--placer-heap-beta 0.7``            minutes (stopped)
p23         the RTL of 1a2292c (channel unit      routed on all four seeds, router2 converged
            delay bus latches in distributed      in 57, 71, 64 and 76 passes; ``clk_core``
            RAM), split 7-4; seed 2 run twice     81.3, 83.9, 94.2 and 92.2 MHz routed, every
            (the second with the mended clock     clock on its global line, no hold
            arrival script, same result)          violation reported; pulser skew 0.774 ns
                                                  on seeds 2 to 4
p23 bus2    p23's netlist with regions for the    legalised and routed in 185 passes on seed
            delay bus copies (part ``bus``),      2; ``clk_core`` 71.0 MHz, ``clk_hram``
            seed 2                                98.3, worst path from the transmit link's
                                                  acknowledge to the line control (12.80 ns
                                                  of routing); the part stays off
==========  ====================================  =============================================

Global lines
------------

nextpnr's global router takes the DCCAs one by one and gives each the lowest
free line of 16. Lines 0 to 7 are the only ones that reach inputs other than
slice clocks, and a net that needs one (``clk_core`` feeds block RAM and
multiplier clocks, ``clk_hram`` block RAM clocks, the resets slice resets) is
skipped when none is left. The log then lists fewer nets under *Routing
globals* than it places DCCAs, and the routed JSON has an empty ``ROUTING``
attribute for the skipped nets. The routed-crossing check
(``flow/crossings.py``) found this in the routed netlist of run heat s1. The
order in which the buffers are taken was the reverse of promotion order with
nextpnr's own promotion, and in the runs with buffers in the RTL it followed
neither their names nor the source:

.. code-block:: text

    heat s1   clk_hram, clk_ref, clk_hram_capture, clk_hram_90, clk_watchdog, usb_clk,
              clk_word[2], clk_word[3], clk_word[1], clk_word[0], clk_tx   (11 of 14 routed)
    p3        clk_hram_capture, clk_tx, clk_usb, clk_watchdog, clk_word[0..3], clk_hram_90
    p4        clk_word[3], clk_word[1], clk_word[2], clk_word[0], clk_hram_90,
              clk_hram_capture, clk_tx, clk_usb                          (8 of 12 routed)
    p5        clk_word[3], clk_word[1], clk_word[2], clk_word[0], clk_hram_90, clk_tx,
              clk_core, clk_hram                                          (8 of 8 routed)

``flow/timing_summary.py`` now fails a run in which fewer buffers are routed
than placed. On the logs of the earlier record (commit bfaf542) it reports
"11 of 14 global buffers routed" for every seed.

Run p5 then failed in router2, one arc on each seed:

.. code-block:: text

    seed 1  ERROR: Failed to route arc 0.0 of net 'clk_word[0]', from X0/Y0/G_CLKO_LDCC2 to X54/Y87/CLK0_SLICE.
    seed 2  ERROR: Failed to route arc 0.0 of net 'clk_word[0]', from X0/Y0/G_CLKO_LDCC11 to X74/Y88/CLK0_SLICE.
    seed 3  ERROR: Failed to route arc 0.0 of net 'clk_word[3]', from X0/Y0/G_CLKO_RDCC0 to X114/Y79/CLK0_SLICE.
    seed 4  ERROR: Failed to route arc 0.0 of net 'clk_word[2]', from X0/Y0/G_CLKO_RDCC3 to X124/Y77/CLK0_SLICE.

Its placer estimates, with both resets timed through general routing:

====================  ======  ======  ======  ======  ======
Clock                 Target  Seed 1  Seed 2  Seed 3  Seed 4
====================  ======  ======  ======  ======  ======
``clk_core``          120     51.8    52.0    57.7    61.2
``clk_tx``            160     77.5    78.3    79.9    72.9
``clk_hram``          100     79.5    91.3    89.6    85.4
``clk_word[0]``       120     77.6    80.7    82.8    74.7
``clk_word[1]``       120     58.9    61.8    62.5    72.7
``clk_word[2]``       120     83.1    88.6    89.6    73.3
``clk_word[3]``       120     78.9    81.5    87.2    79.1
``usb_clk``           60      69.6    68.3    59.1    64.0
====================  ======  ======  ======  ======  ======

These are estimates after placement, which in the earlier runs came out 10 to
20 percent below the routed figures. The fall from the earlier runs comes from
paths that were not timed before: the core clock now has a routed net, and the
two resets release through general routing to about 20,000 and 800
flip-flops.

The estimates of run p5 are not comparable with the others: without promotion
nextpnr did not treat the buffered nets as global, and timed the clocks as
ordinary nets.

Run p6 moved the word clocks to general routing and left four buffers. Every
buffer got a line, and router2 failed again on arc 0.0 of a buffered net, now
``clk_core`` (seed 1) or ``clk_tx`` (seeds 2 to 4), for example::

    ERROR: Failed to route arc 0.0 of net 'clk_tx', from X0/Y0/G_CLKO_LDCC2 to X65/Y71/CLK1_SLICE.

The cause is the flow, not the design. A design of one DCCA and eight
flip-flops on the 25k device routes with nextpnr's promotion on and fails with
``--no-promote-globals`` in the same way (``Failed to route arc 0.0 of net
'ga', from X0/Y0/G_CLKO_LDCC0``): without promotion the global router still
binds the global wires of a DCCA from the netlist, but router2 then treats its
net as an ordinary one. With promotion on, nextpnr also promotes every other
net with five or more clock users (the bridge, watchdog, capture and reference
clocks), and the buffers it creates are taken before those of the netlist, so
``clk_core`` and ``clk_hram`` came late again in that arrangement.

Run p7 uses that order. nextpnr's promotion lists the netlist's DCCAs first and
its own buffers after them, and the global router takes them in the reverse
order, so with promotion on, DCCAs in the RTL for the nine clock-only nets, and
``clk_core`` and ``clk_hram`` left to the promotion, the three buffers nextpnr
inserts are taken first:

.. code-block:: text

    routing clock net $glbnet$clk_ref$TRELLIS_IO_IN using global 0
    routing clock net $glbnet$clk_hram using global 1
    routing clock net $glbnet$clk_core using global 2
    routing clock net clk_word[3] using global 3
    ...
    routing clock net clk_watchdog using global 11

Its placer estimates, with both resets on general routing:

====================  ======  ======  ======  ======
Clock                 Target  Seed 1  Seed 2  Seed 3
====================  ======  ======  ======  ======
``clk_core``          120     78.3    86.1    88.1
``clk_tx``            160     102.7   100.8   71.1
``clk_hram``          100     115.5   117.8   102.8
``clk_word[0]``       120     93.8    116.9   137.9
``clk_word[1]``       120     79.0    67.4    99.0
``clk_word[2]``       120     133.4   106.2   138.8
``clk_word[3]``       120     112.8   108.3   114.4
``clk_usb``           60      78.6    82.3    86.2
====================  ======  ======  ======  ======

Router2 then needed many more wires than before (1.40 million at pass 100
against 1.18 million in the heat runs), since the clocks now take global
wiring, and it diverged on all three seeds that placed. No congestion maps
were written for this run.

Router convergence
------------------

Runs heat s1 and heat s3 routed the netlist with the delay unit's registered
load bits and wrote router2's congestion maps at every pass. Both converged,
seed 3 in 78 passes, the one that had stopped at 2,117 overused wires on the
netlist of bfaf542. The overuse fell without a plateau:

.. code-block:: text

    pass      1      5     10     20     30     40     50    end
    seed 1  75,999 10,911  1,970    157     35     -      -    0 at 125
    seed 3  76,645 10,744  2,161    236     64     34     -    0 at 78

At pass 8, 3,455 of the overused wires sat on nets inside the channel units,
728 inside the band split lanes and 340 and 310 on the harmonic and
fundamental weight copies of the delay bus. At passes 30 and 45 the last 128
and 58 overused wires were mostly on nets inside the channel units (79 and
38), scattered over 63 and 28 tiles with at most four on any tile, and no net
stood out. Between the netlist on which seed 3 stalled and these runs, the
decode ahead of the bus copies moved into registers of the delay unit; we did
not separate its effect from the variation between seeds. We checked the other
levers against the netlist instead of changing them: a channel unit holds 609
flip-flops, of which 581 have no reset and 228 take the load enables of their
bus copy, in a region of 11 columns by about 28 rows, so flip-flop packing and
region size did not show as the limit.

Congestion of run p10
---------------------

Seed 1 of run p10 wrote router2's congestion maps at every pass
(``flow/router_heat.py``). The overused wires fell to 4,348 at pass 16 and
rose from there (9,293 at pass 25). At pass 16 the congestion lay on the right
half of the die, columns 80 to 124 and rows 24 to 72 (block sums of 8 by 8
tiles up to 412 there, against 0 to 100 on most of the left half); the worst
tiles were X117/Y44, X111/Y48 and X109/Y44 (18, 18 and 16). By unit, 2,693
overused wires were on 1,793 nets inside the channel units and 2,220 on 1,425
nets inside the band split lanes; the next were the deserializers' word logic
(296), the bus load bits (237), the delay unit (152) and the adder trees (150
and 120). The nets with most overuse were the word resets of converters B and
D (38 each), the reset leaves of band split groups 9, 7 and 10 (37, 25 and 24)
and a lane's integrate enable (34). By wire type the overuse was on the length
2 and length 6 wires and the tile-local wires (961 and 1,014 on H02 and V02,
480 and 717 on H06 and V06, 294 local), whose use had reached 68 to 71% (H02
and V02) and 53 to 60% (H06 and V06).

Excerpt of ``flow/router_heat.py`` on seed 1 of run p10:

.. code-block:: text

    router2: 25 passes, fewest overused wires 4348 at pass 16, last pass 25 with 9293; reading pass 16
    congestion 8711 over 2537 tiles; blocks of 8 by 8 tiles (rows Y, columns X)
       Y\X     0     8    16    24    32    40    48    56    64    72    80    88    96   104   112   120
        0     0     4     0     0     0     0     6     2     2     0     4     4    20    10     8     2
        8     6     2     0     0     4     4     8     2     2     6    14    22    38    30    14     2
       16     0     4     2     4     0    12    12     6    14     4     8    26    42    24    16     2
       24     0     0     0     6     6    22    28     6    34    34    52    88    72   118    70     2
       32     2    20    24    52    34    89   100    40    34    62   148   186   150   238   121    27
       40     0     8     4    18    22    62    84    32    40   114   176   255   319   387   304   104
       48     0    18     4     0     2    50    78    16    46    86   120   238   320   412   367   109
       56     2     6     0     4     4    22    74    44    22    18    76   160   218   261   117    32
       64    50    30     6    14    22    64    40     8     2     4    92   136   152   199    46     2
       72    24    44    22    18    22    28    32     8     6     6    66    80   104    96    30     2
       80     8     6     6     4     4     4     6     0     2     0     2    12    16    20     8     0
       88     0     0     4     2     4     0     0     0     0     0     0     0     6    20    10     0
       96     0     0     0     0     0     0     0     0     0     0     0     0     0     0     0     0
    most congested tiles (value, X, Y):

The picture shows the same placement (seed 1 of run p10), in the colours of
the picture below.

.. image:: placement_p10.png

The flip-flop and LUT fill of the placement was even over the die (60 to 90%
of the flip-flops of an 8 by 8 block in the tiers, on both halves), so the
congestion follows the wiring, not the fill: the right half holds triples 6 to
10 and, along its edge, the deserializers and FIFOs of three converters (B, C
and D) with their word resets. Run p12 therefore moves one triple from the
right of the centre to its left (``FLOORPLAN_SPLIT=7-4``).

Utilization
-----------

After packing, run p7 (commit 82dcc8c):

.. code-block:: text

    Info:     Total LUT4s:     50208/83640    60%
    Info:         logic LUTs:  23350/83640    27%
    Info:         carry LUTs:  19532/83640    23%
    Info:           RAM LUTs:   4884/10455    46%
    Info:      Total DFFs:     61202/83640    73%
    Info:           TRELLIS_IO:     152/    365    41%
    Info:                 DCCA:      12/     56    21%
    Info:               DP16KD:     104/    208    50%
    Info:           MULT18X18D:     121/    156    77%

The picture shows seed 1 of run p7 after placement. Channel units are white,
band split green, the delay unit and scheduler cyan, the adder trees yellow,
receive blue, detection magenta and transmit red.

.. image:: placement.png

Routed checks
-------------

``flow/pulser_skew.py`` and ``flow/crossings.py`` read the post-route dumps
that ``flow/pnr.sh`` writes. No run of this record has routed, so neither has
run on the current netlist. On the routed netlist of run heat s1 the pulser
skew came to 0.774 ns against 1 ns (0.100 ns of routed clock arrival at every
pulser register plus the assumed figures of ``doc/specification/timing.rst``),
and the crossing check failed on the three unrouted globals, on the memory PLL
lock reaching its first synchronizer stage after 5.63 ns against 3 ns, and on
the crossings of the cine, which that netlist did not have.

Steps
-----

The same flow on four seeds at each step, in the earlier record. Every
``clk_core`` figure in this table rests on an unrouted clock net (section
Global lines):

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

Long connections of run p17
---------------------------

Seed 4 of run p17 is the only placement of the netlists after f16c68c. Its
long connections (``flow/long_nets_report.py``, arcs over 60 tiles: 818 nets)
were the samples from the front end at the right edge into the left half's
input copy of the band split (183 nets, up to 104 tiles, 7.4 ns predicted),
the band split group copies (176), the delay bus and its copies (about 200),
and the reset leaves of band split groups 7, 3 and 0, placed at the bottom of
their columns with 1,783 to 1,838 loads over the full height (93 to 111 tiles,
7.3 to 7.9 ns). A net's length counts the same wherever its driver sits inside
its bounding box, so nothing pulls such a driver to the middle of its loads.
The legaliser also moves flip-flops far from their solved place when the tiles
around are full: the 64 ``weight_f`` flip-flops of delay bus copy 0, whose six
units lie between X = 4 and 56, spread from X = 43 to 114 (median 54).

With 74% of the flip-flops in use, legalisation both displaces flip-flops and
often does not finish, so the flip-flop count is the next lever to weigh,
together with tier-sized reset leaves and a register stage for the samples in
the middle of the die.

Control sets, runs p18 to p23
-----------------------------

nextpnr puts into one logic tile only flip-flops of one clock net, one LSR net
and one LSR mode, and into one slice only two flip-flops of one clock enable.
The static placer's strict legaliser picks random tiles around a cell's solved
place and may rip up only cells outside carry chains, so a flip-flop whose
region is filled with tiles of another control set can stay unplaced for good.
That matches every stall since run p9. The netlist of fc9aee8 had 259 control
sets, 134 of them LSR nets that synthesis had inferred from synchronous resets
in the logic, and in each triple's columns about 1,780 flip-flops on the group
leaf met about 2,100 without a reset. Tying off every LSR input of that
netlist (p18 nolsr, an experiment) made legalisation finish, moved cells about
a quarter as far from their solved place and lifted every word clock estimate
above 138 MHz.

``flow/control_sets.py`` on the netlists (tiles that the flip-flops fill at
least, out of 10,455):

=========================  ============  ===========  =============
Netlist                    Control sets  Flip-flops   Tiles, least
=========================  ============  ===========  =============
fc9aee8                    259           62,282       8,012
no synchronous LSR (p19)   125           62,282       7,917
f5de973 (p22)              125           62,066       7,893
latches in LUT RAM (p23)   125           54,770       6,965
=========================  ============  ===========  =============

Three changes followed (commits fe8b90b and f5de973): synthesis keeps inferred
synchronous resets out of the LSR inputs, every register of a band split group
and of its channel units takes the group leaf, and a region constrains only the
flip-flops of its largest control set. Strict legalisation then finished on
every placement of p20 and p22 with the committed regions (twelve), against
none of the fourteen of p13 to p16. Regions for the group leaves and the delay
bus copies (p21) and for the converters' word logic (p22 w1) still stalled it.

Routing still diverges. Router2 on p20 seed 1 fell to 271 overused wires at
pass 35 and rose to 3,819 by pass 70. On p22, whose channel units hold their
result registers again (design review row 48), seeds 1 and 2 stood at 16,589
and 15,331 overused wires at passes 13 and 12. The heat maps of p19 h1 at pass 13 (6,385 overused wires) put the
overuse on X = 88 to 120 and Y = 24 to 80, the right-hand triples beside three
converters' deserializers, on nets inside the channel units (4,094 wires) and
the band split lanes (3,192). Over the whole die, 70% of the length-2 wires
and 51 to 60% of the length-6 wires were in use. The static placer had also
pushed part of converter B's word logic to X = 20 to 50 (``clk_word[1]``
estimated at 73.6 to 79.0 MHz on p20 and p22), a sign that the right half is
full.

The split 7-4 (``FLOORPLAN_SPLIT``, now the default) moves one triple to the
left of the centre. On p22 it routed better than the split 6-5 on every seed
(2,702 to 10,891 overused wires at pass 12, against 15,331 and 15,715), but
none converged. Its heat maps (seed 3, pass 12, 10,891 overused wires) moved
the overuse to the centre, X = 56 to 96 and Y = 24 to 72, where the delay unit
(2,127 wires) meets triple 6's channel units (4,768 with all others) and band
split lanes (3,128). The overuse follows whichever part of the die is fullest.

Excerpt of ``flow/router_heat.py`` on seed 3 of the split run of p22::

  router2: 15 passes, fewest overused wires 10891 at pass 12, last pass 15 with 13444; reading pass 12
  congestion 21876 over 4362 tiles; blocks of 8 by 8 tiles (rows Y, columns X)
     Y\X     0     8    16    24    32    40    48    56    64    72    80    88    96   104   112   120
     32     2    20    12    16    34   102   286   663   713   526   552   433   248   142    86    38
     40     8     0     2     6    24   123   331   648   575   602   571   449   267   115    60    40
  overused wires by unit (wires, nets, unit):
      4768  2998  beams.unit[].channel_unit
      3128  1789  bands.g_group[].g_lane[]
      2127  1491  beams.delays.beams[]

Moving the 228 latch bits of each channel unit into distributed RAM (p23,
commit 1a2292c) cut the flip-flops from 62,066 to 54,770 (65% of the device),
and router2 converged on all four seeds: the first routed images since every
clock took a global line. The review of that change (design review row 52) found that the
write data now passes a 4:1 selector on the hop from the delay bus copies;
within one copy at most one beam loads in a cycle, so each copy could carry one
57-bit slice instead of four and select it before its register, which would
remove the selector from the units and three quarters of the copies' wires.
That is a change of the delay bus and is not yet made.

Routed, run p23 (MHz):

=================  ======  ======  ======  ======  ======
Clock              Target  Seed 1  Seed 2  Seed 3  Seed 4
=================  ======  ======  ======  ======  ======
``clk_core``       120     81.3    83.9    94.2    92.2
``clk_tx``         160     134.6   73.6    118.0   123.2
``clk_hram``       100     108.4   101.2   101.5   114.2
``clk_usb``        60      77.0    83.2    71.7    82.1
``clk_word[0]``    120     133.5   134.6   111.1   139.9
``clk_word[1]``    120     104.2   83.0    95.5    91.5
``clk_word[2]``    120     102.8   129.0   103.1   133.5
``clk_word[3]``    120     151.7   131.0   162.5   144.2
=================  ======  ======  ======  ======  ======

``clk_hram_90``, ``clk_hram_capture``, ``clk_ref`` and ``clk_watchdog`` pass
on every seed, and no run reports a hold violation. Excerpt of the log of
seed 3::

  ERROR: Max frequency for clock                        'clk_tx': 118.05 MHz (FAIL at 160.00 MHz)
  Info: Max frequency for clock              '$glbnet$clk_hram': 101.49 MHz (PASS at 100.00 MHz)
  ERROR: Max frequency for clock              '$glbnet$clk_core': 94.24 MHz (FAIL at 120.00 MHz)

The worst ``clk_core`` path of seed 1 is one route, 11.90 ns of its 12.30 ns,
from the delay unit's ``bus_begin`` to the begin decode of unit 26 in delay
bus copy 5, which the placer had put across the die from the centre. On seed
2 it runs from the front end's read strobe through converter D's control
crossing back into the front end's window sum (0.88 ns of logic, 11.04 ns of
routing). On seeds 3 and 4 it runs from detection into the write enable of the
ring's line input crossing (2.4 ns of logic, 8.2 and 8.4 ns of routing). The
worst ``clk_tx`` path of seed 2 is the release of a pulser edge's reset leaf
to the copy registers of the other bank (12.90 ns of routing); on the other
seeds it stays inside the transmit channels (7.4 to 8.4 ns). Each is a
one-cycle hop across a large part of the die, the kind that the next step
removes.

.. image:: placement_p23.png

The picture shows seed 3 of run p23, the best ``clk_core`` of the four, after
placement.

``make routed-checks`` does not yet pass. The clock arrival script looked for
the pulser clock under the name that the flow gave it before every clock was
buffered in the RTL, and wrote no arrivals on seeds 1 and 2; mended, it gives
on seeds 2 (rerun), 3 and 4 a pulser skew of 0.774 ns against 1 ns (routed
arrival spread 0.000 ns over the 64 registers, the rest the assumed figures of
the budget), which passes. The crossing check first passed 110 of its 330
checks: its list and the dump no longer agreed on three names (the USB clock, the cine ring's ``ring.store``
scope and the word clock dividers' reset, named after the clock ahead of its
buffer). With those mended it finds every listed crossing and no unlisted
one, and fails only on bounds (151 checks each):

=======================================  =======  =======  =======  =======  ======
Crossing (first stage)                   Seed 1   Seed 2   Seed 3   Seed 4   Bound
=======================================  =======  =======  =======  =======  ======
``permit_tx_cross``                      4.23     3.72     5.47     5.07     3.00
``resets.tx_reset``                      7.39     7.82     6.71     7.05     6.25
``resets.mem_lock_cross``                pass     3.11     3.11     3.79     3.00
``transmit.link.link_reset`` into tx     pass     pass     6.92     pass     6.25
``resets.word[3].word_reset``            pass     pass     9.41     pass     8.33
``adc.converter[1].offset_sync_high``    pass     3.11     pass     pass     3.00
``resets.processing_reset``              pass     8.35     pass     pass     8.33
=======================================  =======  =======  =======  =======  ======

Figures in ns. Each is a synchronizer stage or a reset release placed far
from its source or its loads. Regions beside them are the next step and are
not yet tried.

Every endpoint of run p23
~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr prints one critical path per clock, so each run named one path to
fix. ``flow/route_dump.py`` reads the routed delay of every connection of a
routed netlist through nextpnr's Python interface, and ``flow/sta.py`` times
every path inside one clock with the speed-8 cell delays of the device
database. On seed 3 it finds nextpnr's worst ``clk_core`` path hop for hop
(10.61 ns), and its worst slack per clock is within 0.06 ns of nextpnr's
figure on the other seeds, being slightly pessimistic. Clock skew and
cross-clock paths are not timed by it.

Failing endpoints and worst slack (ns) of the four routed seeds of p23:

=================  ============  ============  ============  ============
Clock              Seed 1        Seed 2        Seed 3        Seed 4
=================  ============  ============  ============  ============
``clk_core``       630, -3.96    727, -3.65    1,057, -2.46  561, -2.51
``clk_tx``         126, -1.23    640, -7.33    183, -2.22    50, -1.86
``clk_word[0]``    0, 0.83       0, 0.90       14, -0.67     0, 1.13
``clk_word[1]``    31, -1.26     119, -3.72    86, -2.14     229, -2.60
``clk_word[2]``    66, -1.40     0, 0.58       63, -1.37     0, 0.82
``clk_word[3]``    0, 1.74       0, 0.70       0, 2.10       0, 1.34
=================  ============  ============  ============  ============

The failing endpoints fall into about twenty groups, most of them on every
seed. By units at both ends (worst slack over the seeds):

- detection into the ring's line input, 9 to 12 LUT levels of a combinational
  handshake through both units (-3.80);
- the delay bus copies, 0 levels and 8.6 to 11.9 ns of routing from the delay
  unit (-3.96), and the copies into the channel units, 3 to 4 levels (-0.70);
- the front end's combine stage into itself and the converters, its clear and
  read strobe (-3.65);
- the channel units inside, the weight adder behind the distributed RAM read,
  up to 15 levels (-2.87);
- the scheduler and the delay unit, 4 to 27 levels (-2.67);
- the group reset leaves into their band split groups and channel units, 0
  levels and 8 to 9.9 ns (-2.25 on seed 3, 749 endpoints);
- on ``clk_tx`` the pulser edge leaves, 0 levels and 6.5 to 12.9 ns (-7.33),
  and the permit into the sequencer (-2.22);
- on ``clk_word[1]`` and ``[2]`` the lane alignment of the word logic, 5 to 6
  levels (-3.72), and on seed 4 the word reset leaf, 10.25 ns.

Clock estimates after placement (MHz), the committed flow on p22:

=================  ======  ======  ======  ======  ======
Clock              Target  Seed 1  Seed 2  Seed 3  Seed 4
=================  ======  ======  ======  ======  ======
``clk_core``       120     77.9    96.0    83.9    74.9
``clk_tx``         160     100.8   99.5    97.1    100.8
``clk_hram``       100     97.1    102.0   100.2   103.5
``clk_word[0]``    120     143.8   175.2   124.8   153.3
``clk_word[1]``    120     85.4    84.8    80.2    90.2
``clk_word[2]``    120     167.7   103.1   122.4   112.4
``clk_word[3]``    120     126.0   116.9   121.3   116.1
=================  ======  ======  ======  ======  ======

With the split 6-5 (seeds 1 to 3) the same netlist gave ``clk_core`` 83.1 to
88.6, ``clk_tx`` 112.0 to 131.2 and ``clk_word[1]`` 73.6 to 77.9 MHz. None of
these is a routed figure.

.. image:: placement_p22.png

The picture shows seed 2 of the split run of p22 after placement, in the
colours of the earlier pictures, with seven triples left of the centre.

Next
----

- Carry one 57-bit slice per delay bus copy, selected before the copy's
  register, and then move the channel unit latches into distributed RAM, which
  cuts both the flip-flops and the widest buses of the image.
- Route a placement with timing-driven routing off but the same placement, to
  see whether the rise after the minimum comes from the router's criticality
  weights on a design that fails timing by a third (run p22 nt changed the
  placement as well and says nothing about this).
- Cut the long one-cycle hops that the placements name: the samples into the
  far band split half (up to 122 tiles), the delay bus copies, the band split
  group leaves (up to 114 tiles) and the front end's clear.
- Then run ``make routed-checks``.

Not checked
-----------

Timing of the routed image, hold, the pulser skew and the crossing bounds of
the current netlist, since no run of it has routed. The interface budgets of
``doc/specification/timing.rst`` use global insertion delays for ``usb_clk``
and ``clk_hram_capture``, which now run on general routing.
