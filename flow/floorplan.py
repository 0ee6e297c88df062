import os
import re

# COLUMN GROUPS AND TIERS
# Each group is nine columns wide with four multipliers in every multiplier row and four block
# RAMs in every block RAM row. The die has two columns without them between X = 64 and 67.
GROUP_START = [2 + 9 * g for g in range(7)] + [67 + 9 * g for g in range(6)]
GROUP_WIDTH = 9
GROUP_MARGIN = 1

# Groups 6 and 7 stay free for the delay unit, the adder trees and detection.
TRIPLE_GROUPS = [0, 1, 2, 3, 4, 5, 8, 9, 10, 11, 12]

# Rows of each tier, with one multiplier row and one block RAM row inside
TIERS = [(2, 27), (28, 51), (52, 75)]
TIER_MARGIN = 2

UNIT = re.compile(r"^beams\.unit\[(\d+)\]\.")


def box(channel):
    group = TRIPLE_GROUPS[channel // 3]
    first, last = TIERS[channel % 3]
    x0 = max(2, GROUP_START[group] - GROUP_MARGIN)
    x1 = min(124, GROUP_START[group] + GROUP_WIDTH - 1 + GROUP_MARGIN)
    return x0, max(2, first - TIER_MARGIN), x1, min(93, last + TIER_MARGIN)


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
        match = UNIT.match(str(name))
        if match:
            assigned[str(name)] = int(match.group(1))

    # The packer splits long carry chains with cells of its own, which must share the region of
    # the chain.
    for name, cell in ctx.cells:
        if str(name).startswith("$nextpnr_CCU2C") and str(name) not in assigned:
            channel = chain_neighbour(cell, assigned)
            if channel is not None:
                assigned[str(name)] = channel

    if not assigned:
        raise RuntimeError("floorplan: no cell matched a channel unit")

    counts = {}
    for name, channel in assigned.items():
        region = "channel%d" % channel
        if region not in counts:
            ctx.createRectangularRegion(region, *box(channel))
            counts[region] = 0
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1

    for channel in range(32):
        region = "channel%d" % channel
        if region not in counts:
            raise RuntimeError("floorplan: channel unit %d has no cells" % channel)
        print("floorplan: %s at %s holds %d cells" % (region, box(channel), counts[region]))
