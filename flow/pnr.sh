#!/bin/sh
set -eu

TOP=${TOP:-veritate_top}
BUILD=${BUILD:-build/skeleton}
LPF=${LPF:-constraints/veritate.lpf}
SEED=${SEED:-1}
JSON=${JSON:-$BUILD/$TOP.json}
THREADS=${THREADS:-4}
# HEATMAP=prefix writes router2's congestion maps of every pass (--router2-heatmap).
HEATMAP=${HEATMAP:-}
# SDF=1 writes the routed delays as $BUILD/$TOP.sdf for flow/sta.py.
SDF=${SDF:-}
export CLOCK_ARRIVAL="$BUILD/${TOP}_clock_arrival.json"
export PLACEMENT_DUMP="$BUILD/${TOP}_placed.json"
export CROSSING_DUMP="$BUILD/${TOP}_crossings.json"
export LONG_NETS="$BUILD/${TOP}_long_nets.json"
export PLACED_DELAYS="$BUILD/${TOP}_placed_delays.json"
export ROUTE_DUMP="$BUILD/${TOP}_routed_delays.json"

nextpnr-ecp5 -q ${HEATMAP:+--router2-heatmap "$HEATMAP"} ${SDF:+--sdf "$BUILD/$TOP.sdf"} --85k --package CABGA381 --speed 8 \
    --json "$JSON" \
    --lpf "$LPF" \
    --placer static \
    --router router2 \
    --threads "$THREADS" \
    --seed "$SEED" \
    --pre-place flow/floorplan.py \
    --textcfg "$BUILD/$TOP.config" \
    --write "$BUILD/${TOP}_routed.json" \
    --report "$BUILD/${TOP}_report.json" \
    --detailed-timing-report \
    --pre-route flow/placement_dump.py \
    --pre-route flow/long_nets.py \
    --pre-route flow/placed_delays.py \
    --post-route flow/clock_arrival.py \
    --post-route flow/crossing_dump.py \
    --post-route flow/route_dump.py \
    --log "$BUILD/${TOP}_pnr.log"

ecppack "$BUILD/$TOP.config" "$BUILD/$TOP.bit"
