#!/usr/bin/env python3
# Scan flop with its scan enable tied low

# Deliberate test bug: the first scan flop of the netlist gets SE tied to 0,
# so it captures its functional input while the chain shifts.

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: plant.py NETLIST")
    path = sys.argv[1]
    text = open(path).read()

    # Find the first scan flop and its scan enable
    for match in re.finditer(r"\b(SDF\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        ports = match.group(3)
        enable = re.search(r"\.SE\(([^()]*)\)", ports)
        if not enable:
            continue
        start = match.start(3) + enable.start(1)
        end = match.start(3) + enable.end(1)
        print("plant: %s %s in %s had SE on %s, now 1'b0" % (match.group(1), match.group(2), path,
                                                           enable.group(1).strip()))
        open(path, "w").write(text[:start] + "1'b0" + text[end:])
        return
    sys.exit("plant: no scan flop with an SE pin in %s" % path)


if __name__ == "__main__":
    main()
