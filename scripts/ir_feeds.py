#!/usr/bin/env python3
# Feed points of both levels for the drop estimate

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_sources  # noqa: E402

# Each source snaps to the solver's nearest node of the net's top layer
SOURCE_SIZE = 0.1


def fail(text):
    print("ir_feeds: FAIL, %s" % text)
    sys.exit(1)


def stripes(text, units, net, layer):
    """(x0, y0, x1, y1, width) of the net's stripes on a layer, in um."""
    start = text.index("SPECIALNETS")
    special = text[start:text.index("END SPECIALNETS", start)]
    match = re.search(r"^\s*- %s\b(.*?);" % net, special, re.S | re.M)
    if not match:
        fail("no special net %s" % net)
    pattern = r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)" % layer
    found = []
    for width, x0, y0, x1, y1 in re.findall(pattern, match.group(1)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        found.append(tuple(int(v) / units for v in (x0, y0, x1, y1, width)))
    return found


def write_vsrc(path, points, volts):
    with open(path, "w") as handle:
        for x, y in points:
            handle.write("%.3f,%.3f,%.3f,%g\n" % (x, y, SOURCE_SIZE, volts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-signoff", required=True, help="the sign-off command's feed points of the top")
    parser.add_argument("--bank-signoff", required=True, help="the sign-off command's feed points of the bank")
    parser.add_argument("--pitch", type=float, default=power_sources.BUMP_PITCH)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    volts = {"VDD": args.supply, "VSS": 0.0}

    top_text, units, die = power_sources.read_def(args.top_def)
    bank_text, bank_units, bank_die = power_sources.read_def(args.bank_def)
    bank_width = bank_die[2] - bank_die[0]
    bank_height = bank_die[3] - bank_die[1]

    # Bumps over the top at the given pitch, by the sign-off configuration's rule
    power_sources.BUMP_PITCH = args.pitch
    bumps = power_sources.top_points(top_text, units, die)
    for net, points in bumps.items():
        write_vsrc(os.path.join(args.out, "top_%s.vsrc" % net), [(x, y) for _, x, y in points], volts[net])
        print("ir_feeds: %d %s bump points at a %g um pitch" % (len(points), net, args.pitch))

    # The sign-off command's own points, for the calibration
    for level, path in (("top", args.top_signoff), ("bank", args.bank_signoff)):
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        for net in volts:
            write_vsrc(os.path.join(args.out, "%s_signoff_%s.vsrc" % (level, net)),
                       [(x, y) for _, x, y in sources[net]], volts[net])
    if args.pitch == 50.0:
        with open(args.top_signoff, "rb") as handle:
            given = tomllib.load(handle)["power"]["sources"]
        same = all(sorted((round(x, 3), round(y, 3)) for _, x, y in given[net])
                   == sorted((round(x, 3), round(y, 3)) for _, x, y in bumps[net]) for net in volts)
        print("ir_feeds: the sign-off configuration's top feed points %s the bumps of this layout"
              % ("match" if same else "do NOT match"))

    # Where the top's M7 straps cross each bank's M6 pins: points in the
    # bank's coordinates for its own solve, and boxes in the top's for the top's
    banks = re.findall(r"^\s*- (\S+) rob_bank .*?\( (-?\d+) (-?\d+) \) (\S+)", top_text, re.M)
    if not banks:
        fail("no rob_bank instance in %s" % args.top_def)
    pins = {net: [s for s in stripes(bank_text, bank_units, net, "M6") if s[1] == s[3]] for net in volts}
    straps = {net: [s for s in stripes(top_text, units, net, "M7") if s[0] == s[2]] for net in volts}
    sets = {}
    with open(os.path.join(args.out, "bank_feeds.txt"), "w") as feeds, \
            open(os.path.join(args.out, "top_feeds.txt"), "w") as boxes:
        for name, x, y, orient in banks:
            origin_x, origin_y = int(x) / units, int(y) / units
            if orient not in ("N", "FS"):
                fail("%s is placed %s, expected N or FS" % (name, orient))
            local = {}
            for net in volts:
                local[net] = []
                for strap_x, strap_y0, _, strap_y1, strap_width in straps[net]:
                    local_x = strap_x - origin_x
                    if not 0 <= local_x <= bank_width:
                        continue
                    for pin_x0, pin_y, pin_x1, _, pin_width in pins[net]:
                        top_y = origin_y + (pin_y if orient == "N" else bank_height - pin_y)
                        if not (min(pin_x0, pin_x1) <= local_x <= max(pin_x0, pin_x1)
                                and min(strap_y0, strap_y1) <= top_y <= max(strap_y0, strap_y1)):
                            continue
                        local[net].append((local_x, pin_y))
                        boxes.write("%s %s %.4f %.4f %.4f %.4f\n" % (
                            name, net, strap_x - strap_width / 2, top_y - pin_width / 2,
                            strap_x + strap_width / 2, top_y + pin_width / 2))
                if not local[net]:
                    fail("no M7 strap of %s lands on %s" % (net, name))

            # Banks whose straps land alike share one set of feed points
            key = tuple(tuple(sorted(local[net])) for net in volts)
            if key not in sets:
                sets[key] = "set%d" % len(sets)
                for net in volts:
                    write_vsrc(os.path.join(args.out, "bank_%s_%s.vsrc" % (sets[key], net)), sorted(local[net]), volts[net])
            for net in volts:
                feeds.write("%s %s %s %d\n" % (name, net, sets[key], len(local[net])))
            print("ir_feeds: %d VDD and %d VSS feed points on %s (%s), %s"
                  % (len(local["VDD"]), len(local["VSS"]), name, orient, sets[key]))


if __name__ == "__main__":
    main()
