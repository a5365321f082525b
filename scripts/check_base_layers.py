"""Hold a layout to a reference for a change on metal and via layers alone."""

import argparse
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from fractions import Fraction
from pathlib import Path

import klayout.db as db

SHOWN = 5

# Drawing layers of the layer properties that carry no mask: the cell outline, the die area and the text
# that the DEF reader writes
NON_MASK = {"BOUNDARY", "DIEAREA", "TEXT"}


class CheckError(Exception):
    pass


def read_components(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")

    if not re.search(r"^END DESIGN\b", text, re.M):
        raise CheckError(f"{path} ends before END DESIGN")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS line")
    units = int(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise CheckError(f"{path} has no DIEAREA")
    die_points = tuple(Fraction(int(value), units) for value in re.findall(r"-?\d+", die.group(1)))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no complete COMPONENTS section")
    declared = int(section.group(1))

    # One statement per component, from its dash to its semicolon, on one line or several
    components = {}
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise CheckError(f"{path}: cannot read the component '{' '.join(tokens[:8])}'")
        name, master = tokens[1], tokens[2]
        if name in components:
            raise CheckError(f"{path}: component {name} is given twice")
        place = orientation = source = None
        position = 3
        while position < len(tokens):
            if tokens[position] != "+":
                position += 1
                continue
            keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
            # Placement status aside: PLACED, FIXED and COVER all give a place
            if keyword in ("PLACED", "FIXED", "COVER"):
                fields = tokens[position + 2:position + 7]
                if len(fields) != 5 or fields[0] != "(" or fields[3] != ")":
                    raise CheckError(f"{path}: cannot read the place of {name}")
                try:
                    place = (Fraction(int(fields[1]), units), Fraction(int(fields[2]), units))
                except ValueError:
                    raise CheckError(f"{path}: cannot read the place of {name}")
                orientation = fields[4]
                position += 7
            elif keyword == "SOURCE" and position + 2 < len(tokens):
                source = tokens[position + 2]
                position += 3
            else:
                position += 2
        components[name] = {"master": master, "place": place, "orientation": orientation, "source": source}

    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} components, the section holds {len(components)}")
    return components, die_points


def micrometres(place):
    if place is None:
        return "unplaced"
    return f"({float(place[0]):.3f}, {float(place[1]):.3f})"


def compare_components(reference, checked):
    differences = {"missing": [], "added": [], "master changed": [], "place changed": [],
                   "orientation changed": []}
    for name, cell in reference.items():
        other = checked.get(name)
        if other is None:
            differences["missing"].append((name, cell["master"], cell["source"]))
            continue
        if other["master"] != cell["master"]:
            differences["master changed"].append((name, f"{cell['master']} to {other['master']}", cell["source"]))
        if other["place"] != cell["place"]:
            differences["place changed"].append(
                (name, f"{micrometres(cell['place'])} to {micrometres(other['place'])}", cell["source"]))
        if other["orientation"] != cell["orientation"]:
            differences["orientation changed"].append(
                (name, f"{cell['orientation']} to {other['orientation']}", cell["source"]))
    for name, cell in checked.items():
        if name not in reference:
            differences["added"].append((name, cell["master"], cell["source"]))
    return differences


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


# The base layers are read from the kit at run time. They are the drawing layers of the layer properties file
# that the KLayout technology names, less every layer number that the DEF reader's map of that technology gives
# to a routing or cut layer of the technology LEF from M1 up, and less the outline and text layers. Pin, label,
# net and blockage purposes are left out. Any of these files missing, or an empty list, stops the check.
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
    upper = [name for name, kind in lef_layers[first_routing:] if kind in ("ROUTING", "CUT")]

    try:
        properties = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {properties_file}: {error}")
    entries = {}
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if not source:
            continue
        number = (int(source.group(1)), int(source.group(2)))
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if words:
            entries[number] = (words[0], " ".join(words[1:]))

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
    metal_numbers = {number for numbers in upper_numbers.values() for number in numbers}
    if not metal_numbers:
        raise CheckError(f"no routing or cut layer of {lef_file} has a layer number in the kit's maps")

    classes = {}
    for number, (layer_name, purpose) in entries.items():
        if number[0] in metal_numbers:
            classes[number] = (layer_name, "M1 and up")
        elif layer_name.upper() in NON_MASK:
            classes[number] = (layer_name, "outline or text")
        elif purpose.lower() != "drawing":
            classes[number] = (layer_name, f"{purpose} purpose")
        else:
            classes[number] = (layer_name, "base")
    base = sorted((number, name) for number, (name, kind) in classes.items() if kind == "base")
    if not base:
        raise CheckError(f"no base layer is left in {properties_file}")
    return {"base": base, "classes": classes, "properties": properties_file, "lef": lef_file,
            "upper": upper_numbers}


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


def xor_layers(layouts, base, threads):
    # Deep mode keeps the cells' hierarchy. With one cell moved among the block's 146,000 instances, the XOR of
    # every base layer took 40 s in it against 89 s flat.
    store = db.DeepShapeStore()
    store.threads = threads
    rows = []
    for (layer, datatype), name in base:
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        count = xor.count()
        box = xor.bbox().to_dtype(layouts[0][0].dbu) if count else None
        rows.append({"name": name, "number": f"{layer}/{datatype}", "reference": regions[0].count(),
                     "checked": regions[1].count(), "xor": count, "box": box})
    return rows


def shown(entries):
    text = ", ".join(f"{name} ({detail})" for name, detail, _ in entries[:SHOWN])
    return text + (", ..." if len(entries) > SHOWN else "")


def run(arguments, lines):
    fails = []
    start = time.monotonic()

    layers = kit_layers(Path(arguments.platform))
    reference, reference_die = read_components(arguments.reference_def)
    checked, checked_die = read_components(arguments.def_file)
    reference_layout = read_gds(arguments.reference_gds, arguments.top)
    checked_layout = read_gds(arguments.gds, arguments.top)
    if reference_layout[0].dbu != checked_layout[0].dbu:
        raise CheckError(f"database units differ: {reference_layout[0].dbu} and {checked_layout[0].dbu}")
    read_time = time.monotonic() - start

    lines.append(f"Reference:   {arguments.reference_def}, {arguments.reference_gds}")
    lines.append(f"Under check: {arguments.def_file}, {arguments.gds}")
    lines.append(f"Base layers: drawing layers of {layers['properties']} below M1, with the routing and cut layers "
                 f"from M1 up read from {layers['lef']}")
    unmapped = [name for name, numbers in layers["upper"].items() if not numbers]
    if unmapped:
        lines.append(f"Not in the kit's layer maps, so not drawn in a GDS: {', '.join(unmapped)}")
    lines.append("")

    # Instances
    spares = [sum(1 for cell in cells.values() if cell["source"] == "USER") for cells in (reference, checked)]
    lines.append(f"Instances: {len(reference)} in the reference ({spares[0]} SOURCE USER), "
                 f"{len(checked)} under check ({spares[1]} SOURCE USER), "
                 f"{len(reference.keys() & checked.keys())} compared by name")
    differences = compare_components(reference, checked)
    lines.append(f"{'Difference':<20} {'Count':>7} {'USER':>5}  First instances")
    for kind, entries in differences.items():
        user = sum(1 for entry in entries if entry[2] == "USER")
        lines.append(f"{kind:<20} {len(entries):>7} {user:>5}  {shown(entries)}")
        if len(entries) == 1:
            fails.append(f"FAIL: {kind}: {entries[0][0]} ({entries[0][1]}{', SOURCE USER' if user else ''})")
        elif entries:
            user_note = f", {user} of them SOURCE USER" if user else ""
            fails.append(f"FAIL: {kind}: {len(entries)} instances{user_note}, first {entries[0][0]} ({entries[0][1]})")
    lines.append(f"{'die area':<20} {'equal' if reference_die == checked_die else 'differs':>7}")
    if reference_die != checked_die:
        fails.append("FAIL: the die area differs")
    lines.append("")

    # Layers that neither list explains
    for label, (layout, top) in (("reference", reference_layout), ("layout under check", checked_layout)):
        unknown = sorted(used_layers(layout, top) - set(layers["classes"]))
        if unknown:
            fails.append(f"FAIL: the {label} has shapes on layers that the kit does not name: "
                         + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))
    left_out = {}
    for number in sorted((used_layers(*reference_layout) | used_layers(*checked_layout)) & set(layers["classes"])):
        name, kind = layers["classes"][number]
        if kind != "base":
            left_out.setdefault(kind, []).append(f"{number[0]}/{number[1]} {name}")
    for kind, entries in left_out.items():
        lines.append(f"Left out, {kind}: {', '.join(entries)}")

    # Base layers
    start = time.monotonic()
    rows = xor_layers((reference_layout, checked_layout), layers["base"], arguments.threads)
    xor_time = time.monotonic() - start
    lines.append(f"{'Layer':<10} {'GDS':>7} {'Reference':>10} {'Checked':>10} {'XOR':>8}  Where")
    for row in rows:
        where = ""
        if row["box"] is not None:
            box = row["box"]
            where = f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"
            plural = "s" if row["xor"] != 1 else ""
            fails.append(f"FAIL: base layer {row['name']} ({row['number']}) differs in {row['xor']} shape{plural}, "
                         f"within {where}")
        lines.append(f"{row['name']:<10} {row['number']:>7} {row['reference']:>10} {row['checked']:>10} "
                     f"{row['xor']:>8}  {where}")
    lines.append(f"Reading took {read_time:.1f} s, the XOR in deep mode on {arguments.threads} threads "
                 f"{xor_time:.1f} s")
    lines.append("")

    if fails:
        lines.extend(fails)
        lines.append(f"Base layer check: FAIL ({len(fails)} findings)")
        return 1
    lines.append(f"PASS: {len(reference)} instances keep their master, place and orientation")
    lines.append(f"PASS: {len(rows)} base layers are equal")
    lines.append("Base layer check: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--reference-gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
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
