#!/usr/bin/env python3
"""Setup timing of every endpoint of a routed image, from the dump of flow/route_dump.py.

nextpnr reports one critical path per clock. This script times every register-to-register path
inside one clock from the routed delay of each connection (read from nextpnr) and the cell delays of
the device's speed-8 timing database (the slow corner, as nextpnr uses them), and lists every endpoint
that misses the clock's period, grouped by the units at both ends, with the worst path of each group.
Clock skew and cross-clock paths are not timed.

Usage: flow/sta.py DUMP [--clock NET] [--period NS] [--paths N] [--margin NS]
Exit status: 0 when every endpoint of the clock meets the period, 1 when some miss it, 2 when the dump
is unreadable or names no register on the clock.
"""
import argparse
import collections
import json
import re
import sys

# Cell delays in ns, the slowest of the three figures of the speed-8 database (cells.json: SLOGICB,
# SCCU2C, SDPRAME, DP16KD, MULT18X18D), which are the figures nextpnr prints on its critical paths.
CLOCK_TO_Q = 0.395
LUT = 0.180
LUT_TO_OFX = 0.306
MUX_TO_OFX = 0.193
CARRY_IN_TO_OUT = 0.056
CARRY_LUT_TO_OUT = 0.355
CARRY_IN_TO_F = 0.349
RAM_WRITE_TO_F = 0.717
BRAM_NOREG = 4.263
BRAM_OUTREG = 0.738
MULT_OUTPUT = 0.578
MULT_COMBINATORIAL = 3.066
IO_REGISTER = 0.4
SETUP = {"LSR": 0.287, "WRE": 0.266, "BRAM": 0.449, "MULT": 0.042, "MULT_CE": 0.210, "IO": 0.1}

CLOCK_PINS = ("CLK", "CLKA", "CLKB", "CLK0", "WCK")


def unit_of(name, depth):
    """The first hierarchy levels of a cell name, with indices folded."""
    name = re.sub(r"\[\d+\]", "[]", name)
    parts = name.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else parts[0].split("_TRELLIS")[0].split("$")[0]


class Design:
    def __init__(self, dump):
        self.cells = dump["cells"]
        self.driver = {}
        self.route = {}
        for name, cell, port, users in dump["nets"]:
            self.driver[name] = (cell, port)
            for user_cell, user_port, delay in users:
                self.route[(name, user_cell, user_port)] = delay / 1000.0

    def net(self, cell, port):
        entry = self.cells[cell][2].get(port)
        return entry[0] if entry else None

    def clock(self, cell):
        for pin in CLOCK_PINS:
            net = self.net(cell, pin)
            if net is not None:
                return net
        return None

    def start(self, cell, port):
        """(delay, clock) when the port is launched by a clock edge, else None."""
        kind, _, ports, params = self.cells[cell]
        if kind == "TRELLIS_FF" and port == "Q":
            return CLOCK_TO_Q, self.net(cell, "CLK")
        if kind == "DP16KD" and port.startswith("DO"):
            side = "A" if port.startswith("DOA") else "B"
            mode = params.get("REGMODE_" + side, "NOREG")
            return (BRAM_OUTREG if mode == "OUTREG" else BRAM_NOREG), self.net(cell, "CLK" + side)
        if kind == "MULT18X18D" and port.startswith("P"):
            if params.get("REG_OUTPUT_CLK", "NONE") != "NONE" or params.get("REG_PIPELINE_CLK", "NONE") != "NONE":
                return MULT_OUTPUT, self.net(cell, "CLK0")
            return None
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return IO_REGISTER, self.net(cell, "CLK")
        return None

    def arcs(self, cell, port):
        """The combinational arcs into an output port: [(input port, delay)]."""
        kind, _, ports, params = self.cells[cell]
        mode = params.get("MODE", "LOGIC")
        if kind == "TRELLIS_COMB":
            if mode == "CCU2":
                if port == "F":
                    return [(p, LUT) for p in "ABCD"] + [("FCI", CARRY_IN_TO_F)]
                if port == "FCO":
                    return [(p, CARRY_LUT_TO_OUT) for p in "ABCD"] + [("FCI", CARRY_IN_TO_OUT)]
            if mode == "DPRAM":
                if port == "F":
                    return [(p, LUT) for p in "ABCD"]
            if port == "F":
                return [(p, LUT) for p in "ABCD"]
            if port == "OFX":
                return [(p, LUT_TO_OFX) for p in "ABCD"] + [("F1", LUT), ("FXA", LUT), ("FXB", LUT), ("M", MUX_TO_OFX)]
        if kind == "TRELLIS_RAMW":
            return [(p, 0.0) for p in ports if ports[p][1] == 0]
        if kind == "MULT18X18D" and self.start(cell, port) is None:
            return [(p, MULT_COMBINATORIAL) for p in ports if ports[p][1] == 0 and p[0] in "AB" and p[1:].isdigit()]
        return []

    def endpoint(self, cell, port):
        """(setup, clock) when the input port is captured by a clock edge, else None."""
        kind, _, ports, params = self.cells[cell]
        if kind == "TRELLIS_FF" and port in ("DI", "M", "CE", "LSR"):
            return SETUP["LSR"] if port == "LSR" else 0.0, self.net(cell, "CLK")
        if kind == "TRELLIS_COMB" and params.get("MODE") == "DPRAM" and (port.startswith("WAD") or port in ("WD", "WRE")):
            return SETUP["WRE"] if port == "WRE" else 0.0, self.net(cell, "WCK")
        if kind == "DP16KD" and not port.startswith("CLK") and not port.startswith("DO"):
            side = "A" if port.endswith("A") or re.match(r"^(AD|DI|CS)A", port) else "B"
            return SETUP["BRAM"], self.net(cell, "CLK" + side)
        if kind == "MULT18X18D" and self.start(cell, "P0") is not None and port[0] in "AB" and port[1:].isdigit():
            return SETUP["MULT"], self.net(cell, "CLK0")
        if kind == "MULT18X18D" and port == "CE0":
            return SETUP["MULT_CE"], self.net(cell, "CLK0")
        if kind in ("IOLOGIC", "SIOLOGIC") and port.startswith("TXDATA"):
            return SETUP["IO"], self.net(cell, "CLK")
        return None


def analyse(design, clock, period):
    """Worst arrival of each endpoint of the clock: [(slack, cell, port, path)]."""
    arrival = {}

    def net_arrival(net):
        if net in arrival:
            return arrival[net]
        arrival[net] = None  # breaks combinational loops
        source = design.driver.get(net)
        result = None
        if source is not None:
            cell, port = source
            launched = design.start(cell, port)
            if launched is not None:
                if launched[1] == clock:
                    result = (launched[0], None, cell, port, 0.0, launched[0])
            else:
                best = None
                for pin, delay in design.arcs(cell, port):
                    into = design.net(cell, pin)
                    if into is None:
                        continue
                    upstream = net_arrival(into)
                    if upstream is None:
                        continue
                    route = design.route.get((into, cell, pin), 0.0)
                    total = upstream[0] + route + delay
                    if best is None or total > best[0]:
                        best = (total, into, cell, port, route, delay)
                result = best
        arrival[net] = result
        return result

    results = []
    for cell, (kind, _, ports, _) in design.cells.items():
        for port, (net, direction) in ports.items():
            if net is None or direction != 0:
                continue
            captured = design.endpoint(cell, port)
            if captured is None or captured[1] != clock:
                continue
            upstream = net_arrival(net)
            if upstream is None:
                continue
            route = design.route.get((net, cell, port), 0.0)
            slack = period - captured[0] - upstream[0] - route
            results.append((slack, cell, port, net, route))
    return results, arrival


def trace(arrival, net, last_route):
    """The path into a net, source first: [(cell, port, route into it, cell delay)]."""
    hops = []
    while net is not None:
        entry = arrival.get(net)
        if entry is None:
            break
        total, into, cell, port, route, delay = entry
        hops.append((cell, port, route, delay))
        net = into
    hops.reverse()
    return hops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    parser.add_argument("--clock", default="$glbnet$clk_core")
    parser.add_argument("--period", type=float, default=1000.0 / 120)
    parser.add_argument("--paths", type=int, default=12, help="worst paths to print")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--group-paths", action="store_true", help="print the worst path of every group")
    parser.add_argument("--margin", type=float, default=0.0, help="list endpoints with less slack than this")
    args = parser.parse_args()
    try:
        with open(args.dump) as stream:
            design = Design(json.load(stream))
    except (OSError, ValueError, KeyError) as error:
        print("sta: cannot read %s: %s" % (args.dump, error))
        return 2
    sys.setrecursionlimit(1000000)
    results, arrival = analyse(design, args.clock, args.period)
    if not results:
        print("sta: no endpoint on clock %s" % args.clock)
        return 2
    failing = sorted(r for r in results if r[0] < args.margin)
    print("clock %s, period %.3f ns: %d endpoints, %d with slack under %.2f ns, worst %.3f ns"
          % (args.clock, args.period, len(results), len(failing), args.margin, min(r[0] for r in results)))
    groups = collections.defaultdict(list)
    for slack, cell, port, net, route in failing:
        hops = trace(arrival, net, route)
        source = hops[0][0] if hops else cell
        groups[(unit_of(source, args.depth), unit_of(cell, args.depth))].append((slack, cell, port, net, route, hops))
    print("endpoints  worst   levels  longest route  from -> to")
    for key, members in sorted(groups.items(), key=lambda item: item[1][0][0]):
        slack, cell, port, net, route, hops = members[0]
        routes = [h[2] for h in hops[1:]] + [route]
        print("%9d  %6.2f  %6d  %13.2f  %s -> %s" % (len(members), slack, len(hops) - 1, max(routes), key[0], key[1]))
    shown = failing[:args.paths]
    if args.group_paths:
        shown = [members[0][:5] for members in sorted(groups.values(), key=lambda m: m[0][0])]
    for slack, cell, port, net, route in shown:
        print("\nslack %.3f ns, endpoint %s.%s" % (slack, cell, port))
        for hop_cell, hop_port, hop_route, hop_delay in trace(arrival, net, route):
            location = design.cells[hop_cell][1]
            print("  route %5.2f  cell %5.2f  %s.%s %s" % (hop_route, hop_delay, hop_cell[:110], hop_port, location))
        print("  route %5.2f  setup        %s %s" % (route, cell[:110], design.cells[cell][1]))
    return 1 if failing and args.margin <= 0.0 else 0


if __name__ == "__main__":
    sys.exit(main())
