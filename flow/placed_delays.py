# nextpnr --pre-route script: flow/route_dump.py on the placed design, into $PLACED_DELAYS.
# flow/pnr.sh runs nextpnr from the top of the repository.
import os

DUMP_TARGET = os.environ["PLACED_DELAYS"]
exec(open("flow/route_dump.py").read())
