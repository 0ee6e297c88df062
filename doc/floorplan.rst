Floorplan
=========

The LFE5U-85F holds its multipliers and block RAMs in fixed rows, and the 32
channel units need two of each. We confine every channel unit to the part of
the die that holds its own multipliers and block RAMs, keep the band split
beside the channels it feeds and the scheduler and delay unit in the middle,
and leave the rest of the image to the placer. ``flow/floorplan.py`` creates the regions before
placement (nextpnr-ecp5 ``--pre-place``). ``FLOORPLAN=none`` turns it off and
``FLOORPLAN_PARTS`` picks the kinds of region.

Die
---

Logic tiles span X = 2 to 124 and Y = 2 to 93. The multiplier rows are at
Y = 10, 34 and 58 and the block RAM rows at Y = 22, 46, 70 and 82. Both repeat
in column groups nine tiles wide, each with four MULT18X18D in every multiplier
row and four DP16KD in every block RAM row. Groups 0 to 6 start at X = 2 + 9g
and groups 7 to 12 at X = 67 + 9(g - 7), with two columns without hard blocks
between them.

We split the rows into three tiers with one multiplier row and one block RAM
row each:

====  =========  ================  ===============
Tier  Rows       Multiplier row    Block RAM row
====  =========  ================  ===============
0     2 to 27    10                22
1     28 to 51   34                46
2     52 to 75   58                70
====  =========  ================  ===============

Rows 76 to 93, with block RAM row 82, belong to no tier.

Channel units
-------------

Channel ``c`` belongs to triple ``c / 3`` and sits in tier ``c mod 3`` of the
column group of its triple. Triples 0 to 10 take groups 0 to 6 and 9 to 12, so
groups 7 and 8 stay free for the scheduler, the delay unit, the adder trees and
detection. Seven triples thus sit left of this centre and four right of it,
because the right side also holds the deserializers of three converters and
router2's congestion gathered there (runs p10 and p22 of ``runs/full-pnr``);
with six and five triples (``FLOORPLAN_SPLIT=6-5``) router2 stood at 15,331
and 15,715 overused wires at pass 12 on seeds 1 and 2 of run p22, and with
seven and four at 2,702 to 10,891 on seeds 1 to 4. Neither converged. A region is the column group widened by
one column on each side and the tier widened by two rows above and below, so
neighbouring regions overlap slightly. Every region holds four multipliers and
four block RAMs of its tier, of which the unit uses two of each.

A channel unit needs about 610 flip-flops and 530 LUT positions, so it fills
about 40% of its region. The other cells of the image may also be placed inside
a region. The packer splits long carry chains with cells of its own. Those
cells take the region of the chain they belong to.

Other regions
-------------

===================  ==========================================  =================================
Region               Cells                                       Area
===================  ==========================================  =================================
``triple0`` to 10    band split group ``t`` (lanes ``4t`` to     column group of triple ``t``,
                     ``4t + 3`` and their copies of samples,     widened by one column, rows 2 to
                     coefficients and controls); triples 3 and   93
                     8 also the band split's shared logic of
                     the left and the right half of the die
``table0`` to 15     phasor table shared by channels ``c`` and   the two channel unit regions
                     ``c + 3`` (the last by 30 and 31)           together
``centre``           pixel scheduler and delay unit              X = 66 to 85, Y = 20 to 77
``crossing0`` to 11  crossing sources and first stages, one      boxes of 7 to 10 tiles a side
                     region each, listed below
===================  ==========================================  =================================

The crossing regions hold each level synchronizer's first stage beside its
source and each reset synchronizer near the sources of its reset, which the
crossing bounds of the timing note require:

- the lock synchronizers of the memory and converter D PLLs in a box at their
  PLL's corner (X = 2 to 9, Y = 86 to 93; X = 116 to 124, Y = 2 to 9). With a
  box for the system PLL's as well (X = 2 to 8, Y = 2 to 8, inside the region
  of channel 0), strict legalisation finished on no seed within 17 minutes in
  the first attempt of run p25; without it, it finished on seeds 1 and 4 and
  not on seed 2 within 30 minutes;
- the watchdog's trip, the power-on flag and the reset synchronizers of
  ``rst_core``, the core processing, ``clk_tx`` and the four word clocks,
  which every system reset passes, in one box below the centre (X = 66 to 75,
  Y = 78 to 86) beside the register file and its reset bits;
- the permit's copy for the transmit side beside the transmit sequencer
  (X = 70 to 80, Y = 8 to 16), which draws both permit synchronizers to it.

Each is a region of its own, so the rule of one control set per region below
holds, and strict legalisation finished on every seed of run p24 with them.
With the committed flow on the netlist of run p30 it finished on seeds 1 and 4
and not on seeds 2 and 3. nextpnr's strict legaliser places a cell that finds
no free legal site by ripping up one other cell at a time and testing the tile
again, so a flip-flop whose small box has a flip-flop of another control set
in every tile cannot be placed until the legaliser's rare random rip-ups clear
a tile. Part ``pin``, which is off, binds each entry's flip-flops before
placement to the free logic tile nearest the middle of its box and leaves the
entry's other cells to the placer. It ran on the netlists of commits 6db9093
and 189d604 (runs p28 and p29), on which the committed flow legalised on no
seed, and did not help: with user strength seed 1 legalised and nextpnr then
stopped on an internal assertion in its annealing refinement, with weak
strength seeds 1 to 4 did not legalise, and without the triple regions seeds 2
and 3 legalised but the refinement had not passed its first iteration after 10
minutes. Without the crossing regions seed 1 legalised and routed on both of
those netlists and seed 3 did not legalise; without the triple regions every
seed legalised within minutes, but ``clk_core`` fell (88.3 MHz on p29 seed 2).
The records are in ``runs/full-pnr``.

The band split group of a triple feeds the buffers of the same three channels,
so its outputs and its lanes' multipliers stay in the channel units' columns.
The centre holds 15 block RAMs and 12 multipliers of the delay unit in the rows
of groups 7 and 8. The delay bus reaches the units through a tree of two
stages, a trunk and a copy for each tier and half, and neither is
constrained: regions for the copies made the placer's legalisation run for
more than 25 minutes without finishing.

Two more kinds of region can be switched on with ``FLOORPLAN_PARTS`` (``word``
and ``pulser``) but are off. ``word0`` to ``word3`` hold the release register
of each converter's word-domain reset in the outermost six columns beside its
lanes, and ``pulser0`` and ``pulser1`` hold the registers that each bank of 32
pulser controls reads from the transmit sequencer beside its pins (X = 64 to
124, Y = 1 to 7, and X = 1 to 7, Y = 6 to 48). With them, the placer's strict
legalisation had not finished on three of four seeds after 16 minutes when the
run was stopped (run p3 of ``runs/full-pnr``). With the whole word domains and
transmit channels in them it had not finished on any seed after 10 minutes
(run p2). Part ``wordlogic`` adds each converter's word-domain logic to its
word region; with it strict legalisation had not finished after 6 minutes on
the netlist of run p22 (run p22 w1).

Parts ``leaf`` and ``bus`` are off as well. ``leaf0`` to 10 hold each band
split group's reset leaf in rows 42 to 52 of its triple, and ``bus0`` to 5
hold copy ``k`` of the delay bus between the centre and the middle of its
channel units (X = 24 to 34 for the left half, 93 to 103 for the right, in
the middle 13 rows of tier ``k / 2``). With them strict legalisation had not
finished after 11 minutes (run p21). The likely cause is that the bus boxes
lie in triple columns, whose tiles hold the flip-flops of the group leaves,
while the copies' flip-flops have no reset. With part ``bus`` alone on the
netlist of run p23 the image legalised and routed, but ``clk_core`` fell to
71.0 MHz on seed 2 against 83.9 without it (run p23 bus2).

Two more options stay off. ``FLOORPLAN_PARTS`` part ``tree`` holds the stages
of the reset trees in regions (each band split group's stages in its triple,
the ``clk_tx`` edge leaves in the pulser boxes and the rest in the centre);
with it, strict legalisation did not finish on three of four seeds (run p11).
With the netlists before the control set change the split 7-4 did worse
(run p12), when strict legalisation finished on one seed of three.

Everything else (receive, adder trees, detection, transmit, the cine, the
bridge and the registers) is not constrained. Its placement follows
its I/O pins and its multipliers and block RAMs.

Flip-flop control sets
----------------------

nextpnr-ecp5 puts into one logic tile (four slices, eight flip-flops) only
flip-flops of one clock net, one LSR net and one LSR mode, and into one slice
only two flip-flops of one clock enable net. A control set that is rare in a
region therefore takes whole tiles of its own, and the static placer's strict
legaliser, which searches for a free and valid tile at random around the
solved place of each cell and can rip up only cells that belong to no carry
chain, may never find one for a flip-flop whose region is filled with tiles of
another control set. That is why legalisation did not finish on most seeds
since the reset trees gave each band split group its own reset leaf: in the
columns of a triple about 1,780 flip-flops of the group leaf met about 2,100
without any reset, and the optimiser added an LSR net of its own for every
synchronous reset it inferred from the logic (134 of the 259 control sets).

Three rules keep each region to one control set:

- Synthesis keeps only the asynchronous resets of the RTL as LSR inputs and
  turns every synchronous reset or set back into logic ahead of the D input
  (``flow/synth.tcl``), which costs about 940 LUTs.
- Every register of a band split group and of its lanes takes the group's
  reset leaf, and every register of a channel unit takes the unit's own leaf,
  the data registers included; only block RAM, distributed RAM and the
  multipliers' own registers have no reset. A data register so reset holds
  zero until its first load, which its users never read.
- ``flow/floorplan.py`` constrains to a region only the flip-flops of the
  region's largest control set and leaves the others free.

``flow/control_sets.py`` counts the control sets of a synthesized netlist, for
the die and for each region, with the fewest tiles that its flip-flops fill,
and fails when a region needs more than 90% of its tiles. ``flow/tile_fill.py``
reads a placement and gives, for the die and for each region, the share of
logic tiles that hold a flip-flop and so are closed to flip-flops of every
other clock and reset.

Why
---

Without a floorplan the static placer spreads the image evenly over the die,
and every channel unit ended up spread across most of its width (a standard
deviation of 30 to 40 columns per unit). Router2 then stalled near 20,000
overused wires. With each triple of channels confined to a whole column group
over the full height, the units stayed narrow but spread over 40 rows, and the
overuse stopped near 7,500 wires. With the unit confined to one tier as well,
router2 finished. The runs are recorded in ``runs/full-pnr``.

Constraining the band split lanes to the tiers of their channels as well made
the static placer diverge (the flip-flop overlap rose from 26% to 34% over 2,000
iterations), so the lanes are held only to their column group. The heap placer
could not legalize the image with regions at all, so the flow uses the static
placer. Placing the scheduler and delay unit in the middle raised ``clk_core``
from 55 to 73 MHz to 83 to 93 MHz.
