#!/usr/bin/env python3
"""Layout figures of the routed levels."""

import argparse
import re
import sys
import tomllib

import numpy

import check_floorplan

SLVT_LIMIT = 0.35
HOLD_LIMIT = 0.10
CHAIN_LIMIT = 350
BALANCE_LIMIT = 0.05
BANKS = 8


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


def cell_figures(layout, sizes, prefix):
    """Figures of the function's cells, with the spare cells counted apart."""
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0,
               "spare_cells": 0, "spare_area": 0.0}
    for component in layout["components"]:
        master = component["master"]
        kind = sizes[master]["class"]
        if kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP") or master.startswith("DECAP"):
            continue
        width, height = sizes[master]["size"]
        if component["name"].startswith(prefix):
            figures["spare_cells"] += 1
            figures["spare_area"] += width * height
            continue
        figures["cells"] += 1
        figures["area"] += width * height
        if master.endswith("_SL"):
            figures["slvt"] += 1
        if re.fullmatch(r"hold\d+", component["name"]):
            figures["hold_cells"] += 1
            figures["hold_area"] += width * height
    return figures


def spare_figures(checker, name, layout, settings, sizes, placed):
    """Spare cells by type, and their distance from the rows."""
    spares = check_floorplan.spare_cells(layout, settings)
    counts = {}
    for cell in spares:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    clusters = {}
    for cell in spares:
        box = check_floorplan.box_of(cell, sizes)
        key = re.match(re.escape(settings["SPARE_PREFIX"]) + r"x\d+_y\d+", cell["name"]).group(0)
        clusters.setdefault(key, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    checker.check(bool(clusters), f"{name}: spare cells named {settings['SPARE_PREFIX']}* "
                                  f"({len(spares)} found)")
    if not clusters:
        return None
    print(f"info  {name}: {len(spares)} spare cells in {len(clusters)} clusters: "
          + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))

    # Largest distance from a site of any row to the centre of its nearest
    # cluster, over all rows and over the rows of the spare region
    centres = numpy.array([numpy.mean(points, axis=0) for points in clusters.values()])
    region = check_floorplan.spare_region(layout, settings, sizes)[0]
    worst = {"any row": (-1.0, 0.0, 0.0), f"the {settings['SPARE_REGION']} region": (-1.0, 0.0, 0.0)}
    for (left, bottom, right), (_, step) in zip(layout["rows"], layout["row_steps"]):
        xs = numpy.arange(left + step / 2, right, step)
        y = bottom + 0.135
        distance = (numpy.abs(xs[:, None] - centres[None, :, 0]) + numpy.abs(y - centres[None, :, 1])).min(axis=1)
        index = int(distance.argmax())
        keys = ["any row"]
        if region[1] <= bottom and bottom + 0.27 <= region[3] and region[0] <= left and right <= region[2]:
            keys.append(f"the {settings['SPARE_REGION']} region")
        for key in keys:
            if distance[index] > worst[key][0]:
                worst[key] = (float(distance[index]), float(xs[index]), y)
    for key, (distance, x, y) in worst.items():
        print(f"info  {name}: every site of {key} within {distance:.1f} um of a spare cluster's centre, "
              f"the farthest at ({x:.1f}, {y:.1f}) um")

    # Same cells, masters, places and connections as placed
    if placed is not None:
        layout_placed, connections_placed, layout_final, connections_final = placed
        before = spare_records(layout_placed, settings, connections_placed)
        after = spare_records(layout_final, settings, connections_final)
        changed = sorted(cell for cell in set(before) | set(after) if before.get(cell) != after.get(cell))
        return len(before), changed
    return None


def spare_records(layout, settings, connections):
    nets, pins = connections
    records = {}
    for cell in check_floorplan.spare_cells(layout, settings):
        wiring = sorted((pin, net) for (inst, pin), net in pins.items() if inst == cell["name"])
        records[cell["name"]] = (cell["master"], cell.get("x"), cell.get("y"), cell.get("orient"),
                                 cell.get("status"), tuple(wiring))
    return records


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
    parser.add_argument("--bank-placed-def", help="hold the bank's spare cells to those of its placement")
    parser.add_argument("--top-placed-def", help="hold the top's spare cells to those of its placement")
    args = parser.parse_args()

    checker = check_floorplan.Checker()
    top_stage = "routed" if args.top_routed else "placed"
    try:
        sizes = check_floorplan.read_lef_sizes(args.lef)
        directions = check_floorplan.read_directions(args.lef)

        # Read both levels
        print(f"layout_figures: reading the routed bank {args.bank_def}")
        bank_layout = check_floorplan.read_def(args.bank_def, routed=True)
        bank = Level("bank", bank_layout, sizes, directions, *check_floorplan.read_nets(args.bank_def))
        print(f"layout_figures: reading the {top_stage} top {args.top_def}")
        top_layout = check_floorplan.read_def(args.top_def, routed=args.top_routed)
        top = Level("top", top_layout, sizes, directions, *check_floorplan.read_nets(args.top_def))

        bank_settings = check_floorplan.read_settings(args.bank_config)
        top_settings = check_floorplan.read_settings(args.top_config)

        # Cells, SLVT share and hold buffers of the function's cells at each
        # level and over the whole block, the spare cells counted apart
        print("layout_figures: counting cells, spare cells apart")
        bank_cells = cell_figures(bank_layout, sizes, bank_settings["SPARE_PREFIX"])
        top_cells = cell_figures(top_layout, sizes, top_settings["SPARE_PREFIX"])
        whole = {key: top_cells[key] + BANKS * bank_cells[key] for key in bank_cells}
        for name, figures in (("bank", bank_cells), (f"top ({top_stage})", top_cells),
                              ("top with eight banks", whole)):
            apart = f"{figures['spare_cells']} spare cells apart"
            share = figures["slvt"] / figures["cells"]
            checker.check(share <= SLVT_LIMIT, f"{name}: {figures['slvt']} SLVT of {figures['cells']} function "
                                               f"cells ({apart}), {100 * share:.2f}% "
                                               f"(at most {100 * SLVT_LIMIT:.0f}%)")
            hold = figures["hold_area"] / figures["area"]
            checker.check(hold <= HOLD_LIMIT, f"{name}: {figures['hold_cells']} hold buffers of "
                                              f"{figures['hold_area']:.1f} um2 in {figures['area']:.1f} um2 of "
                                              f"function cells ({apart}), {100 * hold:.2f}% "
                                              f"(under {100 * HOLD_LIMIT:.0f}%)")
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

        # Routed utilization of the bank against its target, and of both levels without the spare cells
        target = float(bank_settings["FLOORPLAN_TARGET_UTIL"])
        util, bank_core = check_floorplan.utilization(bank_layout, sizes)
        print(f"info  bank routed utilization {100 * util:.1f}% against the target of {100 * target:.0f}% "
              f"({100 * (util - target):+.1f} points)")
        top_util, top_core = check_floorplan.utilization(top_layout, sizes)
        for name, figures, core, with_spares in (("bank", bank_cells, bank_core, util),
                                                 (f"top ({top_stage}, with the banks)", top_cells, top_core,
                                                  top_util)):
            area = (core[2] - core[0]) * (core[3] - core[1])
            print(f"info  {name} utilization {100 * with_spares:.2f}% with the spare cells, "
                  f"{100 * (with_spares - figures['spare_area'] / area):.2f}% without "
                  f"({figures['spare_area']:.1f} um2 of spare cells)")

        # Spare cells by type, their reach, and whether they stand as placed
        print("layout_figures: spare cells")
        for name, layout, connections, settings, placed_def in (
                ("bank", bank_layout, (bank.nets, bank.pins), bank_settings, args.bank_placed_def),
                ("top", top_layout, (top.nets, top.pins), top_settings, args.top_placed_def)):
            placed = None
            if placed_def:
                placed = (check_floorplan.read_def(placed_def), check_floorplan.read_nets(placed_def),
                          layout, connections)
            kept = spare_figures(checker, name, layout, settings, sizes, placed)
            if kept is not None:
                count, changed = kept
                checker.check(count > 0 and not changed,
                              f"{name}: the {count} spare cells of {placed_def} stand unchanged in master, place "
                              f"and connections ({len(changed)} changed or missing, such as {changed[:3]})")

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
            connections = (bank.nets, bank.pins) if level == "bank" else (top.nets, top.pins)
            check_floorplan.check_spares(checker, layout, settings, sizes, directions, connections)
    except (OSError, KeyError, ValueError, AttributeError, IndexError,
            tomllib.TOMLDecodeError) as error:
        print(f"layout_figures: FAIL, the check could not run: {error!r}")
        return 1

    share = whole["slvt"] / whole["cells"]
    hold = whole["hold_area"] / whole["area"]
    figure = (f"SLVT {100 * share:.2f}%, hold buffers {100 * hold:.2f}% of the function's cell area, "
              f"chains {longest_bank} ({100 * spread_bank:.1f}%) in the bank and {longest_top} "
              f"({100 * spread_top:.1f}%) at the top, bank utilization {100 * util:.1f}%, top {top_stage}")
    if checker.failures:
        print(f"layout_figures: FAIL, {checker.failures} checks missed; {figure}")
        return 1
    print(f"layout_figures: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
