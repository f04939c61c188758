#!/usr/bin/env python3
"""Hand-off GDS read back in KLayout"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(lyt):
    """GDS layer and datatype to name, from the technology's LEF/DEF layer map."""
    text = open(lyt).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit("readback: no layer map in %s" % lyt)
    return names


def def_masters(path):
    """Masters of the DEF's components, and its die in um."""
    masters = set()
    die = None
    units = 1000
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                die = [v / units for v in values[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    args = parser.parse_args()

    # Read the GDS
    print("readback begin read", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    print("readback end read", flush=True)
    tops = [cell.name for cell in layout.top_cells()]
    print("readback result top_cells=%s cells=%d dbu=%g" % (",".join(tops), layout.cells(), layout.dbu))
    if len(tops) != 1:
        return
    top = layout.top_cell()

    # Name the layers that hold shapes under the top cell
    names = layer_names(args.lyt)
    used = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.bbox_per_layer(index).empty():
            continue
        used.append(names.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype)))
    print("readback result layers=%s" % ",".join(sorted(used)))

    # Find every master of the DEF as a cell, and the cells without shapes
    masters, die = def_masters(args.def_file)
    missing = sorted(name for name in masters if not layout.has_cell(name))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    print("readback result masters=%d missing_cells=%s empty_cells=%s"
          % (len(masters), ",".join(missing) or "-", ",".join(empty) or "-"))

    # Compare the top cell's extent with the DEF's die
    box = top.dbbox()
    print("readback result box=%.3f,%.3f,%.3f,%.3f die=%.3f,%.3f,%.3f,%.3f"
          % (box.left, box.bottom, box.right, box.top, *die))


if __name__ == "__main__":
    main()
