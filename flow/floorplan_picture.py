#!/usr/bin/env python3
"""Picture of the floorplan as built: macros by role, standard cells and signal pins, without routing."""

import argparse
import json
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MICRONS = 1000

# Macro roles by the patterns of the layout settings
ROLES = [
    ("segment_bank_pattern", "segment", "#cfe0f3"),
    ("context_bank_pattern", "context", "#f8dcc4"),
    ("ncq_table_pattern", "NCQ table", "#e2d5ef"),
    ("free_list_pattern", "free list", "#d3ecd0"),
    ("sense_bank_pattern", "sense", "#f6efbf"),
]

# Pin groups and their colours
PIN_GROUPS = [
    (r"vq_req_", "vq_req", "#1f5fbf"),
    (r"vq_cpl_", "vq_cpl", "#2e9a3e"),
    (r"pl_cmd_", "pl_cmd", "#c8332b"),
    (r"pl_rsp_", "pl_rsp", "#e08a1e"),
    (r"pl_seg_", "pl_seg", "#7a3fb0"),
    (r"reg_(req|write|addr|wdata|ack|rdata)\b", "register port", "#13867f"),
    (r"(clk|reg_clk|rst_n|reg_rst_n)$", "clocks, resets", "#000000"),
    (r"scan_", "scan", "#7f7f7f"),
]

# Cells that carry no logic
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def settings_patterns(path):
    patterns = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+_pattern)\s+\{(.*)\}\s*$", line)
        if match:
            patterns[match.group(1)] = re.compile(match.group(2))
    return patterns


def lef_sizes(directory):
    sizes = {}
    for path in glob.glob(os.path.join(directory, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SITE"] or words == ["END", macro]:
                macro = None
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                             text, re.M).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    placed, spares = [], set()
    for match in re.finditer(r"^\s*- (\S+) (\S+) (.*?)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components,
                             re.M):
        name, master, attributes, x, y, orientation = match.groups()
        placed.append((name.replace("\\", ""), master, int(x), int(y), orientation))
        if "+ SOURCE USER" in attributes:
            spares.add(name.replace("\\", ""))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
            continue
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not shape or not place:
            sys.exit(f"pin {words[1]} has no shape or placement")
        pins.append((words[1], int(place.group(1)), int(place.group(2))))
    return die, placed, pins, spares


def label(layout, cell, layer, text, x, y, height, rotate=False, anchor="centre"):
    generator = db.TextGenerator.default_generator()
    capital = generator.text("H", 1.0 / MICRONS, 1.0).bbox().height()
    region = generator.text(text, 1.0 / MICRONS, height / capital)
    box = region.bbox()
    if anchor == "centre":
        dx, dy = -box.center().x, -box.center().y
    elif anchor == "right":
        dx, dy = -box.right, -box.center().y
    else:
        dx, dy = -box.left, -box.center().y
    region.move(dx, dy)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.move(int(x), int(y))
    cell.shapes(layer).insert(region)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--highlight", help="start of the names of cells to draw in red, such as an ECO's")
    parser.add_argument("--no-spares", action="store_true", help="leave the spare cells unmarked")
    parser.add_argument("--used-spares", help="the spare mapping's report, whose used spares are drawn in red")
    arguments = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("FLOW_HOME is not set, so the kit's LEF can't be found")
    sizes = lef_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    patterns = settings_patterns(arguments.settings)
    die, placed, pins, spares = read_def(arguments.layout)
    x0, y0, x1, y1 = die

    layout = db.Layout()
    layout.dbu = 1.0 / MICRONS
    top = layout.create_cell("rundu_vst")
    styles = []

    def layer(fill, frame, pattern=0, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, fill, frame, pattern, width))
        return index

    outline_layer = layer("#ffffff", "#404040", 1, 2)
    cell_layer = layer("#b9bec6", "#b9bec6")
    top.shapes(outline_layer).insert(db.Box(x0, y0, x1, y1))

    # Standard cells
    for name, master, x, y, orientation in placed:
        if master in sizes and not PHYSICAL_CELLS.match(master) and master.endswith(("_L", "_R", "_SL")):
            width, height = sizes[master]
            top.shapes(cell_layer).insert(db.Box(x, y, x + round(width * MICRONS), y + round(height * MICRONS)))

    # Highlighted cells, drawn at least 2 um wide so that each shows at the picture's scale
    highlighted = 0
    used = set()
    if arguments.used_spares:
        used = {entry["spare"] for entry in json.load(open(arguments.used_spares))["spares_used"]}
        if not used:
            sys.exit(f"{arguments.used_spares} lists no used spare")
    if arguments.highlight:
        highlight_layer = layer("#d02020", "#d02020")
        for name, master, x, y, orientation in placed:
            if name.startswith(arguments.highlight) and master in sizes:
                width, height = (round(size * MICRONS) for size in sizes[master])
                grow = max(0, (2000 - width) // 2), max(0, (2000 - height) // 2)
                top.shapes(highlight_layer).insert(db.Box(x - grow[0], y - grow[1], x + width + grow[0],
                                                          y + height + grow[1]))
                highlighted += 1
        if highlighted == 0:
            sys.exit(f"no cell starts with {arguments.highlight}")

    # Macros by role, each with a heavier line on its pin edge
    macro_layers = {role: layer(fill, "#303030", 0, 1) for _, role, fill in ROLES}
    edge_layer = layer("#303030", "#303030")
    text_layer = layer("#202020", "#202020")
    macros = [component for component in placed if component[1].startswith("fakeram")]
    for name, master, x, y, orientation in macros:
        roles = [role for key, role, _ in ROLES if patterns[key].search(name)]
        if len(roles) != 1:
            sys.exit(f"macro {name} matches {len(roles)} role patterns of {arguments.settings}")
        role = roles[0]
        width, height = (round(size * MICRONS) for size in sizes[master])
        top.shapes(macro_layers[role]).insert(db.Box(x, y, x + width, y + height))
        edge = x if orientation == "N" else x + width - 1200
        top.shapes(edge_layer).insert(db.Box(edge, y, edge + 1200, y + height))
        index = re.search(r"\[(\d+)\]", name)
        text = f"{role} {index.group(1)}" if index else role
        label(layout, top, text_layer, text, x + width / 2, y + height / 2, 4500, rotate=width < 20000)

    # Signal pins as ticks outside the die, coloured by interface
    pin_layers = {group: layer(colour, colour) for _, group, colour in PIN_GROUPS}
    extents = {}
    tick = 4000
    for name, x, y in pins:
        group = next((group for pattern, group, _ in PIN_GROUPS if re.match(pattern, name)), None)
        if group is None:
            sys.exit(f"pin {name} belongs to no interface")
        if x <= x0 + 1000:
            box, side, position = db.Box(x0 - tick, y - 150, x0, y + 150), "west", y
        elif x >= x1 - 1000:
            box, side, position = db.Box(x1, y - 150, x1 + tick, y + 150), "east", y
        else:
            box, side, position = db.Box(x - 150, y1, x + 150, y1 + tick), "north", x
        top.shapes(pin_layers[group]).insert(box)
        low, high = extents.get((side, group), (position, position))
        extents[(side, group)] = (min(low, position), max(high, position))

    # Pin group labels: beside the west and east edges, beside or above the north pins
    for (side, group), (low, high) in extents.items():
        middle = (low + high) / 2
        if side == "west":
            label(layout, top, pin_layers[group], group, x0 - tick - 2000, middle, 6000, anchor="right")
        elif side == "east":
            label(layout, top, pin_layers[group], group, x1 + tick + 2000, middle, 6000, anchor="left")
        elif group == "register port":
            label(layout, top, pin_layers[group], group, low - 1500, y1 + tick + 4500, 6000, anchor="right")
        elif group == "scan":
            label(layout, top, pin_layers[group], group, middle, y1 + tick + 4500, 6000)
        else:
            top.shapes(pin_layers[group]).insert(db.Box(round(middle) - 150, y1 + tick, round(middle) + 150,
                                                        y1 + tick + 9000))
            label(layout, top, pin_layers[group], group, middle, y1 + tick + 13000, 6000)

    # Spare cells and their tie cells, the only cells of source USER, as crosses 2 um wide
    marked = 0
    if spares and not arguments.no_spares:
        spare_layer = layer("#d6198c", "#d6198c")
        for name, master, x, y, orientation in placed:
            if name in spares and name not in used and master in sizes:
                width, height = (round(size * MICRONS) for size in sizes[master])
                centre_x, centre_y = x + width // 2, y + height // 2
                top.shapes(spare_layer).insert(db.Box(centre_x - 1000, centre_y - 250, centre_x + 1000, centre_y + 250))
                top.shapes(spare_layer).insert(db.Box(centre_x - 250, centre_y - 1000, centre_x + 250, centre_y + 1000))
                marked += 1
        label(layout, top, spare_layer, "spare cells", x0, y1 + tick + 4500, 6000, anchor="left")

    # Used spares in red above the clusters' crosses, 3 um wide
    if used:
        used_layer = layer("#d02020", "#d02020")
        for name, master, x, y, orientation in placed:
            if name in used and master in sizes:
                width, height = (round(size * MICRONS) for size in sizes[master])
                centre_x, centre_y = x + width // 2, y + height // 2
                top.shapes(used_layer).insert(db.Box(centre_x - 1500, centre_y - 1500, centre_x + 1500,
                                                     centre_y + 1500))
                highlighted += 1
        if highlighted != len(used):
            sys.exit(f"{len(used) - highlighted} used spares are not in {arguments.layout}")
        label(layout, top, used_layer, "used", x0 - 3000, y1 + tick + 4500, 6000, anchor="right")

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, pattern, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin_x, margin_top, margin_bottom = 40000, 25000, 3000
    target = db.DBox((x0 - margin_x) / MICRONS, (y0 - margin_bottom) / MICRONS,
                     (x1 + margin_x) / MICRONS, (y1 + margin_top) / MICRONS)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 2, 0, target, False)
    print(f"{arguments.output}: {arguments.width} x {height} px, {len(macros)} macros, {len(pins)} pins, "
          f"{highlighted} cells highlighted, {marked} spare and tie cells marked")


if __name__ == "__main__":
    main()
