#!/usr/bin/env python3
"""Supply feed points of both levels for the sign-off IR check.

The top is fed at its bumps: a 50 um grid over the die, VDD and VSS in a
checkerboard, each bump modeled as the points of its own net's M9 straps under
a 16 um pad. The bank is fed where the top's M7 straps land on its M6 supply
pins, taken at the bank whose width lies farthest from a feed column.
"""

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return text, units, die


def stripes(text, units, net, layer):
    """Centre lines of the net's stripes on a layer, as (x0, y0, x1, y1) in um."""
    start = text.index("SPECIALNETS")
    special = text[start:text.index("END SPECIALNETS", start)]
    match = re.search(r"^\s*- %s\b(.*?);" % net, special, re.S | re.M)
    if not match:
        sys.exit("power_sources: no special net %s" % net)
    pattern = r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)" % layer
    found = []
    for width, x0, y0, x1, y1 in re.findall(pattern, match.group(1)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        found.append(tuple(int(v) / units for v in (x0, y0, x1, y1)))
    if not found:
        sys.exit("power_sources: net %s has no stripe on %s" % (net, layer))
    return found


def bumps(die):
    """Bump centres and nets over the die."""
    columns = int((die[2] - die[0]) / BUMP_PITCH)
    rows = int((die[3] - die[1]) / BUMP_PITCH)
    left = die[0] + ((die[2] - die[0]) - columns * BUMP_PITCH) / 2 + BUMP_PITCH / 2
    bottom = die[1] + ((die[3] - die[1]) - rows * BUMP_PITCH) / 2 + BUMP_PITCH / 2
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            yield net, left + column * BUMP_PITCH, bottom + row * BUMP_PITCH


def top_points(text, units, die):
    points = {"VDD": [], "VSS": []}
    for net, x, y in bumps(die):
        for x0, y0, x1, y1 in stripes(text, units, net, "M9"):
            if x0 == x1 and abs(x0 - x) <= PAD / 2 and min(y0, y1) <= y <= max(y0, y1):
                points[net].append(("M9", x0, y))
            elif y0 == y1 and abs(y0 - y) <= PAD / 2 and min(x0, x1) <= x <= max(x0, x1):
                points[net].append(("M9", x, y0))
    for net, found in points.items():
        if not found:
            sys.exit("power_sources: no %s bump lands on an M9 stripe" % net)
    return points


def bank_points(top_text, units, bank_text, bank_units, instance):
    match = re.search(r"- %s rob_bank .*?\( (-?\d+) (-?\d+) \) (\S+)" % instance, top_text)
    if not match:
        sys.exit("power_sources: %s is not placed in the top" % instance)
    origin_x, origin_y, orient = int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)
    _, _, bank_die = read_def_text(bank_text, bank_units)
    width, height = bank_die[2] - bank_die[0], bank_die[3] - bank_die[1]
    points = {"VDD": [], "VSS": []}
    for net in points:
        pins = stripes(bank_text, bank_units, net, "M6")
        for x0, y0, x1, y1 in stripes(top_text, units, net, "M7"):
            if x0 != x1:
                continue
            local_x = x0 - origin_x
            if orient in ("FN", "MY", "S", "R180"):
                local_x = width - local_x
            if not 0 <= local_x <= width:
                continue
            for px0, py0, px1, py1 in pins:
                if py0 == py1 and min(px0, px1) <= local_x <= max(px0, px1):
                    points[net].append(("M6", local_x, py0))
        if not points[net]:
            sys.exit("power_sources: no M7 stripe of %s lands on the bank's M6 pins" % net)
    return points, orient


def worst_bank(top_text, units, bank_text, bank_units):
    """The bank with the longest way from a point of its width to a feed column of one net."""
    _, _, bank_die = read_def_text(bank_text, bank_units)
    width = bank_die[2] - bank_die[0]
    worst, worst_gap = None, -1.0
    for instance in sorted(set(re.findall(r"- (\S+) rob_bank ", top_text))):
        points, _ = bank_points(top_text, units, bank_text, bank_units, instance)
        gap = 0.0
        for net in ("VDD", "VSS"):
            columns = sorted(set(x for _, x, _ in points[net]))
            inner = [(b - a) / 2 for a, b in zip(columns, columns[1:])]
            gap = max([gap, columns[0], width - columns[-1]] + inner)
        print("power_sources: %s is at most %.2f um from a feed column" % (instance, gap))
        if gap > worst_gap + 1e-6:
            worst, worst_gap = instance, gap
    if worst is None:
        sys.exit("power_sources: no rob_bank is placed in the top")
    return worst


def read_def_text(text, units):
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return text, units, die


def write(path, points, comment):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/power_sources.py; do not edit\n")
        for line in comment:
            handle.write("# %s\n" % line)
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join('["%s", %.3f, %.3f]' % point for point in points[net])
            handle.write("sources.%s = [%s]\n" % (net, entries))
    print("power_sources: wrote %s (%s)" % (path, ", ".join("%d %s points" % (len(points[n]), n) for n in ("VDD", "VSS"))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--bank-out", required=True)
    parser.add_argument("--instance", default="worst")
    args = parser.parse_args()

    top_text, units, die = read_def(args.top_def)
    bank_text, bank_units, _ = read_def(args.bank_def)

    write(args.top_out, top_points(top_text, units, die),
          ["Bumps every %.0f um over the die, VDD and VSS alternating, each fed" % BUMP_PITCH,
           "at its own net's M9 stripes under a %.0f um pad." % PAD])
    instance = args.instance
    if instance == "worst":
        instance = worst_bank(top_text, units, bank_text, bank_units)
    points, orient = bank_points(top_text, units, bank_text, bank_units, instance)
    write(args.bank_out, points,
          ["Where the top's M7 stripes land on the bank's M6 supply pins,",
           "taken at %s (%s), in the bank's own coordinates." % (instance, orient)])


if __name__ == "__main__":
    main()
