#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import math
import re
import sys
import tomllib

# A cluster's cells lie this close to its node, in um, measured from each cell's centre
SPARE_RADIUS = 3.0


def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    for name, value in settings.items():
        settings[name] = re.sub(r"\$\((\w+)\)", lambda match: settings.get(match.group(1), match.group(0)), value)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[:1] == ["CLASS"]:
                    sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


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
        name = unescape(head.group(1))
        connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        nets[name] = connections
        for connection in connections:
            pins[connection] = name
    return nets, pins


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return found


def read_wires(text, units):
    wires = []
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            raise ValueError(f"no {section} section in a routed DEF")
        for route in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+\s+)?(?:\+\s+SHAPE\s+\S+\s+)?"
                                 r"((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", match.group(1)):
            half = int(route.group(2) or 0) / 2
            x = y = None
            points = []
            for first, second in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", route.group(3)):
                x = x if first == "*" else int(first)
                y = y if second == "*" else int(second)
                points.append((x, y))
            for start, end in zip(points, points[1:] or points):
                box = [(min(start[0], end[0]) - half) / units, (min(start[1], end[1]) - half) / units,
                       (max(start[0], end[0]) + half) / units, (max(start[1], end[1]) + half) / units]
                wires.append({"section": section, "layer": route.group(1), "box": box})
    if not any(wire["section"] == "NETS" for wire in wires):
        raise ValueError("no signal wires in a routed DEF")
    return wires


def unescape(name):
    return name.replace("\\", "")


def read_def(path, routed=False):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    steps = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.group(1, 2, 4, 5, 6, 7))
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
        steps.append((match.group(3), step_x / units))
    parts = sections(text)

    components = []
    for item in parts.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        component = {"name": unescape(match.group(1)), "master": match.group(2), "placed": bool(place)}
        if place:
            component.update(x=int(place.group(2)) / units, y=int(place.group(3)) / units, orient=place.group(4),
                             status=place.group(1))
        components.append(component)

    pins = []
    for item in parts.get("PINS", []):
        name = unescape(item.split()[1])
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        for port in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r".*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S):
            layer = port.group(1)
            x = int(port.group(6)) / units
            y = int(port.group(7)) / units
            pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layer": layer, "x": x, "y": y})

    blockages = []
    for item in parts.get("BLOCKAGES", []):
        kind = re.match(r"-\s+(LAYER\s+\S+|PLACEMENT)", item)
        soft = bool(re.search(r"\+\s*SOFT\b", item))
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            box = [int(v) / units for v in rect.groups()]
            blockages.append({"kind": kind.group(1).split()[-1] if kind else "", "box": box, "soft": soft})
    wires = read_wires(text, units) if routed else []
    return {"die": die, "rows": rows, "row_steps": steps, "components": components, "pins": pins,
            "blockages": blockages, "wires": wires, "path": path}


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains[int(words[1])] = {"in": words[2], "out": words[3], "flops": int(words[4]),
                                         "lockups": int(words[5]), "elements": []}
            elif words[0] == "element":
                chains[int(words[1])]["elements"].append(words[3:])
            else:
                raise ValueError(f"unreadable line in {path}: {line.strip()}")
    return chains


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"unknown layer {name}")
    return int(match.group(1))


def box_of(component, sizes):
    width, height = sizes[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_common(checker, layout, settings, limits, chains, sizes):
    # Every cell placed, on a known master
    unplaced = [c["name"] for c in layout["components"] if not c["placed"]]
    checker.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    unknown = sorted({c["master"] for c in layout["components"] if c["master"] not in sizes})
    if unknown:
        raise ValueError(f"no LEF for masters {unknown[:5]}")

    # Routing layers against the limits
    top_layer = limits["routing"]["top_layer"]
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    checker.check(1 <= layer_number(low) <= layer_number(high) <= layer_number(top_layer),
                  f"routing layers {low} to {high} within M1 to {top_layer}")
    signal_pins = [p for p in layout["pins"] if p["use"] not in ("POWER", "GROUND")]
    high_pins = [p["name"] for p in signal_pins if layer_number(p["layer"]) > layer_number(top_layer)]
    checker.check(not high_pins, f"signal pins at or below {top_layer} ({len(high_pins)} above)")

    # Chains: count, length and balance
    count = int(settings["SCAN_CHAINS"])
    offset = int(settings["SCAN_PORT_OFFSET"])
    checker.check(sorted(chains) == list(range(count)), f"{count} scan chains ({len(chains)} found)")
    lengths = [chain["flops"] for chain in chains.values()]
    for index, chain in sorted(chains.items()):
        flops = sum(1 for element in chain["elements"] if element[2] == "QN")
        checker.check(flops == chain["flops"], f"chain {index} lists its {chain['flops']} flops")
        checker.check(chain["in"] == f"scan_in[{offset + index}]" and chain["out"] == f"scan_out[{offset + index}]",
                      f"chain {index} runs from {chain['in']} to {chain['out']}")
        if settings.get("SCAN_LOCKUP_AT_END") == "1":
            last = chain["elements"][-1] if chain["elements"] else ["", "", ""]
            checker.check(last[2] == "Q" and last[0].startswith("scan_lockup_"),
                          f"chain {index} ends in a lockup latch")
        clocks = [element[1] for element in chain["elements"]]
        changes = [i for i in range(1, len(clocks)) if clocks[i] != clocks[i - 1]]
        latched = all(chain["elements"][i][2] == "Q" or chain["elements"][i - 1][2] == "Q" for i in changes)
        checker.check(latched, f"chain {index} has a lockup latch at each of its {len(changes)} clock changes")
    if lengths:
        longest = max(lengths)
        shortest = min(lengths)
        spread = (longest - shortest) / longest
        checker.check(longest <= 350, f"longest chain {longest} flops (at most 350)")
        checker.check(spread <= 0.05, f"chain balance {100 * spread:.1f}% (at most 5%)")


def is_filler(master, sizes):
    return sizes[master]["class"] == "CORE SPACER" or master.startswith("DECAP")


def utilization(layout, sizes):
    area = 0.0
    for component in layout["components"]:
        if is_filler(component["master"], sizes):
            continue
        width, height = sizes[component["master"]]["size"]
        area += width * height
    rows = layout["rows"]
    left = min(r[0] for r in rows)
    bottom = min(r[1] for r in rows)
    right = max(r[2] for r in rows)
    top = max(r[1] for r in rows) + 0.27
    return area / ((right - left) * (top - bottom)), (left, bottom, right, top)


def check_bank(checker, layout, settings, sizes, routed=False):
    x1, y1, x2, y2 = layout["die"]
    width = x2 - x1
    height = y2 - y1
    aspect = max(width, height) / min(width, height)
    checker.check(aspect <= float(settings["FLOORPLAN_MAX_ASPECT"]),
                  f"outline {width:.2f} x {height:.2f} um, {aspect:.2f}:1")

    # Utilization below the routed target, and once routed within the band that
    # 8% to 24% growth from placement gives (4 points below to 2 above the target)
    target = float(settings["FLOORPLAN_TARGET_UTIL"])
    util, core = utilization(layout, sizes)
    if routed:
        checker.check(target - 0.04 <= util <= target + 0.02,
                      f"routed utilization {100 * util:.1f}% (target {100 * target:.0f}%, "
                      f"{100 * (target - 0.04):.0f}% to {100 * (target + 0.02):.0f}%)")
    else:
        checker.check(0.7 * target <= util <= target,
                      f"placed utilization {100 * util:.1f}% (routed target {100 * target:.0f}%)")

    # Every signal pin on the south edge
    signal_pins = [p for p in layout["pins"] if p["use"] not in ("POWER", "GROUND")]
    off_edge = [p["name"] for p in signal_pins if p["y"] > y1 + 0.5]
    checker.check(signal_pins and not off_edge, f"{len(signal_pins)} signal pins on the south edge "
                                               f"({len(off_edge)} elsewhere, such as {off_edge[:3]})")

    # Macros in one row against the north edge, unrotated, mirrored in pairs
    macros = [c for c in layout["components"] if sizes[c["master"]]["class"].startswith("BLOCK")]
    checker.check(len(macros) == 5, f"five macros ({len(macros)} found)")
    orients = [m["orient"] for m in macros]
    checker.check(all(o in ("N", "FN") for o in orients), f"macros unrotated ({' '.join(orients)})")
    checker.check(orients.count("FN") == 2, f"two macros mirrored (MY) to share pin channels")
    tops = [box_of(m, sizes)[3] for m in macros]
    checker.check(tops and max(tops) - min(tops) < 0.1 and abs(max(tops) - core[3]) < 0.3,
                  "macros flush with the north edge of the core")


def check_top(checker, layout, settings, sizes, routed=False):
    x1, y1, x2, y2 = layout["die"]
    width = x2 - x1
    height = y2 - y1
    aspect = float(settings["FLOORPLAN_ASPECT"])
    checker.check(abs(width / height - aspect) <= 0.02 * aspect,
                  f"outline {width:.2f} x {height:.2f} um, {width / height:.3f}:1 (planned {aspect}:1)")
    util, core = utilization(layout, sizes)
    print(f"info  {'routed' if routed else 'placed'} utilization {100 * util:.1f}% with the banks")

    # Keep-out position, size, layers and emptiness
    size = float(settings["KEEPOUT_SIZE"])
    center_x = x1 + width * float(settings["KEEPOUT_X"])
    center_y = y1 + height * float(settings["KEEPOUT_Y"])
    placement = [b["box"] for b in layout["blockages"] if b["kind"] == "PLACEMENT" and not b["soft"]]
    keepouts = [b for b in placement if abs(b[2] - b[0] - size) < 0.1 and abs(b[3] - b[1] - size) < 0.1
                and abs((b[0] + b[2]) / 2 - center_x) < 0.5 and abs((b[1] + b[3]) / 2 - center_y) < 0.5]
    checker.check(len(keepouts) == 1, f"{size:g} um keep-out centred at ({center_x:.1f}, {center_y:.1f}) um")
    if keepouts:
        box = keepouts[0]
        for layer in settings["KEEPOUT_LAYERS"].split():
            blocked = any(b["kind"] == layer and b["box"][0] <= box[0] and b["box"][1] <= box[1]
                          and b["box"][2] >= box[2] and b["box"][3] >= box[3] for b in layout["blockages"])
            if not routed:
                checker.check(blocked, f"keep-out blocks routing on {layer}")
                continue
            # A routed DEF is judged by its wires, since the final database may
            # no longer carry the obstructions
            crossing = [w for w in layout["wires"] if w["layer"] == layer and overlaps(w["box"], box)]
            checker.check(not crossing, f"no wire on {layer} inside the keep-out ({len(crossing)} found"
                          f"{'' if blocked else ', and no obstruction left in the DEF'})")
        inside = [c["name"] for c in layout["components"] if c["placed"] and overlaps(box_of(c, sizes), box)]
        checker.check(not inside, f"no cell inside the keep-out ({len(inside)} found, such as {inside[:3]})")

    # Pin sides by interface
    misplaced = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if re.match(r"(req|rsp)_", pin["name"]):
            good = pin["x"] < x1 + 0.5
        elif re.match(r"(dn|rtn)_", pin["name"]):
            good = pin["x"] > x2 - 0.5
        else:
            good = pin["y"] > y2 - 0.5
        if not good:
            misplaced.append(pin["name"])
    checker.check(not misplaced, f"pins on their edges ({len(misplaced)} misplaced, such as {misplaced[:3]})")
    for name in ("clk", "rst_n"):
        pin = [p for p in layout["pins"] if p["name"] == name]
        checker.check(pin and abs(pin[0]["x"] - (x1 + x2) / 2) < 2.0 and pin[0]["y"] > y2 - 0.5,
                      f"{name} at the centre of the north edge")

    # Bank rows, orientations and channels
    banks = sorted((c for c in layout["components"] if c["master"] == "rob_bank"), key=lambda c: c["name"])
    checker.check([b["name"] for b in banks] == [f"u_bank{i}" for i in range(8)], "banks u_bank0 to u_bank7")
    if len(banks) == 8:
        north = banks[:4]
        south = banks[4:]
        checker.check(all(b["orient"] == "N" for b in north) and len({b["y"] for b in north}) == 1,
                      "u_bank0 to u_bank3 in the north row, R0")
        checker.check(all(b["orient"] == "FS" for b in south) and len({b["y"] for b in south}) == 1,
                      "u_bank4 to u_bank7 in the south row, MX")
        channel = float(settings["FLOORPLAN_CHANNEL"])
        for row in (north, south):
            boxes = sorted(box_of(b, sizes) for b in row)
            gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(3)]
            checker.check(all(0 < gap <= channel + 0.001 for gap in gaps),
                          f"channels {' '.join(f'{g:.2f}' for g in gaps)} um (at most {channel:g})")
        spine = min(box_of(b, sizes)[1] for b in north) - max(box_of(b, sizes)[3] for b in south)
        checker.check(spine > size, f"spine of {spine:.2f} um between the rows holds the keep-out")


def spare_mix(settings):
    mix = {}
    for item in settings["SPARE_CELLS"].split():
        master, _, count = item.partition(":")
        mix[master] = int(count)
    return mix


def spare_nodes(low, high, center, pitch):
    first = math.ceil((low - center) / pitch - 0.5)
    nodes = []
    k = first
    while center + (k + 0.5) * pitch < high:
        node = center + (k + 0.5) * pitch
        if node > low:
            nodes.append(node)
        k += 1
    return nodes


def spare_region(layout, settings, sizes):
    """Box of the spare region and the grid nodes in it, as the placement script lays them."""
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    blocks = [box_of(c, sizes) for c in layout["components"]
              if c["placed"] and sizes[c["master"]]["class"].startswith("BLOCK")]
    x1, y1, x2, y2 = core
    middle = (core[1] + core[3]) / 2
    region = settings["SPARE_REGION"]
    for box in blocks:
        if region == "logic":
            y2 = min(y2, box[1])
        elif region == "spine" and box[1] > middle:
            y2 = min(y2, box[1])
        elif region == "spine":
            y1 = max(y1, box[3])
        else:
            raise ValueError(f"unknown spare region {region}")
    center_x = (x1 + x2) / 2
    if "SPARE_CENTER_X" in settings:
        center_x = float(settings["SPARE_CENTER_X"]) * (layout["die"][2] - layout["die"][0])
    nodes_x = spare_nodes(x1, x2, center_x, float(settings["SPARE_PITCH_X"]))
    nodes_y = spare_nodes(y1, y2, (y1 + y2) / 2, float(settings["SPARE_PITCH_Y"]))
    return (x1, y1, x2, y2), nodes_x, nodes_y


def spare_cells(layout, settings):
    prefix = settings["SPARE_PREFIX"]
    return [c for c in layout["components"] if c["name"].startswith(prefix)]


def check_spares(checker, layout, settings, sizes, directions, connections):
    """Spare clusters: count, cell mix, grid, region, placement status and tied inputs."""
    prefix = settings["SPARE_PREFIX"]
    mix = spare_mix(settings)
    tie = settings["SPARE_TIE"]
    fanout = int(settings["SPARE_TIE_FANOUT"])
    nets, pins = connections
    spares = spare_cells(layout, settings)
    region, nodes_x, nodes_y = spare_region(layout, settings, sizes)

    # One cluster at each node, each with the planned mix
    inputs = sum(count * sum(1 for (master, _), way in directions.items() if master == name and way == "INPUT")
                 for name, count in mix.items())
    ties = -(-inputs // fanout)
    clusters = {}
    for cell in spares:
        match = re.match(re.escape(prefix) + r"x(\d+)_y(\d+)_", cell["name"])
        if not match:
            raise ValueError(f"spare cell {cell['name']} names no cluster")
        clusters.setdefault((int(match.group(1)), int(match.group(2))), []).append(cell)
    expected = {(i, j) for i in range(len(nodes_x)) for j in range(len(nodes_y))}
    checker.check(expected and set(clusters) == expected,
                  f"{len(clusters)} spare clusters on the {len(nodes_x)} x {len(nodes_y)} grid of the "
                  f"{settings['SPARE_REGION']} region ({len(expected - set(clusters))} nodes without one, "
                  f"{len(set(clusters) - expected)} clusters off the grid)")
    counts = {}
    for cell in spares:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    if counts:
        print("info  spare cells: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    wrong_mix = []
    for key, cells in sorted(clusters.items()):
        found = {}
        for cell in cells:
            found[cell["master"]] = found.get(cell["master"], 0) + 1
        if found != dict(mix, **{tie: ties}):
            wrong_mix.append(f"x{key[0]}_y{key[1]}")
    checker.check(not wrong_mix, f"every cluster holds {sum(mix.values())} cells of the planned mix and {ties} "
                                 f"{tie} ({len(wrong_mix)} do not, such as {wrong_mix[:3]})")

    # Each cluster at its node, and every cell inside the region, clear of blocks and blockages
    radius = SPARE_RADIUS
    far = []
    for (i, j), cells in clusters.items():
        if i >= len(nodes_x) or j >= len(nodes_y):
            continue
        for cell in cells:
            box = box_of(cell, sizes)
            distance = abs((box[0] + box[2]) / 2 - nodes_x[i]) + abs((box[1] + box[3]) / 2 - nodes_y[j])
            if distance > radius:
                far.append(cell["name"])
    checker.check(not far, f"every spare cell within {radius:g} um of its node ({len(far)} farther, such as {far[:3]})")
    outside = [c["name"] for c in spares if c["placed"] and not (
        region[0] <= box_of(c, sizes)[0] and box_of(c, sizes)[2] <= region[2]
        and region[1] <= box_of(c, sizes)[1] and box_of(c, sizes)[3] <= region[3])]
    where = {"logic": "logic area below the macros", "spine": "spine, out of the channels"}
    checker.check(not outside, f"every spare cell inside the {where.get(settings['SPARE_REGION'])} "
                               f"({len(outside)} outside, such as {outside[:3]})")
    blocks = [box_of(c, sizes) for c in layout["components"]
              if c["placed"] and sizes[c["master"]]["class"].startswith("BLOCK")]
    blocked = [b["box"] for b in layout["blockages"] if b["kind"] == "PLACEMENT"]
    if "KEEPOUT_HALO" in settings:
        halo = float(settings["KEEPOUT_HALO"])
        size = float(settings["KEEPOUT_SIZE"])
        blocked += [[b["box"][0] - halo, b["box"][1] - halo, b["box"][2] + halo, b["box"][3] + halo]
                    for b in layout["blockages"] if b["kind"] == "PLACEMENT" and not b["soft"]
                    and abs(b["box"][2] - b["box"][0] - size) < 0.1 and abs(b["box"][3] - b["box"][1] - size) < 0.1]
    inside = [c["name"] for c in spares if c["placed"]
              and any(overlaps(box_of(c, sizes), box) for box in blocks + blocked)]
    checker.check(not inside, f"no spare cell over a macro, a bank or a placement blockage such as the "
                              f"keep-out and its halo ({len(inside)} found, such as {inside[:3]})")

    # Fixed, on a site of a row of matching orientation
    loose = [c["name"] for c in spares if c.get("status") != "FIXED"]
    checker.check(not loose, f"every spare cell FIXED ({len(loose)} not, such as {loose[:3]})")
    off_site = []
    for cell in spares:
        if not cell["placed"]:
            continue
        fits = False
        for (left, bottom, right), (orient, step) in zip(layout["rows"], layout["row_steps"]):
            offset = (cell["x"] - left) / step
            if (abs(cell["y"] - bottom) < 1e-6 and left - 1e-6 <= cell["x"] < right
                    and abs(offset - round(offset)) < 1e-3 and orient == cell["orient"]):
                fits = True
                break
        if not fits:
            off_site.append(cell["name"])
    checker.check(not off_site, f"every spare cell on a site of a row of its orientation "
                                f"({len(off_site)} not, such as {off_site[:3]})")

    # Inputs tied low through the cluster's own tie cells, outputs open
    masters = {c["name"]: c["master"] for c in layout["components"]}
    untied = []
    driven = []
    crowded = []
    for cell in spares:
        cluster = re.match(re.escape(prefix) + r"x\d+_y\d+_", cell["name"]).group(0)
        for (master, pin), way in directions.items():
            if master != cell["master"]:
                continue
            net = pins.get((cell["name"], pin))
            if way == "OUTPUT" and net is not None and len(nets[net]) > 1 and master != tie:
                driven.append(f"{cell['name']}/{pin}")
            if way != "INPUT":
                continue
            drivers = [(inst, other) for inst, other in nets.get(net, [])
                       if inst != "PIN" and directions.get((masters.get(inst), other)) == "OUTPUT"]
            if net is None or len(drivers) != 1 or masters[drivers[0][0]] != tie \
                    or not drivers[0][0].startswith(cluster):
                untied.append(f"{cell['name']}/{pin}")
            elif len(nets[net]) - 1 > fanout:
                crowded.append(net)
    checker.check(not untied, f"every spare input tied low by a {tie} of its cluster "
                              f"({len(untied)} not, such as {untied[:3]})")
    checker.check(not crowded, f"at most {fanout} inputs on a tie cell ({len(set(crowded))} nets with more)")
    checker.check(not driven, f"every spare output open ({len(driven)} connected, such as {driven[:3]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", action="store_true", help="judge a routed DEF")
    args = parser.parse_args()

    checker = Checker()
    try:
        print(f"check_floorplan: {args.level} from {args.def_file}")
        settings = read_settings(args.config)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        sizes = read_lef_sizes(args.lef)
        layout = read_def(args.def_file, args.routed)
        chains = read_chains(args.chains)
        check_common(checker, layout, settings, limits, chains, sizes)
        if args.level == "bank":
            check_bank(checker, layout, settings, sizes, args.routed)
        else:
            check_top(checker, layout, settings, sizes, args.routed)
        check_spares(checker, layout, settings, sizes, read_directions(args.lef), read_nets(args.def_file))
    except (OSError, KeyError, ValueError, AttributeError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    verdict = "passed" if checker.failures == 0 else f"failed {checker.failures} checks"
    print(f"check_floorplan: {args.level} {verdict}")
    return 0 if checker.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
