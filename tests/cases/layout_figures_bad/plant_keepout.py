#!/usr/bin/env python3
# Standard cell moved into the sensor keep-out

# Deliberate test bug: the first placed logic cell of the top's DEF is
# moved to the keep-out's centre, which the settings place at KEEPOUT_X and
# KEEPOUT_Y of the die.

import re
import sys


def setting(config, name):
    match = re.search(r"^export %s\s*=\s*(\S+)" % name, open(config).read(), re.M)
    if not match:
        sys.exit("plant: no %s in %s" % (name, config))
    return float(match.group(1))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_keepout.py DEF CONFIG")
    path, config = sys.argv[1:]
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("plant: no DIEAREA in %s" % path)
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    centre_x = round(x1 + (x2 - x1) * setting(config, "KEEPOUT_X"))
    centre_y = round(y1 + (y2 - y1) * setting(config, "KEEPOUT_Y"))

    # Move the first placed logic cell, past fill, decap and tap cells
    cell = re.compile(r"^(\s*- (\S+) (\S+_ASAP7_75t_\w+)\b.*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
    match = None
    for found in cell.finditer(text, text.index("\nCOMPONENTS ")):
        if not found.group(3).startswith(("DECAP", "FILLER", "TAPCELL")):
            match = found
            break
    if not match:
        sys.exit("plant: no placed cell in %s" % path)
    print("plant: %s (%s) in %s moved from (%s, %s) to (%d, %d)" % (match.group(2), match.group(3), path,
                                                                    match.group(4), match.group(5),
                                                                    centre_x, centre_y))
    text = text[:match.start(4)] + "%d %d" % (centre_x, centre_y) + text[match.end(5):]
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
