# ----------------------------------------------------------------------------
# picture.py : draw a placed or routed level as PNG
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ============================================================================
# Styles
# ============================================================================
# name: fill, frame, dither pattern (0 solid, 1 hollow, 2 dotted, 5 hatched),
# frame width. Texts take the view's text colour, and their layer's frame
# colour marks each text's origin, so it is set to the background.
STYLES = {
    "crossbar":        (0xc6dcf2, 0xc6dcf2, 0, 1),
    "service channel": (0xcfe8c4, 0xcfe8c4, 0, 1),
    "port strip":      (0xf6e2a8, 0xf6e2a8, 0, 1),
    "other channel":   (0xe4e4e4, 0xe4e4e4, 0, 1),
    "partition":       (0x9aa7b4, 0x2c3e50, 5, 2),
    "register file":   (0xe07b39, 0x8a4516, 0, 1),
    "standard cells":  (0x1f4e8c, 0x1f4e8c, 2, 0),
    "outline":         (0x000000, 0x000000, 1, 1),
    "rule":            (0x000000, 0x000000, 0, 1),
    "text":            (0x000000, 0xffffff, 0, 1),
    "marked cell":     (0xe6007e, 0xe6007e, 0, 1),
    "marker":          (0xe6007e, 0xe6007e, 1, 2),
}

TEXT_PX = 13
LEGEND_PX = 12
MARGIN_PX = 12
CHAR_WIDTH = 0.85

# A cell of 0.5 um spans about one pixel of the top at 1200 pixels, so each
# marked cell also gets a ring of at least this size around it.
MARKER_PX = 11

# ============================================================================
# LEF and DEF
# ============================================================================
def read_macros(lef_files):
    macros = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None, "file": path}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


# Placed instances of the given masters, in um
def def_placements(def_file, masters):
    unit = None
    placed = []
    inside = False
    pattern = re.compile(
        r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(def_file) as text:
        for line in text:
            if unit is None and line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    placed.append((name, master, int(x) / unit, int(y) / unit, orient))
    if unit is None or not inside:
        raise ValueError(f"{def_file} has no UNITS or COMPONENTS section")
    return placed


def def_die(def_file):
    unit = None
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA") and unit:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) == 4:
                    return db.DBox(*(value / unit for value in points))
            elif line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_file} has no rectangular DIEAREA after its UNITS")


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Instance names, one a line, with # starting a comment. KLayout reads the
# DEF's names without their escapes, so the list's escapes are dropped too.
def read_names(path):
    names = set()
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line.replace("\\", ""))
    return names


# ============================================================================
# Regions of the top
# ============================================================================
# Regions in the order in which they claim a point. The middle column is
# taken to be exactly as wide as tue_norm, which the plan makes it; a wider
# column would move its spare width into the crossbars here.
def top_regions(die, partitions):
    banks = sorted((box for _, master, box in partitions if master == "tue_bank"),
                   key=lambda box: box.left)
    norms = [box for _, master, box in partitions if master == "tue_norm"]
    if len(banks) != 4 or len(norms) != 1:
        raise ValueError(f"the top holds {len(banks)} tue_bank and {len(norms)} tue_norm, "
                         "expected 4 and 1")
    norm = norms[0]
    service_y = max(box.top for box in banks)
    bank_y = min(box.bottom for box in banks)

    def column(x0, x1):
        return [db.DBox(x0, die.bottom, x1, service_y)]

    regions = [("service channel", "service channel",
                [db.DBox(die.left, service_y, die.right, die.top)])]
    for number, box in enumerate(banks):
        regions.append((f"bank {number}", "partition", [box]))
    regions.append(("normalizer", "partition", [norm]))
    regions += [
        ("port strip", "port strip", column(die.left, banks[0].left)),
        ("bank channel W", "other channel", column(banks[0].right, banks[1].left)),
        ("west crossbar", "crossbar", column(banks[1].right, norm.left)),
        ("middle column", "other channel", column(norm.left, norm.right)),
        ("east crossbar", "crossbar", column(norm.right, banks[2].left)),
        ("bank channel E", "other channel", column(banks[2].right, banks[3].left)),
        ("east strip", "other channel", column(banks[3].right, die.right)),
        ("south edge", "edge", [db.DBox(banks[0].left, die.bottom, banks[1].right, bank_y),
                                db.DBox(banks[2].left, die.bottom, banks[3].right, bank_y)]),
    ]
    return regions


# ============================================================================
# Drawing
# ============================================================================
# A view of a box at a given width, with bands above and below for labels
class Canvas:
    def __init__(self, box, width, top_px, bottom_px):
        self.width = width
        self.scale = box.width() / (width - 2 * MARGIN_PX)
        self.height = int(round(box.height() / self.scale)) + top_px + bottom_px
        self.world = db.DBox(box.left - MARGIN_PX * self.scale,
                             box.bottom - bottom_px * self.scale,
                             box.right + MARGIN_PX * self.scale,
                             box.top + top_px * self.scale)
        self.view = lay.LayoutView()
        cellview = self.view.cellview(self.view.create_layout(True))
        self.layout = cellview.layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        cellview.cell = self.cell
        self.layers = {}

    def px(self, pixels):
        return pixels * self.scale

    def layer(self, name, style=None):
        if name not in self.layers:
            fill, frame, dither, width = style or STYLES[name]
            number = len(self.layers) + 1
            index = self.layout.layer(db.LayerInfo(number, 0, name))
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.name = name
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = width
            self.view.insert_layer(self.view.end_layers(), properties)
            self.layers[name] = index
        return self.layers[name]

    def boxes(self, name, boxes, style=None):
        shapes = self.cell.shapes(self.layer(name, style))
        for box in boxes:
            shapes.insert(box)

    def line(self, x0, y0, x1, y1, pixels=1):
        self.cell.shapes(self.layer("rule")).insert(
            db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], self.px(pixels)))

    def text(self, string, x, y, pixels=TEXT_PX, halign="left", valign="bottom"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)), self.px(pixels), 2)
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[halign]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                       "top": db.VAlign.VAlignTop}[valign]
        self.cell.shapes(self.layer("text")).insert(text)

    def text_width(self, string, pixels=TEXT_PX):
        return len(string) * CHAR_WIDTH * self.px(pixels)

    # Entries are (layer, style) or (layer, style, name)
    def legend(self, entries, y, caption=None, x=None):
        if x is None:
            x = self.world.left + self.px(MARGIN_PX)
        swatch = self.px(LEGEND_PX)
        if caption:
            self.text(caption, x, y + swatch / 2, LEGEND_PX, valign="center")
            x += self.text_width(caption, LEGEND_PX) + self.px(10)
        for entry in entries:
            layer, style = entry[:2]
            name = entry[2] if len(entry) > 2 else layer
            self.boxes(layer, [db.DBox(x, y, x + 1.4 * swatch, y + swatch)], style)
            x += 1.4 * swatch + self.px(5)
            self.text(name, x, y + swatch / 2, LEGEND_PX, valign="center")
            x += self.text_width(name, LEGEND_PX) + self.px(24)
        return x

    def save(self, path):
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("cell-box-visible", "false")
        self.view.set_config("text-visible", "true")
        self.view.set_config("text-color", "#000000")
        self.view.set_config("text-font", "2")
        self.view.set_config("apply-text-trans", "true")
        self.view.set_config("text-lazy-rendering", "false")
        self.view.max_hier()
        self.view.zoom_box(self.world)
        self.view.save_image(path, self.width, self.height)


# A label that would run into the one before it drops to a second row.
def labels_below(canvas, named_boxes, y):
    ends = [-float("inf"), -float("inf")]
    for name, box in named_boxes:
        centre = box.center().x
        half = canvas.text_width(name) / 2
        x = min(max(centre, canvas.world.left + half + canvas.px(4)),
                canvas.world.right - half - canvas.px(4))
        row = 0 if x - half > ends[0] + canvas.px(8) else 1
        ends[row] = x + half
        text_top = y - canvas.px(4 + row * (TEXT_PX + 4))
        canvas.line(centre, y, centre, text_top)
        canvas.text(name, x, text_top, halign="center", valign="top")


# Over the north-east corner, with a tick down into the channel
def label_service_channel(canvas, regions, die):
    for name, kind, boxes in regions:
        if kind == "service channel":
            x = die.right - canvas.text_width(name) - canvas.px(4)
            canvas.line(x - canvas.px(6), boxes[0].center().y, x - canvas.px(6), die.top + canvas.px(8))
            canvas.text(name, x, die.top + canvas.px(6))


# Clear spot for a label, nearest the centre first; where none is clear the
# label goes to the centre and may cover a register file.
def free_spot(canvas, width, height, box, obstacles):
    half_width = width / 2 + canvas.px(4)
    half_height = height / 2 + canvas.px(4)
    steps = 12
    spots = []
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = box.left + half_width + (box.width() - 2 * half_width) * i / steps
            y = box.bottom + half_height + (box.height() - 2 * half_height) * j / steps
            spots.append((x, y))
    centre = box.center()
    spots.sort(key=lambda spot: (spot[0] - centre.x) ** 2 + (spot[1] - centre.y) ** 2)
    for x, y in spots:
        area = db.DBox(x - half_width, y - half_height, x + half_width, y + half_height)
        if not any(area.overlaps(obstacle) for obstacle in obstacles):
            return x, y
    return centre.x, centre.y


# ============================================================================
# Level
# ============================================================================
def main():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    cell_lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    cell_lefs += sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                        if name.startswith("asap7sc7p5t_28_") and name.endswith("_1x_220121a.lef"))
    macro_lefs = [os.path.abspath(lef) for lef in os.environ.get("MACRO_LEFS", "").split()]
    partition_lefs = [os.path.abspath(lef) for lef in os.environ.get("PARTITION_LEFS", "").split()]
    design_def = os.environ["DESIGN_DEF"]
    picture = os.environ["PICTURE_PNG"]
    width = int(os.environ.get("PICTURE_WIDTH", "1200"))
    mark_list = os.environ.get("MARK_CELLS", "")
    mark_label = os.environ.get("MARK_LABEL", "marked cells")

    for path in cell_lefs + macro_lefs + partition_lefs + [design_def] + ([mark_list] if mark_list else []):
        if not os.path.isfile(path):
            sys.exit(f"ERROR picture: {path} does not exist")
    marked_names = read_names(mark_list) if mark_list else set()
    if os.path.exists(picture):
        os.remove(picture)

    macros = read_macros(cell_lefs + macro_lefs + partition_lefs)
    partition_masters = {name for name, macro in macros.items() if macro["file"] in partition_lefs}
    register_masters = {name for name, macro in macros.items()
                        if macro["file"] in macro_lefs and macro["class"].startswith("BLOCK")}

    # Placement only: wires, pins and vias are not drawn
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = cell_lefs + macro_lefs + partition_lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.instance_property_name = "name"
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_obstructions = False
    config.produce_blockages = False
    # The partitions' views name a foreign cell, whose GDS is not read here
    config.macro_resolution_mode = 1

    try:
        die = def_die(design_def)
    except ValueError as error:
        sys.exit(f"ERROR picture: {error}")
    layout = db.Layout()
    layout.read(design_def, options)
    top = layout.top_cell()

    partitions, registers, cells, marked = [], [], [], {}
    physical = 0
    for inst in top.each_inst():
        master = layout.cell(inst.cell_index).name
        if master not in macros:
            continue
        box = inst.dbbox()
        name = inst.property("name") or master
        if name in marked_names:
            marked[name] = box
        kind = macros[master]["class"]
        if master in partition_masters:
            partitions.append((name, master, box, inst.dcplx_trans))
        elif master in register_masters:
            registers.append((name, box))
        elif kind == "CORE" or kind.startswith("CORE TIE"):
            cells.append(box)
        else:
            physical += 1

    # Register files inside the partitions, from the partitions' own DEF
    partition_defs = dict(item.split("=", 1) for item in os.environ.get("PARTITION_DEFS", "").split())
    for master in sorted({master for _, master, _, _ in partitions}):
        if master not in partition_defs or not os.path.isfile(partition_defs[master]):
            sys.exit(f"ERROR picture: no DEF of partition {master} in PARTITION_DEFS")
        try:
            inner = def_placements(partition_defs[master], register_masters)
        except ValueError as error:
            sys.exit(f"ERROR picture: {error}")
        copies = [(name, trans) for name, kind, _, trans in partitions if kind == master]
        for name, trans in copies:
            for inner_name, inner_master, x, y, orient in inner:
                local = placed_box(x, y, orient, macros[inner_master]["size"])
                registers.append((f"{name}/{inner_name}", trans * local))

    if not cells and not registers and not partitions:
        sys.exit(f"ERROR picture: {design_def} holds no known cell")
    missing = sorted(marked_names - set(marked))
    if missing:
        sys.exit(f"ERROR picture: {len(missing)} of {len(marked_names)} cells of {mark_list} "
                 f"are not in {design_def}, first {missing[0]}")

    try:
        regions = top_regions(die, [p[:3] for p in partitions]) if partitions else []
    except ValueError as error:
        sys.exit(f"ERROR picture: {error}")
    canvas = Canvas(die, width, TEXT_PX + 18, 2 * (TEXT_PX + 4) + LEGEND_PX + 26)

    # ------------------------------------------------------------------------
    # Channels, then partitions, register files and cells on top
    # ------------------------------------------------------------------------
    for name, kind, boxes in regions:
        if kind in ("crossbar", "service channel", "port strip", "other channel"):
            canvas.boxes(kind, boxes)
    canvas.boxes("partition", [box for _, _, box, _ in partitions])
    canvas.boxes("standard cells", cells)
    canvas.boxes("register file", [box for _, box in registers])
    canvas.boxes("outline", [die])

    # ------------------------------------------------------------------------
    # Marked cells over the rest
    # ------------------------------------------------------------------------
    half = canvas.px(MARKER_PX) / 2
    rings = []
    for box in marked.values():
        centre = box.center()
        rings.append(db.DBox(min(box.left, centre.x - half), min(box.bottom, centre.y - half),
                             max(box.right, centre.x + half), max(box.top, centre.y + half)))
    canvas.boxes("marker", rings)
    canvas.boxes("marked cell", list(marked.values()))

    # ------------------------------------------------------------------------
    # Labels
    # ------------------------------------------------------------------------
    title = f"{top.name}  {die.width():.1f} x {die.height():.1f} um"
    canvas.text(title, die.left, die.top + canvas.px(6))
    for name, master, box, _ in partitions:
        label_width = max(canvas.text_width(name), canvas.text_width(master))
        x, y = free_spot(canvas, label_width, 2 * canvas.px(TEXT_PX + 3), box,
                         [inner for _, inner in registers])
        canvas.text(name, x, y, halign="center", valign="bottom")
        canvas.text(master, x, y - canvas.px(3), halign="center", valign="top")
    if not partitions:
        for name, box in registers:
            short = name.replace("\\", "").split(".")[0]
            canvas.text(short, box.center().x, box.top - canvas.px(4),
                        TEXT_PX - 1, halign="center", valign="top")
    below = [(name, boxes[0]) for name, kind, boxes in regions
             if kind in ("crossbar", "port strip", "other channel")]
    labels_below(canvas, below, die.bottom)
    label_service_channel(canvas, regions, die)

    kinds = [kind for _, kind, _ in regions]
    entries = (["partition"] if partitions else []) + ["register file", "standard cells"]
    entries += [kind for kind in ("crossbar", "service channel", "port strip", "other channel")
                if kind in kinds]
    legend_y = canvas.world.bottom + canvas.px(MARGIN_PX)
    canvas.legend([(name, STYLES[name]) for name in entries], legend_y)

    # The bottom legend is full at the top's width, so the marked cells take
    # the title row.
    if marked:
        canvas.legend([("marker", STYLES["marker"], f"{mark_label} ({len(marked)})")],
                      die.top + canvas.px(6), x=die.left + canvas.text_width(title) + canvas.px(40))

    canvas.save(picture)
    if mark_list:
        print(f"picture: {len(marked)} {mark_label} from {mark_list} marked")
    print(f"picture: {top.name}, {len(partitions)} partitions, {len(registers)} register files, "
          f"{len(cells)} standard cells ({physical} fill and tap cells not drawn), {picture}")


if __name__ == "__main__":
    main()
