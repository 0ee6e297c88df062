# nextpnr --run script: the routed delay of every connection and the place of every cell.
#
# Run on a routed netlist (the flow's *_routed.json), which nextpnr loads with its placement and routing:
#   ROUTE_DUMP=out.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json routed.json \
#       --lpf constraints/veritate.lpf --run flow/route_dump.py
# or after routing in the flow. Before routing (flow/placed_delays.py) nextpnr gives its estimate
# for every connection, so the same analysis reads a placement.
# Writes $ROUTE_DUMP, or the file that flow/placed_delays.py names (JSON): "nets" as [name, driver cell, driver port, [[user cell, user port, delay ps], ...]]
# and "cells" as {name: [type, [x, y, z] or null, {port: [net or null, direction]}, {parameter: value}]}. flow/sta.py reads it.
import json
import os

nets = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    users = []
    for user in net.users:
        users.append([str(user.cell.name), str(user.port), int(ctx.getNetinfoRouteDelay(net, user))])
    nets.append([str(name), str(driver.cell.name), str(driver.port), users])

# The parameters that decide a cell's timing arcs.
TIMING_PARAMS = ("MODE", "REGMODE_A", "REGMODE_B", "REG_INPUTA_CLK", "REG_OUTPUT_CLK", "REG_PIPELINE_CLK", "CLKMUX", "REGSET")

cells = {}
for name, cell in ctx.cells:
    params = {}
    for key in TIMING_PARAMS:
        try:
            params[key] = str(cell.params[key])
        except KeyError:
            pass
    location = ctx.getBelLocation(cell.bel) if cell.bel is not None else None
    ports = {}
    for port_name, port in cell.ports:
        ports[str(port_name)] = [str(port.net.name) if port.net is not None else None, int(port.type)]
    cells[str(name)] = [str(cell.type), [location.x, location.y, location.z] if location else None, ports, params]

# nextpnr runs every script in one namespace, so the name given for the placement is taken once.
target = globals().pop("DUMP_TARGET", None) or os.environ["ROUTE_DUMP"]
with open(target, "w") as out:
    json.dump({"nets": nets, "cells": cells}, out)
