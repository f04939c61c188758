#!/usr/bin/env python3
"""Layout picture of one level."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

INSTANCE_NAME = 1
PIN_NAME = 2
OUTLINE = "OUTLINE"
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLCELL|TAPCELL|DECAP)")

# Pin groups by name, first match wins
PIN_GROUPS = [
    ("request", ("req_",), 0x1f77b4),
    ("response", ("rsp_",), 0xff7f0e),
    ("downstream", ("dn_",), 0x2ca02c),
    ("return", ("rtn_",), 0xe377c2),
    ("offer, grant, token", ("ret_", "grant_", "tok_"), 0x9467bd),
    ("register port, TAP", ("cfg_", "tap_"), 0x17becf),
    ("scan, test, BIST", ("scan_", "test_", "bist_"), 0x8c564b),
    ("clock, reset", ("clk", "rst_n", "core_rst_n"), 0x222222),
]
OTHER_PINS = ("other", 0xbcbd22)

DENSITY_STEPS = [0.05, 0.25, 0.45, 0.65]
DENSITY_COLORS = [0xedf2ed, 0xdbe7dc, 0xc5d9c7, 0xaac8ae]
BLOCK_FRAME = 0x2b4c7e
MACRO_FILL = 0xf4e4c4
MACRO_FRAME = 0x8a6433
KEEPOUT_COLOR = 0xc0392b
SPINE_COLOR = 0x9a7d0a
DIE_COLOR = 0x404040
TEXT_COLOR = 0x1a1a1a
MARK_COLOR = 0x1f4fd8
SPARE_COLOR = 0xc2185b


# Advances of the stroke font in text heights, measured from its rendering
ADVANCES = (("ilI.,:;'|!", 0.38), ("fjt", 0.55), ("r()[]", 0.65), (" vy*", 0.75), ("m", 1.43),
            ("w%/", 1.07), ("-+=", 1.22))


def advance(char):
    for chars, width in ADVANCES:
        if char in chars:
            return width
    return 1.0 if char.isupper() or char.isdigit() else 0.87


class PictureError(Exception):
    pass


def say(message):
    print(f"picture: {message}", flush=True)


def group_of(pin):
    for name, prefixes, color in PIN_GROUPS:
        if any(pin.startswith(prefix) for prefix in prefixes):
            return name, color
    return OTHER_PINS


def supply_pins(path):
    names = set()
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[:1] == ["-"]:
                current = words[1]
            if inside and current and re.search(r"\+ USE (POWER|GROUND)\b", line):
                names.add(current)
    return names


def lef_supply_pins(paths):
    pins = set()
    master = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    master = words[1]
                elif words[:1] == ["PIN"] and master and len(words) > 1:
                    pin = words[1]
                elif words[:1] == ["USE"] and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pins.add((master, pin))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] in (pin, master):
                    if words[1] == pin:
                        pin = None
                    else:
                        master = None
    return pins


RECT = re.compile(r"RECT\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)")


def def_blockages(path, scale):
    """Routing blockages by layer and hard placement blockages, in the layout's units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    routing = {}
    placement = db.Region()
    if not section:
        return routing, placement
    if not units:
        raise PictureError(f"{path} has blockages but no UNITS")
    factor = scale / int(units.group(1))
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2 or words[1] not in ("LAYER", "PLACEMENT"):
            raise PictureError(f"{path}: can't read the blockage '{' '.join(words)}'")
        rectangles = RECT.findall(statement)
        if not rectangles or "POLYGON" in words or len(rectangles) != words.count("RECT"):
            raise PictureError(f"{path}: can't read the blockage '{' '.join(words)}'")
        region = db.Region()
        for corners in rectangles:
            region.insert(db.Box(*[int(round(float(number) * factor)) for number in corners]))
        if words[1] == "LAYER":
            routing.setdefault(words[2], db.Region()).insert(region)
        elif not {"+SOFT", "+PARTIAL", "+COMPONENT"} & {"+" + word for word in words[2:]}:
            placement += region
    return routing, placement


class Level:
    """A DEF read with its LEFs."""

    def __init__(self, def_path, lef_paths):
        for path in [def_path] + lef_paths:
            if not os.path.isfile(path):
                raise PictureError(f"missing input {path}")
        say(f"reading {def_path} with {len(lef_paths)} LEFs")

        # Read the DEF without wiring
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(path) for path in lef_paths]
        config.read_lef_with_def = False
        config.macro_resolution_mode = 1
        config.produce_cell_outlines = True
        config.cell_outline_layer = OUTLINE
        config.instance_property_name = INSTANCE_NAME
        config.pin_property_name = PIN_NAME
        config.produce_pins = True
        config.pins_suffix = ".PIN"
        config.pins_datatype = 2
        config.produce_lef_pins = True
        config.lef_pins_suffix = ".LEFPIN"
        config.lef_pins_datatype = 5
        config.produce_blockages = False
        config.produce_placement_blockages = False
        config.produce_routing = False
        config.produce_special_routing = False
        config.produce_via_geometry = False
        config.produce_obstructions = False
        config.produce_labels = False
        config.produce_lef_labels = False
        config.produce_fills = False
        config.produce_regions = False
        options.lefdef_config = config
        options.warn_level = 0
        self.layout = db.Layout()
        try:
            self.layout.read(def_path, options)
        except RuntimeError as error:
            raise PictureError(f"can't read {def_path} or its LEFs: {error}")
        self.path = def_path
        self.lef_paths = lef_paths
        self.lef_supplies = None
        self.top = self.layout.top_cell()
        if self.top is None:
            raise PictureError(f"{def_path} holds no design")

        # Fail on masters that no LEF defines, which come in empty and without outline
        outline = self.layout.find_layer(db.LayerInfo(OUTLINE))
        missing = sorted({instance.cell.name for instance in self.top.each_inst()
                          if instance.property(INSTANCE_NAME) is not None
                          and (outline is None or instance.cell.bbox(outline).empty())})
        if missing:
            shown = ", ".join(missing[:8]) + (" ..." if len(missing) > 8 else "")
            raise PictureError(f"{def_path} names masters that no LEF defines ({len(missing)}): {shown}")

        # Take the die from DIEAREA
        if outline is None:
            raise PictureError(f"{def_path} has no DIEAREA")
        self.outline = outline
        self.die = db.Box()
        for shape in self.top.shapes(outline).each():
            self.die += shape.bbox()
        if self.die.empty() or self.die.area() == 0:
            raise PictureError(f"{def_path} has an empty DIEAREA")

        self.read_instances()
        self.read_pins(supply_pins(def_path))
        self.read_keepout()

    def read_instances(self):
        self.blocks = []
        self.cells = []
        self.cell_boxes = {}
        block_height = 2.0 / self.layout.dbu
        outlines = {}
        for instance in self.top.each_inst():
            master = instance.cell
            name = instance.property(INSTANCE_NAME)
            if name is None:
                continue
            if master.cell_index() not in outlines:
                outlines[master.cell_index()] = master.bbox(self.outline)
            box = outlines[master.cell_index()].transformed(instance.cplx_trans)
            if box.empty():
                raise PictureError(f"{self.path}: master {master.name} of {name} has no outline")
            if box.height() > block_height and box.width() > block_height:
                self.blocks.append((name, master, instance.cplx_trans, box))
            elif not PHYSICAL_ONLY.match(master.name):
                self.cells.append(box)
                self.cell_boxes[name] = box
        if not self.blocks and not self.cells:
            raise PictureError(f"{self.path} places no instances")
        say(f"{self.top.name}: die {self.die.width() * self.layout.dbu:.3f} x "
            f"{self.die.height() * self.layout.dbu:.3f} um, {len(self.blocks)} macros, "
            f"{len(self.cells)} standard cells besides fill, taps and decaps")

    def read_pins(self, supplies):
        self.pins = []
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not info.name.endswith(".PIN"):
                continue
            for shape in self.top.shapes(index).each():
                name = shape.property(PIN_NAME)
                if name is None or name in supplies:
                    continue
                self.pins.append((name, shape.bbox()))
        if not self.pins:
            raise PictureError(f"{self.path} has no signal pins")
        say(f"{self.top.name}: {len(self.pins)} signal pin shapes")

    def read_keepout(self):
        self.blocked_layers, self.keepout = def_blockages(self.path, 1 / self.layout.dbu)
        for region in self.blocked_layers.values():
            self.keepout += region
        self.keepout.merge()

    def block_pins(self, master):
        """Signal pin shapes of a block master in its own coordinates."""
        if self.lef_supplies is None:
            self.lef_supplies = lef_supply_pins(self.lef_paths)
        pins = []
        for index in self.layout.layer_indexes():
            if not self.layout.get_info(index).name.endswith(".LEFPIN"):
                continue
            for shape in master.shapes(index).each():
                name = shape.property(PIN_NAME)
                if name is not None and (master.name, name) not in self.lef_supplies:
                    pins.append((name, shape.bbox()))
        if not pins:
            raise PictureError(f"the LEF of {master.name} has no signal pins")
        return pins


class Canvas:
    """Shapes of the picture, one layer a style, drawn in the order of their depth."""

    DEPTHS = ("density", "die", "blocks", "keepout", "pins", "backing", "text", "cover")

    def __init__(self, dbu, scale):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell("PICTURE")
        self.scale = scale
        self.styles = {}

    def dbu(self, pixels):
        return int(round(pixels / self.scale / self.layout.dbu))

    def style(self, depth, fill=None, frame=None, pattern=0, width=1, line=0):
        key = (self.DEPTHS.index(depth), fill, frame, pattern, width, line)
        if key not in self.styles:
            self.styles[key] = self.layout.layer(len(self.styles) + 1, 0)
        return self.styles[key]

    def add(self, layer, shape):
        self.cell.shapes(layer).insert(shape)

    def text_width(self, string, pixels):
        return self.dbu(pixels * sum(advance(char) for char in string))

    def text(self, string, x, y, pixels, color=TEXT_COLOR, align="left", rotate=False,
             backing=None, ground=0xffffff):
        """Write a label centered on y (on x when rotated) and aligned on x (on y)."""
        height = self.dbu(pixels)
        width = self.text_width(string, pixels)
        start = {"left": 0, "center": -width // 2, "right": -width}[align]
        space = self.text_width(" ", pixels)
        if rotate:
            place = db.Trans(db.Trans.R90, x + height // 2, y)
        else:
            place = db.Trans(x, y - height // 2)
        origin = start - space
        dot = self.dbu(2.5)
        if backing is not None:
            pad = space + dot
            box = db.Box(start - pad, -height // 4 - self.dbu(3), start + width + pad, height + self.dbu(3))
            self.add(self.style("backing", fill=backing), box.transformed(place))
            ground = backing

        # The renderer marks every text origin with a dot, so the string starts
        # with a space and a patch of the ground color hides the dot.
        layer = self.style("text", fill=color, frame=color)
        for shift in (-1, 0, 1):
            nudge = db.Trans(origin + self.dbu(shift / 3), 0)
            self.add(layer, db.Text(" " + string, place * nudge, height, 3))
        patch = db.Box(origin - dot, -dot, origin + dot, dot)
        self.add(self.style("cover", fill=ground), patch.transformed(place))
        return width

    def save(self, path, box, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for key in sorted(self.styles, key=lambda key: (key[0], self.styles[key])):
            depth, fill, frame, pattern, line_width, line = key
            info = self.layout.get_info(self.styles[key])
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill if fill is not None else 0xffffff
            node.frame_color = frame if frame is not None else fill
            node.dither_pattern = pattern if fill is not None else 1
            node.width = line_width if frame is not None else 0
            node.line_style = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, box.to_dtype(self.layout.dbu), False)


def density(canvas, boxes, area):
    tile = max(canvas.dbu(12), 1)
    tiles = {}
    for box in boxes:
        center = box.center()
        key = (center.x // tile, center.y // tile)
        tiles[key] = tiles.get(key, 0) + box.area()
    shades = [db.Region() for _ in DENSITY_STEPS]
    for (column, row), used in tiles.items():
        tile_box = db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile) & area
        if tile_box.empty():
            continue
        share = used / float(tile_box.area())
        level = sum(1 for step in DENSITY_STEPS if share >= step) - 1
        if level >= 0:
            shades[level].insert(tile_box)
    for region, color in zip(shades, DENSITY_COLORS):
        layer = canvas.style("density", fill=color)
        for polygon in region.merged().each():
            canvas.add(layer, polygon)


def edge_of(box, outline):
    center = box.center()
    distances = {
        "west": center.x - outline.left, "east": outline.right - center.x,
        "south": center.y - outline.bottom, "north": outline.top - center.y,
    }
    return min(distances, key=distances.get)


def tick(box, edge, outline, length, least):
    """Mark a pin from the edge outward, or inward for a negative length."""
    if edge in ("south", "north"):
        middle = (box.left + box.right) // 2
        half = max(box.width(), least) // 2
        y = outline.bottom if edge == "south" else outline.top
        sign = -1 if edge == "south" else 1
        return db.Box(middle - half, y, middle + half, y + sign * length)
    middle = (box.bottom + box.top) // 2
    half = max(box.height(), least) // 2
    x = outline.left if edge == "west" else outline.right
    sign = -1 if edge == "west" else 1
    return db.Box(x, middle - half, x + sign * length, middle + half)


def spine_of(level):
    middle = (level.die.bottom + level.die.top) // 2
    south = [block[3] for block in level.blocks if block[3].center().y < middle]
    north = [block[3] for block in level.blocks if block[3].center().y >= middle]
    if not south or not north:
        raise PictureError("no spine, the macros do not stand in a north and a south row")
    bottom = max(box.top for box in south)
    top = min(box.bottom for box in north)
    if top <= bottom:
        raise PictureError("no spine, the north and south rows of macros overlap")
    return db.Box(level.die.left, bottom, level.die.right, top)


def spare_clusters(cell_boxes, prefix):
    """Bounding box of each cluster of spare cells, by the cluster part of their names."""
    clusters = {}
    for name, box in cell_boxes.items():
        match = re.match(re.escape(prefix) + r"(x\d+_y\d+)_", name)
        if match:
            clusters[match.group(1)] = clusters.get(match.group(1), db.Box()) + box
    return clusters


def read_inner(item, level, lefs):
    master, _, path = item.partition("=")
    cells = [block[1] for block in level.blocks if block[1].name == master]
    if not cells or not path:
        raise PictureError(f"--inner {item}: {level.path} places no macro {master}")
    inner = Level(path, lefs)
    outline = cells[0].bbox(level.outline)
    if inner.die != db.Box(0, 0, outline.width(), outline.height()) or outline.p1 != db.Point(0, 0):
        raise PictureError(f"{path} has the die {inner.die}, the LEF outline of {master} is {outline}")
    return master, inner


def draw(level, inner, args):
    dbu = level.layout.dbu
    die = level.die
    label = 15
    small = 12
    margin = 20
    tick_length = 14
    legend_rows = 3 + bool(args.mark) + bool(args.spares)

    # Size the picture from the die and the text around it
    scale = (args.width - 2 * (margin + tick_length)) / (die.width() * dbu)
    canvas = Canvas(dbu, scale)
    px = canvas.dbu
    above = tick_length + margin + 2 * label + 16
    below = tick_length + margin + legend_rows * (label + 10)
    frame = db.Box(die.left - px(margin + tick_length), die.bottom - px(below),
                   die.right + px(margin + tick_length), die.top + px(above))
    height = int(round(frame.height() * dbu * scale))
    legend = []

    # Fill the standard cells by density
    cells = list(level.cells)
    for name, master, trans, box in level.blocks:
        if master.name in inner:
            cells.extend(cell.transformed(trans) for cell in inner[master.name].cells)
    say(f"drawing the density of {len(cells)} standard cells")
    density(canvas, cells, die)
    canvas.add(canvas.style("die", frame=DIE_COLOR, width=2), die)

    # Mark the listed cells, such as those of an ECO
    if args.mark:
        names = [line.split()[0] for line in open(args.mark) if line.strip()]
        missing = [name for name in names if name not in level.cell_boxes]
        if missing:
            raise PictureError(f"{len(missing)} cells of {args.mark} are not in {level.path}, such as {missing[0]}")
        marked = canvas.style("text", fill=MARK_COLOR, frame=MARK_COLOR, width=0)
        for name in names:
            box = level.cell_boxes[name]
            canvas.add(marked, box.enlarged(px(1), px(1)))
        legend.append(("box", f"{args.mark_label} ({len(names)})", MARK_COLOR, MARK_COLOR))
        say(f"marked {len(names)} cells of {args.mark}")

    # Frame each spare-cell cluster, those inside the hardened blocks too
    if args.spares:
        clusters = spare_clusters(level.cell_boxes, args.spares)
        inner_count = 0
        for name, master, trans, box in level.blocks:
            if master.name in inner:
                inside = spare_clusters(inner[master.name].cell_boxes, args.spares)
                inner_count += len(inside)
                clusters.update({f"{name}/{key}": cluster.transformed(trans) for key, cluster in inside.items()})
        if not clusters:
            raise PictureError(f"no cell named {args.spares}* in {level.path} or its blocks")
        spare = canvas.style("keepout", frame=SPARE_COLOR, width=3)
        for cluster in clusters.values():
            canvas.add(spare, cluster.enlarged(px(3), px(3)))
        own = len(clusters) - inner_count
        text = f"spare-cell cluster ({own}" + (f", {inner_count} in the blocks)" if inner_count else ")")
        legend.append(("frame", text, None, SPARE_COLOR))
        say(f"framed {own} spare-cell clusters of {level.top.name} and {inner_count} in its blocks")

    # Mark the spine between the rows of blocks
    if args.spine:
        spine = spine_of(level)
        canvas.add(canvas.style("die", frame=SPINE_COLOR, width=2, line=2), spine)
        say(f"spine of {spine.height() * dbu:.2f} um between the rows")

    # Outline the macros, with those of each hardened block and its pin edge
    macro = canvas.style("blocks", fill=MACRO_FILL, frame=MACRO_FRAME, width=2)
    for name, master, trans, box in level.blocks:
        inside = inner.get(master.name)
        if inside is None:
            canvas.add(macro, box)
            continue
        canvas.add(canvas.style("blocks", frame=BLOCK_FRAME, width=3), box)
        for inner_block in inside.blocks:
            canvas.add(canvas.style("blocks", fill=MACRO_FILL, frame=MACRO_FRAME, width=1),
                       inner_block[3].transformed(trans))
        for pin_name, pin_box in level.block_pins(master):
            pin_box = pin_box.transformed(trans)
            color = group_of(pin_name)[1]
            canvas.add(canvas.style("pins", fill=color, frame=color, width=0),
                       tick(pin_box, edge_of(pin_box, box), box, -px(6), px(1)))
    for master in sorted({block[1].name for block in level.blocks if block[1].name in inner}):
        legend.append(("frame", f"{master} partition", None, BLOCK_FRAME))
    if level.blocks:
        legend.append(("box", "macro", MACRO_FILL, MACRO_FRAME))

    # Hatch the keep-out
    if args.keepout_label:
        if level.keepout.is_empty():
            raise PictureError(f"{level.path} has no hard placement or routing blockage to mark as the "
                               f"{args.keepout_label}")
        keepout = canvas.style("keepout", fill=KEEPOUT_COLOR, frame=KEEPOUT_COLOR, pattern=5, width=2)
        for polygon in level.keepout.each():
            canvas.add(keepout, polygon)
        legend.append(("hatch", args.keepout_label, KEEPOUT_COLOR, KEEPOUT_COLOR))
        box = level.keepout.bbox()
        layers = " ".join(sorted(level.blocked_layers)) or "no layer"
        say(f"{args.keepout_label} at {box.left * dbu:.2f} {box.bottom * dbu:.2f} "
            f"{box.right * dbu:.2f} {box.top * dbu:.2f} um, routing blocked on {layers}")

    # Mark the signal pins outside their edges
    groups = {}
    for name, box in level.pins:
        group, color = group_of(name)
        edge = edge_of(box, die)
        along = box.center().x if edge in ("south", "north") else box.center().y
        groups.setdefault(group, {}).setdefault(edge, []).append(along * dbu)
        canvas.add(canvas.style("pins", fill=color, frame=color, width=0),
                   tick(box, edge, die, px(tick_length), px(1)))
    for group, edges in groups.items():
        say(f"{group} pins: " + ", ".join(f"{len(places)} {edge} from {min(places):.2f} to {max(places):.2f} um"
                                          for edge, places in sorted(edges.items())))

    # Name the blocks
    for name, master, trans, box in level.blocks:
        inside = inner.get(master.name)
        if inside is not None:
            macros = db.Box()
            for inner_block in inside.blocks:
                macros += inner_block[3].transformed(trans)
            if macros.empty():
                middle = box.center().y
            elif macros.bottom - box.bottom >= box.top - macros.top:
                middle = (box.bottom + macros.bottom) // 2
            else:
                middle = (macros.top + box.top) // 2
            canvas.text(name, box.center().x, middle, label + 3, align="center", backing=0xffffff)
            continue
        lines = [name, master.name]
        rotate = box.height() > box.width()
        room = (box.height() if rotate else box.width()) * 0.9
        size = min(small, small * room / max(canvas.text_width(line, small) for line in lines))
        step = px(size + 5)
        if rotate:
            x = box.center().x - step // 2
            for line in lines:
                canvas.text(line, x, box.center().y, size, align="center", rotate=True, ground=MACRO_FILL)
                x += step
        else:
            y = box.center().y + step // 2
            for line in lines:
                canvas.text(line, box.center().x, y, size, align="center", ground=MACRO_FILL)
                y -= step

    # Name the keep-out and the spine
    if args.keepout_label:
        box = level.keepout.bbox()
        canvas.text(args.keepout_label, box.center().x, box.bottom - px(label),
                    small, color=KEEPOUT_COLOR, align="center", backing=0xffffff)
    if args.spine:
        canvas.text("spine", spine.left + px(10), spine.center().y, label, color=SPINE_COLOR, backing=0xffffff)

    # Title, and a scale bar of a round length near a seventh of the die
    title_y = die.top + px(above - label)
    canvas.text(args.title, die.left, title_y, label + 3)
    length = next((length for length in (1, 2, 5, 10, 20, 25, 50, 100, 200, 500)
                   if length >= die.width() * dbu / 7), 1000)
    bar = db.Box(die.right - int(round(length / dbu)), title_y - px(1.5), die.right, title_y + px(1.5))
    canvas.add(canvas.style("text", fill=DIE_COLOR, frame=DIE_COLOR), bar)
    canvas.text(f"{length:g} um", bar.left - px(10), title_y, small, align="right")
    sources = [os.path.basename(level.path)]
    sources += [f"{master} from {os.path.basename(inside.path)}" for master, inside in sorted(inner.items())]
    note = (f"{die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {', '.join(sources)}, "
            "without supply and wiring")
    canvas.text(note, die.left, title_y - px(label + 10), small, color=0x555555)

    # Legend of styles, densities and pin groups
    legend.append(("density", "standard-cell density, 5% to over 65%", None, None))
    for group, _, color in PIN_GROUPS + [(OTHER_PINS[0], (), OTHER_PINS[1])]:
        if group in groups:
            count = sum(len(places) for places in groups[group].values())
            legend.append(("pin", f"{group} pins ({count})", color, color))
    draw_legend(canvas, legend, die, die.bottom - px(tick_length + margin + label // 2), label + 10, legend_rows)

    return canvas, frame, height


def draw_legend(canvas, legend, die, top, pitch, most):
    px = canvas.dbu
    small = 12
    swatch = px(12)
    x = die.left
    y = top
    rows = 1
    for kind, text, fill, outline in legend:
        swatch_width = swatch * (len(DENSITY_COLORS) if kind == "density" else 1)
        needed = swatch_width + px(6) + canvas.text_width(text, small) + px(20)
        if x + needed > die.right and x > die.left:
            rows += 1
            x = die.left
            y -= px(pitch)
        box = db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
        if kind == "density":
            for index, color in enumerate(DENSITY_COLORS):
                canvas.add(canvas.style("density", fill=color), box.moved(index * swatch, 0))
            canvas.add(canvas.style("die", frame=0xa0a0a0, width=1),
                       db.Box(box.left, box.bottom, box.left + swatch_width, box.top))
        elif kind == "pin":
            canvas.add(canvas.style("pins", fill=fill, frame=fill, width=0),
                       db.Box(box.left + swatch // 3, box.bottom, box.right - swatch // 3, box.top))
        elif kind == "frame":
            depth = "keepout" if outline == SPARE_COLOR else "blocks"
            canvas.add(canvas.style(depth, frame=outline, width=3), box)
        elif kind == "hatch":
            canvas.add(canvas.style("keepout", fill=fill, frame=outline, pattern=5, width=2), box)
        else:
            canvas.add(canvas.style("blocks", fill=fill, frame=outline, width=2), box)
        canvas.text(text, x + swatch_width + px(6), y, small)
        x += needed
    if rows > most:
        raise PictureError(f"the legend needs {rows} rows, the picture leaves room for {most}")


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed level from its DEF and LEFs.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--inner", action="append", default=[], metavar="MASTER=DEF",
                        help="draw the macros and cells of a hardened block from its own DEF")
    parser.add_argument("--title", required=True)
    parser.add_argument("--keepout-label", help="mark the routing blockages under this name")
    parser.add_argument("--spine", action="store_true", help="mark the band between two rows of blocks")
    parser.add_argument("--mark", help="a file of cell names, one a line, to mark")
    parser.add_argument("--mark-label", default="marked cells")
    parser.add_argument("--spares", metavar="PREFIX", help="frame the clusters of cells named PREFIXxI_yJ_*")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if os.path.exists(args.out):
            os.remove(args.out)
        level = Level(args.def_path, args.lef)
        inner = dict(read_inner(item, level, args.lef) for item in args.inner)
        canvas, frame, height = draw(level, inner, args)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        canvas.save(args.out, frame, args.width, height)
        if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
            raise PictureError(f"no picture written to {args.out}")
    except PictureError as error:
        print(f"picture: FAIL {error}", file=sys.stderr)
        return 1
    say(f"wrote {args.out}, {args.width} x {height} px, {os.path.getsize(args.out) // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
