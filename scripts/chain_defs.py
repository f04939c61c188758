#!/usr/bin/env python3
# Scan chain definitions from a routed netlist

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import CELL_SUFFIX, Netlist, cell_outputs, clock_tied, describe  # noqa: E402

BANKS = 8
BANK_OFFSET = 12
CHAINS_PER_LEVEL = 12
LENGTH_LIMIT = 350
BALANCE_LIMIT = 0.05
PROBE_WIDTH = 512

FORMAT = """\
# Each line holds one record, its fields separated by blanks. Lines that
# begin with '#' are comments. Positions count from 0 at scan_in, in shift
# order. A parity is 1 where the value at that point is the complement of the
# bit driven on the chain's scan_in port.
#
#   chain   CHAIN SCAN_IN SCAN_OUT LENGTH LOCKUPS BUFFERS INVERSION
#           LENGTH counts scan flops, which is the number of shift cycles from
#           scan_in to scan_out. Lockup latches add none. BUFFERS counts the
#           buffers and inverters on the chain at this level. INVERSION is the
#           parity at scan_out.
#   segment CHAIN FIRST LAST CLOCK EDGE
#           scan flops FIRST to LAST are clocked by port CLOCK on its EDGE
#           (rising or falling)
#   lockup  CHAIN AFTER INSTANCE CLOCK OPEN
#           a lockup latch behind the scan flop at position AFTER, clocked by
#           CLOCK and transparent while it is OPEN (low or high)
#   cell    CHAIN POSITION INSTANCE PIN PARITY
#           the scan flop at POSITION, whose output PIN feeds the chain
#   bank    CHAIN INSTANCE BANK_CHAIN PARITY
#           the chain runs through chain BANK_CHAIN of bank INSTANCE, whose
#           cells are listed in the bank's own file. PARITY is the parity at
#           the bank's scan_in pin.
"""


def fail(text):
    print(f"chain-defs: {text}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def base_cell(cell):
    return CELL_SUFFIX.sub("", cell)


# Follow a clock pin back through buffers, inverters and clock gates to a port
def clock_source(netlist, instance, pin):
    net = netlist.pin_net(instance, pin)
    inversions = 0
    for _ in range(64):
        source, count, _ = netlist.trace(net)
        inversions += count
        if source is None:
            return None, inversions
        if source[0] == "pin" and base_cell(netlist.instances[source[1]][0]).startswith("ICG") and source[2] == "GCLK":
            net = netlist.pin_net(source[1], "CLK")
            continue
        if source[0] == "port":
            return re.sub(r"\[\d+\]$", "", source[1]), inversions
        return describe(source), inversions
    return None, inversions


def flop_edge(cell, inversions):
    rising = base_cell(cell).startswith("SDFH")
    if inversions % 2:
        rising = not rising
    return "rising" if rising else "falling"


def latch_open(cell, inversions):
    low = base_cell(cell).startswith("DLL")
    if inversions % 2:
        low = not low
    return "low" if low else "high"


# Walk one chain back from its scan_out port to its scan_in port
def walk_chain(netlist, port, bank_module):
    steps = []
    net = f"scan_out[{port}]"
    for _ in range(4096):
        source, inversions, cells = netlist.trace(net)
        if source is None or source[0] in ("undriven", "constant", "loop"):
            raise ValueError(f"scan_out[{port}]: the chain stops at {describe(source)}")
        steps.append({"source": source, "inversions": inversions, "buffers": len(cells)})
        if source[0] == "port":
            if source[1] != f"scan_in[{port}]":
                raise ValueError(f"scan_out[{port}] leads back to {source[1]}, not scan_in[{port}]")
            steps.reverse()
            return steps
        instance, pin = source[1], source[2]
        cell = netlist.instances[instance][0]
        name = base_cell(cell)
        if name.startswith("SDF"):
            net = netlist.pin_net(instance, "SI")
        elif name.startswith(("DLL", "DHL")):
            net = netlist.pin_net(instance, "D")
        elif cell == bank_module:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise ValueError(f"scan_out[{port}]: the chain leaves {instance} at {pin}")
            net = netlist.pin_net(instance, f"scan_in[{match.group(1)}]")
        else:
            raise ValueError(f"scan_out[{port}]: {instance} ({cell}) lies on the chain")
    raise ValueError(f"scan_out[{port}]: the chain does not end")


# Read a chain file back, as the simulations do
def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        try:
            if kind == "design" and len(words) == 2:
                continue
            if kind == "chain" and len(words) == 8:
                chains[int(words[1])] = {"in": words[2], "out": words[3], "length": int(words[4]),
                                         "lockups": int(words[5]), "buffers": int(words[6]),
                                         "inversion": int(words[7]),
                                         "segments": [], "latches": [], "cells": [], "bank": None}
            elif kind == "segment" and len(words) == 6:
                chains[int(words[1])]["segments"].append((int(words[2]), int(words[3]), words[4], words[5]))
            elif kind == "lockup" and len(words) == 6:
                chains[int(words[1])]["latches"].append((int(words[2]), words[3], words[4], words[5]))
            elif kind == "cell" and len(words) == 6:
                chain = chains[int(words[1])]
                if int(words[2]) != len(chain["cells"]):
                    fail(f"{path}:{number}: cell out of order")
                chain["cells"].append((words[3], words[4], int(words[5])))
            elif kind == "bank" and len(words) == 5:
                chains[int(words[1])]["bank"] = (words[2], int(words[3]), int(words[4]))
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
        except (KeyError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        fail(f"{path}: no chains")
    return chains


# Read the stitch's own chain file, to compare the order with
def read_stitched(path):
    order = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "element":
            order.setdefault(int(words[1]), []).append(words[3])
    return order


def trace(args):
    for path in (args.netlist, args.bank_netlist, args.bank_chains, args.stitched):
        if path and not Path(path).is_file():
            fail(f"{path} not found")
    if args.level == "top" and not (args.bank_netlist and args.bank_chains):
        fail("the top needs the bank's netlist and chain file")

    # Read the netlists, the bank first because the top needs its ports
    print(f"chain-defs: reading {args.netlist}", flush=True)
    extra = {}
    bank_chains = None
    if args.level == "top":
        bank = Netlist(args.bank_netlist, cell_outputs(args.cells, {}))
        extra = {"rob_bank": {name for name, direction in bank.ports.items() if direction == "output"}}
        bank_chains = read_chains(args.bank_chains)
    netlist = Netlist(args.netlist, cell_outputs(args.cells, extra))
    print(f"chain-defs: {len(netlist.instances)} instances", flush=True)

    width = CHAINS_PER_LEVEL if args.level == "bank" else BANK_OFFSET + BANKS * CHAINS_PER_LEVEL
    own = CHAINS_PER_LEVEL
    design = "rob_bank" if args.level == "bank" else "rob_top"
    lines = []
    problems = []
    stitched_order = read_stitched(args.stitched) if args.stitched else {}
    on_chain = set()
    lengths = []

    for port in range(width):
        try:
            steps = walk_chain(netlist, port, "rob_bank")
        except ValueError as error:
            problems.append(str(error))
            continue

        # Lay out the elements in shift order with their parities
        # Each step holds the inversions from its source to the next element.
        cells = []
        latches = []
        through = None
        parity = 0
        for index in range(1, len(steps)):
            parity = (parity + steps[index - 1]["inversions"]) % 2
            source = steps[index]["source"]
            instance, pin = source[1], source[2]
            cell = netlist.instances[instance][0]
            name = base_cell(cell)
            if name.startswith("SDF"):
                parity = (parity + (pin == "QN")) % 2
                clock, clock_inversions = clock_source(netlist, instance, "CLK")
                cells.append((instance, pin, parity, clock, flop_edge(cell, clock_inversions)))
                on_chain.add(instance)
            elif name.startswith(("DLL", "DHL")):
                parity = (parity + (pin == "QN")) % 2
                clock, clock_inversions = clock_source(netlist, instance, "CLK")
                latches.append((len(cells) - 1, instance, clock, latch_open(cell, clock_inversions)))
            else:
                bank_chain = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
                definition = bank_chains[bank_chain]
                entry = parity
                parity = (parity + definition["inversion"]) % 2
                through = (instance, bank_chain, entry, definition)
        inversion = (parity + steps[-1]["inversions"]) % 2
        for instance, _, _, clock, _ in cells:
            if clock not in netlist.ports:
                problems.append(f"chain {port}: the clock of {instance} comes from {clock}, not from a port")
        for _, instance, clock, _ in latches:
            if clock not in netlist.ports:
                problems.append(f"chain {port}: the clock of {instance} comes from {clock}, not from a port")
        buffers = sum(step["buffers"] for step in steps)
        in_port, out_port = f"scan_in[{port}]", f"scan_out[{port}]"

        if through is not None:
            if port < own or cells or latches:
                problems.append(f"chain {port} mixes bank and top cells or uses a top port")
            instance, bank_chain, entry, definition = through
            expected = (f"u_bank{(port - BANK_OFFSET) // CHAINS_PER_LEVEL}", (port - BANK_OFFSET) % CHAINS_PER_LEVEL)
            if (instance, bank_chain) != expected:
                problems.append(f"chain {port} runs through {instance} chain {bank_chain}, "
                                f"expected {expected[0]} chain {expected[1]}")
            bank_clock, bank_inversions = clock_source(netlist, instance, "clk")
            if bank_clock not in netlist.ports:
                problems.append(f"chain {port}: the clock of {instance} comes from {bank_clock}, not from a port")
            length = definition["length"]
            lines.append(f"chain {port} {in_port} {out_port} {length} {len(definition['latches'])} {buffers} {inversion}")
            lines.append(f"bank {port} {instance} {bank_chain} {entry}")
            for first, last, clock, edge in definition["segments"]:
                if bank_inversions % 2:
                    edge = "falling" if edge == "rising" else "rising"
                lines.append(f"segment {port} {first} {last} {bank_clock if clock == 'clk' else clock} {edge}")
            for after, latch, clock, level in definition["latches"]:
                if bank_inversions % 2:
                    level = "high" if level == "low" else "low"
                lines.append(f"lockup {port} {after} {instance}/{latch} {bank_clock if clock == 'clk' else clock} {level}")
            continue

        if port >= own:
            problems.append(f"chain {port} does not run through a bank")
        if not cells:
            problems.append(f"chain {port} holds no scan flop")
            continue
        lengths.append(len(cells))
        lines.append(f"chain {port} {in_port} {out_port} {len(cells)} {len(latches)} {buffers} {inversion}")

        # Cut the chain into segments of one clock and edge
        first = 0
        for position in range(1, len(cells) + 1):
            if position == len(cells) or cells[position][3:] != cells[first][3:]:
                lines.append(f"segment {port} {first} {position - 1} {cells[first][3]} {cells[first][4]}")
                first = position
        for after, latch, clock, level in latches:
            lines.append(f"lockup {port} {after} {latch} {clock} {level}")
            if after >= 0 and (after + 1 < len(cells)) and cells[after][3:] == cells[after + 1][3:]:
                problems.append(f"chain {port}: lockup {latch} sits inside one segment")
        for position, (instance, pin, parity, _, _) in enumerate(cells):
            lines.append(f"cell {port} {position} {instance} {pin} {parity}")

        # Check each change of clock or edge for a lockup latch
        for position in range(1, len(cells)):
            if cells[position][3:] != cells[position - 1][3:] and not any(after == position - 1 for after, *_ in latches):
                problems.append(f"chain {port}: {cells[position - 1][0]} to {cells[position][0]} changes clock without a lockup latch")

        # Compare the order with the stitch's file
        if stitched_order:
            stitched = [name for name in stitched_order.get(port, [])
                        if not name.startswith("scan_lockup_")]
            if stitched != [cell[0] for cell in cells]:
                print(f"chain-defs: NOTE chain {port} differs from the stitch's order in {args.stitched}")

    # Find scan flops that no chain holds, but for those with a tied clock
    unstitched = sorted(instance for instance, (cell, _) in netlist.instances.items()
                        if base_cell(cell).startswith("SDF") and instance not in on_chain)
    tied = [instance for instance in unstitched if clock_tied(netlist, instance)]
    loose = [instance for instance in unstitched if instance not in tied]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    if tied:
        print(f"chain-defs: {len(tied)} scan flops with a tied clock, such as spare flops, on no chain")
    for length in lengths:
        if length > LENGTH_LIMIT:
            problems.append(f"a chain of {length} flops is longer than {LENGTH_LIMIT}")

    if problems:
        for text in problems:
            print(f"chain-defs: {text}")
        fail(f"{len(problems)} problems in {args.netlist}, no chain file written")

    header = [f"# Scan chains of {design}",
              f"# traced from {args.label or args.netlist} (sha256 {digest(args.netlist)})"]
    if args.level == "top":
        header.append(f"# bank chains from {args.bank_chains} (sha256 {digest(args.bank_chains)})")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(header) + "\n#\n" + FORMAT + "#\n" + f"design {design}\n" + "\n".join(lines) + "\n")
    print(f"chain-defs: {width} chains, own chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(on_chain)} scan flops, written to {out}")


# Name a cell pin in a hierarchical reference, escaping names that need it
def reference(path):
    parts = []
    for part in path:
        parts.append(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else f"\\{part} ")
    return ".".join(parts)


def probe(args):
    chains = read_chains(args.chains)
    bank_chains = read_chains(args.bank_chains) if args.bank_chains else None
    scope = args.scope.split(".")
    lines = ["// Scan cell probes, written from " + args.chains, "",
             f"module rob_scan_probe #(parameter int WIDTH = {args.width}, parameter int DEPTH = {PROBE_WIDTH}) (",
             "  output logic [DEPTH-1:0] state [WIDTH]", ");", ""]
    count = 0
    for number in sorted(chains):
        chain = chains[number]
        if chain["bank"]:
            if bank_chains is None:
                fail(f"chain {number} runs through a bank, and no bank chain file is given")
            instance, bank_chain, _ = chain["bank"]
            cells = [(scope + [instance, name], pin) for name, pin, _ in bank_chains[bank_chain]["cells"]]
        else:
            cells = [(scope + [name], pin) for name, pin, _ in chain["cells"]]
        if len(cells) >= PROBE_WIDTH:
            fail(f"chain {number} is longer than {PROBE_WIDTH}")
        terms = [reference(path + [pin]) for path, pin in reversed(cells)]
        lines.append(f"  assign state[{number}] = {{{PROBE_WIDTH - len(cells)}'d0,")
        for index, term in enumerate(terms):
            lines.append(f"    {term}{',' if index < len(terms) - 1 else '};'}")
        count += len(cells)
    lines += ["", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"chain-defs: probes of {count} scan flops on {len(chains)} chains written to {args.out}")


def balance(args):
    rows = []
    failed = []
    depth = 0
    for level, path in (("rob_bank", args.bank), ("rob_top", args.top)):
        chains = read_chains(path)
        if level == "rob_top":
            depth = max(chain["length"] for chain in chains.values())
        own = [chain["length"] for chain in chains.values() if chain["bank"] is None]
        if len(own) != CHAINS_PER_LEVEL:
            failed.append(f"{level} has {len(own)} chains of its own, not {CHAINS_PER_LEVEL}")
        shortest, longest = min(own), max(own)
        spread = (longest - shortest) / longest
        if spread > BALANCE_LIMIT or longest > LENGTH_LIMIT:
            failed.append(f"{level} chains of {shortest} to {longest} flops")
        rows.append((level, len(own), shortest, longest, spread, sum(own), path))
    lines = ["# Scan chain balance, scan flops per chain of each level's own chains",
             f"# spread is (max - min) / max, limits {LENGTH_LIMIT} flops and {100 * BALANCE_LIMIT:.0f}%",
             f"# {'level':<9} {'chains':>6} {'min':>5} {'max':>5} {'spread_%':>8} {'flops':>6}  source"]
    for level, count, shortest, longest, spread, total, path in rows:
        lines.append(f"{level:<11} {count:>6} {shortest:>5} {longest:>5} {100 * spread:>8.2f} {total:>6}  {path}")
    lines.append(f"# shift depth over all {len(read_chains(args.top))} scan ports of rob_top: {depth} cycles")
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines[3:]:
        print(f"chain-defs: {line}")
    if failed:
        fail("; ".join(failed))
    print(f"chain-defs: balance written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description="scan chain definitions of the routed levels")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="trace the chains of a netlist into a chain file")
    command.add_argument("--level", choices=("bank", "top"), required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", required=True, help="folder of the cell models")
    command.add_argument("--bank-netlist")
    command.add_argument("--bank-chains", help="the bank's chain file, for the top")
    command.add_argument("--stitched", help="the stitch's chain file, to compare the order with")
    command.add_argument("--label", help="name of the netlist in the header, where a copy is read")
    command.add_argument("--out", required=True)

    command = commands.add_parser("probe", help="write the probes of every scan flop for the shift simulation")
    command.add_argument("--chains", required=True)
    command.add_argument("--bank-chains")
    command.add_argument("--scope", required=True, help="hierarchical name of the netlist in the testbench")
    command.add_argument("--width", type=int, required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("balance", help="write the balance table of both levels")
    command.add_argument("--bank", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    {"trace": trace, "probe": probe, "balance": balance}[args.command](args)


if __name__ == "__main__":
    main()
