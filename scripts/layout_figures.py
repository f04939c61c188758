#!/usr/bin/env python3
"""Layout figures of the routed levels."""

import argparse
import re
import sys
import tomllib

import check_floorplan

SLVT_LIMIT = 0.35
HOLD_LIMIT = 0.10
CHAIN_LIMIT = 350
BALANCE_LIMIT = 0.05
BANKS = 8


def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["PIN"]:
                    pin = words[1]
                elif master and pin and words[:1] == ["DIRECTION"]:
                    directions[(master, pin)] = words[1].rstrip(";")
                elif words[:1] == ["END"] and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"no NETS section in {path}")
    nets = {}
    pins = {}
    for item in re.split(r";\s*\n", match.group(1)):
        item = item.strip()
        if not item:
            continue
        head = re.match(r"-\s+(\S+)(.*?)(?:\s\+\s|$)", item, re.S)
        if not head:
            raise ValueError(f"unreadable net in {path}: {item[:80]}")
        name = check_floorplan.unescape(head.group(1))
        connections = [(check_floorplan.unescape(inst), check_floorplan.unescape(pin))
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        nets[name] = connections
        for connection in connections:
            pins[connection] = name
    return nets, pins


class Level:
    def __init__(self, name, layout, sizes, directions, nets, pins):
        self.name = name
        self.sizes = sizes
        self.directions = directions
        self.nets = nets
        self.pins = pins
        self.masters = {c["name"]: c["master"] for c in layout["components"]}

    def direction(self, inst, pin):
        key = (self.masters[inst], pin)
        if key not in self.directions:
            raise ValueError(f"no direction for pin {pin} of {self.masters[inst]} ({inst})")
        return self.directions[key]

    def output_net(self, inst, pin):
        if (inst, pin) not in self.pins:
            raise ValueError(f"{inst}/{pin} is on no net")
        return self.pins[(inst, pin)]

    def scan_sinks(self, net):
        """Scan loads behind a net, through buffers and inverters."""
        found = []
        seen = set()
        front = [net]
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = self.masters[inst]
                if self.direction(inst, pin) != "INPUT":
                    continue
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", inst))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("lockup", inst))
                elif master == "rob_bank" and pin.startswith("scan_in"):
                    found.append(("bank", (inst, pin)))
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    front.append(self.output_net(inst, "Y"))
        return found

    def trace(self, port, bank_chains):
        """Walk one chain from a scan input to a scan output."""
        flops = 0
        lockups = 0
        banks = []
        net = self.output_net("PIN", port)
        for _ in range(100000):
            sinks = self.scan_sinks(net)
            if len(sinks) != 1:
                raise ValueError(f"{self.name} chain from {port}: {len(sinks)} scan loads on net {net} {sinks[:4]}")
            kind, item = sinks[0]
            if kind == "port":
                return {"in": port, "out": item, "flops": flops, "lockups": lockups, "banks": banks}
            if kind == "flop":
                flops += 1
                net = self.output_net(item, "QN")
            elif kind == "lockup":
                lockups += 1
                net = self.output_net(item, "Q")
            else:
                inst, pin = item
                inner = bank_chains[pin]
                flops += inner["flops"]
                lockups += inner["lockups"]
                banks.append(inst)
                net = self.output_net(inst, inner["out"])
        raise ValueError(f"{self.name} chain from {port} does not end")


def cell_figures(layout, sizes):
    cells = 0
    slvt = 0
    area = 0.0
    hold_cells = 0
    hold_area = 0.0
    for component in layout["components"]:
        master = component["master"]
        kind = sizes[master]["class"]
        if kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP") or master.startswith("DECAP"):
            continue
        width, height = sizes[master]["size"]
        cells += 1
        area += width * height
        if master.endswith("_SL"):
            slvt += 1
        if re.fullmatch(r"hold\d+", component["name"]):
            hold_cells += 1
            hold_area += width * height
    return {"cells": cells, "slvt": slvt, "area": area, "hold_cells": hold_cells, "hold_area": hold_area}


def chain_figures(checker, name, chains):
    lengths = [chain["flops"] for chain in chains]
    longest = max(lengths)
    shortest = min(lengths)
    spread = (longest - shortest) / longest
    checker.check(longest <= CHAIN_LIMIT, f"{name}: {len(chains)} chains traced, longest {longest} flops "
                                          f"(at most {CHAIN_LIMIT})")
    checker.check(spread <= BALANCE_LIMIT, f"{name}: chains of {shortest} to {longest} flops, "
                                           f"balanced within {100 * spread:.1f}% (at most {100 * BALANCE_LIMIT:.0f}%)")
    return longest, spread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-routed", action="store_true")
    parser.add_argument("--bank-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--bank-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--bank-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    checker = check_floorplan.Checker()
    top_stage = "routed" if args.top_routed else "placed"
    try:
        sizes = check_floorplan.read_lef_sizes(args.lef)
        directions = read_directions(args.lef)

        # Read both levels
        print(f"layout_figures: reading the routed bank {args.bank_def}")
        bank_layout = check_floorplan.read_def(args.bank_def, routed=True)
        bank = Level("bank", bank_layout, sizes, directions, *read_nets(args.bank_def))
        print(f"layout_figures: reading the {top_stage} top {args.top_def}")
        top_layout = check_floorplan.read_def(args.top_def, routed=args.top_routed)
        top = Level("top", top_layout, sizes, directions, *read_nets(args.top_def))

        # Cells, SLVT share and hold buffers at each level and over the whole block
        print("layout_figures: counting cells")
        bank_cells = cell_figures(bank_layout, sizes)
        top_cells = cell_figures(top_layout, sizes)
        whole = {key: top_cells[key] + BANKS * bank_cells[key] for key in bank_cells}
        for name, figures in (("bank", bank_cells), (f"top ({top_stage})", top_cells),
                              ("top with eight banks", whole)):
            share = figures["slvt"] / figures["cells"]
            checker.check(share <= SLVT_LIMIT, f"{name}: {figures['slvt']} SLVT of {figures['cells']} cells, "
                                               f"{100 * share:.2f}% (at most {100 * SLVT_LIMIT:.0f}%)")
            hold = figures["hold_area"] / figures["area"]
            checker.check(hold <= HOLD_LIMIT, f"{name}: {figures['hold_cells']} hold buffers of "
                                              f"{figures['hold_area']:.1f} um2 in {figures['area']:.1f} um2, "
                                              f"{100 * hold:.2f}% (under {100 * HOLD_LIMIT:.0f}%)")
        if not args.top_routed:
            print("info  the top is placed, so its hold buffers are not yet inserted")

        # Chains traced through the netlists
        print("layout_figures: tracing the scan chains")
        bank_ports = sorted((pin for inst, pin in bank.pins if inst == "PIN" and pin.startswith("scan_in")),
                            key=lambda pin: int(re.search(r"\d+", pin).group()))
        bank_chains = {port: bank.trace(port, {}) for port in bank_ports}
        for port, chain in bank_chains.items():
            index = re.search(r"\d+", port).group()
            checker.check(chain["out"] == f"scan_out[{index}]" and chain["lockups"] == 1,
                          f"bank chain {port} to {chain['out']}: {chain['flops']} flops, {chain['lockups']} lockup")
        longest_bank, spread_bank = chain_figures(checker, "bank", list(bank_chains.values()))

        top_ports = sorted((pin for inst, pin in top.pins if inst == "PIN" and pin.startswith("scan_in")),
                           key=lambda pin: int(re.search(r"\d+", pin).group()))
        traced = [top.trace(port, bank_chains) for port in top_ports]
        own = [chain for chain in traced if not chain["banks"]]
        through = [chain for chain in traced if chain["banks"]]
        outputs = sorted(chain["out"] for chain in traced)
        checker.check(len(set(outputs)) == len(traced), f"top: {len(traced)} chains end on distinct scan outputs")
        checker.check(len(through) == BANKS * len(bank_chains) and all(len(c["banks"]) == 1 for c in through),
                      f"top: {len(through)} chains pass one bank each "
                      f"({BANKS * len(bank_chains)} expected)")
        longest_top, spread_top = chain_figures(checker, "top's own", own)
        longest_through = max(chain["flops"] for chain in through)
        checker.check(longest_through <= CHAIN_LIMIT,
                      f"top: longest chain through a bank {longest_through} flops (at most {CHAIN_LIMIT})")

        # Routed utilization of the bank against its target
        settings = check_floorplan.read_settings(args.bank_config)
        target = float(settings["FLOORPLAN_TARGET_UTIL"])
        util, _ = check_floorplan.utilization(bank_layout, sizes)
        print(f"info  bank routed utilization {100 * util:.1f}% against the target of {100 * target:.0f}% "
              f"({100 * (util - target):+.1f} points)")

        # Floorplan targets on the same DEFs
        for level, layout, config, limits, chains, routed in (
                ("bank", bank_layout, args.bank_config, args.bank_limits, args.bank_chains, True),
                ("top", top_layout, args.top_config, args.top_limits, args.top_chains, args.top_routed)):
            print(f"layout_figures: floorplan check of the {'routed' if routed else 'placed'} {level}")
            settings = check_floorplan.read_settings(config)
            with open(limits, "rb") as handle:
                limit_table = tomllib.load(handle)
            chain_table = check_floorplan.read_chains(chains)
            check_floorplan.check_common(checker, layout, settings, limit_table, chain_table, sizes)
            if level == "bank":
                check_floorplan.check_bank(checker, layout, settings, sizes, routed)
            else:
                check_floorplan.check_top(checker, layout, settings, sizes, routed)
    except (OSError, KeyError, ValueError, AttributeError, IndexError,
            tomllib.TOMLDecodeError) as error:
        print(f"layout_figures: FAIL, the check could not run: {error!r}")
        return 1

    share = whole["slvt"] / whole["cells"]
    hold = whole["hold_area"] / whole["area"]
    figure = (f"SLVT {100 * share:.2f}%, hold buffers {100 * hold:.2f}% of cell area, "
              f"chains {longest_bank} ({100 * spread_bank:.1f}%) in the bank and {longest_top} "
              f"({100 * spread_top:.1f}%) at the top, bank utilization {100 * util:.1f}%, top {top_stage}")
    if checker.failures:
        print(f"layout_figures: FAIL, {checker.failures} checks missed; {figure}")
        return 1
    print(f"layout_figures: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
