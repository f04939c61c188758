#!/usr/bin/env python3
# Spare clusters broken in a copy of the placed bank

# Deliberate test bugs, one for each spare check: the XOR of cluster x0_y0 is
# removed, cluster x1_y0 is moved 186 sites (10.044 um) east of its
# node, one flop of cluster
# x0_y1 is left PLACED, and the D pin of another is taken off its tie net.

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant.py PLACED_DEF BAD_DEF")
    source, target = sys.argv[1:]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def edit(pattern, replace, what):
        nonlocal text
        text, count = re.subn(pattern, replace, text, flags=re.M)
        if count == 0:
            sys.exit(f"plant: {what} not found in {source}")
        print(f"plant: {what} ({count} lines)")

    edit(r"^\s*- spare_x0_y0_xor2x1_0 .*\n", "", "removed spare_x0_y0_xor2x1_0")
    shift = round(10.044 * units)
    edit(r"^(\s*- spare_x1_y0_\S+ \S+ \+ FIXED \( )(\d+)",
         lambda match: match.group(1) + str(int(match.group(2)) + shift), "moved cluster x1_y0 east by 10.044 um")
    edit(r"^(\s*- spare_x0_y1_sdfhx1_0 \S+ \+ )FIXED", r"\1PLACED", "left spare_x0_y1_sdfhx1_0 PLACED")
    edit(r" \( spare_x0_y1_sdfhx1_1 D \)", "", "untied spare_x0_y1_sdfhx1_1/D")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
