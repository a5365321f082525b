"""Compare two GDS files layer by layer for a change on metal and via layers alone."""

import argparse
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Drawing layers of the layer properties that carry no mask: the cell outline, the die area and the text
# that the DEF reader writes
NON_MASK = {"BOUNDARY", "DIEAREA", "TEXT"}


class CheckError(Exception):
    pass


def read_lef_layers(path):
    layers = []
    current = None
    with open(path) as lef:
        for line in lef:
            start = re.match(r"LAYER\s+(\S+)\s*$", line)
            if start:
                current = [start.group(1), None]
                layers.append(current)
                continue
            kind = re.match(r"\s+TYPE\s+(\w+)\s*;", line)
            if current and kind and current[1] is None:
                current[1] = kind.group(1)
            if current and re.match(rf"END\s+{re.escape(current[0])}\s*$", line):
                current = None
    return layers


# Every layer number is named from the kit at run time: the drawing layers of the layer properties file that the
# KLayout technology names, and the DEF reader's map of that technology. A layer number that the map gives to a
# routing or cut layer of the technology LEF from M1 up is metal or via. The rest below M1 are base layers, less
# the outline and text layers. Any of these files missing, or an empty list, stops the check.
def kit_layers(platform):
    technology_files = sorted((platform / "KLayout").glob("*.lyt"))
    if len(technology_files) != 1:
        raise CheckError(f"expected one technology file in {platform / 'KLayout'}, found {len(technology_files)}")
    technology_file = technology_files[0]
    try:
        technology = ElementTree.parse(technology_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {technology_file}: {error}")

    properties_name = technology.findtext("layer-properties_file")
    lefdef = technology.find("reader-options/lefdef")
    if not properties_name or lefdef is None:
        raise CheckError(f"{technology_file} names no layer properties file or has no LEF/DEF reader options")
    properties_file = technology_file.parent / properties_name.strip()

    # The DEF reader's map, NAME or NAME.PURPOSE to layer/datatype
    mapped = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", lefdef.findtext("layer-map") or ""):
        mapped[name] = (int(layer), int(datatype))
    if not mapped:
        raise CheckError(f"{technology_file} has no LEF/DEF layer map")

    # The technology LEF, as a path from the flow folder or by its name in the platform's lef folder
    candidates = []
    for entry in lefdef.findall("lef-files"):
        text = (entry.text or "").strip()
        candidates += [platform.parent.parent / text, platform / "lef" / Path(text).name]
    lef_file = next((candidate for candidate in candidates if candidate.is_file()), None)
    if lef_file is None:
        raise CheckError(f"{technology_file} names no technology LEF that is found under {platform}")

    # Routing and cut layers from the first routing layer (M1) up. V0 comes before M1 in the LEF, so it stays a
    # base layer.
    lef_layers = read_lef_layers(lef_file)
    first_routing = next((index for index, (_, kind) in enumerate(lef_layers) if kind == "ROUTING"), None)
    if first_routing is None:
        raise CheckError(f"{lef_file} has no routing layer")
    upper = {name: ("metal" if kind == "ROUTING" else "via") for name, kind in lef_layers[first_routing:]
             if kind in ("ROUTING", "CUT")}

    try:
        properties = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {properties_file}: {error}")
    entries = {}
    for entry in properties.iter("properties"):
        text = (entry.findtext("source") or "").strip()
        if not text:
            continue
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", text)
        if not source:
            raise CheckError(f"{properties_file}: cannot read the layer source '{text}'")
        number = (int(source.group(1)), int(source.group(2)))
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if words:
            entries[number] = (words[0], " ".join(words[1:]).lower() or "drawing")

    # Layers of the DEF reader's map that the layer properties leave out or leave unnamed
    for name, number in mapped.items():
        if number not in entries:
            layer_name, _, purpose = name.partition(".")
            entries[number] = (layer_name, purpose.lower() or "drawing")

    upper_numbers = {}
    for name in upper:
        numbers = {number[0] for key, number in mapped.items() if key == name or key.startswith(name + ".")}
        numbers |= {number[0] for number, (layer_name, _) in entries.items() if layer_name == name}
        upper_numbers[name] = sorted(numbers)
    kind_of_number = {number: upper[name] for name, numbers in upper_numbers.items() for number in numbers}
    if not kind_of_number:
        raise CheckError(f"no routing or cut layer of {lef_file} has a layer number in the kit's maps")

    # Class of each layer/datatype; only drawing layers are masks
    classes = {}
    for number, (layer_name, purpose) in entries.items():
        if number[0] in kind_of_number:
            kind = kind_of_number[number[0]]
        elif layer_name.upper() in NON_MASK:
            kind = "text" if layer_name.upper() == "TEXT" else "outline"
        else:
            kind = "base"
        mask = purpose == "drawing" and kind in ("base", "metal", "via")
        classes[number] = {"name": layer_name, "kind": kind if purpose == "drawing" else f"{kind} {purpose}",
                           "mask": mask, "base": mask and kind == "base"}
    if not any(layer["base"] for layer in classes.values()):
        raise CheckError(f"no base layer is left in {properties_file}")
    return {"classes": classes, "properties": properties_file, "lef": lef_file, "upper": upper_numbers}


def read_gds(path, top_name):
    if not Path(path).is_file():
        raise CheckError(f"no layout {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def used_layers(layout, top):
    used = set()
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            information = layout.get_info(index)
            used.add((information.layer, information.datatype))
    return used


def texts(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    found = Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# Texts are left out of a region, so they are compared as string and place
def xor_layers(layouts, numbers, classes, threads):
    # Deep mode keeps the cells' hierarchy, which suits the base layers, drawn inside the cells. With one cell
    # moved among the block's 146,000 instances, the XOR of every base layer took 40 s in it against 89 s flat.
    # The routing is drawn in the top cell, where a flat XOR of M2 took 7 s against 30 s in deep mode and counts
    # each difference as one merged polygon rather than one per cell.
    store = db.DeepShapeStore()
    store.threads = threads
    dbu = layouts[0][0].dbu
    rows = []
    for layer, datatype in numbers:
        deep = classes[(layer, datatype)]["kind"].startswith("base")
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store) if deep
                               else db.Region(top.begin_shapes_rec(index)))
        xor = regions[0] ^ regions[1]
        count = xor.count()
        labels = [texts(layout, top, layer, datatype) for layout, top in layouts]
        rows.append({**classes[(layer, datatype)], "number": f"{layer}/{datatype}", "reference": regions[0].count(),
                     "checked": regions[1].count(), "xor": count, "area": xor.area() * dbu * dbu if count else 0.0,
                     "box": xor.bbox().to_dtype(dbu) if count else None,
                     "texts": tuple(sum(found.values()) for found in labels),
                     "texts differing": sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())})
    return rows


def run(arguments, lines):
    fails = []
    start = time.monotonic()

    layers = kit_layers(Path(arguments.platform))
    classes = layers["classes"]
    reference_layout = read_gds(arguments.reference_gds, arguments.top)
    checked_layout = read_gds(arguments.gds, arguments.top)
    if reference_layout[0].dbu != checked_layout[0].dbu:
        raise CheckError(f"database units differ: {reference_layout[0].dbu} and {checked_layout[0].dbu}")
    read_time = time.monotonic() - start

    lines.append(f"Reference:   {arguments.reference_gds}")
    lines.append(f"Under check: {arguments.gds}")
    lines.append(f"Layers: named by {layers['properties']}, with the routing and cut layers from M1 up read from "
                 f"{layers['lef']}")
    unmapped = [name for name, numbers in layers["upper"].items() if not numbers]
    if unmapped:
        lines.append(f"Not in the kit's layer maps, so not drawn in a GDS: {', '.join(unmapped)}")
    lines.append("")

    # Layers that the kit does not name
    used = {}
    for label, (layout, top) in (("reference", reference_layout), ("layout under check", checked_layout)):
        used[label] = used_layers(layout, top)
        unknown = sorted(used[label] - set(classes))
        if unknown:
            fails.append(f"FAIL: the {label} has shapes on layers that the kit does not name: "
                         + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

    # Every layer that either layout draws, and every base layer
    numbers = sorted(((used["reference"] | used["layout under check"]) & set(classes))
                     | {number for number, layer in classes.items() if layer["base"]})
    start = time.monotonic()
    rows = xor_layers((reference_layout, checked_layout), numbers, classes, arguments.threads)
    xor_time = time.monotonic() - start

    lines.append(f"{'Layer':<10} {'GDS':>7} {'Class':<16} {'Mask':<5} {'Reference':>10} {'Checked':>10} "
                 f"{'XOR':>8} {'XOR um2':>12} {'Texts':>15} {'Differing':>9}  Where")
    for row in rows:
        where = ""
        if row["box"] is not None:
            box = row["box"]
            where = f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"
        if row["base"] and row["xor"]:
            plural = "s" if row["xor"] != 1 else ""
            fails.append(f"FAIL: base layer {row['name']} ({row['number']}) differs in {row['xor']} polygon{plural}, "
                         f"{row['area']:.4f} um2, within {where}")
        lines.append(f"{row['name']:<10} {row['number']:>7} {row['kind']:<16} {'yes' if row['mask'] else 'no':<5} "
                     f"{row['reference']:>10} {row['checked']:>10} {row['xor']:>8} {row['area']:>12.4f} "
                     f"{'/'.join(str(count) for count in row['texts']):>15} {row['texts differing']:>9}  {where}")
    lines.append(f"Reading took {read_time:.1f} s, the XOR of {len(rows)} layers {xor_time:.1f} s (base layers in deep "
                 f"mode on {arguments.threads} threads, the others flat)")
    lines.append("")

    masks = [f"{row['name']} ({row['number']})" for row in rows if row["mask"] and row["xor"]]
    lines.append(f"Masks that differ: {', '.join(masks) if masks else 'none'}")
    others = [f"{row['name']} {row['kind']} ({row['number']})" for row in rows if not row["mask"] and row["xor"]]
    others += [f"{row['name']} {row['kind']} ({row['number']}) texts" for row in rows if row["texts differing"]]
    lines.append(f"Other layers that differ: {', '.join(others) if others else 'none'}")
    lines.append("")

    if fails:
        lines.extend(fails)
        lines.append(f"Base layer check: FAIL ({len(fails)} findings)")
        return 1
    base = sum(1 for row in rows if row["base"])
    lines.append(f"PASS: {base} base layers are equal, and {len(rows) - base} other layers are compared above")
    lines.append("Base layer check: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="rundu_vst")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.unlink(missing_ok=True)
    lines = [f"Base layer check of {arguments.top}"]
    try:
        status = run(arguments, lines)
    except CheckError as error:
        lines.append(f"FAIL: {error}")
        lines.append("Base layer check: FAIL (the check could not run)")
        status = 2
    except Exception as error:
        traceback.print_exc()
        lines.append(f"FAIL: the check stopped on {type(error).__name__}: {error}")
        lines.append("Base layer check: FAIL (the check could not run)")
        status = 2
    text = "\n".join(lines) + "\n"
    output.write_text(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
