#!/usr/bin/env python3
"""Copy of a gate netlist for the equivalence checker.

Some outputs of the top become inner wires, and the layout's physical cells go.
"""

import re
import sys

# Physical cells of the layout, which have no logic and no Liberty
PHYSICAL_CELLS = ("TAPCELL_", "FILLER", "DECAP")


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: prepare_netlist.py NETLIST OUTPUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("prepare_netlist: module %s not found in %s" % (top, source))

    # Drop the ports from the header
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("prepare_netlist: %s has no port %s" % (top, ", ".join(missing)))
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declare each one as a wire instead
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = pattern.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit("prepare_netlist: no output declaration of %s in %s" % (port, source))

    # Drop tap, filler and decap instances
    physical = re.compile(r"^\s*(?:%s)\w*\s+\\?\S+\s*\([^;]*\);[ \t]*\n" % "|".join(PHYSICAL_CELLS), re.M)
    text, dropped = physical.subn("", text)
    if dropped:
        print("prepare_netlist: %d physical cells left out" % dropped)

    open(target, "w").write(text)
    print("prepare_netlist: %s without %s" % (target, " ".join(ports)))


if __name__ == "__main__":
    main()
