"""Floorplan picture of a placed or routed block, its standard cells coloured by unit."""

import argparse
import fnmatch
import itertools
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import Fault, read_settings_files, setting, tcl_words  # noqa: E402

# units by the first level of the instance name, each with its colour
UNITS = {
    "u_ingest": 0xE6AB02,
    "u_window": 0xE7298A,
    "u_stats": 0x1B9E77,
    "u_flush": 0x386CB0,
    "u_page_writer": 0xD95F02,
    "u_regs": 0x7570B3,
}
SPARE_COLOURS = [0x66A61E, 0xA6761D, 0x1F78B4, 0xB15928]
TOP_LEVEL = ("top level, ports", 0x202020)
REST = ("clock tree, repair, scan", 0xB4B4B4)

PORT_BUFFER = re.compile(r"(input|output)\d+")
TOP_GLUE = re.compile(r"_\d+_")

INK = 0x303030
WHITE = 0xFFFFFF
FAINT = 0xA8A8A8
DIE_FILL = 0xF7F7F7
KEEPOUT = 0xC0392B

# lengths on the picture, whose die is drawn WIDTH wide
WIDTH = 300.0
TICK = 1.6
MARGIN = 10.0
LABEL = 7.0
CAPTION = 3.6
PIN = 0.1
LEGEND_ROW = 7.5
LEGEND_COLUMNS = 4
BOLD_STEP = 0.14
CAPTION_GAP = TICK + 2.5 + CAPTION / 2

# a character of the view's font is about this wide for its height
CHARACTER = 0.8

LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


def fail(message):
    sys.exit(f"picture_floorplan: {message}")


# LEF

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as lines:
            for line in lines:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": ""}
                elif words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and name:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and name and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                    name = site = None
    return masters, sites


# DEF, streamed: the wiring comes after all that is drawn

def points(words):
    values = []
    for index, word in enumerate(words):
        if word == "(":
            values.append((words[index + 1], words[index + 2]))
    return values


def read_def(path):
    design = {"scale": None, "die": None, "rows": [], "components": [], "pins": [], "blockages": []}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("SPECIALNETS", "NETS"):
                    break
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                    statement = []
                elif words[0] == "UNITS":
                    design["scale"] = float(words[3])
                elif words[0] == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in points(words)]
                    design["die"] = (min(x for x, _ in corners), min(y for _, y in corners),
                                     max(x for x, _ in corners), max(y for _, y in corners))
                elif words[0] == "ROW":
                    design["rows"].append((words[1], words[2], int(words[3]), int(words[4]),
                                           int(words[7]), int(words[11])))
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(statement, design)
            elif section == "PINS":
                read_pin(statement, design)
            else:
                read_blockage(statement, design)
            statement = []
    if section is not None:
        fail(f"{path}: ends inside {section}")
    if design["scale"] is None or design["die"] is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not design["components"]:
        fail(f"{path}: no placed components")
    return design


def read_component(words, design):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            design["components"].append((words[1].replace("\\", ""), words[2],
                                         int(words[at + 2]), int(words[at + 3]), words[at + 5]))
            return


def read_pin(words, design):
    if "SPECIAL" in words:
        return
    for at, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            design["pins"].append((words[1].replace("\\", ""), int(words[at + 2]), int(words[at + 3])))


def read_blockage(words, design):
    corners = [(int(x), int(y)) for x, y in points(words)]
    for first, second in zip(corners[0::2], corners[1::2]):
        design["blockages"].append((*first, *second))


# settings: slots of the macros and the pin sides

def read_slots(settings):
    words = tcl_words(setting(settings, "macros"))
    if len(words) % 6:
        raise Fault("setting macros does not hold six words a macro")
    return [(slot, master, pattern) for slot, master, pattern, *_ in zip(*[iter(words)] * 6)]


def read_pin_sides(settings):
    if "pin_sides" not in settings:
        return {}
    words = tcl_words(settings["pin_sides"])
    return dict(zip(words[0::2], (tcl_words(names) for names in words[1::2])))


# units

def group_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if PORT_BUFFER.fullmatch(name) or TOP_GLUE.fullmatch(name):
        return TOP_LEVEL[0]
    return REST[0]


# drawing

class Picture:
    def __init__(self, unit):
        self.layout = db.Layout()
        self.layout.dbu = unit
        self.top = self.layout.create_cell("floorplan")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1):
        """A new layer, drawn above those made before it."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, pattern, width))
        return index

    def box(self, layer, bounds):
        self.top.shapes(layer).insert(bounds)

    def text_layer(self, background):
        """A layer for text on the background colour.

        The view draws every text in one colour, and a dot at its origin in the
        layer's frame colour, which is made the background's to hide it.
        """
        return self.layer(background)

    def text(self, layer, string, x, y, height, anchor="center", rotation=db.DTrans.R0, bold=0.0):
        """Text of cap height height, its anchor (center, left or right middle) at x, y.

        Bold text is the text drawn again, BOLD_STEP further each time.
        """
        align = {"center": db.HAlign.HAlignCenter, "left": db.HAlign.HAlignLeft, "right": db.HAlign.HAlignRight}
        for step in range(1 + round(bold / BOLD_STEP)):
            text = db.DText(string, db.DTrans(rotation, db.DVector(x + step * BOLD_STEP, y + step * BOLD_STEP / 2)))
            text.size = height
            text.halign = align[anchor]
            text.valign = db.VAlign.VAlignCenter
            self.top.shapes(layer).insert(text)

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("text-color", f"#{INK:06x}")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, pattern, line in self.styles:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        height = round(width * box.height() / box.width())
        partial = path + ".tmp.png"
        try:
            view.save_image_with_options(partial, width, height, 0, 3, 0, box, False)
        except RuntimeError as problem:
            fail(problem)
        if not os.path.isfile(partial) or os.path.getsize(partial) == 0:
            fail(f"no image written to {partial}")
        os.replace(partial, path)
        return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="layout settings, for the macro slots and pin sides: the shared file, then the part's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800, help="in pixels")
    arguments = parser.parse_args()

    try:
        settings = read_settings_files(arguments.settings)
        slots = read_slots(settings)
        sides = read_pin_sides(settings)
    except (Fault, OSError) as problem:
        fail(problem)
    try:
        masters, sites = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
    except OSError as problem:
        fail(problem)

    # picture lengths for one unit of the DEF and for one um
    unit = WIDTH / (design["die"][2] - design["die"][0])
    stretch = unit * design["scale"]
    die = db.DBox(*(value * unit for value in design["die"]))
    core = core_of(design["rows"], sites, unit, stretch)
    cells, macros, skipped = sort_components(design["components"], masters, unit, stretch)
    placed = macro_slots(macros, slots)

    colours = dict(UNITS)
    spares = sorted(set(cells) - set(UNITS) - {TOP_LEVEL[0], REST[0]})
    colours.update(zip(spares, itertools.cycle(SPARE_COLOURS)))
    groups = [(name, colours[name]) for name in list(UNITS) + spares if name in cells]
    groups += [group for group in (TOP_LEVEL, REST) if group[0] in cells]

    picture = Picture(unit)

    # outline
    die_layer = picture.layer(DIE_FILL, INK, width=2)
    core_layer = picture.layer(WHITE, FAINT, pattern=1)
    picture.box(die_layer, die)
    picture.box(core_layer, core)

    # standard cells, the grey ones below the units
    for name, colour in sorted(groups, key=lambda group: group[0] != REST[0]):
        layer = picture.layer(colour)
        for bounds in cells[name]:
            picture.box(layer, bounds)

    # keep-out
    blocked = db.Region()
    for box in design["blockages"]:
        blocked.insert(db.Box(*box))
    blocked.merge()

    # The keep-out is the blockage at the northeast corner; the others
    # (strips too thin for taps) are drawn faintly and not labelled.
    polygons = list(blocked.each())
    right = max((polygon.bbox().right for polygon in polygons), default=0)
    top = max((polygon.bbox().top for polygon in polygons), default=0)
    keepout = db.Region([polygon for polygon in polygons
                         if polygon.bbox().right == right and polygon.bbox().top == top])
    strips = blocked - keepout
    keepout_layer = picture.layer(blend(KEEPOUT, 0.6), KEEPOUT, pattern=5, width=2)
    for polygon in keepout.each():
        picture.top.shapes(keepout_layer).insert(polygon)
    strip_layer = picture.layer(blend(FAINT, 0.5), FAINT, pattern=5)
    for polygon in strips.each():
        picture.top.shapes(strip_layer).insert(polygon)

    # macros, tinted by their unit
    for name, (slot, bounds) in placed.items():
        colour = colours.get(name.split(".", 1)[0], FAINT)
        picture.box(picture.layer(blend(colour, 0.22), colour, width=2), bounds)
        height = min(LABEL, bounds.width() / (len(slot) + 1))
        label = picture.text_layer(blend(colour, 0.22))
        picture.text(label, slot, bounds.center().x, bounds.center().y, height, bold=3 * BOLD_STEP)

    # keep-out label
    backing = picture.layer(WHITE)
    plain = picture.text_layer(WHITE)
    for polygon in keepout.each():
        centre = polygon.bbox().to_dtype(picture.layout.dbu).center()
        half = len("keep-out") * CAPTION * CHARACTER / 2 + 1
        picture.box(backing, db.DBox(centre.x - half, centre.y - CAPTION, centre.x + half, centre.y + CAPTION))
        picture.text(plain, "keep-out", centre.x, centre.y, CAPTION, bold=2 * BOLD_STEP)

    draw_pins(picture, plain, design["pins"], unit, die, sides)
    size = f"die {die.width() / stretch:.1f} x {die.height() / stretch:.1f} um"
    picture.text(plain, size, die.left, die.top + CAPTION_GAP, CAPTION, anchor="left", bold=BOLD_STEP)

    # legend below the die
    swatch = CAPTION * 1.3
    column = (die.width() + 2 * MARGIN) / LEGEND_COLUMNS
    legend_top = die.bottom - MARGIN - LEGEND_ROW / 2
    for number, (name, colour) in enumerate(groups):
        x = die.left - MARGIN + 2 + column * (number % LEGEND_COLUMNS)
        y = legend_top - LEGEND_ROW * (number // LEGEND_COLUMNS)
        picture.box(picture.layer(colour), db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.text(plain, name, x + swatch + 1.5, y, CAPTION, anchor="left", bold=BOLD_STEP)
    rows = -(-len(groups) // LEGEND_COLUMNS)
    bottom = legend_top - LEGEND_ROW * (rows - 1) - LEGEND_ROW / 2 - 1

    frame = db.DBox(die.left - MARGIN, bottom, die.right + MARGIN, die.top + MARGIN)
    height = picture.save(arguments.out, frame, arguments.width)
    counted = sum(len(boxes) for boxes in cells.values())
    print(f"wrote {arguments.out}: {arguments.width} x {height} px, {counted} cells, "
          f"{len(placed)} macros, {skipped} filler and tap cells left out")


def core_of(rows, sites, unit, stretch):
    core = db.DBox()
    for name, site, x, y, count, step in rows:
        if site not in sites:
            fail(f"row {name}: site {site} is in no LEF")
        width, height = (length * stretch for length in sites[site])
        core += db.DBox(x * unit, y * unit, x * unit + max(count * step * unit, width), y * unit + height)
    if core.empty():
        fail("the DEF has no rows")
    return core


def sort_components(components, masters, unit, stretch):
    """Standard cells by group and the macros; filler, taps and end caps left out."""
    cells = {}
    macros = []
    skipped = 0
    for name, master, x, y, orientation in components:
        if master not in masters or masters[master]["size"] is None:
            fail(f"{name}: master {master} is in no LEF")
        kind = masters[master]["class"]
        if kind.startswith(LEFT_OUT):
            skipped += 1
            continue
        width, height = (length * stretch for length in masters[master]["size"])
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        bounds = db.DBox(x * unit, y * unit, x * unit + width, y * unit + height)
        if kind.startswith("BLOCK"):
            macros.append((name, master, bounds))
        else:
            cells.setdefault(group_of(name), []).append(bounds)
    return cells, macros, skipped


def macro_slots(macros, slots):
    placed = {}
    for slot, master, pattern in slots:
        found = [(name, bounds) for name, kind, bounds in macros
                 if kind == master and fnmatch.fnmatchcase(name, pattern)]
        if len(found) != 1:
            fail(f"macro slot {slot}: {len(found)} instances of {master} match {pattern}")
        placed[found[0][0]] = (slot, found[0][1])
    for name, master, _ in macros:
        if name not in placed:
            fail(f"macro {name} ({master}) is in no slot of the settings")
    return placed


def draw_pins(picture, text_layer, pins, unit, die, sides):
    """A light tick for each pin outside its edge, and the edge's pin patterns."""
    layer = picture.layer(FAINT)
    on_side = {"west": [], "east": [], "south": [], "north": []}
    for name, x, y in pins:
        x, y = x * unit, y * unit
        distance = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        side = min(distance, key=distance.get)
        on_side[side].append((name, y if side in ("west", "east") else x))
        if side == "west":
            picture.box(layer, db.DBox(die.left - TICK, y - PIN, die.left, y + PIN))
        elif side == "east":
            picture.box(layer, db.DBox(die.right, y - PIN, die.right + TICK, y + PIN))
        elif side == "south":
            picture.box(layer, db.DBox(x - PIN, die.bottom - TICK, x + PIN, die.bottom))
        else:
            picture.box(layer, db.DBox(x - PIN, die.top, x + PIN, die.top + TICK))

    # captions at the middle of each edge's pins, kept on the edge
    for side, found in on_side.items():
        shown = [pattern for pattern in sides.get(side, [])
                 if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for name, _ in found)]
        if not shown:
            continue
        caption = " ".join(shown)
        half = len(caption) * CAPTION * CHARACTER / 2
        middle = (min(along for _, along in found) + max(along for _, along in found)) / 2
        if side in ("west", "east"):
            middle = clamp(middle, die.bottom + half, die.top - half)
        else:
            middle = clamp(middle, die.left + half, die.right - half)
        if side == "west":
            picture.text(text_layer, caption, die.left - CAPTION_GAP, middle, CAPTION,
                         rotation=db.DTrans.R90, bold=BOLD_STEP)
        elif side == "east":
            picture.text(text_layer, caption, die.right + CAPTION_GAP, middle, CAPTION,
                         rotation=db.DTrans.R270, bold=BOLD_STEP)
        elif side == "south":
            picture.text(text_layer, caption, middle, die.bottom - CAPTION_GAP, CAPTION, bold=BOLD_STEP)
        else:
            picture.text(text_layer, caption, middle, die.top + CAPTION_GAP, CAPTION, bold=BOLD_STEP)


def clamp(value, low, high):
    return max(low, min(value, high)) if low <= high else (low + high) / 2


def blend(colour, amount):
    """The colour mixed into white, amount 1 for the colour itself."""
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(255 - (255 - value) * amount) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


if __name__ == "__main__":
    main()
