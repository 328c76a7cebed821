#!/usr/bin/env python3
# Capture channel congestion
"""Usage: channel_congestion.py ROUTED.csv BLOCKED.csv

Counts the full windows of the global-route maps inside each capture channel and at its mouth, with
the windows and shares of flow/congestion_picture.py. A capture channel is the gap between two macros
that stand side by side on the core's south edge."""

import csv
import sys

WINDOW = 4
MOUTH_DEPTH_UM = 10.0
MOUTH_HALO_UM = 5.0


def read_map(path):
    """Die, macros, layer names and gcells of one pass"""
    die = None
    macros = []
    layers = []
    gcells = {}
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            kind = row[0] if row else ""
            if kind == "die" and len(row) == 5:
                die = [float(value) for value in row[1:]]
            elif kind == "macro" and len(row) == 5:
                macros.append([float(value) for value in row[1:]])
            elif kind == "layers":
                layers = row[1:]
            elif kind == "gcell" and layers and len(row) == 5 + 2 * len(layers):
                gcells[(float(row[1]), float(row[2]))] = [float(value) for value in row[5:]]
            else:
                raise SystemExit(f"channel_congestion: {path}:{number}: cannot read line: {','.join(row)}")
    if die is None or not macros or not gcells:
        raise SystemExit(f"channel_congestion: {path}: no die, macros or gcells")
    return die, macros, layers, gcells


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    die, macros, layers, routed = read_map(sys.argv[1])
    _, _, blocked_layers, blocked = read_map(sys.argv[2])
    if blocked_layers != layers or blocked.keys() != routed.keys():
        raise SystemExit("channel_congestion: the two passes have different grids")

    # Find the channels between south macros standing side by side
    bottom = min(macro[1] for macro in macros)
    south = sorted((macro for macro in macros if abs(macro[1] - bottom) < 0.01), key=lambda macro: macro[0])
    channels = []
    for left, right in zip(south, south[1:]):
        gap = right[0] - left[2]
        if 0 < gap < 40 and abs(left[3] - right[3]) < 0.01:
            channels.append((left[2], right[0], bottom, left[3]))
    if not channels:
        raise SystemExit("channel_congestion: no capture channel between south macros")

    # Sum demand and free tracks over windows, per layer
    xs = sorted({x for x, _ in routed})
    ys = sorted({y for _, y in routed})
    column = {x: i for i, x in enumerate(xs)}
    line = {y: j for j, y in enumerate(ys)}
    pitch = xs[1] - xs[0]
    sums = {}
    for key, values in routed.items():
        taken = blocked[key]
        window = (column[key[0]] // WINDOW, line[key[1]] // WINDOW)
        for index in range(len(layers)):
            capacity = values[2 * index + 1]
            reserved = min(taken[2 * index], capacity)
            used, room = sums.get((window, index), (0.0, 0.0))
            sums[window, index] = (used + max(values[2 * index] - reserved, 0.0), room + capacity - reserved)

    # Count full windows whose centre lies in each region
    def count(region):
        x0, y0, x1, y1 = region
        over = {layer: 0 for layer in layers}
        near = {layer: 0 for layer in layers}
        total = 0
        for ((i, j), index), (used, room) in sums.items():
            centre_x = xs[i * WINDOW] + WINDOW * pitch / 2
            centre_y = ys[j * WINDOW] + WINDOW * pitch / 2
            if not (x0 <= centre_x < x1 and y0 <= centre_y < y1) or room < WINDOW ** 2:
                continue
            if index == 0:
                total += 1
            share = used / room * 100
            over[layers[index]] += share >= 100
            near[layers[index]] += share >= 90
        return total, over, near

    print(f"channel_congestion: {len(channels)} capture channels, windows of {WINDOW * pitch:.1f} um")
    for number, (x0, x1, y0, y1) in enumerate(channels):
        regions = {
            "channel": (x0, y0, x1, y1),
            "mouth": (x0 - MOUTH_HALO_UM, y1, x1 + MOUTH_HALO_UM, y1 + MOUTH_DEPTH_UM),
        }
        for name, region in regions.items():
            total, over, near = count(region)
            if total == 0:
                raise SystemExit(f"channel_congestion: no window in the {name} of channel {number}")
            full = ", ".join(f"{layer} {over[layer]}" for layer in layers if over[layer])
            print(f"Channel {number} ({x0:.1f} to {x1:.1f} um, {x1 - x0:.1f} um wide) {name}: {total} windows, "
                  f"{sum(over.values())} at 100% or more ({full or 'none'}), {sum(near.values())} at 90% or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
