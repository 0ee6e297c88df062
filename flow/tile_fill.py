"""Logic tiles that hold flip-flops after placement, for the whole die and each floorplan region.

nextpnr puts into one logic tile only flip-flops of one clock net and one LSR net, so a tile that
holds any flip-flop is closed to flip-flops of every other clock and reset. This script reads the
placement that flow/placement_dump.py writes and gives, for the die and for each region of the
committed floorplan, the share of logic tiles with at least one flip-flop, with all eight, and with
none.

    python3 flow/tile_fill.py build/pnr/seed1/veritate_top_placed.json

It exits with 2 on a placement it cannot read or that holds no flip-flop, and on a region without
logic tiles.
"""
import collections
import json
import re
import sys

from control_sets import COLUMNS, ROWS, load_floorplan

BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    try:
        cells = json.load(open(sys.argv[1]))["modules"]["top"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"tile_fill: cannot read {sys.argv[1]}: {error}")
        return 2
    floorplan = load_floorplan()
    flip_flops = collections.Counter()
    names = set()
    for name, cell in cells.items():
        region = floorplan["region_of"](name)
        if region:
            names.add(region)
        if cell.get("type") != "TRELLIS_FF":
            continue
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match is None:
            print(f"tile_fill: flip-flop {name} has no bel")
            return 2
        flip_flops[int(match.group(1)), int(match.group(2))] += 1
    if not flip_flops:
        print(f"tile_fill: no flip-flop in {sys.argv[1]}")
        return 2

    regions = [("die", (COLUMNS[0], ROWS[0], COLUMNS[-1], ROWS[-1]))]
    regions += [(name, floorplan["bounds"](name)) for name in sorted(names)]
    print(f"{'region':10s} {'box':20s} {'tiles':>6s} {'ff fill':>8s} {'any ff':>7s} {'full':>6s} {'no ff':>6s}")
    for name, (x0, y0, x1, y1) in regions:
        tiles = [(x, y) for x in COLUMNS if x0 <= x <= x1 for y in ROWS if y0 <= y <= y1]
        if not tiles:
            print(f"tile_fill: region {name} ({x0},{y0}-{x1},{y1}) holds no logic tile")
            return 2
        count = [flip_flops[tile] for tile in tiles]
        print(f"{name:10s} {f'{x0},{y0}-{x1},{y1}':20s} {len(tiles):6d} {sum(count) / (8 * len(tiles)):8.1%} "
              f"{sum(1 for c in count if c) / len(tiles):7.1%} {sum(1 for c in count if c == 8) / len(tiles):6.1%} "
              f"{sum(1 for c in count if not c) / len(tiles):6.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
