import os
import re

# COLUMN GROUPS AND TIERS
# Each group is nine columns wide with four multipliers in every multiplier row and four block
# RAMs in every block RAM row. The die has two columns without them between X = 64 and 67.
GROUP_START = [2 + 9 * g for g in range(7)] + [67 + 9 * g for g in range(6)]
GROUP_WIDTH = 9
GROUP_MARGIN = 1

# Seven triples sit left of the centre and four right of it, with groups 7 and 8 free for the delay
# unit, the adder trees and detection, because the right side also holds the deserializers of three
# converters and router2's congestion gathered there (runs p10 and p22 of runs/full-pnr).
# FLOORPLAN_SPLIT=6-5 keeps groups 6 and 7 free instead.
SPLIT = os.environ.get("FLOORPLAN_SPLIT", "7-4")
if SPLIT == "6-5":
    TRIPLE_GROUPS = [0, 1, 2, 3, 4, 5, 8, 9, 10, 11, 12]
elif SPLIT == "7-4":
    TRIPLE_GROUPS = [0, 1, 2, 3, 4, 5, 6, 9, 10, 11, 12]
else:
    raise RuntimeError("floorplan: FLOORPLAN_SPLIT is 6-5 or 7-4, not %s" % SPLIT)

# Rows of each tier, with one multiplier row and one block RAM row inside
TIERS = [(2, 27), (28, 51), (52, 75)]
TIER_MARGIN = 2

UNIT = re.compile(r"^beams\.unit\[(\d+)\]\.")
TABLE = re.compile(r"^beams\.phasor\[(\d+)\]\.")
CENTRE = re.compile(r"^beams\.(delays|scheduler)\.")
GROUP = re.compile(r"^bands\.g_group\[(\d+)\]\.")
# The band split's shared logic of each die half sits in the triple of its home group, whose reset
# net it takes (band split note, Pipeline and latency).
HALF = re.compile(r"^bands\.g_half\[(\d)\]\.")
HALF_HOME = [3, 8]
PULSER = re.compile(r"^transmit\.side\[(\d)\]\.")
# The optional parts "leaf" and "bus". The reset leaf of each band split group goes to the middle rows
# of its triple, so that no flip-flop of the group or of its lanes is more than half a column away
# from it (the triple's channel units have leaves of their own). With these parts strict legalisation
# did not finish (run p21 of runs/full-pnr), most likely because the bus boxes lie in triple columns,
# whose tiles hold the flip-flops of the group leaves.
LEAF = re.compile(r"^band_group\[(\d+)\]\.group_leaf\.")
# Copy k of the delay bus and the buffer write port serves tier k / 2 of the left (k even) or the
# right half, and sits between the centre and the middle of its channel units.
BUS = re.compile(r"^(?:beams\.distribution|beam_copy)\[(\d)\]\.")
# The release registers of a word domain: its synchronizer and the converter's word reset leaf,
# which may take the name of the crossing reset input it drives. The number is the front end's
# generate block, where block 2 is converter D and block 3 converter C.
WORD = re.compile(r"^(?:adc\.converter\[(\d)\]\.control_reset\.rst_a_TRELLIS_FF_Q$"
                  r"|resets\.word\[(\d)\]\.word_reset\.chain"
                  r"|adc\.converter\[(\d)\]\.rst_word_leaf)")
# Part "wordlogic" adds the converter's word-domain logic, whose lane alignment the placer otherwise
# pulls towards the middle of the die (run p20).
WORD_LOGIC = re.compile(r"^adc\.converter\[(\d)\]\.word\.")

# Reset tree stages (clock and reset plan, section Reset trees), the optional part "tree". Stages
# that share a reset net may share a tile, and without regions the placer packed the first stages of
# the processing tree into one tile in a corner, far from their loads (run p10 of runs/full-pnr).
# With these regions strict legalisation did not finish on three of four seeds (run p11), so the
# part is off. A band split group's stage, its leaf and the leaves of its channel units stay in the
# group's triple, whose lanes and units they release; the clk_tx stage of each pulser edge and its
# channel group leaves stay beside its pulsers; the processing synchronizer, the unit stages and
# the leaves of units without a region stay in the centre, so no hop of the tree is longer than half
# the die. Synthesis names the last register of a chain after the net it drives, so those names are
# listed as well, and each pattern must find a cell.
TREE_GROUP = re.compile(r"^band_group\[(\d+)\]\.")
TREE_EDGE = re.compile(r"^tx_edge\[(\d)\]\.")
TREE_CENTRE = ["resets.processing_reset.", "adc_leaf.", "bands_unit.", "bands_leaf.", "beams_unit.",
               "beams_leaf.", "beam_copy[", "processing_leaf.", "lines_leaf.", "detection_leaf.",
               "ring_leaf.", "transmit_leaf.",
               "bands.rst_core_TRELLIS_FF_Q", "beams.delays.rst_TRELLIS_FF_Q", "lines.rst_core_TRELLIS_FF_Q",
               "detection.beams.rst_TRELLIS_FF_Q", "ring.rst_stream_TRELLIS_FF_Q", "rst_transmit_TRELLIS_FF_Q",
               "adc.combine.rst_core_TRELLIS_FF_Q"]

# The scheduler and the delay unit sit in the free groups 6 and 7, over the block RAM rows 22, 46
# and 70 and the multiplier rows 34 and 58 (their 15 block RAMs and 12 multipliers).
CENTRE_BOX = (55, 20, 76, 77) if SPLIT == "6-5" else (66, 20, 85, 77)

# Phasor table p serves channels c and c + 3 of one tier (c = 3t + k, t even), and the last one
# channels 30 and 31.
TABLE_PAIRS = [(3 * t + k, 3 * t + k + 3) for t in (0, 2, 4, 6, 8) for k in range(3)] + [(30, 31)]


# Each converter's word-domain reset is released in the outermost columns beside its lanes:
# converter A on the left edge (rows 50 to 83), B, C and D on the right edge (rows 20 to 41, 50 to
# 83, and 14 to 92 over two banks).
WORD_BOXES = [(1, 46, 6, 87), (120, 16, 125, 45), (120, 46, 125, 87), (120, 14, 125, 92)]
# Crossing sources and first stages, part "crossing". A level synchronizer's first stage must sit
# beside its source, and a reset synchronizer within one period of every source of its reset
# (specification, Timing, section Clock crossings). The memory and converter D lock synchronizers
# go to their PLL's corner. With a box for the system PLL's as well, whose corner lies inside the
# region of channel 0, strict legalisation finished on no seed of the first attempt of run p25. The watchdog trip and the power-on flag, the sources of every system
# reset, go below the centre with the synchronizers they reset, where the register file that holds
# the reset bits also sits. Each entry is a region of its own, so each holds one control set.
RESET_BOX = (66, 78, 75, 86)
# The permit's copy for the transmit side goes beside the transmit sequencer, whose place in runs
# p23 and p24 was near (76, 14), and draws both permit synchronizers to it.
PERMIT_BOX = (70, 8, 80, 16)
CROSSING_CELLS = [("resets.mem_lock_cross.chain", (2, 86, 9, 93)),
                  ("resets.d_lock_cross.chain", (116, 2, 124, 9)),
                  ("pulser_watchdog.tripped", RESET_BOX),
                  ("resets.power_on_done", RESET_BOX),
                  ("resets.core_reset.chain", RESET_BOX),
                  ("resets.processing_reset.chain", RESET_BOX),
                  ("resets.tx_reset.chain", RESET_BOX),
                  ("fire_interlock.permit_transmit", PERMIT_BOX)]
CROSSING_CELLS += [("resets.word[%d].word_reset.chain" % c, RESET_BOX) for c in range(4)]

# Transmit channels 0 to 15 drive the pulsers along the top edge (columns 69 to 121) and 16 to 31
# those along the left edge (rows 11 to 44). The copies of the sequence registers and the delays
# of each bank stay beside its pins, and the channel logic follows them. Holding the channel logic
# and whole word domains in these boxes as well stalled the placer's legalisation.
PULSER_BOXES = [(64, 1, 124, 7), (1, 6, 7, 48)]

LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "CCU2C"}


def columns(triple):
    group = TRIPLE_GROUPS[triple]
    return max(2, GROUP_START[group] - GROUP_MARGIN), min(124, GROUP_START[group] + GROUP_WIDTH - 1 + GROUP_MARGIN)


def box(channel):
    x0, x1 = columns(channel // 3)
    first, last = TIERS[channel % 3]
    return x0, max(2, first - TIER_MARGIN), x1, min(93, last + TIER_MARGIN)


def leaf_box(triple):
    x0, x1 = columns(triple)
    return x0, 42, x1, 52


def bus_box(copy):
    first, last = TIERS[copy // 2]
    middle = (first + last) // 2
    x0 = 24 if copy % 2 == 0 else 93
    return x0, middle - 6, x0 + 10, middle + 6


def column_box(triple):
    # The band split group of a triple, with its lanes, over the whole height of the triple's
    # column group, beside its channel units.
    x0, x1 = columns(triple)
    return x0, 2, x1, 93


def table_box(pair):
    first, second = (box(channel) for channel in TABLE_PAIRS[pair])
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[2], second[2]), max(first[3], second[3]))


# FLOORPLAN_PARTS picks the kinds of region, FLOORPLAN=none turns the floorplan off. Part "pin",
# which is off, places the flip-flops of each crossing entry on fixed sites in one tile of its box
# instead of holding the entry in a region of that box as part "crossing" does (floorplan note,
# Other regions).
PARTS = os.environ.get("FLOORPLAN_PARTS", "channel,table,triple,centre,crossing").split(",")


def region_of(name):
    if "crossing" in PARTS or "pin" in PARTS:
        for index, (prefix, _) in enumerate(CROSSING_CELLS):
            if name.startswith(prefix):
                return "crossing%d" % index
    if "tree" in PARTS:
        match = TREE_GROUP.match(name)
        if match:
            return "triple%s" % match.group(1)
        match = TREE_EDGE.match(name)
        if match:
            return "edge%s" % match.group(1)
        if any(name.startswith(prefix) for prefix in TREE_CENTRE):
            return "centre"
    if "triple" in PARTS:
        match = HALF.match(name)
        if match:
            return "triple%d" % HALF_HOME[int(match.group(1))]
    for pattern, kind in ((UNIT, "channel"), (TABLE, "table"), (GROUP, "triple"), (PULSER, "pulser"),
                          (LEAF, "leaf"), (BUS, "bus")):
        if kind not in PARTS:
            continue
        match = pattern.match(name)
        if match:
            return "%s%s" % (kind, match.group(1))
    if "centre" in PARTS and CENTRE.match(name):
        return "centre"
    if "word" in PARTS:
        match = WORD.match(name)
        if match:
            return "word%s" % (match.group(1) or match.group(2) or match.group(3))
    if "wordlogic" in PARTS:
        match = WORD_LOGIC.match(name)
        if match:
            return "word%s" % match.group(1)
    return None


def bounds(region):
    if region == "centre":
        return CENTRE_BOX
    for kind, where in (("channel", box), ("table", table_box), ("triple", column_box),
                        ("word", lambda converter: WORD_BOXES[converter]),
                        ("pulser", lambda side: PULSER_BOXES[side]),
                        ("leaf", leaf_box), ("bus", bus_box),
                        ("edge", lambda side: PULSER_BOXES[side]),
                        ("crossing", lambda index: CROSSING_CELLS[index][1])):
        if region.startswith(kind):
            return where(int(region[len(kind):]))
    raise RuntimeError("floorplan: unknown region %s" % region)


def chain_neighbour(cell, assigned):
    for _, port in cell.ports:
        net = port.net
        if net is None:
            continue
        neighbours = [net.driver.cell]
        # Some user lists can't be walked from Python; the driver is enough for those.
        try:
            for user in net.users:
                neighbours.append(user.cell)
        except (RuntimeError, TypeError):
            pass
        found = {assigned.get(str(other.name)) for other in neighbours if other is not None}
        found.discard(None)
        if len(found) == 1:
            return found.pop()
    return None


if os.environ.get("FLOORPLAN", "units") != "none":
    assigned = {}
    for name, cell in ctx.cells:
        region = region_of(str(name))
        # Only logic cells, in case a name also matches a cell that sits at a fixed site.
        if region is not None and region.startswith(("word", "pulser", "edge")) and str(cell.type) not in LOGIC_TYPES:
            continue
        if region is not None:
            assigned[str(name)] = region

    # nextpnr puts only flip-flops of one clock and one LSR net into a logic tile. A region holds
    # only the flip-flops of its largest such control set; the others stay free, so that the strict
    # legaliser never has to find a tile of a rare control set inside a region filled with another
    # (floorplan note, Flip-flop control sets).
    def control_set(cell):
        nets = []
        for port in ("CLK", "LSR"):
            net = cell.ports[port].net if port in cell.ports else None
            nets.append(str(net.name) if net is not None else "")
        return tuple(nets) + (str(cell.params["SRMODE"]) if "SRMODE" in cell.params else "",)

    sets = {}
    for name, region in assigned.items():
        cell = ctx.cells[name]
        if str(cell.type) == "TRELLIS_FF":
            sets.setdefault(region, {}).setdefault(control_set(cell), []).append(name)
    freed = 0
    for region, by_set in sorted(sets.items()):
        main = max(by_set, key=lambda key: len(by_set[key]))
        for key, names in by_set.items():
            if key != main:
                for name in names:
                    del assigned[name]
                freed += len(names)
    print("floorplan: %d flip-flops outside the main control set of their region left free" % freed)

    # The strict legaliser takes a cell that finds no free legal site by ripping up one other cell
    # at a time, so a flip-flop whose small box has a flip-flop of another control set in every tile
    # can never be placed. Each crossing entry's flip-flops are therefore bound before placement to
    # one tile of their box that holds nothing yet, nearest the box's middle. The static placer
    # treats a bound cell as placed and leaves it out of legalisation; only flip-flops of the same
    # control set can join it in that tile. The binding is weak; with user strength nextpnr stopped
    # on an assertion in the annealing refinement after legalisation (run p28).
    pinned = {}
    if "pin" in PARTS:
        sites = {}
        for bel in ctx.getBels():
            if str(ctx.getBelType(bel)) == "TRELLIS_FF":
                loc = ctx.getBelLocation(bel)
                sites.setdefault((loc.x, loc.y), []).append((loc.z, bel))
        used = set()
        for index, (prefix, area) in enumerate(CROSSING_CELLS):
            region = "crossing%d" % index
            members = [name for name in assigned if assigned[name] == region]
            cells = sorted(name for name in members if str(ctx.cells[name].type) == "TRELLIS_FF")
            if not cells:
                raise RuntimeError("floorplan: no flip-flop named %s to pin" % prefix)
            x0, y0, x1, y1 = area
            middle = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
            tiles = sorted((tile for tile in sites
                            if x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1 and tile not in used
                            and all(ctx.checkBelAvail(bel) for _, bel in sites[tile])),
                           key=lambda tile: (abs(tile[0] - middle[0]) + abs(tile[1] - middle[1]), tile))
            for tile in tiles:
                bound = []
                for _, bel in sorted(sites[tile], key=lambda site: site[0]):
                    if len(bound) == len(cells):
                        break
                    cell = ctx.cells[cells[len(bound)]]
                    ctx.bindBel(bel, cell, STRENGTH_WEAK)
                    if ctx.isBelLocationValid(bel, False):
                        bound.append(bel)
                    else:
                        ctx.unbindBel(bel)
                if len(bound) == len(cells):
                    used.add(tile)
                    break
                for bel in bound:
                    ctx.unbindBel(bel)
            else:
                raise RuntimeError("floorplan: no free tile in %s for the flip-flops of %s" % (area, prefix))
            # The entry's other cells (the clock enable gates of two of them) are left to the placer,
            # which puts them beside the pinned flip-flops they feed.
            for name in members:
                del assigned[name]
            pinned[region] = (tile, len(cells))

    # The packer splits long carry chains with cells of its own, which must share the region of
    # the chain.
    for name, cell in ctx.cells:
        if str(name).startswith("$nextpnr_CCU2C") and str(name) not in assigned:
            region = chain_neighbour(cell, assigned)
            if region is not None:
                assigned[str(name)] = region

    counts = {}
    for name, region in assigned.items():
        if region not in counts:
            ctx.createRectangularRegion(region, *bounds(region))
            counts[region] = 0
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1

    if "tree" in PARTS:
        for prefix in TREE_CENTRE:
            if not any(name.startswith(prefix) for name in assigned):
                raise RuntimeError("floorplan: no reset tree cell named %s" % prefix)

    expected = []
    for kind, count in (("channel", 32), ("table", 16), ("triple", 11), ("word", 4), ("pulser", 2), ("edge", 2),
                        ("leaf", 11), ("bus", 6), ("crossing", len(CROSSING_CELLS))):
        if kind == "crossing" and "pin" in PARTS:
            continue
        if kind in PARTS or (kind == "edge" and "tree" in PARTS) or (kind == "word" and "wordlogic" in PARTS):
            expected += ["%s%d" % (kind, index) for index in range(count)]
    if "centre" in PARTS:
        expected.append("centre")
    for region in expected:
        if region not in counts:
            raise RuntimeError("floorplan: region %s has no cells" % region)
    for region in sorted(counts):
        print("floorplan: %s at %s holds %d cells" % (region, bounds(region), counts[region]))
    for region in sorted(pinned):
        tile, count = pinned[region]
        print("floorplan: %s pins %d flip-flops in tile X%d/Y%d" % (region, count, tile[0], tile[1]))
